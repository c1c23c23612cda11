# Hand-off views, one corner a session
# Each corner is written in a session of its own, because with several corners loaded the fast view takes slow delays.
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_DIR)/views
file mkdir $views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extract with the platform's rules, which hold one RC corner, and annotate from the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sldc_enc_$corner.spef
read_spef $views/sldc_enc_$corner.spef
write_timing_model -library_name sldc_enc_$corner $views/sldc_enc_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sldc_enc.lef
  write_verilog -remove_cells $::env(FINISH_FILL_CELLS) $views/sldc_enc.v
  write_sdc $views/sldc_enc.sdc
}
