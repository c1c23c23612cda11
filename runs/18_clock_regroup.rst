Clock loads across the SRAM rows, second frozen repair round
=============================================================

Run 47 left the frozen layout open on clock pin slew (303.61 ps at 3 pins, typical corner) and
slew (1.402 ns at 1 pin, slow corner), and its ECO (runs 50 and 51) on setup at one host-input
path (-0.028 ns) and the same clock pins. Run 52 is a trial of the tree stage on run 47's
placement, in a folder of its own; runs 53 to 56 are ``make signoff`` from an empty build folder
at commit 8e3d677.

Clock loads across a row
------------------------

Run 47's three clock pins over the limit are band-side flops of channel 2's request registers.
The request clock gate stands in band S below ``hist_bank2``, and of its 112 flops half lie in
the spine above the row. The tree builder clustered by distance over the row, so four leaf
nets above the row each took one or two flops below it, and the router took them round an end
of the row (``clknet_4_11__leaf_g_channel[2].u_bucket_manager.request_clk``: 1,843 um of
wire for 357 um of half-perimeter). The same holds at every level of the trees: of run 47's
3,177 clock nets, 38 carried more than 300 um of routed wire beyond their pins'
half-perimeter, most of them level-4 and level-7 nets of the register tree whose loads lie on
both sides of a history row::

    excess  wire    half-perimeter  pins  net
    1784    2123    339             6     clknet_7_55_0_clk_core_regs
    1622    2012    390             6     clknet_7_53_0_clk_core_regs
    1612    1989    377             6     clknet_7_29_0_clk_core_regs
    1485    1843    357             8     clknet_4_11__leaf_g_channel[2].u_bucket_manager.request_clk

``clknet_7_53_0_clk_core_regs`` clocks ``u_config_decoder.ctrl_write``, whose late clock
(0.659 ns on that one stage in run 51) is why the port's hold budget puts delay cells on the
host-input path that the ECO misses by 0.028 ns.

The tree stage now moves each clock load that lies across a row from its buffer to the
nearest buffer on the load's own side, at the same level of the same tree below the same gate
or pin, when that buffer has room under the fanout limit of 8 and is no farther from the load than
its own buffer (commit 8e3d677). The clock and the number of buffers in front of
each sink stay the same. A first version matched buffers by depth alone and hung a level-4
buffer of the register tree on a delay buffer of the gated tree 1,194 um away; buffers are now
matched by tree name and depth, and never moved farther than their own buffer.

