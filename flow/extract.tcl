# Sign-off extraction

# Copy a SPEF with another capacitance unit
# The rest of the file is copied unread, so a 90 MB SPEF takes a few seconds.
proc write_spef_copy {source target unit} {
  set input [open $source r]
  set output [open $target w]
  fconfigure $input -translation binary -buffersize 1048576
  fconfigure $output -translation binary -buffersize 1048576
  set found 0
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "write_spef_copy: $source has '$line', not *C_UNIT 1 PF"
      }
      puts $output "*C_UNIT $unit PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    error "write_spef_copy: no *C_UNIT line in $source"
  }
  fcopy $input $output
  close $input
  close $output
}

# Extract the loaded database as sign-off does and write a nominal SPEF
# Sign-off sets the cut resistances on the technology and extracts with the rules' single model.
proc extract_signoff_spef {rules spef} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]

  # Set the cut resistances, keeping the database's own values
  set cuts [list Cont 22.0 {*}$::env(RC_CUT_OHMS)]
  set kept {}
  dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }

  # Extract and write the SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  # Put back the cut resistances and drop the extracted networks
  # OpenRCX keeps its RC networks in the block, and write_db would save them with the stage's database.
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  $block destroyParasitics $nets
}

# Read a nominal SPEF at each corner with sign-off's capacitance scale
# Sign-off scales every capacitance by 1.12 at the slow corner and 0.88 at the fast one through the
# SPEF's C_UNIT, the third figure of each corner in RC_CORNERS.
proc read_corner_spefs {spef corners} {
  set read {}
  foreach {corner detour scale} $::env(RC_CORNERS) {
    if {$corner ni $corners} {
      continue
    }
    set copy [file rootname $spef].$corner.spef
    write_spef_copy $spef $copy $scale
    read_spef -corner $corner $copy
    dict set read $corner $copy
    puts "read_corner_spefs: [file tail $spef] at $corner with C_UNIT $scale PF"
  }
  if {[dict size $read] != [llength $corners]} {
    error "read_corner_spefs: RC_CORNERS has no scale for every corner of $corners"
  }
  return $read
}

# Extract as sign-off does and read the result at the slow and fast corners
proc read_signoff_parasitics {stem} {
  set spef $::env(FLOW_DIR)/$stem.spef
  extract_signoff_spef $::env(RCX_RULES) $spef
  read_corner_spefs $spef {slow fast}
}

# Count slew, capacitance and fanout violators at one corner
proc report_design_rule_counts {corner} {
  foreach check {-max_slew -max_capacitance -max_fanout} {
    sta::redirect_string_begin
    report_check_types $check -violators -corner $corner
    set text [sta::redirect_string_end]
    set count [regexp -all -line {\(VIOLATED\)$} $text]
    puts "design rules $corner [string range $check 1 end]: $count violators"
  }
}

# Print the worst slacks, totals and violating endpoints at one corner
proc report_corner_slacks {corner} {
  foreach {check min_max} {setup -max hold -min} {
    set worst [sta::worst_slack -corner $corner $min_max]
    set total [sta::total_negative_slack -corner $corner $min_max]
    sta::redirect_string_begin
    report_check_types [expr {$check eq "setup" ? "-max_delay" : "-min_delay"}] -violators -corner $corner
    set text [sta::redirect_string_end]
    set count [regexp -all -line {^\S+\s+-?[0-9]+\.[0-9]+$} $text]
    puts [format "timing %s %s: worst %.3f ns, total %.3f ns, %d endpoints" $corner $check $worst $total $count]
  }
}
