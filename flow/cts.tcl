# Clock trees and timing repair
source flow/open.tcl
source flow/corners.tcl
open_corners 3_3_place.odb

# Take the strips' clock pins off the clock before the tree is built
# The tree builder gives macros a tree of their own and delays the register tree by three buffers
# to balance it, which alone cost about 0.45 ns of insertion in run 22. Each strip is hung on the
# register tree afterwards, one level above the leaves.
set block [ord::get_db_block]
set strip_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend strip_clocks $inst $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $strip_clocks] / 3}] strip clock pins taken off their nets"

# Build the trees of clk_core and clk_fmt
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# Put each tree buffer that the legalizer left against an SRAM row on the side where its pins are
# The tree builder draws its branches over the SRAM rows and moves a buffer that falls on a macro to
# the nearer edge, whichever side its driver and loads are on. In run 34, 50 tree nets so crossed a
# row and back, routed 300 to 1,700 um around its end (clknet_7_28_0_clk_core_regs: a buffer under
# hist_bank2 between a driver and six loads above it, 2,063 um of wire for 350 um of spread), which
# gave 467 ps of clock slew and the latest clk_core arrivals. Such a buffer goes to the same distance
# on the other side of the row when more of its driver and loads, counted over the row's width, lie there.
proc clock_buffer_row_sides {band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rows [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach row $rows {
      if {$x < [$row xMin] || $x > [$row xMax]} {
        continue
      }
      if {$y < [$row yMin] && $y > [$row yMin] - $band * $dbu} {
        set side below
      } elseif {$y > [$row yMax] && $y < [$row yMax] + $band * $dbu} {
        set side above
      } else {
        continue
      }
      set pins {}
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins $iterm
        }
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
      set below 0
      set above 0
      foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        if {$pin_x < [$row xMin] || $pin_x > [$row xMax]} {
          continue
        }
        if {$pin_y < [$row yMin]} {
          incr below
        } elseif {$pin_y > [$row yMax]} {
          incr above
        }
      }
      if {$side eq "below" && $above > $below} {
        $inst setLocation $x [expr {[$row yMax] + [$row yMin] - $y}]
        incr moved
      } elseif {$side eq "above" && $below > $above} {
        $inst setLocation $x [expr {[$row yMin] - ($y - [$row yMax])}]
        incr moved
      }
      break
    }
  }
  return $moved
}
set row_moves 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moves [clock_buffer_row_sides $::env(CTS_ROW_BAND)]
  incr row_moves $moves
  if {!$moves} {
    break
  }
}
puts "cts: $row_moves tree buffer moves to the side of an SRAM row where their pins are"

# Hang each strip on the register tree of its clock
# The strip's buffer takes the input net of the nearest leaf buffer that still has room under the
# kit's fanout limit, so the strip is clocked one buffer after the leaves' drivers, as flops are.
set dbu [$block getDbUnitsPerMicron]
foreach {inst iterm clock} $strip_clocks {
  set strips($inst) $clock
  lappend strip_pins($inst) $iterm
}
foreach inst [array names strips] {
  set clock $strips($inst)
  set pins $strip_pins($inst)
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${clock}*" [$leaf getName]]} {
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $parent
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of $clock with room for [$inst getName]"
  }
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] clkbuf_strip_$name]
  set net [odb::dbNet_create $block clknet_strip_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$chosen getName], [expr {$best / $dbu}] um from its leaf buffer"
}

# Split clock buffers that drive more than a leaf cluster
# The tree builder puts a gated branch of up to 16 sinks on one root buffer. Each extra group of
# sinks, taken in order along the branch's longer side, gets a copy of the buffer on the same input.
set limit $::env(CTS_CLUSTER_SIZE)
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set loads [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] <= $limit} {
    continue
  }
  set placed {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    lappend placed [list $load_x $load_y $load]
  }
  set xs [lsort -integer [lmap item $placed {lindex $item 0}]]
  set ys [lsort -integer [lmap item $placed {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set placed [lsort -integer -index $axis $placed]
  set groups [expr {([llength $placed] + $limit - 1) / $limit}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
    set net [odb::dbNet_create $block [[$output getNet] getName]_split$group]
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
    incr split
  }
}
puts "cts: $split buffer copies added to keep every clock buffer at $limit loads or fewer"

# Move each clock load on the far side of an SRAM row from its buffer to a buffer on its own side
# The tree builder clusters loads by distance over the rows, so one tree net can join loads in the
# spine with others in a band. In run 47 such a leaf of channel 2's request registers was routed
# round the end of hist_bank2's row and gave 303.61 ps of clock slew at its 3 band-side pins, and
# 38 tree nets had over 300 um of wire beyond their pins' span. The load goes to the nearest buffer
# on its side of the row that has room under the fanout limit, at the same level of the same tree
# below the same clock gate or port, so that its clock and its number of buffers are unchanged, and
# no farther away than its own buffer.
proc clock_source {inst} {
  set depth 0
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $depth]
    }
    set inst $driver
    incr depth
    if {$depth > 40} {
      error "cts: no clock source found above [$inst getName]"
    }
  }
  return [list [$inst getName] $depth]
}

