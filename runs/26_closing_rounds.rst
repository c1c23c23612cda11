Closing rounds of the routed repair
===================================

Cause
-----

The ECO of run 98 missed setup at one endpoint by 0.108 ns (run 99)::

    FAIL  slack        38 of 39 items passed, 193 s
    g_channel[3].u_bucket_manager.req_local[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.06    9.17   -0.11 (VIOLATED)

The same path read +0.050 ns on the first repair round's extracted routes (``7_2_repair``).
The second round then did three things to it. repair_design found the net of ``fanout39646``
over the fanout limit (9 against 8) and put another ``sg13g2_buf_4``, ``fanout39765``, in
series on the path. The new net had no parasitics, and OpenROAD timed it with no wire at all::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    worst slack max -0.01

repair_timing then sized ``_120817_`` from ``sg13g2_and3_1`` to ``sg13g2_and3_2`` and read
+0.197 ns on that estimate. Routed and extracted, the new net carried 0.228 pF and the buffer
0.497 ns, and the path ended at -0.108 ns. No step after the reroute timed the result.

The fanout that repair_design saw was not real. The net of ``fanout39765`` drives five cells
and four antenna diodes (``ANTENNA_116``, ``ANTENNA_126``, ``ANTENNA_127`` from the frozen
layout and ``ANTENNA_7_3_repair_0_0``). OpenSTA counts each diode as a load, and sign-off does
not (``0 pins over; worst fanout39765/X 5 (at most 8)`` in run 99). So each of the ECO's routed
rounds had put one more buffer in series there (``fanout39646``, then ``fanout39765``). The
frozen layout of run 96 has two buffers in series after the inverter and +0.748 ns at this
endpoint, and the ECO ended with four. On run 96's routed layout all five pins over the fanout
limit were of this kind.

The five ``sg13g2_buf_1`` placement buffers on the select's fanout take 2.14 ns of the path in
the frozen layout and 2.29 ns in the ECO, so they were not the change between them. The worst
path through each channel's ``read_select`` registers, read at the slow corner on the final
layouts of runs 96 and 98:

=======  ===============  ===============  ====================================
channel  frozen (run 96)  ECO (run 98)     ``sg13g2_buf_1`` on the worst path
=======  ===============  ===============  ====================================
0        +0.853 ns        +0.608 ns        2 in both
1        +0.528 ns        +0.322 ns        1 in both
2        +0.595 ns        +0.299 ns        2 in both
3        +0.605 ns        -0.108 ns        2 (frozen, to ``req_local[0]``), 5 (ECO)
=======  ===============  ===============  ====================================

Fix
---

Three changes to ``flow/route_repair.tcl`` and a new stage in the ``Makefile``, used by the
frozen flow and the ECO alike:

- Each round estimates every net from its placement and reads the extracted SPEF over the
  estimate, so that a net the repair creates or reconnects carries an estimate of its wire.
  Once estimated, a cell that is swapped outside the resizer makes its next command stop
  (EST-0104), so the estimate is made after the round's database edits and again after each
  such swap.
- Nets over the fanout limit only through antenna diodes are marked do-not-touch while
  repair_design runs.
- Closing rounds follow the two repair rounds (``5_5_repair``, on the ECO ``7_4_repair``).
  Each extracts the last layout and times it at the repair corners. A layout that meets setup,
  hold, slew, capacitance and fanout (diodes not counted) goes on to the fill unchanged.
  Otherwise the round repairs it again, and the third check only reads it. At the margin corner
  only setup and hold are read.

On the first repair round's routes of run 98 (``7_2_repair``), the new estimate reads the path
as it routes::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.330 |       -5.6 |       -0.6 |      3 | g_channel\[3\].u_bucket_manager.req_local\[5\]$_DFF_P_/D
           6* |       0 |       3 |        0 |      0 |     0 |    +0.0% |    0.197 |       -5.3 |        0.0 |      3 | g_array\[1\].u_compare_array.read_operand\[32\]$_DFF_P_/D
        final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    0.197 |       -5.3 |        0.0 |      0 | g_array\[1\].u_compare_array.read_operand\[32\]$_DFF_P_/D

That round sized three cells, and its routes extracted at +0.196 ns of setup and +0.080 ns of
hold with no slew or capacitance violator (run 102). The one fanout violator left was
``fanout39765/X``, five cells and four diodes, which the closing check now passes.

Trials
------

Run 102 repeated the ECO's second round on run 98's first-round routes in a scratch folder, on
6 threads. Its closing round stopped with ``invalid command name "ells_before"`` after the
script was edited while OpenROAD was reading it. OpenROAD reads a script as it runs, so no
flow script may be changed while a stage runs from it.

The first build of the change (run 103) stopped in the frozen layout's first round at the start
of incremental routing::

    [ERROR EST-0104] inconsistent parasitics state

because the estimate came before the round removed the scan_mode diodes. A session on run 96's
routed layout then showed that ``swapMaster`` or ``replace_cell`` after an estimate makes the
next ``insert_buffer`` or ``repair_design`` stop the same way. The second build (run 104)
stopped in ``drive_slow_nets``::

    [ERROR STA-0100] unsupported object type Port.

since with the estimates a port net came over the slew fraction, and ``get_nets -of_objects``
takes no port. Two more builds were stopped by hand, one to keep the diode fanout out of
repair_design, and one to leave the margin corner's slew out of the closing check, since it is
not a target of the frozen layout (16 pins over after the first round) and would have sent every
closing round into another repair.

Results
-------

Run 107 is ``make signoff`` at commit 3670f5d in run 96's build folder. The stages up to
detailed routing kept their content, so the build began at the frozen layout's first routed
repair round. The frozen layout's rounds on the extracted routes:

=====================  ====================  ====================  ====================
figure                 routed (5_2_route)    after round 1         after round 2
=====================  ====================  ====================  ====================
setup, slow            -0.182 ns             +0.372 ns             +0.378 ns
hold, fast             -0.085 ns             +0.049 ns             +0.049 ns
setup, margin corner   -0.579 ns             +0.097 ns             +0.165 ns
slew pins over, slow   220                   11                    0
cells changed                                271                   11
=====================  ====================  ====================  ====================

The closing round read the second round's routes and left them as they were::

    route_repair: 5_4_repair meets every target on its extracted parasitics and goes on unchanged

The ECO (run 109) started from the new frozen layout. Its replacement's routes extracted at
+0.122 ns. Its first round made 9 hold cells behind input ports plain buffers and inserted 99
buffers for slew and capacitance on the raised wire capacitance, and its second round sized
one cell, to +0.149 ns extracted. The closing round then read +0.185 ns of setup and +0.078 ns of hold::

    route_repair: 7_3_repair meets every target on its extracted parasitics and goes on unchanged

Neither layout needed a repair in a closing round. Sign-off of the frozen layout (run 108)::

    PASS  slack        39 of 39 items passed, 267 s
    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's sign-off (run 110) passed every timing item and failed the slack check only on the
row that the miss had left in ``signoff/pending``::

    FAIL  slack        39 of 40 items passed, 209 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row sldc_enc_eco:slack:setup/func/slow_1p08V_125C: remove the row

The row was removed, run 110 was stopped in its DRC, and the ECO's sign-off ran again from the
start (run 111)::

    PASS  slack        39 of 39 items passed, 256 s
    PASS  drc          3 of 3 items passed, 3936 s
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

================================  ==================  ====================  ===============  =================
figure                            run 96/97 (frozen)  run 107/108 (frozen)  run 98/99 (ECO)  run 109/111 (ECO)
================================  ==================  ====================  ===============  =================
setup, func, slow                 +0.446 ns           +0.426 ns             -0.108 ns        +0.185 ns
hold, fast                        +0.045 ns           +0.049 ns             +0.081 ns        +0.077 ns
port-register skew, slow          0.239 ns            0.241 ns              0.281 ns         0.271 ns
clock pin slew, typical           87.64 ps            87.64 ps              90.89 ps         90.91 ps
worst SRAM output load            48.34 fF            48.34 fF              52.8 fF          52.8 fF
IR drop                           0.638%              0.638%                0.655%           0.654%
power, workload, typical          110.2 mW            110.2 mW              111.7 mW         111.7 mW
cell area                         1,568,280 um2       1,567,972 um2         1,573,083 um2    1,572,606 um2
utilization, routed               68.59%              68.59%                68.73%           68.72%
clk_core insertion (own check)    2.513 ns            2.503 ns              2.594 ns         2.597 ns
kit-update margin (own check)     0 of 37,191 short   0 of 37,112 short     not applicable   not applicable
setup with 10% more capacitance   +0.188 ns           +0.165 ns             not applicable   not applicable
GDS antenna gates at 200 or more  0                   0                     0                0
density, bins over 70%            267                 267                   65 (spine)       65 (spine)
DRC, LVS                          0, clean            0, clean              0, clean         0, clean
================================  ==================  ====================  ===============  =================

The worst path through each channel's ``read_select`` registers on the new layouts, read as in
the first table: channel 0 +0.894 ns (frozen) and +0.605 ns (ECO), channel 1 +0.848 ns and
+0.590 ns, channel 2 +0.584 ns and +0.328 ns, channel 3 +0.641 ns and +0.368 ns. The ECO's
``g_channel[3].u_bucket_manager.req_local[5]`` has +0.766 ns.

The frozen layout's own checks pass: scan shift through all eight chains, the four-state
simulation, insertion (clk_core 2.503 ns, clk_fmt 0.847 ns), kit-update margin, timing with
10% more capacitance (+0.165 ns), outline and GDS antennas. Local density fails with 267 bins
over 70%, 63 of them in the spine (worst 90.9%) and 204 around the banned cells (worst 97.6%).
The ECO's own checks pass: replacement rules (1,211 cones, every rule proved), kit update, no
banned instance, insertion (clk_core 2.597 ns, clk_fmt 0.869 ns), scan shift through all eight
chains and GDS antennas (no gate at or over 200). The spine density fails with 65 bins over 70%
(worst 96.0%). ``make signoff`` ended with exit status 2, from the two density checks and
the stopped run 110.

How the build was run
---------------------

All runs used 8 threads except the scratch run 102 (6). The frozen GDS antenna check was started
by hand once the frozen GDS existed, and the ECO's once its GDS existed, each on 4 threads
beside the sign-off runs; the own checks then found their results in place. The CI run of
``.ci/run`` from a clean clone of commit 1ef6be8 passed in 949 seconds beside run 107.
The frozen repair rounds took 32 and 28 minutes with their extractions, the closing round 5
minutes, and the frozen GDS and views were ready 71 minutes after the start. The ECO took 76
minutes from the frozen views to its own, and the frozen sign-off 70 minutes beside it. Run
111 was started by hand after the row's removal, as ``signoff run signoff/sldc_enc_eco.toml
--record --out build/signoff/sldc_enc_eco``, beside the ECO's own checks of ``make signoff``,
and took 70 minutes. CI from a clean clone of commit 1b8a907 passed in 1,027 seconds beside it.

What was not checked
--------------------

Neither build needed a closing round that repairs, so that branch of the closing stage, and its
last round that only reads, ran only in the scratch run 102, which stopped before its routes.
The global-route stage's repair_design was not changed. On run 96's clock tree database it
sees one net over the fanout limit only through an SRAM diode, which it buffers. Changing it
would rebuild every stage from the global route. The five ``sg13g2_buf_1`` placement buffers
on channel 3's select fanout were not sized by hand.
