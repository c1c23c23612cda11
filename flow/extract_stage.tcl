# Extraction of a routed stage, in a session of its own
# Extraction drops the router's patches from the wires it reads, so a session that routes again
# reads these SPEF files instead of extracting.
source flow/open.tcl
source flow/corners.tcl
source flow/extract.tcl
open_corners $::env(EXTRACT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_signoff_parasitics $::env(EXTRACT_STAGE)
report_corner_slacks slow
report_corner_slacks fast
report_design_rule_counts slow
report_design_rule_counts fast

# Extract once more with Metal2 to Metal5 capacitance raised, for the repair's margin corner
# The copy of the rules is scaled as the kit update scales them, and the SPEF is read at the slow corner's scale.
set margin_scale $::env(REPAIR_MARGIN_CAP_SCALE)
if {$margin_scale != 1} {
  set stem $::env(FLOW_DIR)/$::env(EXTRACT_STAGE)
  puts [exec python3 scripts/scale_rcx_rules.py $::env(RCX_RULES) $stem.margin.rules --factor $margin_scale --metals 2 3 4 5]
  extract_signoff_spef $stem.margin.rules $stem.margin_nominal.spef
  foreach {corner detour scale} $::env(RC_CORNERS) {
    if {$corner eq "slow"} {
      write_spef_copy $stem.margin_nominal.spef $stem.margin.spef $scale
    }
  }
  file delete $stem.margin_nominal.spef
  puts "extract_stage: margin corner SPEF $stem.margin.spef, Metal2 to Metal5 capacitance times $margin_scale"
}
