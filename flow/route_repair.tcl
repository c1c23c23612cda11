# Repair on the routed database
source flow/open.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/macro_diodes.tcl

# Read the corners, with the margin corner when the capacitance scale asks for one
# The margin corner times setup with the slow views on the rules with Metal2 to Metal5 capacitance
# raised, so that the frozen layout keeps the slack that the kit update's capacitance takes.
set ::repair_corners {slow fast}
if {$::env(REPAIR_MARGIN_CAP_SCALE) != 1} {
  set ::repair_corners {slow fast margin}
  foreach {corner detour scale} $::env(RC_CORNERS) {
    if {$corner eq "slow"} {
      lappend ::env(RC_CORNERS) margin $detour [expr {$scale * $::env(REPAIR_MARGIN_CAP_SCALE)}]
    }
  }
  define_corners {*}$::repair_corners
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
    read_liberty -corner margin $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_DIR)/$::env(REPAIR_INPUT).odb
  read_sdc $::env(SDC_FILE)
  set_corner_wire_rc $::repair_corners
  set layers $::env(FLOOR_SIGNAL_LAYERS)
  set_routing_layers -signal $::env(FLOOR_MIN_ROUTING_LAYER)-[lindex $layers end] \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-[lindex $layers end]
  set_dont_use $::env(PLACE_DONT_USE)
} else {
  open_corners $::env(REPAIR_INPUT).odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable_for_shift

# Describe each cell by master, place and status, and each signal net by its pins
proc cell_state {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Report the extracted figures at both corners
proc report_corners {} {
  foreach corner $::repair_corners {
    report_corner_slacks $corner
    report_design_rule_counts $corner
  }
}

# Read the routed layout's parasitics, extracted as sign-off extracts them in a session of its own
# The constraints are read again once the wires are annotated, because the port budgets count from
# the clock's mean arrival, and the SPEF once more so that the SDC's port loads reach the nets.
proc read_repair_parasitics {} {
  read_spef -corner slow $::env(FLOW_DIR)/$::env(REPAIR_INPUT).slow.spef
  read_spef -corner fast $::env(FLOW_DIR)/$::env(REPAIR_INPUT).fast.spef
  if {"margin" in $::repair_corners} {
    read_spef -corner margin $::env(FLOW_DIR)/$::env(REPAIR_INPUT).margin.spef
  }
}

# Estimate every net from its placement and read the SPEF over the estimate
# A net that the repair creates or reconnects has no extracted parasitics, and without an estimate it
# is timed with no wire at all (EST-0027). In run 99 the fanout buffer that repair_design put on a
# net of 0.23 pF was timed so, and the path that read -0.013 ns there read -0.330 ns on an estimate.
# Once estimated, a cell swapped or moved outside the resizer leaves nets that its next command
# refuses (EST-0104), so every such edit is followed by this.
proc refresh_parasitics {} {
  estimate_parasitics -placement
  read_repair_parasitics
}

read_repair_parasitics
read_sdc $::env(SDC_FILE)
free_scan_enable_for_shift
read_repair_parasitics
report_corners
report_stage "before repair"

# Repair each endpoint of a path through a banned-to-be cell against the kit-update margin
# The plan keeps 0.15 ns of setup slack per XOR2, XNOR2 or MUX4 cell on a path plus 5% of its net
# delay, so that their replacement by the ECO still meets timing. Each such endpoint's clock pin gets
# its clock's setup uncertainty plus the largest margin of its paths, for this session only: the
# database carries no constraint, and later stages read the SDC alone.
proc keep_kit_margin {cells cell_margin wire_share} {
  set uncertainty {}
  set source [open $::env(SDC_FILE)]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set_clock_uncertainty -setup (\S+) \[get_clocks (\S+)\]} $line -> value clock]} {
      dict set uncertainty $clock $value
    }
  }
  close $source
  set banned {}
  foreach master $cells {
    lappend banned {*}[get_cells -quiet -hierarchical * -filter "ref_name == $master"]
  }
  if {![llength $banned]} {
    puts "route_repair: no cell of $cells, so no kit-update margin is set"
    return
  }
  set outputs [get_pins -of_objects $banned -filter "direction == output"]
  set margins {}
  set ports 0
  foreach path_end [find_timing_paths -path_delay max -through $outputs -group_path_count 10000000 \
                      -endpoint_path_count 3 -unique_paths_to_endpoint -slack_max 2.0] {
    set count 0
    set wire 0.0
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set is_port [get_property $pin is_port]
      set direction [get_property $pin direction]
      set driver [expr {$is_port ? $direction eq "input" : $direction eq "output"}]
      if {$driver && !$is_port && [get_property [get_cells -of_objects $pin] ref_name] in $cells} {
        incr count
      }
      if {!$driver} {
        set wire [expr {$wire + $arrival - $previous_arrival}]
      }
      set previous_arrival $arrival
    }
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} {
      incr ports
      continue
    }
    set clock_pin [get_property $path_end endpoint_clock_pin]
    set clock [get_name [get_property $path_end endpoint_clock]]
    if {$clock_pin eq "" || ![dict exists $uncertainty $clock]} {
      error "route_repair: no clock pin or setup uncertainty for [get_full_name $endpoint]"
    }
    set margin [expr {$cell_margin * $count + $wire_share * $wire}]
    set name [get_full_name $clock_pin]
    if {![dict exists $margins $name] || [lindex [dict get $margins $name] 0] < $margin} {
      dict set margins $name [list $margin [dict get $uncertainty $clock]]
    }
  }
  dict for {name figures} $margins {
    lassign $figures margin base
    set_clock_uncertainty -setup [expr {$base + $margin}] [get_pins $name]
  }
  set largest [tcl::mathfunc::max 0.0 {*}[lmap figures [dict values $margins] {lindex $figures 0}]]
  puts "route_repair: kit-update margin on [dict size $margins] endpoints of paths through [llength $banned] cells, up to [format %.3f $largest] ns, $ports port endpoints left at the port budget"
}
keep_kit_margin $::env(REPAIR_KIT_BANNED_CELLS) $::env(REPAIR_KIT_CELL_MARGIN) $::env(REPAIR_KIT_WIRE_SHARE)
report_worst_slack -max

