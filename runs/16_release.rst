Release candidates from an empty build folder
=============================================

Run 34 is ``make signoff`` at commit eea09f8 in a clean clone whose build folder started empty:
synthesis of the RTL of commit a62f020, the flow to GDS and views, the frozen layout's sign-off
(run 35) beside the ECO on it (run 36) and the ECO's sign-off (run 37). It took 66 minutes to
the frozen GDS on 8 threads and 40 more to the ECO's GDS. Its changes against run 30 each answer a report of
runs 30 and 31.

==============================================  ==============================================
change                                           reason
==============================================  ==============================================
``scheme_select`` stores only the bits that      rtl check of run 31: 96 registers through 40
can change (commit a62f020)                      flops that only ever load 1
a sg13g2_buf_16 beside every clock gate that     check-insertion of run 30: 3.371 ns behind a
drives more than one clock buffer, in the tree   gate that drove two root buffers itself
stage                                            (1.09 ns of slew)
the SDC read again after the clock wires are     port budgets counted from clock arrivals on
estimated, in the tree and global-route stages   unannotated wires
hold repair on the global routes keeps 0.3 ns    run 30's worst setup path held 1.78 ns of hold
of setup slack                                   delay cells
routed repair to +0.15 ns of setup               run 30 went from +0.006 ns on the repair's
                                                 estimate to -0.356 ns extracted
==============================================  ==============================================

Results
-------

=============================  =========================  =========================
figure                          run 30 / 31                run 34 / 35
=============================  =========================  =========================
setup, func, slow               -0.356 ns, 121 endpoints   +0.088 ns
hold, fast                      +0.070 ns                  +0.017 ns
setup before routed repair      -0.419 ns                  +0.131 ns
slew over 1 ns, slow            53 pins                    71 pins
clock pin slew, typical         576.08 ps, 21 pins         467.43 ps, 25 pins
port-register skew, slow        0.618 ns, 4 registers      0.657 ns, 1 register
rtl check                       96 registers differ        passes
insertion, clk_core             3.371 ns                   2.910 ns
kit-update margin               133 paths short            8 paths short, worst 0.319 ns
setup with Metal2 to Metal5     -0.614 ns                  -0.200 ns
capacitance times 1.1
density over 70%                327 bins                   261 bins
IR drop                         0.635%                     0.599%
power, workload, typical        110.4 mW                   111.3 mW
DRC, LVS                        0 markers, clean           0 markers, clean
=============================  =========================  =========================

Sign-off run 35 ended SIGNOFF FAIL, not OPEN: setup and the rtl check passed while the
open-items list still held rows for them, and the record check found the new figures outside
2% of ``runs/signoff.csv``. The make target then stopped before the own checks, which were run
afterwards on the same database (``make -k own-checks``): scan shift and four-state pass,
insertion, kit margin and density fail as listed above. The check of setup with raised
capacitance printed PASS while its slack was negative, because it only reported; it now fails
on any negative slack (``scripts/cap_timing.tcl``).

Slew. 57 of the 71 pins are on ``scan_mode``. Case analysis holds it in both modes, and
neither ``buffer_ports`` nor ``repair_design`` touches a net under case analysis, so the port
drove the net across the die and the antenna repair hung 49 diodes on it (1.70 ns at the
loads, 1.53 ns at the port). The other pins stand at 1.06 to 1.17 ns.

Second repair round (run 38). The routed repair stage was run once more on run 34's repaired
layout, in a folder of its own (the stage with ``REPAIR_INPUT=5_3_repair``). It found 15 slew
violations on its own wire model, inserted 4 buffers and 13 hold buffers and routed 108 nets
again, and the extracted result kept the same 71 pins: the ``scan_mode`` net, which it cannot
see, and the pins at 1.06 to 1.17 ns, which it sized against a margin of 10% on its own model.
So the round was not added to the flow.

Clock checks. The port register over the skew bar is ``u_bank_arbiter.write_data[87]``, the
last flop of scan chain 3, which drives ``scan_out[3]``. It is not behind a clock gate: its
branch buffer ``clkbuf_7_28_0_clk_core_regs`` drives 0.47 pF, and the wire into that branch
and into the leaf take about 0.45 ns each, so the flop is clocked at 2.767 ns against a mean of
2.11 ns. Moving the chain's end to another ungated flop was tried on the placement and left
the same flop at the end, so it was dropped. The clock pin slew misses lie in the gated branch
of channel 2's request registers.

