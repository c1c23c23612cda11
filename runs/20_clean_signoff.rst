Branch copies round a row's end, and one make signoff for both layouts
=====================================================================

Run 58's layout was signed off, but the tree stage and the routed repair had changed after it,
so the figures of the frozen design and its ECO did not come from one build. Run 66 is a trial
of the tree stage on run 53's placement; runs 67 and 68 are probes of the first global route;
run 69 is ``make signoff`` from an empty build folder at commit dda4f1d, runs 70 to 72 are its
sign-off runs and its ECO, and runs 73 to 75 are release runs on that build.

The late sink of run 62
-----------------------

In trial run 62 the latest clk_core sink was one register,
``g_channel[0].u_bucket_manager.req_operand[33]`` at 2.597 ns, 0.156 ns after the next. Its
clock path, read from the routed database::

    clknet_4_9__leaf_...request_clk_side5   12 um    drv clkbuf_4_9__f_..._side5 at (806, 873)
    clknet_0_...request_clk_side4         1855 um    drv clkbuf_0_..._side4 at (806, 1054)
    ...u_bucket_manager.request_clk        617 um    drv u_request_gate.u_cell_drive at (871, 1054)

The register sits in the spine and its clock gate in band N, and both lie within
``hist_bank0``'s width (x 360 to 1,062 um). The copy path ran horizontally first, since the
vertical run from the gate crossed the row, but the second, vertical run crossed it too: the
first copy stood in band N above the row and the second in the spine below it, and their
181 um link was routed round the row's west end. Where both runs cross a row, the path now goes
round the row's nearer end, 20 um clear of it, and the copies stand along that path (commit
dda4f1d). In run 66 the same chain puts its first copy at (1,082, 926) um, in the gap beside the
row, and the link's guides stay within x 813 to 1,108 um. Channel 2's request clock chain gets
the same path round ``hist_bank2``.

On the routes before the first repair round, ``make check-insertion`` gave::

    run 62  insertion_delay: clk_core 11537 sinks  late latency min 1.590  max 2.597  mean 2.074 ns
    run 66  insertion_delay: clk_core 11537 sinks  late latency min 1.692  max 2.542  mean 2.186 ns

The maximum fell by 55 ps, but the whole tree came about 0.1 ns later. The root wire from the
clk_core pin buffer to the gated tree's root at the die centre again left the spine::

    clk_core_pin37592   1,976 um of wire for 1,167 um of pins (run 62: straight; run 58: 2,385 um)

Its first global route already runs up through band N at y = 1,044 um and back. Two probes of
the first global route on run 66's tree looked for a cause in the clock nets' rules. Without
the tree builder's non-default rule (run 67) and with Metal3 open to clock nets (run 68), the
root wire still detours, and the count of clock nets whose guides run over 300 um beyond their
pins stays at 184 and 190 against 187. Neither was adopted. The global router negotiates
overflow on the spine's horizontal layers with no preference for clock nets, and which clock
nets it moves out changes from one tree to the next.

Run 69: the frozen layout
-------------------------

``make signoff`` reached the frozen GDS and views in 99 minutes on 8 threads. Global routing
ended at -0.01 ns of setup and -0.06 ns of hold: its hold repair found 1,090 endpoints under the
margin and placed 13 cells within the 0.3 ns setup bar. The first routed repair round started
at -0.00 ns and -0.02 ns and repaired hold at 90 endpoints, and the second started at +0.23 ns
and +0.05 ns. The first round buffered one SRAM output (``bucket_ram0`` ``A_DOUT[9]``). The
frozen sign-off (run 70) ended::

    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 run 58 / 63     run 69 / 70
=====================================  ==============  ==============
setup, func, slow                      +0.195 ns       +0.198 ns
hold, fast                             +0.080 ns       +0.079 ns
port-register skew, slow               0.393 ns        0.266 ns
clock pin slew, typical                87.58 ps        82.14 ps
worst SRAM output load, slow           50.97 fF        50.39 fF
insertion, clk_core                    2.692 ns        2.582 ns
mean clk_core latency                  2.320 ns        2.225 ns
setup with 10% more capacitance        -0.116 ns       -0.062 ns
kit-update margin                      18 paths short  9 paths short
                                       (0.348 ns)      (0.209 ns)
density over 70%                       282 bins        250 bins
IR drop                                0.632%          0.636%
power, workload, typical               110.9 mW        110.2 mW
utilization, routed                    68.87%          68.04%
DRC, LVS                               0, clean        0, clean
=====================================  ==============  ==============

