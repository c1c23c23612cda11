# Antenna repair of a routed repair stage
# The routed repair of the ECO stopped in repair_antennas (signal 11 in setDiodeLoc) after its
# detailed route in run 49, so on the ECO the rounds run in a session of their own.
source flow/open.tcl
source flow/corners.tcl
open_corners $::env(ANTENNA_STAGE).odb

# Repair antennas that the stage's routes left, and route again
set rounds 0
while {[check_antennas] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -or_seed $::env(ROUTE_SEED) \
    -output_drc $::env(FLOW_DIR)/$::env(ANTENNA_STAGE)_drc.rpt \
    -verbose 1
  incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/$::env(ANTENNA_STAGE)_antennas.rpt

# Join new cells to the supplies
global_connect

write_db $::env(FLOW_DIR)/$::env(ANTENNA_STAGE).odb
