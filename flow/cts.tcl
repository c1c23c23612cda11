# Clock trees and timing repair
source flow/open.tcl
source flow/corners.tcl
open_corners 3_3_place.odb

# Build the trees of clk_core and clk_fmt
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# Drive each clock's root wire from a strong buffer at its pin
# The port's own driver would otherwise charge the long wire to the tree's root at the die centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set ::clock_tree_built 1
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
