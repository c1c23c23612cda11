# Timing session on a flow database
source flow/open.tcl
source flow/extract.tcl

proc fail {script message} {
  puts "$script: FAIL $message"
  exit 1
}

# Name the database and the scratch folder
# OpenROAD passes no arguments to a Tcl script, so the database comes from DATABASE.
proc timing_database {script} {
  set database build/flow/6_final.odb
  if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
  }
  if {![file exists $database]} {
    fail $script "no database $database"
  }
  return $database
}

proc timing_work_dir {database} {
  set work [file join [file dirname $database] timing]
  if {[info exists ::env(TIMING_WORK_DIR)] && $::env(TIMING_WORK_DIR) ne ""} {
    set work $::env(TIMING_WORK_DIR)
  }
  file mkdir $work
  return $work
}

# Name the platform's extraction rules, as the flow does
proc rcx_rules {} {
  if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
    return $::env(RCX_RULES)
  }
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
}

# Read the corners and the database
proc open_timing {script database corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set variable "[string toupper $corner]_LIB_FILES"
    if {![info exists ::env($variable)]} {
      fail $script "$variable is not set"
    }
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
  puts "$script: reading $database at [join $corners { and }]"
  read_db $database
  set ::timing_corners $corners
  set_corner_wire_rc $corners
  set layers $::env(FLOOR_SIGNAL_LAYERS)
  set_routing_layers -signal $::env(FLOOR_MIN_ROUTING_LAYER)-[lindex $layers end]
}

# Read the functional constraints with propagated clocks, then annotate again
# The port budgets in the SDC count from the clock arrival, so they are read on annotated wires, and the
# parasitics are read once more afterwards because the SDC's port loads are not seen by an earlier annotation.
proc read_timing_constraints {kind spef} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  if {[string match extracted* $kind]} {
    read_corner_spefs $spef $::timing_corners
  } else {
    estimate_parasitics -placement
  }
}

# Share of the signal nets with two or more pins that carry detailed wires
proc routed_share {} {
  set nets 0
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return [expr {$nets ? double($wired) / $nets : 0.0}]
}

# Annotate parasitics: extraction with the given rules on a routed database, placement estimates otherwise
# OpenRCX leaves the timer unannotated, so the extracted SPEF is written and read back.
proc annotate_parasitics {script rules spef} {
  set share [routed_share]
  if {$share >= 0.99} {
    puts "$script: [format %.1f [expr {100 * $share}]]% of the signal nets are routed, extracting with [file tail $rules]"
    extract_signoff_spef $rules $spef
    read_corner_spefs $spef $::timing_corners
    set kind "extracted ([file tail $rules], cut resistances and corner scales as sign-off's)"
  } else {
    puts "$script: only [format %.1f [expr {100 * $share}]]% of the signal nets are routed, so parasitics are estimated from placement"
    estimate_parasitics -placement
    set kind "estimated from placement (no detailed routes)"
  }
  check_annotation $script
  return $kind
}

# Refuse a timer with any loaded net left without parasitics
# Outputs that drive nothing (unused SRAM outputs, the tree's dummy loads) have no parasitics and are not counted.
proc check_annotation {script} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail $script "report_parasitic_annotation gave no count: $annotation"
  }
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  set drivers [llength [get_nets -hierarchical *]]
  puts "$script: [llength $loaded] nets with loads unannotated ([expr {$listed - [llength $loaded]}] unloaded outputs left out)"
  if {[llength $loaded]} {
    puts "$script: unannotated: [lrange $loaded 0 4]"
  }
  if {[llength $loaded]} {
    fail $script "[llength $loaded] of $drivers nets have no parasitics"
  }
}
