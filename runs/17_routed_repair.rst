Routed repair, tree buffers at the SRAM rows, second ECO round
=============================================================

Release 1.0 (runs 34 to 41) left the frozen layout with 71 slew pins, 25 clock pins over the
clock slew limit, one port register over the skew bar and 2.910 ns of insertion, and the ECO
with -0.484 ns of setup and 84 slew pins. Runs 42 to 46 are trials on the saved databases of
runs 34 and 36, each in a folder of its own; runs 47 to 50 are ``make signoff`` from an empty
build folder with the result.

Slew on the frozen layout
-------------------------

Sign-off run 40 listed the pins (slow corner, limit 1 ns, 0.595 ns at SRAM inputs)::

    _161318_/B                              1.000000    1.699881   -0.699881 (VIOLATED)
    ANTENNA_91/A                            1.000000    1.699845   -0.699845 (VIOLATED)
    scan_mode                               1.000000    1.527943   -0.527943 (VIOLATED)
    hist_bank3.u_macro/B_DIN[2]             0.595200    0.835873   -0.240673 (VIOLATED)
    _111647_/B                              1.000000    1.171249   -0.171249 (VIOLATED)
    place35531/A                            1.000000    1.144581   -0.144581 (VIOLATED)

The ``scan_mode`` net has seven logic loads near x = 1,590 um and its pin at the west edge. Case
analysis holds it in both modes, so no tool buffered it, and the antenna repair put 49 diodes
on it. The other nets are driven by ``sg13g2_sdfrbpq_2`` flops and by ``sg13g2_buf_1``
repeaters of ``repair_design`` over 200 to 500 um of routed wire: the repair judges the nets
that it rebuffers on its own wire estimate (EST-0027), not on the extraction.

The routed repair stage now takes the diodes off ``scan_mode``, strings a ``sg13g2_buf_8``
every 400 um from its pin to its loads, gives every net with a pin over 0.8 ns on the extracted
wires a ``sg13g2_buf_8`` as or beside its driver, and keeps ``repair_design`` from
``sg13g2_buf_1``, ``sg13g2_buf_2`` and the delay cells.

=====  =================================================  ==============  =========  ========
run    change on run 34's routes                          setup, slow     slew pins  fanout
=====  =================================================  ==============  =========  ========
34     release 1.0                                        +0.088 ns       71         0
42     string and drivers, buf_1 and buf_2 kept out       +0.129 ns       4          0
43     run 42 with 0.35 ns of setup margin                +0.131 ns       4          0
44     string in order, inserted while routing tracks     -0.376 ns       0          0
45     run 44 without delay cells, tree of this record    +0.007 ns       1          1
=====  =================================================  ==============  =========  ========

