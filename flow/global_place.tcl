# Global placement
source flow/open.tcl
open_stage 2_5_anchor.odb

# Free the scan enable
free_scan_enable

# Buffer wide nets by gain before placing, since the repair after placement strings buf_1 cells in series on them
if {$::env(PLACE_GAIN_BUFFERING)} {
  repair_design -pre_placement
}

# Place
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# Release the bank read flops, so that legalization can move them by a row or two
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Report
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(FLOW_DIR)/3_1_gpl.odb