Run 52 (4 threads, run 47's placement, through global routing):

=============================================  ==========  ==========
figure                                          run 47      run 52
=============================================  ==========  ==========
loads moved to a buffer on their side            --          70
loads across a row with no buffer that has room  --          44
clock nets whose guides span more than 300 um    20          7
beyond their pins
the same, more than 150 um                       35          18
setup after global-route repair, flow estimate   -0.04 ns    -0.16 ns
hold after global-route repair, fast corner      +0.05 ns    -0.05 ns
=============================================  ==========  ==========

The request leaf that gave 303.61 ps keeps only spine-side flops after the move. Setup and hold
at global route read worse, since the moved loads' clocks now come earlier by the detours they
lost (the worst endpoint's required time fell from 8.89 ns to 8.68 ns); the routed repair rounds
work on the extracted parasitics.

Second routed repair round on the frozen layout
-----------------------------------------------

The remaining slew pin of run 47 is ``u_bank_arbiter.write_data[47]`` D, driven by a
``sg13g2_buf_8`` 775 um away in the spine over 3,283 um of wire. The net was routed so by the
repair round's own reroute, after the round had read its slew. The ECO's second round on the
first round's routes had cleared every slew pin of the ECO (run 50), so the frozen layout now
has the same round (``5_4_repair``) before the fill.

Release candidate from an empty build folder
--------------------------------------------

Run 53 is ``make signoff`` at commit 8e3d677 in a clean clone whose build folder started empty.
Its placement is byte for byte run 47's, and its tree stage moved the same 70 loads as run 52.
The first routed repair round read -0.48 ns before repair, on the enables of channel 0's slot
clock gates, whose clocks the move made earlier; it repaired to +0.22 ns, and the second round
read +0.22 ns and -0.07 ns of hold, which it repaired with 7 cells. Routed, the clock nets with
more than 300 um of wire beyond their pins' half-perimeter fell from 38 to 20, and their
excess wire from 96,226 um to 77,467 um. The frozen layout's sign-off (run 54) ended::

    SIGNOFF FAIL sldc_enc (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

Electrical failed only because its row in ``signoff/pending`` had nothing left under it: slew,
capacitance and fanout pass at every corner. The row is removed. Clocks stay open on one port
register::

    port_skew/func/slow_1p08V_125C/clk_core  fail  0.51349 ns (at most 0.5), u_config_decoder.ctrl_write$_DFF_PN0_/CLK at 2.5, mean 1.986; 1 of 180 port registers over

``ctrl_write`` is clocked through ``clkbuf_4_6_0_clk_core_regs``, 64 um north of
``hist_bank0``, which drives five level-7 buffers in the spine and three in band N over
1,749 um of routed wire. The spine-side level-4 buffer that was near enough
(``clkbuf_4_3_0_clk_core_regs``) already drove 8 loads, so the move found no room for them.

=============================  =========================  =========================
figure                          run 47 / 48                run 53 / 54
=============================  =========================  =========================
setup, func, slow               +0.033 ns                  +0.222 ns
hold, fast                      +0.060 ns                  +0.082 ns
slew over the limit, slow       1 pin (1.402 ns)           0 pins
clock pin slew, typical         303.61 ps, 3 pins          86.15 ps, met
port-register skew, slow        0.358 ns, met              0.513 ns, 1 register
insertion, clk_core             2.710 ns                   2.667 ns
kit-update margin               11 paths short, 0.307 ns   17 paths short, 0.287 ns
setup with Metal2 to Metal5     -0.100 ns                  -0.057 ns
capacitance times 1.1
density over 70%                258 bins                   259 bins
IR drop                         0.622%                     0.603%
power, workload, typical        110.9 mW                   110.1 mW
DRC, LVS                        0 markers, clean           0 markers, clean
scan shift, four-state          pass                       pass
=============================  =========================  =========================

The ECO branch of the same ``make signoff`` stopped at once: the frozen make exports
``FINISH_INPUT`` (now ``5_4_repair``) and the ECO's sub-make kept it. The ECO block sets its own
again (commit bf5efc5). Started with ``make signoff-eco`` in the same folder, the ECO's
replacement session then received signal 11 in ``repair_antennas`` (``setDiodeLoc``), as the
repair rounds had on run 47's ECO. The replacement now only reports its antennas, and
``flow/route_antennas.tcl`` places the diodes in a session of its own (commit c7017df): 16
diodes in two rounds.

ECO of run 53
-------------

Run 55 is the ECO of run 53, built with ``make signoff-eco`` in the same folder at commit
3aa5abe after the fixes above, and run 56 its sign-off. The replacement took 1,211 banned
instances (272 ``sg13g2_xor2_1``, 939 ``sg13g2_xnor2_1``) into 2,422 cells and placed 16
antenna diodes in two rounds; the first routed repair round read -0.26 ns before repair and
placed 8 diodes after its routes, and the second read +0.17 ns and needed none. The flow's
final report, one corner a session, read +0.172 ns of setup and +0.006 ns of hold. The
exceptions to the frozen placement are the 1,211 replaced instances and 20 cells that the
repair moved. Sign-off ended::

    SIGNOFF FAIL sldc_enc_eco (not signed off): 28 passed; failed: electrical; open: clocks; not applicable: rebuilt, levels, faults, record

    capacitance/func/slow_1p08V_125C  fail  1 pins over; worst bucket_ram0.u_macro/A_DOUT[9] 68.04 fF (at most 64)
    port_skew/func/slow_1p08V_125C/clk_core  fail  0.54251 ns (at most 0.5), u_config_decoder.ctrl_write$_DFF_PN0_/CLK at 2.606, mean 2.064; 1 of 180 port registers over

``bucket_ram0``'s ``A_DOUT[9]`` drives 219 um of wire to its capture flop
(``g_channel[0].u_bucket_manager.captured[9]``): 62.09 fF on the frozen layout, 1.9 fF inside the
macro pin's limit, and 68.04 fF with 10% more Metal2 to Metal5 capacitance. The flow's design-rule
report read one capacitance violator at the slow corner before each routed repair round and
again on the final layout, so ``repair_design`` did not mend it. Neither the frozen layout nor the ECO
keeps that capture flop at the macro pin, as the plan asks. The port-register skew is the frozen
tree's (0.513 ns) with the raised capacitance; no pending row covered electrical, so the run
is a FAIL, not OPEN.

=============================  =========================  =========================
figure                          run 50 / 51                run 55 / 56
=============================  =========================  =========================
setup, func, slow               -0.028 ns, 1 endpoint      +0.172 ns
hold, fast                      +0.082 ns                  +0.006 ns
slew, capacitance, fanout       met                        1 pin at 68.04 fF
clock pin slew, typical         333.8 ps, 3 pins           89.82 ps, met
port-register skew, slow        0.399 ns, met              0.543 ns, 1 register
insertion, clk_core             2.834 ns                   2.781 ns
IR drop                         0.639%                     0.614%
power, workload, typical        112.4 mW                   111.5 mW
frozen, equivalence             pass                       pass
DRC, LVS                        0 markers, clean           0 markers, clean
=============================  =========================  =========================

The host-input path into ``u_config_decoder.ctrl_write`` that run 51 missed by 0.028 ns now
passes: the frozen repair starts from a layout with +0.222 ns, and the moved clock loads took
the detour off ``clknet_7_53_0_clk_core_regs``. The same flop's clock is still the latest of the
port registers, through ``clkbuf_4_6_0_clk_core_regs``.

Hold passes by 6 ps at the fast corner (``g_array[0].u_compare_array.read_operand[3]``), though
the repair rounds work to a hold margin of 0.08 ns; the second round's reroute and the fill come
after its last hold repair.

Not done: the frozen tree was not rebuilt for ``ctrl_write``'s clock, and the ECO's repair was
not given a buffer at SRAM output pins, since either change needs the frozen design or the ECO
built and signed off again (about three hours).
