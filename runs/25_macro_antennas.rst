Antenna ratios at the SRAM pins
===============================

Cause
-----

The GDS of a clean build of commit 0de58bd, whose flow is that of run 83 and its ECO (run 85),
breaks the antenna rule on four SRAM address nets once the metal and gates inside the macros
are counted. Measured on that GDS, the cumulative ratio of metal area to gate area was 260 on Metal3 at ``hist_bank3`` ``B_ADDR[4]``, 247 on Metal4 at
``bucket_ram1`` ``A_ADDR[4]``, and 230 on Metal4 at ``hist_bank0`` ``A_ADDR[6]`` and
``A_ADDR[7]``, against the rule's 200, in both layouts. Neither OpenROAD's ``check_antennas``,
which the sign-off command runs, nor the PDK's antenna deck shows them. ``check_antennas`` reads
only the macro's abstract. The PDK's deck marks a gate as protected by any diffusion on its net,
so the SRAM's own drivers and a diode that only a higher metal joins protect the lower layers
too. By the areas in the macro's LEF, its own Metal2 on an address input is already 85 times
the gate area (42% of the rule).

Fix
---

Commit 2ddd776 places an ``sg13g2_antennanp`` within 50 um of every SRAM input (2,464 pins,
the tied BIST and DLY inputs included) and beside every gate that an SRAM output drives
(356), before the first global route (``flow/macro_diodes.tcl``). The stage places them again
after its repairs for pins whose nets a repair split from their diode, and so does each routed
repair round, the ECO's included. ``make check-gds-antennas`` runs a stricter copy of the PDK's
deck on the streamed GDS, written at run time into the build folder. In it, a diode or driver
protects a layer only where that layer or a lower one joins it to the gate, and the check
lists each gate at or over 200 by instance and fails on one over 220.

Run 96 is the build of commit 2ddd776 from an empty build folder, on 8 threads (see the last
section). The global-route stage placed the diodes::

    place_macro_diodes: 2464 macro inputs and 356 gates driven by macro outputs; 16 keep a diode within 50 um, 2804 get one, on 2802 nets
    place_macro_diodes: 2464 macro inputs and 356 gates driven by macro outputs; 2752 keep a diode within 50 um, 68 get one, on 68 nets
    report_macro_diodes: 47 pins without a diode within 50 um; farthest diode within reach 50.0 um

The final frozen layout holds 2,960 of them (2,872 from the global-route stage, 88 from the
two routed repair rounds) and 106 diodes from ``repair_antennas``. The stricter deck on its
GDS (24 minutes on 4 threads)::

    gds_antennas: 0 gates at or over the rule, 0 over 220; 0 other antenna items
    gds_antennas: PASS no gate over 220 in /var/cache/sldc_main/flow/6_final.gds

``make check-gds-antennas-fault`` removes the 2,960 SRAM diodes from the same final layout,
keeping their wires, streams it again and runs the check (run 100). It fails with 34 gates
at or over the rule, all inside history banks in pairs 1.8 um apart, and 24 over 220::

    gds_antennas: over Ant.b_Metal4 ratio 407.0, gate at (1565.90, 957.74) in hist_bank1.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
    gds_antennas: over Ant.b_Metal3 ratio 355.3, gate at (1364.12, 607.60) in hist_bank3.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
    gds_antennas: 34 gates at or over the rule, 24 over 220; 0 other antenna items
    gds_antennas: FAIL 24 gates over 220 and 0 other antenna items in /var/cache/sldc_main/flow/antenna_fault/6_final.gds

The first run of the check on the frozen GDS stopped when KLayout could not write its report
at a relative path, and the check failed on the missing report. The script now passes KLayout
absolute paths, and the run above is the second.

Results
-------

The frozen layout's sign-off (run 97) ended::

    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make ECO=1 check-gds-antennas`` on the ECO's GDS (run 98, 26 minutes on 4 threads)::

    gds_antennas: 0 gates at or over the rule, 0 over 220; 0 other antenna items

=================================  ===================  ===================
figure                             run 83/84 (frozen)   run 96/97 (frozen)
=================================  ===================  ===================
setup, func, slow                  +0.485 ns            +0.446 ns
hold, fast                         +0.045 ns            +0.045 ns
port-register skew, slow           0.261 ns             0.239 ns
clock pin slew, typical            84.33 ps             87.64 ps
worst SRAM output load             50.38 fF             48.34 fF
IR drop                            0.638%               0.638%
power, workload, typical           110.2 mW             110.2 mW
cell area                          1,550,167 um2        1,568,280 um2
utilization, routed                68.06%               68.59%
clk_core insertion (own check)     2.509 ns             2.513 ns
kit-update margin (own check)      0 short              0 of 37,191 short
setup with 10% more capacitance    +0.194 ns            +0.188 ns
GDS antenna gates at 200 or more   not run              0
density, bins over 70%             254                  267
DRC, LVS                           0, clean             0, clean
=================================  ===================  ===================

