# Antenna repair of a routed repair stage
# repair_antennas stops with signal 11 in setDiodeLoc on the ECO's routes (run 49, and again in a
# session of its own in run 50), so each violating pin gets a diode beside it from this script:
# the diodes are legalized with every other cell locked, and their nets are routed again.
source flow/open.tcl
source flow/corners.tcl
open_corners $::env(ANTENNA_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FLOW_DIR)/$::env(ANTENNA_STAGE)_antennas.rpt

# List the violating pins of a check_antennas report
proc violating_pins {report} {
  set pins {}
  set source [open $report]
  while {[gets $source line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set pins $pin $net
    }
  }
  close $source
  return $pins
}

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Place a diode beside each violating pin
set rounds 0
set diodes 0
set master [[ord::get_db] findMaster $::env(ROUTE_DIODE)]
set prefix ANTENNA_$::env(ANTENNA_STAGE)
while {[check_antennas -report_file $report] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
  set nets {}
  dict for {pin net_name} [violating_pins $report] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "route_antennas: no instance for the violating pin $pin"
    }
    set iterm [$inst findITerm [file tail $pin]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master ${prefix}_${rounds}_$diodes]
    if {$diode eq "NULL"} {
      error "route_antennas: could not create the diode ${prefix}_${rounds}_$diodes"
    }
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set nets [$net getName] $net
    incr diodes
  }

  # Legalize the diodes with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Route the diodes' nets again
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -or_seed $::env(ROUTE_SEED) \
    -output_drc $::env(FLOW_DIR)/$::env(ANTENNA_STAGE)_drc.rpt \
    -verbose 1
  incr rounds
  puts "route_antennas: round $rounds, [dict size $nets] nets given a diode"
  global_route -start_incremental
}
global_route -end_incremental
check_antennas -report_file $report
puts "route_antennas: $diodes diodes in $rounds rounds"

# Join new cells to the supplies
global_connect

write_db $::env(FLOW_DIR)/$::env(ANTENNA_STAGE).odb
