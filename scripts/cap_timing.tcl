# Timing with the kit update's capacitance
source [file join [file dirname [info script]] timing_open.tcl]
set script cap_timing
set database [timing_database $script]
set work [timing_work_dir $database]
set scale 1.1
if {[info exists ::env(CAP_SCALE)] && $::env(CAP_SCALE) ne ""} {
  set scale $::env(CAP_SCALE)
}
set start [clock seconds]

open_timing $script $database {slow fast}
set name ${script}_[file rootname [file tail $database]]
set rules [rcx_rules]
set kind [annotate_parasitics $script $rules [file join $work $name.spef]]
read_timing_constraints $kind [file join $work $name.spef]
set routed [string match extracted* $kind]
puts "$script: parasitics and constraints in [expr {[clock seconds] - $start}] s"

# Worst and total negative slack of a clock's group at one corner
proc group_slack {clock side corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

# Measure the worst and total negative slack of every check
set checks {clk_core max slow clk_core min fast clk_fmt max slow clk_fmt min fast}
proc measure {label} {
  upvar #0 checks checks figures figures script script
  foreach {clock side corner} $checks {
    set found [group_slack $clock $side $corner]
    if {$found eq ""} {
      fail $script "no [expr {$side eq "max" ? "setup" : "hold"}] path in $clock at the $corner corner"
    }
    dict set figures $label $clock,$side $found
    puts [format "%s: %-6s %-8s %-5s at %-4s WNS %8.3f ns  TNS %10.3f ns" $script $label $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner {*}$found]
  }
}
set figures {}
measure before

# Raise the Metal2 to Metal5 capacitance and annotate again
# Extraction takes a run-time copy of the rules with the capacitance tables of Metal2 to Metal5 scaled. A database without
# detailed routes has only the placement estimate, whose one wire capacitance has no layers, so all of it is scaled.
if {$routed} {
  set scaled_rules [file join $work ${name}_cap[expr {round(100 * $scale)}].rules]
  set helper [file join [file dirname [info script]] scale_rcx_rules.py]
  puts [exec python3 $helper $rules $scaled_rules --factor $scale --metals 2 3 4 5]
  set spef [file join $work ${name}_cap[expr {round(100 * $scale)}].spef]
  extract_signoff_spef $scaled_rules $spef
  read_corner_spefs $spef $::timing_corners
  check_annotation $script
  set method "extraction with [file tail $scaled_rules], Metal2 to Metal5 capacitance times $scale"
} else {
  set source [open $::env(RC_FILE)]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> use resistance capacitance]} {
      set_wire_rc $use -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr rewritten
    }
  }
  close $source
  if {![info exists rewritten] || $rewritten != 2} {
    fail $script "found no signal and clock set_wire_rc lines in $::env(RC_FILE)"
  }
  estimate_parasitics -placement
  check_annotation $script
  set method "ESTIMATE: placement parasitics with every wire's capacitance times $scale (no detailed routes to extract)"
}
puts "$script: $method"
measure after

# Tabulate before and after
puts ""
puts [format "| %-8s | %-5s | %-6s | %10s | %10s | %12s | %12s |" clock check corner "WNS before" "WNS after" "TNS before" "TNS after"]
puts "|----------|-------|--------|------------|------------|--------------|--------------|"
foreach {clock side corner} $checks {
  lassign [dict get $figures before $clock,$side] wns_before tns_before
  lassign [dict get $figures after $clock,$side] wns_after tns_after
  puts [format "| %-8s | %-5s | %-6s | %10.3f | %10.3f | %12.3f | %12.3f |" $clock \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $wns_before $wns_after $tns_before $tns_after]
}
puts ""

lassign [dict get $figures after clk_core,max] core_after
lassign [dict get $figures before clk_core,max] core_before
set elapsed [expr {[clock seconds] - $start}]

# Fail on any negative slack with the raised capacitance
set short {}
foreach {clock side corner} $checks {
  lassign [dict get $figures after $clock,$side] wns_after
  if {$wns_after < 0} {
    lappend short [format "%s %s at %s %.3f ns" $clock [expr {$side eq "max" ? "setup" : "hold"}] $corner $wns_after]
  }
}
set verdict [expr {[llength $short] ? "FAIL" : "PASS"}]
if {[llength $short]} {
  puts "$script: negative with the raised capacitance: [join $short {, }]"
}
puts [format "%s: %s clk_core setup WNS %.3f ns before, %.3f ns after; parasitics %s; %s; %d s" \
  $script $verdict $core_before $core_after $kind $method $elapsed]
exit [expr {[llength $short] ? 1 : 0}]
