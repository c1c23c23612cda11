# Antenna diodes at the SRAM edges

# Give a diode to every SRAM input and every gate that an SRAM output drives
# OpenROAD's abstract of the SRAM carries none of the macro's own wire and gates, so check_antennas
# passes nets across the macro edge that break the rule in the GDS, and the macro's own wire takes up
# to 41% of the rule on an input. Every such pin therefore gets an sg13g2_antennanp beside it, whatever
# its route, and a pin that already has one within the reach given, in um, keeps it. A diode for a
# macro input is put just outside the halo at the pin's x, and the legalization that follows moves
# it to a free site. Returns the nets that were given a diode.
proc place_macro_diodes {prefix reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ROUTE_DIODE)]
  if {$master eq "NULL"} {
    error "place_macro_diodes: no master $::env(ROUTE_DIODE)"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::env(FLOOR_HALO_Y) * $dbu)}]
  set reach [expr {round($reach * $dbu)}]

  # List the pins to protect
  set targets {}
  set macro_inputs 0
  set driven_gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend targets [list $iterm $inst]
        incr macro_inputs
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink getIoType] ne "INPUT" || [$sink_master isBlock] || [$sink_master getName] eq [$master getName]} {
            continue
          }
          lappend targets [list $sink {}]
          incr driven_gates
        }
      }
    }
  }

  # Place a diode beside each pin that has none near it
  set serial 0
  while {[$block findInst ${prefix}_$serial] ne "NULL"} {
    incr serial
  }
  set nets {}
  set kept 0
  foreach target $targets {
    lassign $target iterm macro
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne [$master getName]} {
        continue
      }
      set diode_box [[$other getInst] getBBox]
      set distance [expr {abs(([$diode_box xMin] + [$diode_box xMax]) / 2 - $x) + abs(([$diode_box yMin] + [$diode_box yMax]) / 2 - $y)}]
      if {$distance <= $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      incr kept
      continue
    }
    if {$macro ne {}} {
      set macro_box [$macro getBBox]
      if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {[$macro_box yMin] - $halo - $height}]
      } else {
        set y [expr {[$macro_box yMax] + $halo}]
      }
    } else {
      set y [[$iterm getInst] getLocation]
      set y [lindex $y 1]
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$serial]
    if {$diode eq "NULL"} {
      error "place_macro_diodes: could not create ${prefix}_$serial"
    }
    $diode setLocation [expr {$x - $width / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set nets [$net getName] $net
    incr serial
  }
  puts "place_macro_diodes: $macro_inputs macro inputs and $driven_gates gates driven by macro outputs;\
    $kept keep a diode within [expr {$reach / $dbu}] um, [expr {[llength $targets] - $kept}] get one, on [dict size $nets] nets"
  return [dict values $nets]
}

# Report the pins of SRAM nets whose nearest diode lies beyond the reach given, in um
# Returns the number of such pins.
proc report_macro_diodes {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master $::env(ROUTE_DIODE)
  set reach [expr {round($reach * $dbu)}]
  set far 0
  set worst 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pins {}
      if {[$iterm getIoType] eq "INPUT"} {
        set pins [list $iterm]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink getIoType] eq "INPUT" && ![$sink_master isBlock] && [$sink_master getName] ne $diode_master} {
            lappend pins $sink
          }
        }
      }
      foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] ne $diode_master} {
            continue
          }
          set diode_box [[$other getInst] getBBox]
          set distance [expr {abs(([$diode_box xMin] + [$diode_box xMax]) / 2 - $x) + abs(([$diode_box yMin] + [$diode_box yMax]) / 2 - $y)}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest eq {} || $nearest > $reach} {
          incr far
          if {$far <= 10} {
            set shown [expr {$nearest eq {} ? "none" : [format %.1f [expr {double($nearest) / $dbu}]]}]
            puts "report_macro_diodes: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$net getName], nearest diode $shown um"
          }
        } elseif {$nearest > $worst} {
          set worst $nearest
        }
      }
    }
  }
  puts "report_macro_diodes: $far pins without a diode within [expr {$reach / $dbu}] um; farthest diode within reach\
    [format %.1f [expr {double($worst) / $dbu}]] um"
  return $far
}