proc row_between {rows x1 y1 x2 y2} {
  foreach row $rows {
    set inside1 [expr {$x1 >= [$row xMin] && $x1 <= [$row xMax]}]
    set inside2 [expr {$x2 >= [$row xMin] && $x2 <= [$row xMax]}]
    if {!$inside1 && !$inside2} {
      continue
    }
    if {($y1 < [$row yMin] && $y2 > [$row yMax]) || ($y2 < [$row yMin] && $y1 > [$row yMax])} {
      return 1
    }
  }
  return 0
}

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rows [$inst getBBox]
  }
}
set drivers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![regexp {^clknet_(?:[0-9]+_|leaf_|_)+(.*?)(?:_split[0-9]+)?$} [$net getName] -> tree]} {
    continue
  }
  lappend drivers $inst
  set driver_key($inst) [list $tree {*}[clock_source $inst]]
  set driver_loads($inst) 0
  set driver_moves($inst) {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr driver_loads($inst)
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend driver_moves($inst) $iterm
      }
    }
  }
  lappend key_drivers($driver_key($inst)) $inst
}
set regrouped 0
set stranded 0
foreach driver $drivers {
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $driver_moves($driver) {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {![row_between $rows $driver_x $driver_y $load_x $load_y]} {
      continue
    }
    set best ""
    foreach other $key_drivers($driver_key($driver)) {
      if {$other eq $driver || $driver_loads($other) >= $limit} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      if {[row_between $rows $other_x $other_y $load_x $load_y]} {
        continue
      }
      set distance [expr {abs($other_x - $load_x) + abs($other_y - $load_y)}]
      if {$distance > abs($driver_x - $load_x) + abs($driver_y - $load_y)} {
        continue
      }
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $other
      }
    }
    if {$best eq ""} {
      incr stranded
      lappend stranded_loads($driver) $iterm
      continue
    }
    $iterm disconnect
    $iterm connect [[$chosen findITerm X] getNet]
    incr driver_loads($chosen)
    incr driver_loads($driver) -1
    incr regrouped
  }
}
puts "cts: $regrouped clock loads moved to a buffer on their side of an SRAM row, $stranded left without one"