The diodes add 18,113 um2 of cell area and 13 bins over 70% of local density. The scan shift
through all eight chains, the four-state simulation and the outline check pass on run 96.

ECO
---

The ECO (run 98) kept the frozen layout's 2,960 SRAM diodes, and its two routed repair rounds
added 37 and 36 more for the ``hist_bank0`` pins whose diodes lie over 50 um away. Its
sign-off (run 99) failed on one setup endpoint::

    FAIL  slack        38 of 39 items passed, 193 s
    SIGNOFF FAIL sldc_enc_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The path, from the ECO's final report at the slow corner::

     2    0.026    0.181    0.433    2.679 ^ g_channel[3].u_bucket_manager.read_select[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8    0.057    0.366    0.414    3.094 ^ fanout37468/X (sg13g2_buf_1)
     5    0.047    0.307    0.429    3.523 ^ place35904/X (sg13g2_buf_1)
     8    0.072    0.463    0.521    4.044 ^ place35897/X (sg13g2_buf_1)
     8    0.057    0.364    0.503    4.547 ^ place35896/X (sg13g2_buf_1)
     7    0.047    0.302    0.424    4.971 ^ place35895/X (sg13g2_buf_1)
    ...
                                    -0.108   slack (VIOLATED)

Its first routed repair round ended at +0.20 ns on its own estimate, and the second round read
-0.013 ns at this endpoint on the first round's extracted routes. It sized one cell, which
gave +0.197 ns on its estimate, and the reroute of the changed nets and the antenna round
after it left -0.108 ns extracted. The five ``sg13g2_buf_1`` buffers on the select's fanout, 2.3 ns of the
path, were not sized up. The miss stands in ``signoff/pending``, and ``signoff run --only slack`` then reports the
item as open (run 101). It is not repaired yet. A
repair on the ECO's routed database that sizes those buffers and routes their nets again, then
the ECO's sign-off, would take about two hours, which did not fit this build.

=================================  ===================  ===================
figure                             run 85/86 (ECO)      run 98/99 (ECO)
=================================  ===================  ===================
setup, func, slow                  +0.175 ns            -0.108 ns
hold, fast                         +0.080 ns            +0.081 ns
port-register skew, slow           0.281 ns             0.281 ns
clock pin slew, typical            87.68 ps             90.89 ps
worst SRAM output load             56.68 fF             52.8 fF
IR drop                            0.662%               0.655%
power, workload, typical           111.6 mW             111.7 mW
cell area                          1,554,257 um2        1,573,083 um2
utilization, routed                68.18%               68.73%
clk_core insertion (own check)     2.632 ns             2.594 ns
GDS antenna gates at 200 or more   not run              0
spine density, bins over 70%       67                   65
DRC, LVS                           0, clean             0, clean
=================================  ===================  ===================

The ECO's own checks of the replacement rules, the kit update, insertion, scan shift through
all eight chains, banned cells (none) and GDS antennas pass, and the spine density fails with
65 bins over 70% (worst 96.0%).
``make signoff`` ended with exit status 2 after 164 minutes from the views, from the ECO's
sign-off and the two density checks.

How the build was run
---------------------

The build folder started empty. ``make cts`` was started before the diodes were written, then
``make gds views`` and ``make signoff`` ran at commit 2ddd776, whose changes begin at the
global-route stage, so the three calls built the same stages as one ``make signoff``. The
frozen and ECO GDS antenna checks were started by hand as soon as each GDS existed, and the own
checks then found their results in place. Those checks ran ``scripts/gds_antennas.py`` as the
commit that records this run holds it, with absolute paths; commit 2ddd776's copy is the one
that failed on the relative report path. The GDS and views of the frozen layout were ready
133 minutes after the start, with the checks and probes of this record beside them.

What was not checked
--------------------

The four nets above were not measured here, since that layout was not rebuilt; the fault run
removes the diodes from this build's routes instead. The check reports gates by the instance
that holds them, not by pin. Its margin of 220 over the rule's 200 is the one that the sign-off
command's closing notes (section ihp-sg13g2) give this reading, and neither layout uses it,
since no gate reaches 200. The ECO's setup miss is not repaired. The 36 to 47 pins of ``hist_bank0`` whose diodes the legalizer puts 50 to 67 um away,
because the rows below the pins are full, get one more diode in every repair round.
