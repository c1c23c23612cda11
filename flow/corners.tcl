# Stage start at both corners

# Read the slow and fast corners, a database and the functional constraints
# Setup is repaired at the slow corner and hold at the fast one, so both views stay loaded from the tree on.
proc open_corners {database} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_DIR)/$database
  read_sdc $::env(SDC_FILE)
  set_corner_wire_rc {slow fast}
  set layers $::env(FLOOR_SIGNAL_LAYERS)
  set_routing_layers -signal $::env(FLOOR_MIN_ROUTING_LAYER)-[lindex $layers end] \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-[lindex $layers end]
  set_dont_use $::env(PLACE_DONT_USE)
}

# Report setup and hold per clock, with the worst endpoint of each
proc report_stage {title} {
  puts "## $title"
  foreach clock {clk_core clk_fmt} {
    report_checks -path_group $clock -path_delay max -group_path_count 3 -format end
    report_checks -path_group $clock -path_delay min -group_path_count 3 -format end
  }
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# Free the scan enable at the shift mode's budget
# scan_en changes only between shift cycles of 40 ns, with 10 ns of input delay, so from the tree on
# its paths get four core periods for setup, as the shift constraints give them, and keep hold at the launch edge.
proc free_scan_enable_for_shift {} {
  free_scan_enable
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Find long rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on one path, which then fails itself.
# Remove each chain of PLACE_MAX_REBUFFER_CHAIN or more and size the path again instead.
proc long_rebuffer_chains {limit} {
  set removed {}
  foreach inst [get_cells rebuffer*] {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set chain [list [get_name $inst]]
    set current $inst
    while {1} {
      set output [get_pins -of_objects $current -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set next [get_cells -of_objects $loads]
      if {![string match rebuffer* [get_name $next]]} {
        break
      }
      lappend chain [get_name $next]
      set current $next
    }
    if {[llength $chain] >= $limit} {
      lappend removed {*}$chain
    }
  }
  return $removed
}
