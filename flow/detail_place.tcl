# Repair and detailed placement
source flow/open.tcl
open_stage 3_2_stitch.odb

# Free the scan enable
free_scan_enable

# Buffer the ports
buffer_ports

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_pin_swap -repair_tns $::env(PLACE_REPAIR_TNS)
}

# Strip long rebuffer chains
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

if {$::env(PLACE_REPAIR_TIMING)} {
  set chained [long_rebuffer_chains $::env(PLACE_MAX_REBUFFER_CHAIN)]
  puts "detail_place: [llength $chained] cells in rebuffer chains of $::env(PLACE_MAX_REBUFFER_CHAIN) or more"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -skip_pin_swap -repair_tns $::env(PLACE_REPAIR_TNS)
  }
}

# Legalize, then size again against the legal placement
detailed_placement
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -skip_pin_swap -repair_tns $::env(PLACE_REPAIR_TNS)
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Check the supplies now that every cell sits on a row
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DIR)/3_3_place.odb