Insertion. The latest clk_core sinks, at 2.910 ns, are the comparator arrays' local-byte
registers and the SRAM clock pins (2.892 ns), on the register tree. That tree starts with four
delay buffers (0.44 ns) that the tree builder adds to balance it against the gated branches,
and in run 30 the routed clock wires added 0.31 ns to the mean over the tree stage's estimate
(1.959 against 2.271 ns); run 34's mean is 2.215 ns.

ECO on run 34 (runs 36 and 37)
------------------------------

The ECO replaced 1,211 banned instances by 2,422 cells and touched 4,380 nets; the routed
repair moved 21 further cells. Its sign-off run 37 ended SIGNOFF FAIL on rows for hold and the
rtl check, which now pass; equivalence with the frozen netlist, the frozen check, IR drop, LVS
and DRC pass, and setup misses by 0.484 ns (105 endpoints), from channel 2's request word into
comparator array 0's operand register, where run 32 missed by 1.018 ns. The ECO's hold
(+0.072 ns at the fast corner by the flow's report) passes at every corner.

Run 39: scan_mode repaired at placement
---------------------------------------

Commit d6da407 freed ``scan_mode`` for port buffering and ``repair_design`` in detailed
placement, as ``scan_en`` already was, and raised the routed repair's slew margin from 10% to
30%. ``make signoff`` at commit cf1dd82 (that flow) ran from an empty build folder. The sign-off
of the frozen layout gave, before it was stopped during DRC:

=============================  =========================  =========================
figure                          run 34                     run 39
=============================  =========================  =========================
setup, func, slow               +0.088 ns                  -0.419 ns, 12 endpoints
slew over 1 ns, slow            71 pins                    60 pins (worst 1.598 ns)
slew over 1 ns, typical, fast   0 pins                     7 pins
clock pin slew, typical         467.43 ps, 25 pins         471.14 ps, 33 pins
port-register skew              0.657 ns, 1 register       passes
rtl check                       passes                     passes
=============================  =========================  =========================

The worst setup path runs from channel 2's request word into its decision-entry clock gates,
the class of run 30. The slew gain was small and setup was lost, so the change was taken back
(commit 3bb98a4) and the flow is that of release 1.0. Run 39's ECO was not reached.

Release 1.0: sign-off of runs 34 and 36 (runs 40 and 41)
--------------------------------------------------------

The databases of runs 34 and 36 were signed off again, unchanged, with the open-items list of
commit 3bb98a4 and ``--record``: ``signoff run signoff/sldc_enc.toml --record`` (run 40) and
``signoff run signoff/sldc_enc_eco.toml --record`` (run 41), the latter with the ECO
configuration's frozen-placement exceptions that ``scripts/eco_except.py`` wrote for run 36.
``signoff run --release`` was not run, because its bars admit no open item.

Both ended SIGNOFF OPEN, with every failing item under a row of ``signoff/pending``:

================  =============================================  ==============================================
run               passes                                         open
================  =============================================  ==============================================
40 (frozen)       27 checks, among them setup (+0.088 ns), hold  electrical (slew, 71 pins), clocks (clock pin
                  (+0.017 ns), rtl, equiv, crossings, IR drop    slew 467.43 ps, port skew 0.657 ns)
                  (0.599%), power (111.3 mW), DRC, LVS
41 (ECO)          27 checks, among them hold, equiv with the     slack (setup -0.484 ns), electrical, clocks
                  frozen netlist, frozen, IR drop (0.613%),
                  DRC, LVS
================  =============================================  ==============================================

The own checks of runs 34 and 36 (scan shift, four-state, insertion, kit margin, setup with
raised capacitance, outline, density; for the ECO banned cells, rules, kit update, insertion,
scan shift, density) ran on the same databases; their misses are rows of ``signoff/pending``.
CI (``bash .ci/run`` with an empty HOME, clean clone) passed in 714 s at commit 47eb114,
beside the two sign-off runs.