Run 42 strung the repeaters in reverse order (``insert_buffer`` on the port's net puts each new
buffer next to the port) and inserted them before incremental global routing started, so the
port's net and one repeater net had no route. The project's own timing checks passed such
databases while under 1% of the nets lacked parasitics: they now fail on any loaded net without
them, and did so on run 42 (``FAIL 2 of 86741 nets have no parasitics``). Run 43 shows that more
setup margin in the routed repair changes nothing at the end: only 6 endpoints lay under
0.35 ns. In run 44, with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` kept out, ``repair_design`` took
``sg13g2_dlygate4sd3_1`` as its fanout buffer, three in series on one path (2.9 ns), so the
delay cells joined the list.

Run 45's remaining pins are ``u_bank_arbiter.write_data[47]`` D at 1.40 ns and a fanout of 9 on
``place36637``, whose ninth load is an antenna diode of the stage's own antenna rounds.

Clock trees across the SRAM rows
--------------------------------

The clock pin slew misses (467 ps at the typical corner) sit on
``clknet_4_11__leaf_g_channel[2].u_bucket_manager.request_clk``: 0.384 pF of wire for a spread
of 156 x 200 um. Its driver lies below ``hist_bank2`` and five of its flops above it, and the
route runs round the row's west end. Of 3,179 clock nets of run 34, 50 were routed more than
300 um longer than the half-perimeter of their pins, most of them tree nets at levels 4 and 7
whose buffer the legalizer had pushed to the far edge of a row (``clknet_7_28_0_clk_core_regs``:
driver under ``hist_bank2``, its own driver and six loads above, 2,063 um of wire for 350 um of
spread). The tree builder's obstruction handling (CTS-0201, 8 blockages) moves buffers off the
macros but not to the side where their pins are.

The tree stage now moves each tree buffer within 60 um of a row to the row's other side when
most of its driver and loads, counted over the row's width, lie there (37 moves on run 34's
placement).

==========================================  ==========  ==========
figure                                       run 34      run 45
==========================================  ==========  ==========
tree nets whose guides span 300 um more      28          20
than their pins
tree nets routed 300 um longer than their    50          38
pins' half-perimeter
clk_core insertion, make check-insertion     2.910 ns    2.730 ns
farthest port register from the mean         0.657 ns    0.389 ns
(slow, own estimate)
==========================================  ==========  ==========

Nets whose loads stay on both sides of a row keep their detour, including the gated branch of
channel 2's request registers. Building the plan's trunk, with taps into each band through the
crossings, is what would remove them; it was not attempted.

Second routed repair round of the ECO
-------------------------------------

Run 36's repair read +0.011 ns on its own estimate and the extraction after its routes read
-0.484 ns. Run 46 extracted run 36's repaired layout and ran the routed repair once more on it
(with ``repair_design`` kept from ``sg13g2_buf_1`` and ``sg13g2_buf_2`` only). Setup went from
-0.484 ns to -0.080 ns (8 endpoints, ``g_array[0].u_compare_array.read_operand[0]`` and the
distance gates of channels 2 and 3), slew violators from 84 to 0, and hold stayed at +0.061 ns
at the fast corner. The ECO now has this second round as a stage of its own (``7_3_repair``).
Since run 36's frozen layout had no ``scan_mode`` string, run 46 also built one and its figure
is the flow's, not sign-off's.

Timing views
------------

``write_timing_model`` counts the SDC's driving cell into the clock port's arcs. Written from
run 34's database without the driving cells, the fast view's arcs came out 28 to 33 ps
shorter (for example 0.773 ns to 0.740 ns on the first arc). The views are now written
without them, and each mode's SDC in a session of its own.

Release candidate from an empty build folder
--------------------------------------------

Run 47 is ``make signoff`` at commit 4307a2a in a clean clone whose build folder started empty.
Its placement is byte for byte run 34's. The frozen layout's sign-off (run 48) ended::

    SIGNOFF OPEN sldc_enc (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=============================  =========================  =========================
figure                          run 34 / 40                run 47 / 48
=============================  =========================  =========================
setup, func, slow               +0.088 ns                  +0.033 ns
hold, fast                      +0.017 ns                  +0.060 ns
slew over the limit, slow       71 pins                    1 pin (1.402 ns)
clock pin slew, typical         467.43 ps, 25 pins         303.61 ps, 3 pins
port-register skew, slow        0.657 ns, 1 register       0.358 ns, met
insertion, clk_core             2.910 ns                   2.710 ns
kit-update margin               8 paths short, 0.319 ns    11 paths short, 0.307 ns
setup with Metal2 to Metal5     -0.200 ns                  -0.100 ns
capacitance times 1.1
density over 70%                261 bins                   258 bins
IR drop                         0.599%                     0.622%
power, workload, typical        111.3 mW                   110.9 mW
DRC, LVS                        0 markers, clean           0 markers, clean
scan shift, four-state          pass                       pass
=============================  =========================  =========================

The remaining slew pin is ``u_bank_arbiter.write_data[47]`` D, driven by a ``sg13g2_buf_8``
over a long route. Run 45 on the same placement and flow read +0.007 ns of setup and 2.730 ns
of insertion: the routed repair ran there at 6 threads and here at 8, and the routes differ.
The flow's own final report, with both corners loaded in one session, read -0.145 ns on
``u_config_decoder.ctrl_write``, where sign-off and a one-corner session read +0.033 ns. That
path starts at ``s_axis_tdata[5]`` and carries two hold delay cells (1.4 ns), which the port's
hold budget asks for because the capture flop's clock comes late over a tree net routed round
a row (``clknet_7_53_0_clk_core_regs``, 0.636 ns on one stage).

The ECO beside it (run 49) stopped in its first routed repair: ``repair_antennas`` received
signal 11 in ``setDiodeLoc`` after the stage's detailed route, with 10 antenna violations to
repair (one of them an SRAM data pin, four behind host input ports). Run in a session of its
own (commit b4a5297) it stopped the same way, so the crash follows the data, not the session.
On the ECO, ``flow/route_antennas.tcl`` (commit 83b256f) now reads ``check_antennas``' report,
places an ``sg13g2_antennanp`` beside each violating pin, legalizes the diodes with every other
cell locked and routes their nets again; on run 50's first round it placed 10 diodes in one
round and left no violation. The frozen stages keep their recipe and stamps.

A first attempt to continue with ``make signoff-eco`` rebuilt the frozen repair stage, because
the new make variables fell under the stage's ``REPAIR_%`` stamp, and was stopped after it had
removed ``5_3_repair.odb``; the variables were renamed (commit cbcb2d0). The ECO was then
continued as run 50 from run 49's ``7_1_eco.odb`` and first repair round, by running each
stage's recipe commands in order (antennas, extraction, second repair round, antennas, fill,
GDS, ``scripts/eco_except.py``, views, the final report), since ``make`` would have rebuilt the
stages whose scripts had changed. Run 47's build folder no longer holds its
``5_3_repair.odb``, so ``make`` there would rebuild the frozen repair stage from run 47's routes.

Run 50's final report, one mode and corner a session, on the updated kit::

    final_report: func slow setup WNS -0.028 ns TNS -0.03 ns hold WNS 0.181 ns
    final_report: func fast setup WNS 2.717 ns TNS 0.00 ns hold WNS 0.082 ns
    final_report: shift slow setup WNS 27.518 ns TNS 0.00 ns hold WNS 0.181 ns
    final_report: shift fast setup WNS 28.837 ns TNS 0.00 ns hold WNS 0.082 ns

The one endpoint is again ``u_config_decoder.ctrl_write`` from ``s_axis_tdata[5]``. The slow
corner has no slew, capacitance or fanout violator, against 84 slew pins in release 1.0's ECO.

The ECO's sign-off (run 51) ended::

    SIGNOFF OPEN sldc_enc_eco (not signed off): 28 passed; open: slack, clocks; not applicable: rebuilt, levels, faults, record

=============================  =========================  =========================
figure                          run 36 / 41                run 50 / 51
=============================  =========================  =========================
setup, func, slow               -0.484 ns, 105 endpoints   -0.028 ns, 1 endpoint
hold, fast                      +0.072 ns                  +0.082 ns
slew, capacitance, fanout       84 slew pins               met
clock pin slew, typical         511.52 ps, 26 pins         333.8 ps, 3 pins
port-register skew, slow        0.719 ns, 1 register       0.399 ns, met
insertion, clk_core             3.056 ns                   2.834 ns
spine density over 70%          74 bins                    68 bins
IR drop                         0.613%                     0.639%
power, workload, typical        112.8 mW                   112.4 mW
banned cells, rules, kit        0, pass, pass              0, pass, pass
update
frozen placement, equivalence   pass                       pass
DRC, LVS                        0 markers, clean           0 markers, clean
=============================  =========================  =========================

The ECO's own checks were run with their recipes' commands on run 50's database, since
``make ECO=1 eco-checks`` would have rebuilt the ECO's stages first.
