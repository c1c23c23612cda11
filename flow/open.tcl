# Stage start

# Read the slow corner, a database and the functional constraints
proc open_stage {database} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/$database
  read_sdc $::env(SDC_FILE)
  set_corner_wire_rc {}
  set layers $::env(FLOOR_SIGNAL_LAYERS)
  set_routing_layers -signal $::env(FLOOR_MIN_ROUTING_LAYER)-[lindex $layers end]
  set_dont_use $::env(PLACE_DONT_USE)
}

# Set the wire model of each corner as sign-off extracts it
# Sign-off times the slow corner with 12% more capacitance than the nominal extraction and the fast
# corner with 12% less, and takes each cut's resistance from the technology LEF, ten times the
# platform's figure. Steiner estimates also miss the detours of routing, which RC_CORNERS adds
# to placement-stage wires. Measured on the routed layout of run 22, this model read -1.83 ns of
# setup at the slow corner where the extraction read -1.94 ns, and the platform's model -0.83 ns.
proc set_corner_wire_rc {corners} {
  source $::env(RC_FILE)
  set file [open $::env(RC_FILE)]
  set lines [split [read $file] "\n"]
  close $file
  foreach {corner detour scale} $::env(RC_CORNERS) {
    set options {}
    if {[llength $corners]} {
      if {$corner ni $corners} {
        continue
      }
      set options [list -corner $corner]
    } elseif {$corner ne [lindex $::env(RC_CORNERS) 0]} {
      continue
    }
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc {*}$options -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
        set_wire_rc {*}$options -signal -resistance [expr {$resistance * $detour}] \
          -capacitance [expr {$capacitance * $detour * $scale}]
      }
    }
    foreach {cut ohms} $::env(RC_CUT_OHMS) {
      set_layer_rc {*}$options -via $cut -resistance [expr {$ohms / 1000.0}]
    }
    set_wire_rc {*}$options -clock -layers $::env(CTS_WIRE_LAYERS)
  }
}

# Free the scan enable for repair, so that its tree is buffered and the shift paths are timed
# Keep scan_mode at 0, because it is static and, freed, would time the reset bypass as clk_core data into clk_fmt.
# The shift clocks share one tester edge, so scan_en into clk_fmt flops is not timed against the functional clk_core.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_fmt]
}
