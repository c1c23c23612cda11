# Global routing and antenna repair
source flow/open.tcl
source flow/corners.tcl
open_corners 4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable_for_shift
source flow/macro_diodes.tcl

# Put a diode beside every SRAM input and every gate that an SRAM output drives
place_macro_diodes MACRO_ANTENNA_grt $::env(ROUTE_MACRO_DIODE_REACH)
detailed_placement
global_connect
check_placement -verbose

# Route with the layer adjustments found at placement
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_DIR)/5_1_congestion.rpt

# Read the constraints again on the routed clock wires, so that port budgets count from their arrivals
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
free_scan_enable_for_shift
estimate_parasitics -global_routing
report_stage "after global routing"

# Repair slew and capacitance on the routed lengths
# Routes around the strips come out longer than the placement's estimate, so long nets are buffered again here.
# The margins cover the difference between these estimates and the extracted wires: without them, 254 pins
# of run 24 ended over the 1 ns slew limit after detailed routing.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_1_congestion_design.rpt

# Repair setup at the slow corner and hold at the fast corner on the global routes
# Buffers are not removed here, because unbuffering a long band-to-hub wire leaves it beyond the slew limit.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_HOLD_SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_1_congestion_timing.rpt

# Repair again the nets that legalization stretched
# Setup repair can leave slew faults behind on the routes, so slew and setup are checked once more.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_1_congestion_final.rpt

# Strip long rebuffer chains, which repair on the global routes also strings, and size their paths instead
set chained [long_rebuffer_chains $::env(PLACE_MAX_REBUFFER_CHAIN)]
puts "global_route: [llength $chained] cells in rebuffer chains of $::env(PLACE_MAX_REBUFFER_CHAIN) or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -skip_buffering -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_1_congestion_chains.rpt
}

# Give a diode again to the SRAM pins whose nets the repair split from their diodes
global_route -start_incremental
place_macro_diodes MACRO_ANTENNA_grt $::env(ROUTE_MACRO_DIODE_REACH)
detailed_placement
global_route -end_incremental
report_macro_diodes $::env(ROUTE_MACRO_DIODE_REACH)

# Protect long nets with diodes and jumpers, then route the changed nets again
# A margin over the rule keeps the detailed route, which differs from the global one, under it.
repair_antennas $::env(ROUTE_DIODE) -iterations 5 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage "after repair and antennas"

# Join new cells to the supplies
global_connect

write_db $::env(FLOW_DIR)/5_1_grt.odb
