Closure run on the frozen outline
=================================

Run 30 is the RTL of commit 30a1921 (the rtl check's fixes) through the flow of commit
39cfc1f: timing-driven placement on sign-off's wire model, anchored bank read flops, strips on
the register tree, global routing with slew, capacitance and hold margins, detailed routing,
the routed repair on sign-off's extraction, fill and GDS. The sign-off run on it is run 31
(``signoff run signoff/sldc_enc.toml --record``). A first sign-off run on the layout was stopped
during DRC and run again, because the open-items list still held rows for hold and output hold,
which now pass, and none for the clock checks.

Flow against sign-off
---------------------

The flow's final report reads each mode and corner in a session of its own from the SPEF that
``flow/extract.tcl`` writes, which is sign-off's extraction, scale and cut resistances. On the
same database the two agree to the picosecond:

==================  =================  =================
figure              flow (final report) sign-off
==================  =================  =================
setup, func, slow   -0.356 ns           -0.356 ns
hold, func, fast    +0.070 ns           passes
setup, run 24       +0.011 ns           +0.011 ns
hold, run 24        -0.031 ns           -0.031 ns
==================  =================  =================

Before that change the flow read -1.30 ns where sign-off read -1.94 ns (run 23).

Results by class
----------------

=========================  ==================================  ==================================
class                       run 23                              run 30 / 31
=========================  ==================================  ==================================
setup, func, slow           -1.938 ns, 369 endpoints            -0.356 ns, 121 endpoints
hold, fast                  -0.076 ns, 119 endpoints            passes
output hold                 -0.010 ns                           passes
slew over 1 ns              946 pins                            53 pins (slow), 21 (typical)
SRAM DOUT capacitance       51 pins over 64 fF                  passes
fanout over 8               62 clock buffers                    passes
clock pin slew, typical     536.78 ps at 25 pins                576.08 ps at 21 pins
port-register skew          passes                              0.618 ns against 0.5 ns, 4 registers
rtl check                   4,162 registers, 12 outputs,        96 registers of scheme_select;
                            10 SRAM inputs                      outputs and SRAM inputs match
IR drop                     0.17% (whole straps fed)            0.635% (strap ends fed)
insertion, clk_core         2.770 ns                            3.371 ns
kit-update margin           197 paths short                     133 paths short
density over 70%            303 bins (run 22)                   327 bins
=========================  ==================================  ==================================

Setup. Before the routed repair the layout read -0.372 ns (79 endpoints): channel 1's decision
entry clock gates and a host input that carried 1.5 ns of hold delay cells. The cells came from
global-route repair, which counted the port budgets from clock arrivals on unannotated wires;
at the fast corner in func mode that input holds 0.555 ns of hold slack with them. The routed
repair makes such cells plain buffers and repairs hold again; it met setup on its own estimate
(+0.006 ns, no endpoint left), and after its routes and antenna diodes the layout read
-0.356 ns on other paths, from channel 3's request word through the arbiter into channel 2's
decision entries. A second repair round was not run.

Insertion. The latest sinks (3.371 ns) are channel 2's request registers. Their clock gate
drives the two root buffers of its split branch over a long wire itself (1.09 ns of slew, 0.83
ns in the gate). The ECO's repair puts a strong buffer at such gates' outputs; the frozen flow
does not.

rtl check. Of the five constructs fixed after run 23, all cleared: the outputs and SRAM inputs
match and ``result_len`` no longer differs. The 96 remaining registers all depend on the
clock-gated flops of ``scheme_select`` whose D bits are constant (see 13_rtl_check.rst).

The project's own checks on run 30: scan shift through all eight chains passes (11,911 flops),
four-state simulation passes on the RTL and the synthesized netlist, the outline check passes
(start 51.97%, final 68.65%), and insertion, kit-update margin, capacitance timing and density
miss as listed. Run 31 ended ``SIGNOFF OPEN``: 25 groups pass, DRC with 0 markers (main and extra rules,
density not checked) and LVS clean among them, power is 110.4 mW at the typical corner, and
rtl, slack, clocks and electrical are open as listed in ``signoff/pending``.

Not run: a second routed repair round.
