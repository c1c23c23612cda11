# Clock insertion delay
source [file join [file dirname [info script]] timing_open.tcl]
set script insertion_delay
set database [timing_database $script]
set limit 2.7
if {[info exists ::env(INSERTION_LIMIT_NS)]} {
  set limit $::env(INSERTION_LIMIT_NS)
}
set work [timing_work_dir $database]
set start [clock seconds]

open_timing $script $database slow
puts "$script: read in [expr {[clock seconds] - $start}] s"
set spef [file join $work ${script}_[file rootname [file tail $database]].spef]
set kind [annotate_parasitics $script [rcx_rules] $spef]
read_timing_constraints $kind $spef
puts "$script: parasitics and constraints in [expr {[clock seconds] - $start}] s"
report_worst_slack -max

# Find the sinks of each clock: register clock pins and the SRAM clock pins
set macros [get_cells -hierarchical -filter "ref_name == $::env(FLOOR_MACRO_MASTER)"]
set macro_clock_pins [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"]
puts "$script: [llength $macros] macros, [llength $macro_clock_pins] macro clock pins"
if {[llength $macros] == 0 || [llength $macro_clock_pins] != 2 * [llength $macros]} {
  fail $script "expected A_CLK and B_CLK on every $::env(FLOOR_MACRO_MASTER)"
}

# Late and early latency of the rising clock edge at a pin, with the SDC's derates
proc rising_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latency {}
  foreach side {max min} {
    foreach transition {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
      if {$path ne "NULL" && [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend latency [sta::time_sta_ui [$path arrival]]
        break
      }
    }
  }
  return [expr {[llength $latency] == 2 ? $latency : ""}]
}

# Walk from a sink to the clock port, through buffers, inverters and clock gates
# Each clock net is visited once: its load count, its root and the buffers above it are kept.
proc walk_to_root {pin} {
  upvar #0 clock_nets nets clock_cells cells
  set chain {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set found [list "unconnected [get_full_name $pin]" 0]
      break
    }
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      set found [lrange [dict get $nets $name] 1 2]
      break
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      dict set nets $name [list $loads [get_full_name [lindex $ports 0]] 0]
      set found [list [get_full_name [lindex $ports 0]] 0]
      lappend chain [list $name $loads 0]
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      set found [list "no single driver of $name" 0]
      lappend chain [list $name $loads 0]
      break
    }
    set instance [get_cells -of_objects $drivers]
    set cell [get_property $instance ref_name]
    if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
      set pin [get_pins -of_objects $instance -filter "direction == input"]
      dict incr cells buffer
      lappend chain [list $name $loads 1]
    } else {
      set pin [get_pins -quiet -of_objects $instance -filter "direction == input && is_clock"]
      if {[llength $pin] != 1} {
        set found [list "[get_full_name $instance] ($cell)" 0]
        lappend chain [list $name $loads 0]
        break
      }
      dict incr cells $cell
      lappend chain [list $name $loads 0]
    }
  }

  # Fill the nets below the one found, counting buffers down from the root
  lassign $found root buffers
  foreach link [lreverse $chain] {
    lassign $link name loads buffered
    incr buffers $buffered
    if {![dict exists $nets $name]} {
      dict set nets $name [list $loads $root $buffers]
    }
  }
  return [list $root $buffers]
}

