First sign-off run on the routed layout
=======================================

Run 22 took the frozen RTL (commit 6a72816) through clock tree, global routing with repair,
detailed routing with three rounds of antenna diodes, fill and GDS. Detailed routing took
38 minutes on 8 threads and ended with no router violation and no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Run 23 is ``signoff run signoff/sldc_enc.toml --record -j 6`` on that layout, both modes, every
corner, with the command's own extraction. The project's own checks ran on the same database.

Verdict by group
----------------

The run ended ``SIGNOFF FAIL``, because the open-items list still held rows from before
routing for checks that then passed ("nothing fails under the pending row ... remove the
row"). Those rows are removed, and the misses below now stand in ``signoff/pending``.
It took 47 minutes, most of it in the DRC's extra rules.

=============  ==================================================================
group          result
=============  ==================================================================
function       bench, coverage (99.84% lines, 99.59% branches), mutants (28 of 30,
               19 of 20) and gatesim on both netlists pass
logic          structure, equiv and crossings pass; rtl misses (below)
timing         sdc, constrained and exceptions pass; slack, electrical and clock
               slew miss
layout         placement, macros, grid, antenna, routing, power and IR drop pass
decks          DRC (main and extra rules, 0 markers, density not checked) and
               LVS pass
=============  ==================================================================

Timing
------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.9382 ns (at least 0), g_channel[3].u_lookahead.window_valid[0]$_DFF_PN0_/Q
        to g_channel[3].u_lookahead.head_count[1]$_DFF_PN0_/D; 369 of 24439 endpoints miss, by 117.9 ns in all
   fail hold/func/fast_1p32V_m40C: -0.076272 ns (at least 0), ... 119 of 24386 endpoints miss, by 2.297 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.010219 ns (at least 0), u_host_demux.s_axis_space[3]$_DFF_PN0_/Q to s_axis_space[3]
   fail slew/func/slow_1p08V_125C: 946 pins over; worst g_channel[0].u_bucket_manager.req_local[4]$_DFF_P_/D 2.086 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 51 pins over; worst hist_bank0.u_macro/A_DOUT[26] 96.56 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 62 pins over; worst clkbuf_0_g_channel[0].u_bucket_manager.g_record[0].record_clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 536.78 ps (at most 150), g_channel[1].u_bucket_manager.req_operand[38]$_DFF_P_/CLK; 25 of 11915 pins over

The flow's own extracted report of the same database read -1.30 ns of setup and -0.10 ns of
hold; the command's slow corner takes 1.12 times the rules' capacitance, which the flow does
not. Global routing had ended at -0.05 ns. Three classes make up the misses:

* Band-to-hub wires. The request registers (``req_local``, ``req_operand``) sit at the hub in
  the spine, and the logic that feeds them sits in the channel bands, so every bit crosses a
  strip row through a crossing. After detailed routing these wires are longer and more
  loaded than the global routes, and nothing repairs them: 946 pins exceed the 1 ns slew
  limit and most setup misses end there or at the lookahead head registers.
* Bank read data. The history banks' DOUT pins drive up to 96.56 fF against their 64 fF
  limit, because some read crossbar registers were not placed at the macro pins, as the plan
  asks.
* Clock-gate branches. TritonCTS gives 62 gated branches of 16 sinks a single root buffer,
  over the fanout limit of 8, and those leaves have 537 ps of clock slew.

Hold misses are small (-0.076 ns) and lie on bucket-manager record registers and one port
register.

The project's own checks
------------------------

==========================  ========  ===================================================
check                       result    figures
==========================  ========  ===================================================
``check-scan-shift``        pass      8 chains (7 x 1,646 to 1,647 flops on clk_core,
                                      390 on clk_fmt), Verilator and Icarus
``check-four-state``        pass      RTL and synthesized netlist, no unknown control
                                      output after reset
``check-insertion``         fail      clk_core 2.770 ns, clk_fmt 0.862 ns, limit 2.7 ns
``check-kit-margin``        fail      197 of 36,771 paths short, 23 through banned cells,
                                      worst 1.318 ns; 1,225 banned instances
``check-cap-timing``        report    clk_core setup -1.298 to -1.831 ns, hold -0.103 to
                                      -0.122 ns; clk_fmt setup +0.127 to -0.145 ns
``check-outline``           pass      die 2,275.68 x 1,523.34 um, aspect 1.494, 51.95%
                                      at start, 68.92% routed, pins on their edges
==========================  ========  ===================================================

``make own-checks-fault`` ran every check on its bad input on this database, and each failed
as it must. The capacitance run uses the flow's extraction with a copy of the rules whose
Metal2 to Metal5 capacitance is raised by 10%, so the kit update costs about 0.53 ns of
clk_core setup and 66 ns of TNS before any ECO.

The rtl check
-------------

.. code-block:: text

   fail outputs: 12 of 161 outputs differ from the RTL: m0_axis_tkeep[0], m0_axis_tkeep[1], m0_axis_tkeep[3], ...
   fail registers: 4162 of 11919 registers' next states differ from the RTL: g_array[0].u_compare_array.result_len[0], ...
   fail macros: 10 of 2464 macro inputs differ from the RTL: bucket_ram3.u_macro/A_MEN, bucket_ram3.u_macro/A_REN, ...

Six registers are shown to differ and the rest are unmatched. equiv, which compares the final
netlist with the synthesized one, passes, and every bench run passes on both netlists, so the
difference lies between the RTL as the check reads it and the synthesized netlist. The check
finds no partner for 217 registers of the RTL and 115 of the netlist. Among them are the
``match_select`` mode registers, which Yosys's FSM pass recodes (``Recoding FSM ... using
'auto' encoding`` in the synthesis log), and TKEEP bits 0, 1 and 3, whose registers hold the
same value as bit 2 and are merged. A trial in a scratch copy synthesized the same RTL with
``synth -nofsm`` and ran ``signoff --only rtl`` on its floorplan database: the mode registers
then found partners, but the check still failed in the same way (3,333 registers, the same six
``result_len`` bits shown to differ, TKEEP bits 0, 1 and 3, 201 and 96 registers without a
partner). FSM recoding is therefore not the cause. Register merging and the unpartnered
one-hot selects (``read_select_word``, ``alloc_pointer``) are the next suspects.

Next steps by class
-------------------

* Write the routed ECO stage: repair slew, capacitance and setup on the extracted routed
  database with incremental routing, then hold.
* Hold the read crossbar registers at the bank pins with a placement region, so that DOUT
  drives one short wire.
* Split the gated clock branches to at most 8 sinks a buffer, build the clk_core trunk along
  the spine, and take the three balancing buffers off the register tree, which also brings the
  insertion delay under 2.7 ns.
* Use the spare pipeline cycle that the plan allows on the band-to-hub request wire if the
  repair cannot close it, which is an RTL change with this record as its reason.
* Diagnose the rtl check's differences on ``result_len`` and TKEEP.
