Clock tree: strips on the register tree, gated branches of eight, spread branches split
====================================================================================

Run 22's tree missed three clock targets at sign-off: 62 clock-gate root buffers drove 16
sinks against the kit's fanout limit of 8, 25 clock pins saw up to 537 ps of slew at the
typical corner against 150 ps, and ``make check-insertion`` read 2.770 ns to the latest
``clk_core`` sink against 2.7 ns.

Causes
------

- The tree builder gives the eight strips' clock pins a tree of their own and balances the
  register tree against it with three delay buffers between the root and the register tree,
  about 0.45 ns that every flop carries.
- For a gated net with up to 16 sinks the builder makes no level below the root buffer, so that
  buffer drives them all.
- Some branch buffers drive six or seven flops directly. Where those flops are spread along the
  spine or a crossing (request registers, bank write data, read flops), the wire alone gives
  218 to 264 ps of slew at the typical corner (run 24).

Changes
-------

- cts.tcl takes the 16 strip clock pins off the clock before the tree is built, and after it
  hangs each strip on a ``sg13g2_buf_8`` whose input is the net that drives the nearest leaf
  buffer with room under the fanout limit. The strips are then clocked one buffer after the
  leaves' drivers, as flops are, and no macro tree or balancing delay is built.
- cts.tcl splits every clock buffer with more than 8 loads: each further group of sinks, taken
  along the longer side of their box, gets a copy of the buffer on the same input (62 copies in
  run 24).
- The routed repair (flow/route_repair.tcl) splits, in the same way, every clock buffer whose
  sinks spread over more than 100 um (half-perimeter), so that no leaf wire is long enough to
  break the slew limit.

Results
-------

=================================  ==========================  ==========================
figure                              run 22                      run 24
=================================  ==========================  ==========================
clock fanout over 8 (sign-off)      62 buffers                  0
clock pin slew, typical corner      536.78 ps at 25 pins        264.3 ps at 20 pins
clk_core insertion, latest sink     2.770 ns (nominal RC)       2.722 ns (sign-off's RC)
clk_core mean register arrival      2.23 ns                     2.11 ns
strip clock pins, latest            with the macro tree         2.409 ns
=================================  ==========================  ==========================

Run 24's insertion figure is measured with sign-off's slow-corner extraction (capacitance
times 1.12, cut resistances from the LEF), which run 22's figure was not, so the two differ
by more than the tree.

Two further changes were tried and dropped. Three levels of sink clustering
(``-sink_clustering_levels 3``) gave 2.657 ns against 2.644 ns without, at placement
estimates. Moving each clock gate two levels up the register tree (84 of 222 gates had room)
lowered the earliest arrival but raised the latest from 2.107 to 2.209 ns on the same
placement, so it was not kept.

Not done: the plan's trunk for ``clk_core`` along the spine with taps into the bands. The tree
is the builder's H-tree from the die centre, fed by a ``sg13g2_buf_16`` at each clock pin.
