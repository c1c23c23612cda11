The rtl check: registers that synthesis merges or ties
======================================================

The rtl check of run 23 compared the final netlist with the RTL and failed: 12 TKEEP outputs
unmatched, ``result_len`` of both comparator arrays differing, 10 SRAM inputs unmatched
(``A_MEN`` and ``A_REN`` of three bucket RAMs, ``B_DIN[31]`` of all four) and about 4,150
registers unmatched as their fallout, with 217 RTL and 115 netlist registers left without a
partner. The equivalence of the final netlist with the synthesized one passed, and every bench
run passed on both netlists.

Each group was reduced to a small module, read once with ``read_slang`` and once with
``read_verilog -sv``, synthesized as ``flow/synth.tcl`` does, and compared with a miter and
SAT or with ``equiv_induct``. Both readers gave the same result in every case, so none is a
difference between readers: each is a register that synthesis removes or merges, which leaves
the check without a partner.

=======================================  ============================================  ======================================
group                                     construct                                     change (commit)
=======================================  ============================================  ======================================
``B_DIN[31]`` of the bucket RAMs           a flop with no reset that only loads 1;       valid bit is a constant (88b3928)
                                           synthesis ties it, the RTL holds X until
                                           the first write (small case: 9 flops
                                           against 8, miter fails at step 1)
``A_MEN``, ``A_REN``, read select copies   three select registers with one next state,   copies removed (88b3928)
                                           merged by synthesis despite ``keep`` on the
                                           wire (3 flops against 6 in the small case)
TKEEP bits 0, 1 and 3                      four flops with one next state, merged into   one ``keep_word`` flop (88b3928)
                                           the one named ``m_axis_tkeep[2]``
``result_len``                             the high select register loads the same       high select is the low select
                                           value as the next bank's low select bit and   rotated (30a1921)
                                           is merged with it, in ``result_len``'s cone
``mode`` of the match selection            recoded one-hot by synthesis (three flops     synthesis with ``-nofsm``
                                           for two bits)                                 (30a1921)
=======================================  ============================================  ======================================

``result_len`` could not be shown to differ on a small case: the compare array alone is
equivalent to its synthesis read either way, and a full-design search for a counterexample
timed out after 300 s. The merge above is the construct found in its cone; only the check on
the new netlist shows whether it was the cause.

Left as they are: clock-gated flops of ``scheme_select`` whose D bits are constant
(``copy_length[0]``, ``staged_byte_high[7:6]`` and others), which synthesis ties while the RTL
holds X, the diagonal bits of the bank arbiter's ``write_ahead`` matrix, which are always 0,
and the lookahead's two one-hot read select copies, which synthesis keeps. Not examined:
``alloc_pointer``.

Every change reran the bench (14 of 14 items, 2,101 and 1,000 bytes per 1,000 cycles, 2,027
with one channel stalled), coverage (3 of 3) and mutants (2 of 2; survivors 15, 21 and 96, the
same three as before under new numbers, since the line numbers moved).
