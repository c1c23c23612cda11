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

# Write the mode's constraints as numbers, with no script of a tool sourced, in a session of its own
# write_sdc gives every port budget with the clock's reference pin and every derate and limit as read.
if {[info exists ::env(VIEW_SDC_ONLY)] && $::env(VIEW_SDC_ONLY) eq "1"} {
  read_sdc constraints/$mode.sdc
  write_sdc $views/sldc_enc_$mode.sdc
  exit
}

# The timing model is written without the constraints' driving cells
# write_timing_model counts the clock port's driving cell into every arc, about 25 ps, which at the
# chip's top would come on top of the real driver's delay; the chip's own drivers take its place.
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set lines [lmap line [split $text "\n"] { expr {[string match "set_driving_cell *" $line] ? [continue] : $line} }]
set filtered $views/sldc_enc_${mode}_${corner}_model.sdc
set sink [open $filtered w]
puts $sink [join $lines "\n"]
close $sink
read_sdc $filtered
file delete $filtered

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
