sldc_enc design review
======================

The plan was reviewed before design work against the requirements, by working concrete cases
through it and recomputing its budgets. A second review covered the plan as first fixed (R),
and a third the changes that the second one brought (C). Every finding below has a failing
case, and the plan and :doc:`spec` now carry its fix. Tests are the testbench runs named by
their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An 11-byte record and then a file mark. Positions 7 to 10 wait for bytes past the record
       end, so End of Record and File Mark never leave. Reading on instead lets a copy span the
       End of Record.
     - serious
     - Entries carry a byte count and flags, positions with fewer than three bytes left are not
       looked up, masks and extension stop at the segment end.
     - ``+test=records``
   * - O2
     - Record A ends in "hello" and a reset request starts record B with "hello world". A
       lookup of B resolved before the epoch moves copies from A after the Reset symbol.
     - serious
     - Each lookup is stamped in stream order with epoch and reset position, and resolve checks
       both.
     - ``+test=records``
   * - O3
     - Channel 0 has room and channel 1 is full. TREADY, registered from channel 0's state,
       admits a beat for channel 1 and its bytes are lost.
     - serious
     - TREADY is set only when the beat can be held whatever its TDEST (now the two-entry
       input buffer, R1).
     - ``+test=stall``, ``+test=workload``
   * - O4
     - Formatter 0 holds TREADY low and channel 0's packer stops. Holding the shared stages 4
       to 6 then stops every channel, or drops channel 0's results.
     - serious
     - Back-pressure ends at the hub. A channel is granted only while its decision queue has
       room for all its results in flight.
     - ``+test=stall``
   * - O5
     - A run of one byte value. Port A reads the word that port B writes in the same cycle,
       which the macro does not handle.
     - minor
     - No read is issued for a word whose needed bytes are all local.
     - SRAM wrapper assertion in every run, ``+test=text``
   * - O6
     - A channel decides one position per cycle, so byte 7 of a beat is decided 14 cycles
       after the beat is accepted, against 7 allowed.
     - serious
     - Latency is counted per byte, from its hash stage to its registered match length: 6
       cycles.
     - ``+test=single``
   * - L1
     - ``rst_core_n`` clears the Gray write pointer at once. The read side captures a code from
       the middle of the change and loads stale words from the previous lap.
     - serious
     - Pointers are reset only while both resets are low, and one-sided resets drain by single
       Gray steps (R5).
     - ``+test=resets``
   * - L2
     - A formatter reset alone. The channels go on compressing, and after release the formatter
       gets the middle of a record with copies into history it never saw.
     - serious
     - The formatter reset restarts every channel, discards the open record's tail and holds
       TREADY low.
     - ``+test=resets``
   * - L3
     - A core reset while a word of record R is offered. R never gets TLAST, and the next record
       joins R's packet.
     - serious
     - An abort transfer with TKEEP 0, TLAST and ``m{n}_axis_tuser[0]`` closes the packet.
     - ``+test=resets``
   * - L4
     - After a core reset the bucket tables keep old entries. An entry at the same position
       gives a copy of distance 0, and at power-up unknown entries drive TREADY to X.
     - serious
     - All four tables are cleared in 256 cycles after every core-reset release, and the guard
       requires d >= 1.
     - ``+test=resets``
   * - L5
     - A 1-byte record with a reset mark costs two output words, more than the 100 MHz
       formatter takes at one byte per core cycle.
     - minor
     - The single-channel rate is measured on records of 64 bytes or more, and the packer can
       write two words per cycle.
     - ``+test=single``
   * - B1
     - One position per cycle is exactly the target. If flags took slots, 4,096-byte records
       would give 999.8 bytes per 1,000 cycles.
     - serious
     - Reset marks, record ends, configuration writes and file marks ride on data positions.
       Only an event with no data position of its own costs a lone channel 2 or 3 cycles.
     - ``+test=single``
   * - B2
     - Replacing two MUX4 levels and one XOR level on the compare stage costs 0.47 ns against
       the 0.4 ns kept.
     - serious
     - 0.15 ns of slack per banned cell plus 5% of the Metal2 to Metal5 wire delay, a 70%
       density cap, and an early ECO trial.
     - ``make check-kit-margin`` and ``make check-cap-timing`` on the routed database; the
       ECO trial is not run yet
   * - B3
     - The latency budget held for one byte of eight, as in O6.
     - serious
     - As O6.
     - ``+test=single``
   * - B4
     - The longest crossbar wire is about 910 um, not 700, and the compare stage has 6.2 ns
       after clock to output, setup and derate.
     - minor
     - Figures corrected. The stage still fits.
     - placed timing report
   * - R1
     - Drive 0 stops and its lookahead fills. The registered TREADY rule of O3 then blocks the
       host for all four channels.
     - serious
     - A two-entry input buffer and ``s_axis_space``, so a host can avoid sending to a full
       channel.
     - ``+test=stall``
   * - R2
     - A core reset while the output register is empty but the formatter has a record's head.
       No abort is sent, and the next record joins that packet.
     - serious
     - A record-open flag per output decides the abort, not the offered word.
     - ``+test=resets``
   * - R3
     - A reset mark or a CTRL write in the middle of a repeated string. A copy running across
       it mixes two histories or two coding rules.
     - serious
     - Reset marks and configuration writes are segment boundaries, like record ends.
     - ``+test=config``, ``+test=records``
   * - R4
     - A copy is extended from the next position's own candidate, which may point elsewhere, so
       its extra bytes are wrong.
     - serious
     - Extension compares at the copy's own distance, decided as results return and fed back to
       resolve. An extension that matches nothing makes its position a literal.
     - ``+test=text``
   * - R5
     - A core reset alone clears the write pointer while the read side runs, and the read side
       samples a pointer that jumped.
     - serious
     - Pointers are cleared only by both resets, and one-sided resets drain by single Gray
       steps.
     - ``+test=resets``
   * - R6
     - A CTRL write accepted just before a formatter reset is lost with the lookahead, so the
       channel differs from the host's view.
     - serious
     - The configuration decoder keeps the newest accepted value per channel and a restart
       loads it.
     - ``+test=config``, ``+test=resets``
   * - C1
     - The packer writes two words in one cycle, so the Gray write pointer changes by two codes
       and the reader can capture a code that names a stale entry.
     - serious
     - The published Gray pointer steps at most one code per ``clk_core`` cycle.
     - ``+test=records`` with a FIFO step assertion
   * - C2
     - A reset asserted just before a clock edge during a write corrupts a binary pointer that
       no one-sided reset clears, and 8 stale words leave as a record.
     - serious
     - Each pointer is held only as its Gray register. Simulation cannot show this case.
     - Design rule, ``+test=resets`` checks the drain
   * - C3
     - A formatter reset while the input buffer holds the end of record R and the head of S.
       The formatter receives R's tail, or S joins the next record.
     - serious
     - Record state is judged at the buffer exit, buffered beats are kept and the head is held
       during the restart.
     - ``+test=resets``
   * - C4
     - A configuration beat (with TLAST) inside a record that is being discarded ends the
       discard early, or is lost with it.
     - serious
     - Only a data beat's TLAST ends a discard. CTRL writes are kept, a FLUSH is dropped.
     - ``+test=resets``, ``+test=config``
   * - C5
     - A stalled formatter fills channel 0's queue, then a reset mark starts a record with no
       accepted candidates. Positions that make no request overrun the queue.
     - serious
     - Every position leaving stage 3 takes a queue slot, granted or not.
     - ``+test=stall``
   * - C6
     - A register added on the request wire makes Q = P + 5 resolve before P's decision, so it
       extends with a stale distance. An interlock instead costs one cycle in six.
     - serious
     - The extension loop is fixed at result in g+2, decision in g+3, resolve in g+4, with no
       added register.
     - ``+test=single``, placed timing report
   * - C7
     - At a lookahead depth of 4, a host that obeys ``s_axis_space`` waits for the flag after
       each stall and gets about 667 bytes per 1,000 cycles.
     - minor
     - The flag keeps one byte per cycle only at depth 6 or more, and the single-channel figure
       uses TREADY only.
     - ``+test=single``, ``+test=stall``
   * - C8
     - Both resets released with the core first. The restart holds the channel while the
       bucket clear should run, and unknown entries survive.
     - minor
     - The clear is reset only by the core reset and always finishes. TREADY waits for both.
     - ``+test=resets``
   * - C9
     - The two resets applied one after the other at power-up never clear the FIFO pointers,
       which stay unknown in four-state simulation.
     - minor
     - Both resets must overlap for the minimum length at power-up.
     - ``+test=resets``

