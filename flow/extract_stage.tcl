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
