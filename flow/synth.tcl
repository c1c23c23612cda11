# Synthesis
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)
set lib_args [list -liberty $::env(SLOW_LIB) -liberty $::env(SRAM_SLOW_LIB)]
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# Read the kit cells and the SRAM as black boxes
read_liberty -lib $::env(SLOW_LIB)
read_liberty -lib $::env(SRAM_SLOW_LIB)

# Elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $top \
  -G LOOKAHEAD_DEPTH=$::env(LOOKAHEAD_DEPTH) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep every SRAM and clock gate instance, which the wrappers place on purpose
setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_slgcp_1

# Run the generic passes flat
# State registers keep their RTL encoding: the rtl check of run 23 found no partner for the match
# selection's mode register once it had been recoded one-hot.
synth -flatten -nofsm -top $top -run :fine

# Keep every synchronizer stage as its own flop, since opt_merge would join two stages that sample the same signal
setattr -set keep 1 [join [list w:*sync_stage* %ci1:+\$*dff*\[Q\] t:\$*dff* %i] " "]
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# Name every flop after the register it holds, for equivalence
splitnets
yosys rename -wire
opt -purge

# Map flops, then logic
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $handle "set_load $::env(SYNTH_ABC_LOAD)"
close $handle
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$lib_args {*}$dont_use \
  -constr $constraints -D $::env(SYNTH_ABC_PERIOD_PS)

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Report and write
tee -o $out/1_synth_check.txt check -mapped -assert
tee -o $out/1_synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