The latest sinks are now channel 0's bucket capture registers at 2.582 ns, behind the capture
clock gate, three of the tree builder's delay buffers and a level-2 net of 1,308 um for 618 um
of pins. The project's own checks: scan shift through all eight chains, four-state simulation
on the RTL and the synthesized netlist, outline and pin sides, and insertion (2.582 ns against
2.7 ns) pass. The plan's 2.55 ns for the kit update is missed by 32 ps. The kit-update margin
(9 paths short, all through banned cells, worst 0.209 ns), setup with 10% more capacitance
(-0.062 ns, hold +0.077 ns) and local density (250 bins of 50 um over 70%, 64 of the spine's
180 with the worst at 90.4%, and 186 around the banned cells with the worst at 97.5%) fail and
stay open items.

Run 71: the ECO of run 69
-------------------------

The ECO replaced the same 1,211 banned instances (939 ``sg13g2_xnor2_1`` and 272
``sg13g2_xor2_1``) by 2,422 cells, placed 19 antenna diodes, and read -0.12 ns of setup before
its first routed repair round and +0.12 ns before its second. The frozen-placement exceptions
are the 1,211 replaced instances and 19 cells that the repair moved (``scripts/eco_except.py``).
Its sign-off (run 72) ended::

    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================  =========================  =========================
figure                          run 64 / 65                run 71 / 72
=============================  =========================  =========================
setup, func, slow               +0.166 ns                  +0.126 ns
hold, fast                      +0.079 ns                  +0.080 ns
worst SRAM output load, slow    55.8 fF                    55.18 fF
clock pin slew, typical         90.45 ps                   85.41 ps
port-register skew, slow        0.434 ns                   0.292 ns
insertion, clk_core             2.826 ns                   2.694 ns
density, spine bins over 70%    70                         68
IR drop                         0.648%                     0.656%
power, workload, typical        112.4 mW                   111.6 mW
utilization, routed             69.01%                     68.19%
frozen, equivalence             pass                       pass
DRC, LVS                        0 markers, clean           0 markers, clean
=============================  =========================  =========================

With the kit update's capacitance the clk_core tree comes 0.112 ns later, and the insertion
meets 2.7 ns with 6 ps to spare::

    insertion_delay: clk_core 11537 sinks  late latency min 1.772  max 2.694  mean 2.318 ns  limit 2.700 ns

The ECO's own checks: the replacement rules, the kit update, scan shift through all eight
chains and insertion pass, and the spine density (68 bins over 70%, worst 90.0%) fails and
stays an open item. In ``make signoff`` the banned-cell list did not run: it was the recipe of
``eco-checks``, and ``make -k`` leaves out the recipe of a target whose prerequisite (the
density check) failed. It was run by hand on the same netlist, with its check on the frozen
netlist as the bad input::

    banned_cells: PASS no banned instance in build/eco/6_final.v
    banned_cells: FAIL 1211 banned instances in build/flow/6_final.v

``eco-checks`` now lists it as a prerequisite (``check-eco-banned``), so it runs whatever the
other checks give.

Release runs
------------

``signoff run --release`` on the frozen layout of run 69 (run 73, at checkout dda4f1d with
this build's ``runs/signoff.csv`` and frozen-placement exceptions) ended::

    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release leaves out the kit's extra DRC rules for a design of over 10,000 cells (a note of the
command); the plain sign-off runs 70 and 72 ran them and found no marker.

After the records of runs 66 to 73 were committed (commit aadf786, which changes no flow input
of either layout), both configurations were run with ``--release`` in the same build, at that
commit::

    run 74  SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 75  SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

Commit aadf786 is release 1.0. The own checks that fail on this build (kit-update margin,
setup with 10% more capacitance, local density of both layouts) stand in ``signoff/pending``
under the project's own keys, and both release runs passed with those rows listed.

Not done
--------

The same stage read as in run 58 (wire delay from each clock buffer to its latest load) on run
69's layout puts the longest clock wires on the upper levels, which the global router routes
beside the signals::

    buffer                        at (um)      loads  output   latest load  wire
    clkbuf_2_0_0_clk_core_regs    (437, 737)   4      1.598    1.808        0.210 ns
    clk_core_pin_buffer37612      (12, 759)    2      0.211    0.390        0.178 ns   (run 53: 0.085 ns)
    clkbuf_7_29_0_clk_core_regs   (745, 635)   5      2.124    2.290        0.166 ns
    clkbuf_1_0_0_clk_core_regs    (859, 763)   4      1.276    1.442        0.166 ns
    clkbuf_2_1_0_clk_core         (624, 820)   2      1.072    1.227        0.154 ns

The root wire and ``clkbuf_2_1_0_clk_core``'s net lie on the path to the latest sinks.
The root wire's detour and the latest gated branches keep clk_core's insertion at 2.582 ns on
the frozen layout, 32 ps over the plan's 2.55 ns, and the ECO's at 2.694 ns leaves no room for
another change to the tree. The plan's trunk along the spine is not built. The kit-update margin,
setup with 10% more capacitance and the local density improved with the tree but are still
missed.
