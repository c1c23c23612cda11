# Final timing, one mode and corner a session
# Sign-off times each corner in a session of its own, so the flow's last figures are read the same way.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1

# Annotate before and after the constraints, as sign-off does
# The port budgets count from the clock's mean arrival, which the SDC reads from annotated wires,
# and the SDC's port loads reach a net's model only when the SPEF is read again.
read_spef $::env(FLOW_DIR)/6_final.$corner.spef
read_sdc constraints/$mode.sdc
read_spef $::env(FLOW_DIR)/6_final.$corner.spef

# Report the worst paths of each clock
foreach clock {clk_core clk_fmt} {
  report_checks -path_group $clock -path_delay max -group_path_count 5 -format end
  report_checks -path_group $clock -path_delay min -group_path_count 5 -format end
}
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Print the summary line
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "final_report: %s %s setup WNS %.3f ns TNS %.2f ns hold WNS %.3f ns" $mode $corner $setup $tns $hold]
