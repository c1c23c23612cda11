# Hand-off views, one corner a session
# Each corner is written in a session of its own, because with several corners loaded the fast view takes slow delays.
source flow/open.tcl
source flow/extract.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(FLOW_DIR)/views
file mkdir $views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the mode's constraints as numbers, with no script of a tool sourced
# write_sdc gives every port budget with the clock's reference pin and every derate and limit as read.
if {$corner eq "slow"} {
  write_sdc $views/sldc_enc_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# Extract as sign-off does and annotate at this corner's capacitance scale
# The typical corner takes the nominal extraction; slow and fast take the scales of RC_CORNERS.
set spef $views/sldc_enc_nominal.spef
extract_signoff_spef $::env(RCX_RULES) $spef
set scale 1
foreach {name detour factor} $::env(RC_CORNERS) {
  if {$name eq $corner} {
    set scale $factor
  }
}
write_spef_copy $spef $views/sldc_enc_$corner.spef $scale
file delete $spef
read_spef $views/sldc_enc_$corner.spef
write_timing_model -library_name sldc_enc_$corner $views/sldc_enc_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sldc_enc.lef
  write_verilog -remove_cells $::env(FINISH_FILL_CELLS) $views/sldc_enc.v
}
