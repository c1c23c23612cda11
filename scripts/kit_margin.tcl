# Kit-update slack margin
source [file join [file dirname [info script]] timing_open.tcl]
set script kit_margin
set database [timing_database $script]
set work [timing_work_dir $database]
set cell_margin 0.15
set wire_share 0.05
set paths_per_endpoint 3
foreach {variable name} {KIT_CELL_MARGIN_NS cell_margin KIT_WIRE_SHARE wire_share KIT_PATHS_PER_ENDPOINT paths_per_endpoint} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}
set start [clock seconds]

open_timing $script $database slow
set spef [file join $work ${script}_[file rootname [file tail $database]].spef]
set kind [annotate_parasitics $script [rcx_rules] $spef]
read_timing_constraints $kind $spef
set routed [string match extracted* $kind]
puts "$script: parasitics and constraints in [expr {[clock seconds] - $start}] s"
report_worst_slack -max

# Count the banned instances by master
set banned_pattern {^sg13g2_(xor2|xnor2|mux4)_[0-9]+$}
set banned {}
set masters {}
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {[regexp $banned_pattern $master]} {
    lappend banned $instance
    dict incr masters $master
  }
}
puts "$script: [llength $banned] banned instances: [expr {[dict size $masters] ? $masters : {none}}]"

# Find the routing levels of Metal2 to Metal5
set metal_levels {}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  lappend metal_levels [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

# Share of the routed length of a pin's net on Metal2 to Metal5, from its detailed wire
# The timer gives no net for a top-level port pin, so a port's net is taken from the database.
proc metal_share {pin} {
  upvar #0 metal_levels levels share_cache cache
  if {[get_property $pin is_port]} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  set name [$net getName]
  if {[dict exists $cache $name]} {
    return [dict get $cache $name]
  }
  set wire [$net getWire]
  set inside 0
  set total 0
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    set last ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set level [[$decoder getLayer] getRoutingLevel]
        set last ""
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set level [[$decoder getLayer] getRoutingLevel]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          incr total $length
          if {$level in $levels} {
            incr inside $length
          }
        }
        set last $point
      }
    }
    $decoder -delete
  }
  set share [expr {$total ? double($inside) / $total : 0.0}]
  dict set cache $name $share
  return $share
}
set share_cache {}

# Sum the banned cells and the weighted net delay along a path
# A net arc runs from a driver (cell output or input port) to a load (cell input or output port).
proc path_figures {path_end} {
  upvar #0 banned_pattern pattern routed routed
  set cells 0
  set wire 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_port [get_property $pin is_port]
    set direction [get_property $pin direction]
    set driver [expr {$is_port ? $direction eq "input" : $direction eq "output"}]
    if {$driver && !$is_port && [regexp $pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr cells
    }
    if {!$driver && $previous ne ""} {
      set share [expr {$routed ? [metal_share $pin] : 1.0}]
      set wire [expr {$wire + $share * ($arrival - $previous_arrival)}]
    }
    set previous [expr {$driver ? $pin : ""}]
    set previous_arrival $arrival
  }
  return [list $cells $wire]
}

# Compare the slack of each path with the margin it needs
# A path end is valid only until the next search, so each set is read as soon as it is found.
set checked 0
set through_banned 0
set rows {}
set seen {}
proc check_paths {set_name paths} {
  upvar #0 checked checked through_banned through_banned rows rows seen seen cell_margin cell_margin \
    wire_share wire_share script script
  puts "$script: [llength $paths] paths in the $set_name set"
  foreach path_end $paths {
    set pins [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
    if {[dict exists $seen $pins]} {
      continue
    }
    dict set seen $pins 1
    lassign [path_figures $path_end] cells wire
    set slack [get_property $path_end slack]
    set required [expr {$cell_margin * $cells + $wire_share * $wire}]
    incr checked
    if {$cells} {
      incr through_banned
    }
    lappend rows [list [expr {$required - $slack}] $slack $required $cells $wire \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Check the worst paths through banned cells at every endpoint, then the worst path of every endpoint
set outputs [get_pins -quiet -of_objects $banned -filter "direction == output"]
if {[llength $outputs]} {
  check_paths "banned-cell" [find_timing_paths -path_delay max -through $outputs -group_path_count 10000000 \
    -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
} else {
  puts "$script: no banned cells, so only the wire margin applies"
}
puts "$script: banned-cell paths read at [expr {[clock seconds] - $start}] s"
check_paths "worst-per-endpoint" [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
puts "$script: worst path of every endpoint read at [expr {[clock seconds] - $start}] s"
set seen {}
if {!$checked} {
  fail $script "no setup path was found"
}

# Report the shortfalls, worst first
set rows [lsort -real -decreasing -index 0 $rows]
set short 0
set short_banned 0
foreach row $rows {
  if {[lindex $row 0] > 0} {
    incr short
    if {[lindex $row 3]} {
      incr short_banned
    }
  }
}
set wire_source [expr {$routed ? "net delay times the routed Metal2 to Metal5 share" : "whole net delay (estimate, no detailed routes)"}]
puts "$script: margin = $cell_margin ns per banned cell + [expr {100 * $wire_share}]% of the $wire_source"
puts [format "%9s %9s %9s %6s %9s  %s" shortfall slack margin banned wire "startpoint -> endpoint"]
foreach row [lrange $rows 0 19] {
  puts [format "%9.3f %9.3f %9.3f %6d %9.3f  %s -> %s" {*}$row]
}

set worst [lindex $rows 0 0]
set elapsed [expr {[clock seconds] - $start}]
set summary [format "%d paths checked (%d through banned cells), %d short of the margin (%d through banned cells), worst shortfall %.3f ns, %d banned instances, parasitics %s, %d s" \
  $checked $through_banned $short $short_banned [expr {max($worst, 0.0)}] [llength $banned] $kind $elapsed]
if {$short} {
  puts "$script: FAIL $summary"
  exit 1
}
puts "$script: PASS $summary"