# Split the pins over the fanout limit into those with more loads than the limit and those over it
# only through antenna diodes
# OpenSTA counts a diode as a load, and sign-off does not. In run 99 fanout39765 drove five cells
# and four diodes, and each routed round's repair_design had put one more buffer in series there,
# on the path that then missed setup.
proc fanout_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -corner $corner
  set text [sta::redirect_string_end]
  set real {}
  set diode_only {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+.*\(VIOLATED\)$} $line -> name limit fanout]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend real $name
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ROUTE_DIODE)} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend real $name
    } else {
      lappend diode_only $net
    }
  }
  return [list $real [lsort -unique $diode_only]]
}

# List the targets that the extracted layout misses at each corner
# The margin corner is there for the kit update's setup slack alone, so its slew, capacitance and
# fanout are not read.
proc extracted_misses {} {
  set misses {}
  foreach corner $::repair_corners {
    foreach {check min_max} {setup -max hold -min} {
      set worst [sta::worst_slack -corner $corner $min_max]
      if {$worst < 0} {
        lappend misses [format "%s %s %.3f ns" $corner $check $worst]
      }
    }
    if {$corner eq "margin"} {
      continue
    }
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -corner $corner
      set text [sta::redirect_string_end]
      set count [regexp -all -line {\(VIOLATED\)$} $text]
      if {$count} {
        lappend misses "$corner [string range $check 1 end] $count pins"
      }
    }
    set fanout [llength [lindex [fanout_violators $corner] 0]]
    if {$fanout} {
      lappend misses "$corner max_fanout $fanout pins"
    }
  }
  return $misses
}

