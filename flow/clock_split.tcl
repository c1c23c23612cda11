# Split clock buffers by load count and spread

# Split each clock buffer whose sinks are too many or spread too wide
# The sinks are taken in order along the longer side of their box and cut into groups of at most
# limit sinks and about span um each; every group after the first gets a copy of the buffer on the
# same input, placed at the group's centre. Returns the new buffers.
proc split_clock_nets {limit span suffix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] < 2} {
      continue
    }
    # Leave the tree's own levels alone: only a buffer that drives sinks is split
    set drives_buffers 0
    foreach load $loads {
      if {[[[$load getInst] getMaster] getName] in $::env(CTS_BUFFERS)} {
        set drives_buffers 1
        break
      }
    }
    if {$drives_buffers} {
      continue
    }
    set placed {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      lappend placed [list $load_x $load_y $load]
    }
    set xs [lsort -integer [lmap item $placed {lindex $item 0}]]
    set ys [lsort -integer [lmap item $placed {lindex $item 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set by_count [expr {([llength $placed] + $limit - 1) / $limit}]
    set by_span [expr {int(ceil(double($width + $height) / ($span * $dbu)))}]
    set groups [expr {min([llength $placed], max($by_count, $by_span))}]
    if {$groups < 2} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set placed [lsort -integer -index $axis $placed]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    set net_name [[$output getNet] getName]
    for {set group 1} {$group * $size < [llength $placed]} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {[$block findInst [$inst getName]_$suffix$group] ne "NULL"} {
        error "split_clock_nets: [$inst getName]_$suffix$group exists already"
      }
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$suffix$group]
      set net [odb::dbNet_create $block ${net_name}_$suffix$group]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set load [lindex $member 2]
        $load disconnect
        $load connect $net
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      lappend added $copy
    }
  }
  return $added
}