set results {}
set failures {}
foreach clock {clk_core clk_fmt} {
  set sinks [all_registers -clock_pins -clock $clock]
  foreach pin $macro_clock_pins {
    if {$pin ni $sinks && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    lappend failures "$clock reaches no sink"
    continue
  }

  # Check that a tree was built
  # A sink with no buffer above it, or a clock net with more than 64 loads, means the clock is still ideal.
  set ::clock_nets {}
  set ::clock_cells {}
  set unbuffered {}
  set roots {}
  foreach pin $sinks {
    lassign [walk_to_root $pin] root buffers
    dict incr roots $root
    if {$buffers == 0} {
      lappend unbuffered [get_full_name $pin]
    }
  }
  set widest 0
  set widest_net ""
  dict for {net entry} $::clock_nets {
    set loads [lindex $entry 0]
    if {$loads > $widest} {
      set widest $loads
      set widest_net $net
    }
  }
  puts "$script: $clock has [llength $sinks] sinks, [dict size $::clock_nets] nets, widest $widest_net with $widest loads"
  puts "$script: $clock roots [dict keys $roots], cells on the way: $::clock_cells"
  if {[dict keys $roots] ne [list $clock]} {
    lappend failures "$clock sinks trace to [dict keys $roots], not only to the port $clock"
  }
  if {[llength $unbuffered]} {
    puts "$script: $clock sinks reached without a buffer: [lrange $unbuffered 0 4]"
  }
  if {[llength $unbuffered] || $widest > 64} {
    lappend failures "$clock has no clock tree ([llength $unbuffered] sinks without a buffer, widest net $widest loads)"
    continue
  }

  # Report the part up to the first cells, which the SDC's port driver sets
  set root_net [[[[ord::get_db_block] findBTerm $clock] getNet] getName]
  set root_loads [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]
  set root_late [lmap pin $root_loads {lindex [rising_latency $pin $clock] 0}]
  if {[llength [lsearch -all -inline -not $root_late {}]]} {
    puts [format "%s: %-8s port driver and root net: %.3f ns late to the first cell" $script $clock \
      [tcl::mathfunc::max {*}[lsearch -all -inline -not $root_late {}]]]
  }

  # Measure the latency to every sink
  set latencies {}
  set missing {}
  foreach pin $sinks {
    set latency [rising_latency $pin $clock]
    if {$latency eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend latencies [list {*}$latency [get_full_name $pin]]
  }
  if {[llength $missing]} {
    lappend failures "$clock has no propagated arrival at [llength $missing] sinks, such as [lindex $missing 0]"
  }
  if {![llength $latencies]} {
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  set late [lmap entry $latencies {lindex $entry 0}]
  set middle [lmap entry $latencies {expr {([lindex $entry 0] + [lindex $entry 1]) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set highest [lindex $late end]
  set macro_late [lmap entry $latencies {
    if {![regexp {/[AB]_CLK$} [lindex $entry 2]]} continue
    lindex $entry 0
  }]
  puts [format "%s: %-8s %5d sinks  late latency min %.3f  max %.3f  mean %.3f ns  limit %.3f ns" \
    $script $clock [llength $late] [lindex $late 0] $highest $mean $limit]
  puts [format "%s: %-8s midway between early and late: max %.3f ns" $script $clock [tcl::mathfunc::max {*}$middle]]
  if {[llength $macro_late]} {
    puts [format "%s: %-8s %2d SRAM clock pins  late latency min %.3f  max %.3f ns" $script $clock [llength $macro_late] \
      [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
  }
  puts "$script: $clock worst sinks (late, early)"
  foreach entry [lrange [lreverse $latencies] 0 9] {
    puts [format "    %.3f  %.3f  %s" {*}$entry]
  }
  lappend results [format "%s max %.3f ns" $clock $highest]
  if {$highest > $limit} {
    lappend failures [format "%s insertion delay %.3f ns exceeds %.3f ns" $clock $highest $limit]
  }

  # Find the registers that capture or launch the clock's interface ports
  if {$clock eq "clk_core"} {
    set ports [get_ports s_axis_*]
  } else {
    set ports [get_ports m*_axis_*]
  }
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports $ports -filter "direction == input"] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [get_ports $ports -filter "direction == output"] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set source [get_property $path startpoint]
    if {![get_property $source is_port]} {
      lappend port_registers [get_full_name [get_cells -of_objects $source]]
    }
  }
  set port_registers [lsort -unique $port_registers]

  # Report their spread against the sign-off bar, for information, midway between early and late as sign-off counts
  set register_middle [lmap entry $latencies {
    if {[regexp {/[AB]_CLK$} [lindex $entry 2]]} continue
    expr {([lindex $entry 0] + [lindex $entry 1]) / 2}
  }]
  set register_mean [expr {[tcl::mathop::+ {*}$register_middle] / [llength $register_middle]}]
  set port_values {}
  foreach entry $latencies {
    if {[regsub {/[^/]+$} [lindex $entry 2] {}] in $port_registers} {
      lappend port_values [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]
    }
  }
  if {![llength $port_values]} {
    lappend failures "$clock has no registers on its interface ports"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set spread [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]
  set distance 0.0
  foreach value $port_values {
    set distance [expr {max($distance, abs($value - $register_mean))}]
  }
  set bar [expr {max(0.03 * $period, 0.5)}]
  puts [format "%s: %-8s %d port registers, spread %.3f ns, farthest %.3f ns from the register mean of %.3f ns" \
    $script $clock [llength $port_values] $spread $distance $register_mean]
  puts [format "%s: %-8s sign-off bar with macros: 3%% of the period (%.3f ns) or 0.500 ns from the mean, %s (information only)" \
    $script $clock [expr {0.03 * $period}] [expr {$distance <= $bar ? "within" : "outside"}]]
}

set elapsed [expr {[clock seconds] - $start}]
foreach failure $failures {
  puts "$script: FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {![llength $results]} {
  set results [list "no clock measured"]
}
puts "$script: $verdict [join $results {, }] against $limit ns, parasitics $kind, slow corner, late arrivals with OCV from the clock definition at the port, $elapsed s"
exit [expr {[llength $failures] ? 1 : 0}]