# Pass a closing round's layout on unchanged when it meets every target, or when it is the last check
# Every round changes cells and routes after it has timed them, so the layout that goes to the fill
# must be one whose extracted timing was read here and left as it is.
if {$::env(REPAIR_CLOSING) ne "off"} {
  set misses [extracted_misses]
  if {![llength $misses] || $::env(REPAIR_CLOSING) eq "check"} {
    if {[llength $misses]} {
      puts "route_repair: $::env(REPAIR_INPUT) still misses [join $misses {, }] after the last closing round"
    } else {
      puts "route_repair: $::env(REPAIR_INPUT) meets every target on its extracted parasitics and goes on unchanged"
    }
    write_db $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT).odb
    close [open $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT)_changed.txt w]
    close [open $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT).unchanged w]
    exit
  }
  puts "route_repair: $::env(REPAIR_INPUT) misses [join $misses {, }], so it is repaired again"
}

# Record the netlist and placement before repair
set cells_before [cell_states]
set pins_before [net_pins]

# Drive a static input across the die through a string of repeaters
# Case analysis holds scan_mode at 0, so neither port buffering nor repair_design touches its net, and
# in run 34 the port drove 1.6 mm of wire to the reset bypass with 49 antenna diodes on it: 1.70 ns
# of slew at 57 pins. The diodes go before incremental routing starts, since the router stops on
# removed cells (GRT-0703). A buffer then sits at the port, one every STATIC_REPEATER_DISTANCE um on
# the way and one at the loads, and the antenna rounds below protect the new, shorter nets.
proc static_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "route_repair: no net on port $port"
  }
  return [$bterm getNet]
}

