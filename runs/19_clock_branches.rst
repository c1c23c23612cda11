Branch copies across the SRAM rows, hold repair margin on the routes
===================================================================

Run 53 left the frozen layout open on one port register (``u_config_decoder.ctrl_write``,
0.513 ns from the port registers' mean), and its ECO (run 56) failed on one SRAM output
(``bucket_ram0`` ``A_DOUT[9]``, 68.04 fF against 64 fF) with the same skew 0.543 ns. Runs 57
and 62 are trials of the tree stage on run 53's placement in a folder of their own; run 58 is
``make signoff`` from an empty build folder at commit 94cae38, and runs 59 to 61 and 63 to 65
its sign-off runs and its ECO.

Loads that no buffer on their side can take
-------------------------------------------

The tree stage moves a clock load that lies across an SRAM row from its buffer to a buffer on
its own side of the row (run 53). Of 114 such loads, 44 found no buffer with room. Among them
were five level-7 buffers in the spine behind ``clkbuf_4_6_0_clk_core_regs``, which stands
in band N above ``hist_bank0`` and is itself driven from band N. The stage read on run 53's
routed layout, one line for each clock buffer, gave the wire delay from that buffer to its
latest load::

    buffer                          at (um)       loads  output   latest load  wire
    clkbuf_4_6_0_clk_core_regs      (754, 1107)   8      1.795    2.128        0.333 ns
    clkbuf_4_9_0_clk_core_regs      (1311, 638)   7      1.620    1.965        0.345 ns
    clkbuf_4_12_0_clk_core_regs     (1337, 880)   8      1.620    1.845        0.225 ns

Behind ``clkbuf_4_6_0`` lay both the latest sinks of the tree (``g_array[1]``'s read
registers, 2.667 ns) and ``ctrl_write`` (2.500 ns). The buffer above its own driver,
``clkbuf_1_0_0_clk_core_regs``, stands in the spine with room for more loads.

The stage now hangs each group of such loads, taken by band, on copies of their buffer and of
the buffers above it, up to the nearest one that lies on their side of every row and has room
under the fanout limit (commit 94cae38). The sinks keep their clock and their number of
buffers. In runs 58 and 62 the stage hung 24 loads on 21 copies; 20 loads had no buffer on
their side above them and keep their detour.

The copies are placed along a path from that buffer to the loads' centre. Run 57 put them on
the straight line between the two, and one copy of a chain from the gated tree's root to band N
then fell in band N with its input across ``hist_bank0``. Run 58 used a path of one horizontal
and one vertical run, horizontal first, which keeps every copy off the rows.

Run 58: the root wire
---------------------

At global routing, run 58 read as run 57 did before repair, but after setup repair its hold
repair found 4,720 endpoints under the margin (worst -0.547 ns, TNS -386.7 ns, run 53: 1,133)
and added 2.0% of area (run 53: 0.9%). The routed layout then met setup and hold before its
first routed repair round (+0.01 ns and +0.06 ns; run 53 read -0.48 ns there), and after two
rounds the frozen sign-off (run 59) met every timing and clock check:

=====================================  ==============  ==============
figure                                 run 53 / 54     run 58 / 59
=====================================  ==============  ==============
setup, func, slow                      +0.222 ns       +0.195 ns
hold, fast                             +0.082 ns       +0.080 ns
port-register skew, slow               0.513 ns        0.393 ns
clock pin slew, typical                86.15 ps        87.58 ps
insertion, clk_core                    2.667 ns        2.692 ns
mean clk_core latency                  2.085 ns        2.320 ns
setup with 10% more capacitance        -0.057 ns       -0.116 ns
kit-update margin                      17 paths short  18 paths short
                                       (0.287 ns)      (0.348 ns)
density over 70%                       259 bins        282 bins
worst SRAM output load, slow           62.09 fF        50.97 fF
IR drop                                0.603%          0.632%
power, workload, typical               110.1 mW        110.9 mW
utilization, routed                    68.13%          68.87%
=====================================  ==============  ==============

The port register now passes, and the five spine loads of ``clkbuf_4_6_0`` sit behind 0.019 ns
of wire from their copy (0.333 ns before). But the mean latency rose by 0.235 ns and the
insertion by 25 ps. The same stage read on run 58 shows why: the root wire from the pin buffer to the
gated tree's root at the die centre took 0.298 ns (run 53: 0.085 ns), so every gated sink came
0.3 ns later::

    net                    wire      pins' half-perimeter
    clk_core_pin37592      2,385 um  1,167 um     (run 53: straight, not among the 80 longest detours)

Its global routes ran up through band N to y = 1,252 um, where run 53's ran straight along the
spine at y = 756 to 777 um. The chain from the gated tree's root to band N's west end had
started with a horizontal run of 1 mm along that same line, beside the root wire. The gated
sinks' late clock against the register tree is also the hold count at global routing: the worst
path ran from a compare array's read register (0.728 ns at the fast corner) to channel 3's
request register behind its clock gate (1.142 ns).

The copies now run vertically first, and horizontally first only where the vertical run would
cross a row (commit f46d836). Run 62 is that stage on run 53's placement, to global routing:
the root wire's guides run straight along the spine again, hold repair found 920 endpoints
under the margin (worst repaired to +0.100 ns at 0.6% of area), and global routing ended at
+0.01 ns of setup and +0.03 ns of hold (run 53: -0.16 ns and -0.05 ns). Clock nets whose
guides span more than 300 um beyond their pins: 7 in run 53, 5 in run 58, 4 in run 62.
Run 62 was then routed on 4 threads. Before its first routed repair round it read +0.00 ns of
setup and -0.01 ns of hold, and ``make check-insertion`` on that layout gave::

    insertion_delay: clk_core 11537 sinks  late latency min 1.590  max 2.597  mean 2.074 ns  limit 2.700 ns
    insertion_delay: clk_core 167 port registers, spread 0.338 ns, farthest 0.187 ns from the register mean of 1.976 ns

The maximum is one sink (``g_channel[0].u_bucket_manager.req_operand[33]``) behind a copied
branch of channel 0's request clock whose guides run 848 um beyond its pins; the next sink is at
2.441 ns. The run was stopped in its first repair round to leave the cores to the ECO's
sign-off, so it has no sign-off figures.

The frozen sign-off, twice
--------------------------

Run 59 ended::

    SIGNOFF FAIL sldc_enc (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

    fail pending/*: nothing fails under the pending row sldc_enc:clocks:*: remove the row

Every clocks item passed (``port_skew/func/slow_1p08V_125C/clk_core`` 0.39315 ns, at most 0.5,
with ``ctrl_write`` now at 1.817 ns against a mean of 2.21 ns), so the open-item row had
nothing under it. The rows for both layouts' clocks and the ECO's electrical check were removed
(commit de559fd), and the frozen layout was signed off again on the same database (run 63,
``signoff run signoff/sldc_enc.toml --record`` in a folder of its own)::

    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on run 58 (in ``make signoff``): scan shift through all eight chains,
four-state simulation on the RTL and the synthesized netlist, outline and pin sides, and
insertion (2.692 ns, within 2.7 ns) pass. The kit-update margin (18 paths short, worst
0.348 ns), setup with 10% more capacitance (-0.116 ns at one endpoint, hold +0.068 ns) and local
density (282 bins of 50 um over 70%, 66 of them in the spine) fail, and stay open items.

SRAM outputs near their limit
-----------------------------

The routed repair now reads the extracted load of every SRAM output and puts a
``sg13g2_buf_4`` beside each pin over 58 fF, which leaves the kit update's 10% inside the
pin's 64 fF (commit 94cae38). On run 55's ECO layout the step buffered two pins
(``bucket_ram0`` ``A_DOUT[9]`` and ``A_DOUT[3]``). On run 58 it found none, in the frozen
rounds or the ECO's: run 58's worst SRAM output carries 50.97 fF.

ECO of run 58: hold delay ahead of a setup path
-----------------------------------------------

The ECO of run 58 (run 60) read -0.26 ns of setup before its first routed repair round and
-0.04 ns before its second, which repaired setup to +0.099 ns (``ctrl_write``) and then hold
at 3 endpoints. Its final report, one corner a session, read::

    final_report: func slow setup WNS -0.207 ns TNS -0.21 ns hold WNS 0.215 ns

and its sign-off (run 61) failed the same path::

    fail setup/func/slow_1p08V_125C: -0.20677 ns (at least 0), s_axis_tdata[18] to u_config_decoder.ctrl_write$_DFF_PN0_/D; 1 of 24431 endpoints miss, by 0.2068 ns in all

The path starts with a ``sg13g2_dlygate4sd3_1`` (0.652 ns) that the last hold repair put right
behind the port, ahead of the net's three loads: the host demultiplexer's ``slot_beat[29]``
registers of slots 0 and 1, which needed the hold delay, and the decoder's path to
``ctrl_write``, which could not take it. The routed repair's hold repair ran with no setup
margin, where the global-route stage keeps 0.3 ns for the same reason (run 30). The routed
repair now keeps 0.3 ns too (``REPAIR_HOLD_SETUP_MARGIN``, commit 758d5c2). Run 61 was stopped
once its slack check had failed, and the ECO was rebuilt from its first repair round in the
same folder at commit 758d5c2 with the recipe's own commands (``make ECO=1 final final-report
gds``, the exception list, ``make ECO=1 views``), leaving out ``make eco``'s prerequisite on
the frozen database, which at that commit's tree stage would have rebuilt the frozen layout
(run 64). Its sign-off is run 65::

    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The rebuilt ECO read -0.26 ns of setup before its first repair round and +0.01 ns before its
second, and its final report, one corner a session, read +0.166 ns of setup and +0.079 ns of
hold, as sign-off did. ``ctrl_write`` now meets setup, and the hold slack that run 56 left
thin (+0.006 ns) is +0.079 ns (``s_axis_tdata[19]`` to a ``slot_beat`` register). The
replacement placed 13 antenna diodes and the first repair round 2. The exceptions to the
frozen placement are the 1,211 replaced instances and 41 cells that the repair resized or moved
(``scripts/eco_except.py``).

=============================  =========================  =========================
figure                          run 55 / 56                run 64 / 65
=============================  =========================  =========================
setup, func, slow               +0.172 ns                  +0.166 ns
hold, fast                      +0.006 ns                  +0.079 ns
capacitance                     68.04 fF at 1 SRAM pin     met, worst 55.8 fF
clock pin slew, typical         89.82 ps                   90.45 ps
port-register skew, slow        0.543 ns, 1 register       0.434 ns, met
insertion, clk_core             2.781 ns                   2.826 ns
density, spine bins over 70%    67                         70
IR drop                         0.614%                     0.648%
power, workload, typical        111.5 mW                   112.4 mW
utilization, routed             68.28%                     69.01%
frozen, equivalence             pass                       pass
DRC, LVS                        0 markers, clean           0 markers, clean
=============================  =========================  =========================

The project's own checks of the ECO: the replacement rules, the kit update and the banned-cell
list (no instance of the three cells in the final netlist) pass, and so does scan shift
through all eight chains. Insertion (2.826 ns against 2.7 ns) and the spine density fail and
stay open items.

Not done
--------

The frozen layout was not rebuilt with the vertical-first copies (commit f46d836): run 62 shows
their effect at global routing only. The ECO's insertion follows the frozen tree's, so it is
expected over 2.7 ns until that tree is rebuilt. The kit-update margin, setup with 10% more
capacitance and the local density got worse with run 58's extra hold cells, and no change here
aims at them.