Changes after RTL freeze
------------------------

The RTL was frozen at commit 6a72816. Each later change has a report as its reason, and each
reran the bench, coverage and mutants (all passing, with 2,101 and 1,000 bytes per 1,000
cycles). None changes the pipeline, its latency or the function at the ports.

.. list-table:: RTL changes after freeze
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Reason
     - Covered by
   * - ``bucket_manager``: the bucket write's valid bit is a constant instead of a flop that
       only ever loads 1
     - rtl check of run 23: ``B_DIN[31]`` of every bucket RAM unmatched; synthesis tied the
       flop, the RTL held an unknown until the first write
     - rtl check of the closure run, ``+test=resets`` from a random start
   * - ``bucket_manager``: the byte and word copies of the record read select are removed
     - rtl check of run 23: ``A_MEN`` and ``A_REN`` of three bucket RAMs unmatched and the
       copies without partner; synthesis had merged the three equal registers into one
     - rtl check of the closure run, every bench run
   * - ``output_fifo``: one register drives all four TKEEP bits
     - rtl check of run 23: TKEEP bits 0, 1 and 3 of every output unmatched; synthesis had
       merged the four equal flops
     - rtl check of the closure run, ``+test=resets`` (abort transfer)
   * - ``compare_array``: the high-word select is the low-word select rotated by one bank
     - rtl check of run 23: ``result_len`` of both arrays differing; synthesis had merged the
       high select register with the next bank's low select bit
     - rtl check of the closure run, every bench run
   * - Synthesis keeps every state encoding (``-nofsm``)
     - rtl check of run 23: the match selection's ``mode`` register had no partner after one-hot
       recoding
     - rtl check and equiv of the closure run
   * - ``scheme_select``: the staged and encoded entry registers store only the bits that can
       change; a copy symbol's first bit and odd length, the high sums' sign bits and the byte
       length are constants outside them
     - rtl check of run 31: 96 registers of ``scheme_select`` differing, all through 40
       clock-gated flops without reset that only ever load 1; synthesis tied them, the RTL held
       an unknown until the first load
     - rtl check of run 35, every bench run