proc static_input_repeated {port} {
  foreach iterm [[static_input_net $port] getITerms] {
    if {[string match ${port}_repeater* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_static_input_diodes {port diode} {
  set removed 0
  if {[static_input_repeated $port]} {
    return $removed
  }
  foreach iterm [[static_input_net $port] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $diode} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc buffer_static_input {port master spacing inset} {
  if {[static_input_repeated $port]} {
    puts "route_repair: $port already drives its repeaters"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [static_input_net $port]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} {
    error "route_repair: port $port drives no load"
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {double($sum_x) / [llength $loads] / $dbu}]
  set load_y [expr {double($sum_y) / [llength $loads] / $dbu}]
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set port_x [expr {min(max($port_x, $inset), $width - $inset)}]
  set port_y [expr {min(max($port_y, $inset), $height - $inset)}]

  # Place repeaters along the path that runs first in x from the port, then in y to the loads
  # insert_buffer on the port's net puts each new buffer next to the port, so the loads' comes first.
  set run_x [expr {abs($load_x - $port_x)}]
  set run_y [expr {abs($load_y - $port_y)}]
  set length [expr {$run_x + $run_y}]
  set segments [expr {max(1, int(ceil($length / $spacing)))}]
  for {set step $segments} {$step >= 0} {incr step -1} {
    set along [expr {$length * $step / $segments}]
    if {$along <= $run_x} {
      set x [expr {$port_x + ($load_x > $port_x ? $along : -$along)}]
      set y $port_y
    } else {
      set x $load_x
      set y [expr {$port_y + ($load_y > $port_y ? 1 : -1) * ($along - $run_x)}]
    }
    insert_buffer -buffer_cell $master -net [[static_input_net $port] getName] -location [list $x $y] \
      -buffer_name ${port}_repeater$step -net_name ${port}_repeater$step
  }

  # Check the order from the port
  set net [static_input_net $port]
  for {set step 0} {$step <= $segments} {incr step} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match ${port}_repeater${step}* [[[lindex $loads 0] getInst] getName]]} {
      error "route_repair: repeater $step of $port is not in its place on the string"
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  puts "route_repair: $port drives [llength [$net getITerms]] pins over [format %.0f $length] um through [expr {$segments + 1}] $master"
}

# Give a strong driver to each net whose load pins come near the slew limit on the extracted wires
# repair_design judges the nets it rebuffers on its own wire estimate, and in run 34 left flops and
# its own sg13g2_buf_1 repeaters driving 200 to 500 um of routed wire at 1.06 to 1.17 ns of slew
# (0.84 ns at SRAM data pins, whose limit is 0.595 ns). The design's limit is lowered to the fraction
# given, every pin over it is read from the extracted parasitics, a weaker buffer that drives such a
# pin becomes the cell given, and any other driver gets that cell beside it.
proc drive_slow_nets {fraction master} {
  set limit 1.0
  set_max_transition [expr {$limit * $fraction}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict set nets [get_full_name $net] 1
      }
      continue
    }

    # Take a port's net from the database, since get_nets takes no port
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "route_repair: slew report names $name, which is neither pin nor port"
    }
    if {[$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] 1
    }
  }
  set block [ord::get_db_block]
  set weak {}
  set buffered 0
  set stronger [[ord::get_db] findMaster $master]
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] eq "CLOCK" || [string match ${::static_port}* $name]} {
      continue
    }
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      lappend weak $driver
      continue
    }
    if {$driver ne ""} {
      lassign [$driver getLocation] x y
    } else {
      set box [[lindex [$dbnet getBTerms] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -net [$dbnet getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_drive_$buffered -net_name slew_drive_$buffered
    incr buffered
  }
  foreach driver $weak {
    $driver swapMaster $stronger
  }
  if {[llength $weak]} {
    refresh_parasitics
  }
  puts "route_repair: [dict size $nets] nets over [expr {$limit * $fraction}] ns of slew: [llength $weak] drivers sized up to $master, $buffered given one beside them"
}

# Put a buffer beside each SRAM output pin whose routed load comes near the pin's limit
# repair_design judges capacitance on its own wire estimate: on run 53's routes it left bucket_ram0
# A_DOUT[9] at 62.09 fF against the macro pin's 64 fF, and the kit update's 10% more wire
# capacitance took it to 68.04 fF in run 56. The design's limit is lowered to the value given, every
# macro output over it is read from the extracted parasitics, and the cell given then drives the wire.
proc drive_heavy_macro_outputs {limit master} {
  set_max_capacitance $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_capacitance 1000 [current_design]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "route_repair: no shape for macro pin $name"
    }
    insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_drive_$buffered -net_name macro_drive_$buffered
    puts "route_repair: $name drives its wire through $master"
    incr buffered
  }
  puts "route_repair: $buffered macro outputs over [expr {$limit * 1000}] fF given a $master"
}

# Take the tree's non-default rules off its nets
# Incremental global routing stops with GRT-0183 on a clock net that keeps the tree's rule; the
# routed wires keep their widths and spacing.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route_repair: non-default rule taken off $ruled nets"

# Take the antenna diodes off the static scan_mode input
set ::static_port $::env(STATIC_PORT)
set removed [remove_static_input_diodes $::env(STATIC_PORT) $::env(ROUTE_DIODE)]
puts "route_repair: $removed antenna diodes taken off $::env(STATIC_PORT)"

