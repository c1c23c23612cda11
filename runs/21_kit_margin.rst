Kit-update margin and insertion in the routed repair
====================================================

Run 69's frozen layout was signed off, but three of the plan's targets for the kit update
were missed: the slack margin on paths through banned cells, setup with 10% more Metal2 to
Metal5 capacitance, and 2.55 ns of clk_core insertion. All three were settled in the routed
repair stage, so run 76 reran the flow from run 69's detailed routes (a copy of its build
folder) at commit 63d4a59. Run 77 is a trial of the tree stage for the local density, run 78
the frozen layout's sign-off, and runs 79 and 80 the ECO and its sign-off.

Causes
------

The routed repair repaired setup to 0.15 ns on the nominal extraction and knew nothing of the
margin that a path through a banned cell needs. On run 69 the kit-update margin check found 9
paths short, from the consume pointers of channels 0 and 3 to their Scheme 2 staging bytes
(four or five ``sg13g2_xnor2_1`` on each) and from ``read_select`` of channel 1's bucket
manager to its request registers (one cell)::

    shortfall     slack    margin banned      wire  startpoint -> endpoint
        0.209     0.397     0.607      4     0.131  g_channel[3]...consume_pointer[0] -> ...staged_byte_low[5]
       -0.069     0.223     0.154      1     0.088  g_channel[1]...read_select[0] -> ...req_local_mask[2]

With the capacitance raised, two endpoints failed, ``req_local_mask[2]`` of channel 1 and
``u_config_decoder.ctrl_write``, both at -0.06 ns.

