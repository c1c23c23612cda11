# Detailed routing
source flow/open.tcl
source flow/corners.tcl
open_corners 5_1_grt.odb

# Route on the layers that open_corners sets, Metal2 to Metal5
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed $::env(ROUTE_SEED) \
  -output_drc $::env(FLOW_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Repair antennas that the detailed route left, and route again
set rounds 0
while {[check_antennas] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -or_seed $::env(ROUTE_SEED) \
    -output_drc $::env(FLOW_DIR)/5_2_route_drc.rpt \
    -verbose 1
  incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/5_2_antennas.rpt

# Join new cells to the supplies
global_connect

write_db $::env(FLOW_DIR)/5_2_route.odb