# Take out the tree builder's delay buffers above sinks that arrive too late on the routed layout
# The tree builder balances on estimated wires and puts delay buffers on branches that look early.
# On run 69's routes the 25 bucket capture registers of channel 0 sat below three of them and were
# clk_core's latest sinks, 2.582 ns late against 2.519 ns for the next, over the plan's 2.55 ns.
# A delay buffer whose every sink arrives later than the bar is bypassed, the lowest one on each
# branch, when its driver stays within the fanout limit; the repair below then sees the new arrivals.
proc clock_sink_late {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path ne "NULL" && [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  return ""
}

# List the clock pins below a clock net, through buffers, inverters and clock gates
proc clock_pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]} }]
      set master [[$inst getMaster] getName]
      set repeater [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
      if {$repeater && ![llength $outputs]} {
        continue
      }
      if {[llength $outputs] == 1 && ($repeater || [string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend nets [[lindex $outputs 0] getNet]
        continue
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc bypass_late_delay_buffers {clock bar fanout_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_$clock [$inst getName]]} {
      continue
    }
    set pins [clock_pins_below [[$inst findITerm X] getNet]]
    set late [lmap pin $pins {clock_sink_late [get_pins $pin] $clock}]
    if {![llength $late] || "" in $late || [tcl::mathfunc::min {*}$late] <= $bar} {
      continue
    }
    dict set candidates [$inst getName] [list $pins [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }

  # Keep the lowest candidate of each branch, whose sinks no other candidate's sinks contain
  set bypassed 0
  dict for {name figures} $candidates {
    lassign $figures pins earliest latest
    set lowest 1
    dict for {other other_figures} $candidates {
      if {$other ne $name && [llength [lindex $other_figures 0]] < [llength $pins]
          && [lindex $other_figures 0 0] in $pins} {
        set lowest 0
      }
    }
    if {!$lowest} {
      continue
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver_loads [llength [lmap iterm [$input getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$driver_loads - 1 + [llength $loads] > $fanout_limit} {
      puts "route_repair: $name kept, its driver would have [expr {$driver_loads - 1 + [llength $loads]}] loads"
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts [format "route_repair: %s bypassed, %d sinks below it arrived %.3f to %.3f ns late" $name [llength $pins] $earliest $latest]
    incr bypassed
  }
  puts "route_repair: $bypassed delay buffers of $clock bypassed above sinks later than $bar ns"
}
if {$::env(REPAIR_CLOCK_LATE_BAR) > 0} {
  bypass_late_delay_buffers clk_core $::env(REPAIR_CLOCK_LATE_BAR) $::env(CTS_CLUSTER_SIZE)
}

# Estimate the nets that the repair will change, now that the database edits above are done
refresh_parasitics

# Track the netlist changes in the global router
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repeat the static scan_mode input across the die
buffer_static_input $::env(STATIC_PORT) $::env(STATIC_REPEATER) $::env(STATIC_REPEATER_DISTANCE) \
  $::env(CTS_PIN_BUFFER_INSET)

# Split clock buffers whose sinks spread too wide for the clock slew limit
# The tree builder hangs up to seven flops straight on some branch buffers; spread over the spine or a
# crossing, their wires gave 218 to 264 ps of clock slew at the typical corner in run 24, against 150 ps.
if {$::env(REPAIR_CLOCK_SPAN) > 0} {
  source flow/clock_split.tcl
  set split [split_clock_nets $::env(CTS_CLUSTER_SIZE) $::env(REPAIR_CLOCK_SPAN) span]
  refresh_parasitics
  puts "route_repair: [llength $split] clock buffer copies for sinks spread over $::env(REPAIR_CLOCK_SPAN) um"
}

# Shorten the hold delay cells in series behind the input ports
# Global-route repair counted the port budgets from clock arrivals on unannotated wires and put up to
# 1.5 ns of delay cells on host inputs whose hold slack is 0.5 ns without them. Each becomes a plain
# buffer in place, since removing it during incremental routing stops the router (GRT-0703), and hold
# is repaired again below against the annotated budgets.
set port_holds 0
set plain [[ord::get_db] findMaster $::env(REPAIR_PORT_BUFFER)]
foreach port [[ord::get_db_block] getBTerms] {
  if {!$::env(REPAIR_PORT_HOLDS)} {
    break
  }
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [[$port getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set net [$port getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      break
    }
    set cell [[lindex $loads 0] getInst]
    if {![string match hold* [$cell getName]] || ![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
      break
    }
    $cell swapMaster $plain
    incr port_holds
    set net [[$cell findITerm X] getNet]
  }
}
puts "route_repair: $port_holds hold delay cells in series behind input ports made $::env(REPAIR_PORT_BUFFER)"
if {$port_holds} {
  refresh_parasitics
}

# Repair slew, capacitance and fanout on the extracted parasitics
# Nets that the repair creates are timed on placement estimates until they are routed, so the limits get a margin.
# Keep repair_design from the weakest buffers
# Its repeaters are judged on no extracted wire, and on run 34's routes the sg13g2_buf_1 that it
# chose gave 0.69 to 0.88 ns of slew at SRAM data pins once routed.
# Hold the nets over the fanout limit only through their diodes out of it
set diode_only [lindex [fanout_violators slow] 1]
foreach net $diode_only {
  $net setDoNotTouch 1
}
puts "route_repair: [llength $diode_only] nets over the fanout limit only through antenna diodes kept out of repair_design"
set_dont_use $::env(REPAIR_WEAK_BUFFERS)
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
unset_dont_use $::env(REPAIR_WEAK_BUFFERS)
foreach net $diode_only {
  $net setDoNotTouch 0
}
drive_slow_nets $::env(REPAIR_SLEW_FRACTION) $::env(REPAIR_SLEW_DRIVER)
drive_heavy_macro_outputs $::env(REPAIR_MACRO_CAP_LIMIT) $::env(REPAIR_MACRO_DRIVER)

# Repair setup at the slow and margin corners and hold at the fast corner
# Setup repair may take buffers out here: global-route repair counted the port budgets from clock
# arrivals on unannotated wires and put up to 1.5 ns of hold delay cells on host inputs that have
# 0.5 ns of hold slack without them, and hold is repaired again afterwards.
repair_timing -setup -skip_pin_swap -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_HOLD_SETUP_MARGIN)

# Strip long rebuffer chains and size their paths instead
set chained [long_rebuffer_chains $::env(PLACE_MAX_REBUFFER_CHAIN)]
puts "route_repair: [llength $chained] cells in rebuffer chains of $::env(PLACE_MAX_REBUFFER_CHAIN) or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -skip_buffering -skip_pin_swap -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
}

# Give a diode again to the SRAM pins whose nets the repair split from their diodes
place_macro_diodes MACRO_ANTENNA_$::env(REPAIR_OUTPUT) $::env(ROUTE_MACRO_DIODE_REACH)

# Hold every unchanged placed cell in place while the new and resized cells are legalized
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[lindex $state 4] eq "PLACED" && [dict exists $cells_before $name]
      && [lrange [dict get $cells_before $name] 0 3] eq [lrange $state 0 3]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "route_repair: [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_macro_diodes $::env(ROUTE_MACRO_DIODE_REACH)

# Release the wires of every net whose pins changed or moved
set cells_after [cell_states]
set pins_after [net_pins]
set released 0
set created 0
dict for {name pins} $pins_after {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      set cell [file dirname $pin]
      if {![dict exists $cells_before $cell] || [lrange [dict get $cells_before $cell] 0 3] ne [lrange [dict get $cells_after $cell] 0 3]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  } else {
    incr created
  }
}
puts "route_repair: wires released on $released changed nets, $created new nets without wires"

# List the cells of the start that the repair resized or moved
set changed_cells [open $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT)_changed.txt w]
set count 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [lrange [dict get $cells_after $name] 0 3] ne [lrange $state 0 3]} {
    puts $changed_cells $name
    incr count
  }
}
close $changed_cells
puts "route_repair: $count cells of the start resized, moved or removed"

global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT)_congestion.rpt

# Route the changed nets with the detailed route's settings
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed $::env(ROUTE_SEED) \
  -output_drc $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT)_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Repair antennas that the new routes left, and route again
set rounds 0
while {[check_antennas] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -or_seed $::env(ROUTE_SEED) \
    -output_drc $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT)_drc.rpt \
    -verbose 1
  incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT)_antennas.rpt

# Join new cells to the supplies
global_connect

write_db $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT).odb