# Hang the loads still across a row on copies of their branch, started from a buffer on their side
# In run 53 a level-4 buffer in band N drove five level-7 buffers in the spine over 1,749 um of wire
# round hist_bank0 (0.33 ns of wire delay), and behind them lay the latest register sinks (2.667 ns)
# and the latest port register (u_config_decoder.ctrl_write). Its spine-side neighbour had no room,
# but the buffer above its own driver stands in the spine. The loads that lie in one band are hung
# on copies of their buffer and of the buffers above it, up to the nearest one that is on their side
# of every row and has room, so that their clock and their number of buffers stay the same. The
# copies stand along a path of one vertical and one horizontal run from that buffer to the loads'
# centre, the horizontal run first only where the vertical one would cross a row. In run 58 the
# horizontal run came first: a chain from the gated tree's root at the die centre to band N's west
# end ran 1 mm along the spine's centre line beside the root wire from the clk_core pin, and the
# global router took that root wire round through band N (2,385 um for 1,167 um, 0.3 ns later
# at every gated sink). Where both runs would cross a row, the path goes round the row's nearer
# end instead. In trial run 62 the request clock gate of channel 0 in band N and its load in the
# spine both lay within hist_bank0's width, and the copies stood on either side of the row, so
# their 181 um link was routed round the row's west end (1,855 um), 0.156 ns later than any other
# clk_core sink (2.597 ns at req_operand[33]).
proc clock_driver {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc band_of {rows y} {
  set tops {}
  foreach row $rows {
    if {[$row yMax] < $y} {
      lappend tops [$row yMax]
    }
  }
  return [llength [lsort -unique $tops]]
}

proc row_on_leg {rows x y1 y2} {
  foreach row $rows {
    if {$x >= [$row xMin] && $x <= [$row xMax] && min($y1, $y2) <= [$row yMax] && max($y1, $y2) >= [$row yMin]} {
      return $row
    }
  }
  return ""
}

set row_clearance [expr {20 * $dbu}]
set groups {}
foreach driver $drivers {
  if {![info exists stranded_loads($driver)]} {
    continue
  }
  set by_band {}
  foreach iterm $stranded_loads($driver) {
    lassign [[$iterm getInst] getLocation] load_x load_y
    dict lappend by_band [band_of $rows $load_y] $iterm
  }
  dict for {band loads} $by_band {
    lappend groups [list [lindex $driver_key($driver) 2] $driver $loads]
  }
}
set copies 0
set rehung 0
set unplaced 0
foreach group [lsort -integer -index 0 $groups] {
  lassign $group depth driver loads
  set chain [list $driver]
  set anchor [clock_driver $driver]
  while {$anchor ne ""} {
    set output [clock_output $anchor]
    if {$output eq "NULL"} {
      set anchor ""
      break
    }
    lassign [$anchor getLocation] anchor_x anchor_y
    set across 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {[row_between $rows $anchor_x $anchor_y $load_x $load_y]} {
        set across 1
        break
      }
    }
    if {!$across && [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] < $limit} {
      break
    }
    if {![string match sg13g2_buf_* [[$anchor getMaster] getName]]} {
      set anchor ""
      break
    }
    set chain [linsert $chain 0 $anchor]
    set anchor [clock_driver $anchor]
  }
  if {$anchor eq ""} {
    incr unplaced [llength $loads]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$anchor getLocation] anchor_x anchor_y
  set path [list [list $anchor_x $anchor_y]]
  set row [row_on_leg $rows $anchor_x $anchor_y $centre_y]
  if {$row eq ""} {
    lappend path [list $anchor_x $centre_y]
  } elseif {[row_on_leg $rows $centre_x $anchor_y $centre_y] eq ""} {
    lappend path [list $centre_x $anchor_y]
  } else {
    set west [expr {[$row xMin] - $row_clearance}]
    set east [expr {[$row xMax] + $row_clearance}]
    set end_x $east
    if {abs($anchor_x - $west) + abs($centre_x - $west) < abs($anchor_x - $east) + abs($centre_x - $east)} {
      set end_x $west
    }
    lappend path [list $end_x $anchor_y] [list $end_x $centre_y]
  }
  lappend path [list $centre_x $centre_y]
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set net [clock_output $anchor]
  set step 0
  foreach original $chain {
    incr step
    set copy [odb::dbInst_create $block [$original getMaster] [$original getName]_side$copies]
    set copy_net [odb::dbNet_create $block [[clock_output $original] getName]_side$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $copy_net
    set along [expr {double($length) * $step / [llength $chain]}]
    lassign [lindex $path end] x y
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      lassign $from from_x from_y
      lassign $to to_x to_y
      set leg [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$leg > 0 && $along <= $leg} {
        set x [expr {$from_x + ($to_x - $from_x) * $along / $leg}]
        set y [expr {$from_y + ($to_y - $from_y) * $along / $leg}]
        break
      }
      set along [expr {$along - $leg}]
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    set net $copy_net
    incr copies
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    incr rehung
  }
  puts "cts: [llength $loads] loads of [$driver getName] hung on [llength $chain] copies below [$anchor getName]"
}
puts "cts: $rehung clock loads across a row hung on $copies buffer copies, $unplaced with no buffer on their side above them"

# Remove the buffers left without loads, and any above them that this empties
set emptied 0
while {1} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [clock_output $inst]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  if {!$removed} {
    break
  }
  incr emptied $removed
}
puts "cts: $emptied emptied clock buffers removed"

# Buffer each clock gate that drives more than one clock buffer
# After the split a gate cell drives two or three root buffers apart from each other, and over the
# routed wire the weak gate gave 1.09 ns of slew and the latest clk_core sink, 3.371 ns, in run 30.
# A strong buffer beside the gate drives that wire instead.
set gate_buffers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CTS_GATE_CELL)} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 3} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -net [$net getName] \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name [$gate getName]_drive -net_name [$net getName]_drive
  incr gate_buffers
}
puts "cts: $gate_buffers clock gates given a $::env(CTS_GATE_BUFFER) at their output"

# Drive each clock's root wire from a strong buffer at its pin
# The port's own driver would otherwise charge the long wire to the tree's root at the die centre.
set die [$block getDieArea]
foreach clock {clk_core clk_fmt} {
  set pin [[$block findBTerm $clock] getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
  set inward $::env(CTS_PIN_BUFFER_INSET)
  set x [expr {$x < [$die xMax] / 2 / $dbu ? $x + $inward : $x - $inward}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $clock -location [list $x $y] \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
}
detailed_placement
write_db $::env(FLOW_DIR)/4_0_tree.odb

# Read the constraints again, so that port budgets count from the tree's arrivals
# The arrivals need the clock wires' parasitics, so they are estimated before and after the SDC.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
free_scan_enable_for_shift
estimate_parasitics -placement
report_stage "after the tree"
report_clock_skew
report_clock_latency -clocks clk_core
report_clock_latency -clocks clk_fmt

# Repair setup at the slow corner, then hold at the fast corner
repair_timing -setup -skip_pin_swap -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "after repair"

# Join new cells to the supplies
global_connect

write_db $::env(FLOW_DIR)/4_1_cts.odb