The latest clk_core sinks were channel 0's 25 bucket capture registers at 2.582 ns, 63 ps
after the next sink (2.519 ns). Their clock passes three of the tree builder's delay buffers,
and the last of them, ``delaybuf_32_clk_core``, drives only their clock gate::

    0.17    1.95 ^ clkbuf_leaf_9_clk_core/X (sg13g2_buf_16)
    0.11    2.06 ^ delaybuf_32_clk_core/X (sg13g2_buf_16)
    0.21    2.27 ^ g_channel[0].u_bucket_manager.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
    ...
    0.00    2.58 ^ g_channel[0].u_bucket_manager.captured[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The tree builder balanced these registers on estimated wires. Once routed they are the latest,
and their launch into the SRAM read path has 1.41 ns of setup slack to give.

Fix
---

The frozen layout's routed repair (commit 63d4a59) now does three things that it did not:

- It times setup at a third corner, the slow views with an extraction whose Metal2 to Metal5
  capacitance tables are scaled by 1.1 (``REPAIR_MARGIN_CAP_SCALE``), and repairs the worse of
  the two slow corners.
- Before setup repair, it finds the paths through ``sg13g2_xor2_1``, ``sg13g2_xnor2_1`` and
  ``sg13g2_mux4_1`` cells and adds to the setup uncertainty of each endpoint's clock pin the
  largest margin of its paths, 0.15 ns per such cell plus 5% of the path's net delay. The
  uncertainty lives in that session only, and the stages after it read the SDC alone.
- Before incremental routing starts, it bypasses each delay buffer of the tree builder whose
  every sink arrives later than 2.55 ns on the extracted routes, where the driver above it
  stays within the fanout limit of 8.

The ECO keeps the frozen tree and repairs on the updated kit's own extraction, so it runs with
neither (``REPAIR_CLOCK_LATE_BAR`` 0, ``REPAIR_MARGIN_CAP_SCALE`` 1).

Run 76: the frozen layout
-------------------------

The first routed repair round read::

    route_repair: delaybuf_32_clk_core bypassed, 25 sinks below it arrived 2.622 to 2.627 ns late
    route_repair: kit-update margin on 1404 endpoints of paths through 1211 cells, up to 0.754 ns, 0 port endpoints left at the port budget
    [INFO RSZ-0094] Found 126 endpoints with setup violations.
    [INFO RSZ-0051] Resized 71 instances: 71 up, 0 up match, 0 down, 0 VT

Setup repair stopped with one endpoint still short of its margin (RSZ-0062), and the second
round started at +0.579 ns on the slow corner and +0.303 ns on the margin corner, found 3
endpoints under the margin and resized 10 cells. The two rounds changed 276 cells; the cell
area grew by 739 um\ :sup:`2` to 1,549,984 um\ :sup:`2`.

The project's own checks on run 76's layout (``make check-kit-margin check-cap-timing
check-insertion check-density``)::

    kit_margin: PASS 36672 paths checked (12390 through banned cells), 0 short of the margin
    cap_timing: PASS clk_core setup WNS 0.358 ns before, 0.213 ns after
    insertion_delay: clk_core 11537 sinks  late latency min 1.728  max 2.514  mean 2.221 ns  limit 2.700 ns
    density_report: FAIL 251 bins over 70%

The latest sinks are now channel 2's decision pointers at 2.514 ns.

Run 77: the tree stage and the local density
--------------------------------------------

The density check reads each 50 um bin's cell area against its row area. On run 69's stages it
gives::

    stage                       mean    bins over 70%   spine bins over 70%   worst
    placement (3_3_place)       54.5%   16              4                     81.0%
    tree (4_1_cts)              60.6%   217             52                    97.5%
    detailed route (5_2_route)  61.6%   248             65                    97.5%
    final (6_final)             61.7%   250             64                    97.5%

The tree stage adds 153,805 um\ :sup:`2` of cells, 144,755 of it clock cells: 2,852 tree
buffers, every one a ``sg13g2_buf_16`` (45 um\ :sup:`2`), 49 delay buffers and 1,336 dummy
loads. Its hold repair adds another 6,205. The worst bins lie at the mouth of the middle gap of
the south bucket row (1,158, 158 um) and at the west end of the spine beside the host pins
(8, 658 um).

Run 77 built the tree on run 69's placement with ``sg13g2_buf_4`` and ``sg13g2_buf_8`` as the
tree's buffers (6 threads, tree stage only), so that the leaves are ``sg13g2_buf_8``. The clock
cells came to 123,740 um\ :sup:`2`, and the density after the tree to 198 bins over 70%, 47 of
them in the spine. That is 19 bins fewer, while 198 stay over, and weaker leaves lengthen the
insertion delay that run 76 has just brought under 2.55 ns, so it was not adopted.

Run 78: sign-off of the frozen layout
-------------------------------------

``make signoff`` in run 76's folder ran the frozen layout's sign-off and its own checks beside
the ECO. The sign-off ended::

    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 run 69 / 70     run 76 / 78
=====================================  ==============  ==============
setup, func, slow                      +0.198 ns       +0.358 ns
hold, fast                             +0.079 ns       +0.046 ns
port-register skew, slow               0.266 ns        0.252 ns
clock pin slew, typical                82.14 ps        82.23 ps
worst SRAM output load, slow           50.39 fF        50.39 fF
insertion, clk_core                    2.582 ns        2.514 ns
mean clk_core latency                  2.225 ns        2.221 ns
setup with 10% more capacitance        -0.062 ns       +0.213 ns
kit-update margin                      9 paths short   none short
                                       (0.209 ns)
density over 70%                       250 bins        251 bins
IR drop                                0.636%          0.635%
power, workload, typical               110.2 mW        110.2 mW
utilization, routed                    68.04%          68.06%
DRC, LVS                               0, clean        0, clean
=====================================  ==============  ==============

The worst setup path is now the host input ``s_axis_tdata[24]`` into
``u_config_decoder.ctrl_write`` at the port budget. The worst hold slack, 0.046 ns at the fast
corner, is a scan shift path from channel 3's request word into channel 1's. The routed repair
repairs hold to 0.08 ns on its estimate of the new routes, and the routes of its second round
took 34 ps of that. The own checks of scan shift through all eight chains, four-state
simulation on the RTL and the synthesized netlist, outline and pin sides, insertion, kit-update
margin and setup with the raised capacitance pass. Local density fails (251 bins over 70%).

Runs 79 and 80: the ECO
-----------------------

The ECO replaced the same 1,211 banned instances by 2,422 cells and read +0.200 ns of setup
before its first routed repair round (run 71: -0.12 ns) and +0.185 ns before its second, so the
margin that the frozen layout now keeps arrived as slack. It placed 17 antenna diodes. Only 2
cells that the repair moved join the 1,211 replaced ones in the frozen-placement exceptions
(run 71: 19). Its sign-off (run 80) ended::

    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================  =========================  =========================
figure                          run 71 / 72                run 79 / 80
=============================  =========================  =========================
setup, func, slow               +0.126 ns                  +0.185 ns
hold, fast                      +0.080 ns                  +0.081 ns
worst SRAM output load, slow    55.18 fF                   55.18 fF
clock pin slew, typical         85.41 ps                   85.32 ps
port-register skew, slow        0.292 ns                   0.278 ns
insertion, clk_core             2.694 ns                   2.632 ns
density, spine bins over 70%    68                         67
IR drop                         0.656%                     0.657%
power, workload, typical        111.6 mW                   111.6 mW
utilization, routed             68.19%                     68.18%
frozen, equivalence             pass                       pass
DRC, LVS                        0 markers, clean           0 markers, clean
=============================  =========================  =========================

The ECO's own checks: the replacement rules, the kit update, no banned cell, scan shift through
all eight chains and insertion (2.632 ns against 2.7 ns) pass, and the spine density (67 bins
over 70%, worst 89.6%) fails.

Release runs
------------

After these records were committed (commit e963e64, which changes no flow input of either
layout), both configurations were run with ``--release`` in the same build::

    run 81  SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 82  SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

CI (``bash .ci/run`` with an empty home and an empty build folder) passed at e963e64 in 987 s.

Not done
--------

Run 76 is not a build from an empty folder: it reran the flow from the routed repair in a copy
of run 69's build folder, whose stages before the repair have the same inputs at commit 63d4a59.
So e963e64 is not named a release, and release 1.0 stays commit aadf786. The local density of
both layouts is still over 70%. The density of the tree stage was tried once (run 77); a
placement that leaves room in the spine for the tree and its hold repair, or smaller tree
buffers with the insertion kept under 2.55 ns, was not tried.
