# Fill and final database
source flow/open.tcl
source flow/corners.tcl
open_corners $::env(FINISH_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill the rows with plain fill cells
# Decap cells break the Metal1 spacing rule M1.b next to routed wires, so they are left out.
filler_placement $::env(FINISH_FILL_CELLS)
check_placement -verbose
global_connect

# Write the final database and its DEF before any extraction
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $::env(FINISH_FILL_CELLS) $::env(FLOW_DIR)/6_final.v

# Report timing on the parasitics that sign-off extracts
source flow/extract.tcl
read_signoff_parasitics 6_final
report_stage "final, extracted as sign-off extracts"
report_corner_slacks slow
report_corner_slacks fast
report_design_rule_counts slow
report_design_rule_counts fast
