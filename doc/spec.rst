sldc_enc specification
======================

Design
------

sldc_enc compresses four independent record streams, one per tape drive, into the encoded
format of ECMA-321, Streaming Lossless Data Compression Algorithm (SLDC). Host data arrives on
one 64-bit AXI4-Stream in the ``clk_core`` domain (133 MHz). TDEST steers each beat into one of
four channel pipelines, which share four history banks and two comparator arrays. Each channel
leaves on its own 32-bit AXI4-Stream in the ``clk_fmt`` domain (100 MHz), through an
asynchronous FIFO. The block is one flat level in IHP SG13G2, about 31,000 cells and eight
two-port 256x32 SRAM macros.

The ports, beat formats, configuration registers and the outcome of every collision at the
ports are given in :doc:`interface`. The bit-exact reference is ``model/sldc_model.py``. The
testbench compares each channel's output with it word for word and also decodes the output
with its own decoder and compares the records with the input.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 22 8 48

   * - Unit
     - Module
     - Count
     - Job
   * - Host demultiplexer
     - ``host_demux``
     - 1
     - Two-entry input buffer, TKEEP and TUSER checks, steering by TDEST, restart discard
   * - Configuration decoder
     - ``config_decoder``
     - 1
     - Decodes configuration beats, keeps the newest accepted CTRL value per channel
   * - Lookahead and hash
     - ``lookahead``, ``byte_hash``
     - 4
     - ``LOOKAHEAD_DEPTH`` entries of 64 bits with byte count and flags, byte windows, hash
   * - Bucket manager
     - ``bucket_manager``
     - 4
     - Bucket read and update, forwarding, epoch and window checks, request register
   * - Bank arbiter, read crossbar
     - ``bank_arbiter``, ``read_crossbar``
     - 1
     - Up to two compare grants per cycle, history writes, bank read registers
   * - Comparator array
     - ``compare_array``
     - 2
     - Aligns five candidate bytes, compares, encodes the match length 0 to 5
   * - Channel encoder
     - ``match_select``, ``scheme_select``, ``bit_packer``
     - 4
     - Decision queue, greedy copy with extension, Scheme 2 fallback, control symbols, packing
   * - Output FIFO
     - ``output_fifo``
     - 4
     - Eight words, Gray pointers, ``clk_core`` to ``clk_fmt``

Encoded format
--------------

Bit order
~~~~~~~~~

The encoded stream is a string of bits, and every field is written most significant bit
first. Bits are packed into bytes MSB first, and byte k of an output word is
``m{n}_axis_tdata[8k+7:8k]`` with byte 0 first. The first bit of a word is therefore
``tdata[7]`` and its last bit is ``tdata[24]``. For example, the stream bytes FF A9 07 FE form
the word ``32'hFE07A9FF``.

Data symbols
~~~~~~~~~~~~

In Scheme 1 a byte is sent as a Literal 1 (ECMA-321, clause 8.4.1) or as part of a Copy
Pointer (clause 8.4.2). In Scheme 2 every byte is sent as a Literal 2 (clause 8.4.3).

.. list-table:: Data symbols
   :header-rows: 1
   :widths: 20 50 30

   * - Symbol
     - Bits, in stream order
     - Length
   * - Literal 1
     - ``0``, byte
     - 9
   * - Copy Pointer
     - ``1``, Match Count Field, Displacement Field (10 bits)
     - 13 to 23
   * - Literal 2, byte 00 to FE
     - byte
     - 8
   * - Literal 2, byte FF
     - ``11111111``, ``0``
     - 9

.. list-table:: Match Count Field (ECMA-321, clause 8.4.2)
   :header-rows: 1
   :widths: 25 45 30

   * - Match count n
     - Field
     - Copy Pointer length
   * - 2, 3
     - ``0``, n - 2 in 1 bit
     - 13
   * - 4 to 7
     - ``10``, n - 4 in 2 bits
     - 15
   * - 8 to 15
     - ``110``, n - 8 in 3 bits
     - 17
   * - 16 to 31
     - ``1110``, n - 16 in 4 bits
     - 19
   * - 32 to 271
     - ``1111``, n - 32 in 8 bits
     - 23

The Displacement Field is the History Buffer location (0 to 1023) of the first byte of the
matching string, not its distance (ECMA-321, clauses 7.3 and 8.2). The History Buffer
receives every data byte in both schemes at a location that advances by one modulo 1024, and a
Reset 1 or Reset 2 symbol restarts it at location 0 with no valid bytes. A copy found at
distance d from position P therefore carries the field (P - d - R) mod 1024, where R is the
position of the channel's last reset mark or start. Inside the block, copies are handled by
their distance d, and only the bit packer converts it.

Control symbols
~~~~~~~~~~~~~~~

Every control symbol is nine ONE bits followed by a 4-bit code (ECMA-321, clause 8.5). A
Literal 2 of FF is followed by a ZERO bit, and a Copy Pointer never has more than eight ONE
bits after its flag, so nine ONE bits always start a control symbol in either scheme.

.. list-table:: Control symbols
   :header-rows: 1
   :widths: 24 14 22 40

   * - Symbol
     - Code
     - 13 bits
     - Sent by this block
   * - Flush
     - 0000
     - ``1 1111 1111 0000``
     - At a FLUSH register write, then Pad
   * - Scheme 1
     - 0001
     - ``1 1111 1111 0001``
     - Fallback return to Scheme 1
   * - Scheme 2
     - 0010
     - ``1 1111 1111 0010``
     - Fallback to Scheme 2, or SCHEME2_ONLY set
   * - File Mark
     - 0011
     - ``1 1111 1111 0011``
     - At a file mark, then Pad, with TLAST
   * - End of Record
     - 0100
     - ``1 1111 1111 0100``
     - After a record's last symbol, then Pad, with TLAST
   * - Reset 1
     - 0101
     - ``1 1111 1111 0101``
     - At a start or reset mark, Scheme 1
   * - Reset 2
     - 0110
     - ``1 1111 1111 0110``
     - At a start or reset mark, when SCHEME2_ONLY is set
   * - End Marker
     - 1111
     - ``1 1111 1111 1111``
     - Never

Codes 0111 to 1110 are reserved and never sent.

Pad and framing
~~~~~~~~~~~~~~~

Every End of Record, File Mark and Flush symbol is followed by ZERO Pad bits (ECMA-321, clause
8.6) up to the next 32-bit boundary of the channel's stream, counted from its first bit after a
start. No other symbol is followed by Pad. The text of clause 8.6 was not available when this
rule was fixed, so the rule is the block's own: a decoder must skip ZERO bits to the next
32-bit boundary after each of these three symbols, as public SLDC decoders do.

The word that ends with an End of Record or File Mark Pad carries TLAST, so one AXI4-Stream
packet holds one record or one file mark. A Flush Pad ends a word without TLAST. The first
symbol after every start is a Reset symbol, which is sent just before the channel's first
symbol of any kind. A reset mark before that symbol sends no second Reset. A single 1-byte
record after a reset is therefore ``1111111110101 001000001 1111111110100`` and 29 Pad bits,
which is the two words ``FE07A9FF`` and ``00000080`` (TLAST).

Compression rules
-----------------

Positions, segments and history
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel numbers its data bytes 0, 1, 2, and so on from its last start, which is a
core-reset release or a restart after a formatter reset. Positions are kept modulo 2\ :sup:`16`.
A segment is a maximal run of data bytes of one record with no reset mark and no configuration
write inside it, so record ends, reset marks and configuration writes are segment boundaries.
``seg_end(P)`` is the position after the last byte of P's segment. No compare, operand mask or
extension reaches past ``seg_end(P)``, so no stage ever waits for bytes beyond the end of a
segment. The history is every data byte since the channel's last reset mark or start, in both
schemes, and a copy may cross segment and record boundaries in what it copies from.

Hash and bucket entry
~~~~~~~~~~~~~~~~~~~~~

A position P is hashed only if ``seg_end(P) - P >= 3``:

``h = b[P] ^ rotl8(b[P+1], 3) ^ rotl8(b[P+2], 6)``

Each channel has a table of 256 entries, one per bucket, in its own ``bucket_ram``. For every
hashed position, in stream order, the entry ``table[h]`` is read and then overwritten with P.
Positions inside a copy are hashed and inserted in the same way.

.. list-table:: Bucket entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - Written since the last core reset
   * - 30:24
     - reserved
     - 0
   * - 23:16
     - epoch
     - Channel epoch of the writing position
   * - 15:0
     - position
     - Writing position modulo 2\ :sup:`16`

Epoch and reset position
~~~~~~~~~~~~~~~~~~~~~~~~

The epoch starts at 0 after a core reset and advances by one, modulo 256, at every reset mark
and every restart. Each lookup is stamped, in stream order, with the epoch E(P) and the reset
position R(P), the position of the channel's last reset mark or start. Its bucket write stores
E(P). The entry's position c is accepted as a candidate only if all of these hold:

1. the entry is valid and its epoch equals E(P),
2. ``(c - R(P)) mod 2^16 <= (P - R(P)) mod 2^16``,
3. ``1 <= d <= 1024 - G``, with ``d = (P - c) mod 2^16`` and G = 16.

Because the stamp is taken in stream order, no position on either side of a reset mark sees the
other side, whatever is in flight. An epoch that wraps after 256 marks is rejected by rule 2.
The table is not cleared at a reset mark or restart. It is cleared only after a core reset.
The model keeps the table exactly as the RTL does, 16-bit aliasing included. A stale entry can
pass all three rules only after 256 restarts without a core reset. It can then only name bytes
written since the last start, so its copy is still correct, but which entries survive a restart
depends on timing. The model therefore matches the RTL bit for bit only up to 255 restarts after
a core reset.

Window guard
~~~~~~~~~~~~

The banks hold each channel's last 1,024 bytes in a ring, with position p in slot p mod 1024.
The guard G keeps every bank read away from slots that are being overwritten. Let W be the
channel's history write pointer, the first position not yet written to the banks (a multiple
of 4, because writes are whole words). A request reads the word holding c and the next word.
The word holding c is overwritten once W passes ``4 floor(c/4) + 1024``, which is at least
``c + 1021``. With ``c >= P - 1024 + G`` the read is safe if, at the cycle of the bank read,

``W - P <= G - 3``

The channel keeps the lead of W over P at the read to at most 12 positions, which gives
G = 16, the smallest multiple of 4 that covers it. Candidate bytes at positions at or beyond W
never come from the banks. They are taken from the channel's own window (``req_local`` and
``req_local_mask``), so the channel keeps every byte from W onward until it is written. A run of
one byte value then compresses with distance 1. G enters the output through rule 3 above, so it
is fixed at 16 and the model uses the same value.

Greedy selection and extension
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cursor walks the positions of each segment in order.

1. If the cursor P is hashed and has an accepted candidate at distance d, the array counts L,
   the leading bytes ``b[P+i] == b[P-d+i]`` for i below ``min(5, seg_end(P) - P)``. Candidate
   bytes may lie at or beyond P, which is the usual overlap. If L >= 2 a copy of length L
   starts at P. Otherwise P is a literal.
2. If P is not hashed, or has no accepted candidate, P is a literal.
3. A copy whose last compare matched all 5 of 5 bytes continues while its length len is below
   271 and bytes are left in the segment. At ``Q = P + len`` the array compares ``b[Q+i]``
   with ``b[Q-d+i]`` for i below ``min(5, seg_end(Q) - Q, 271 - len)`` at the copy's own
   distance, and len grows by the k leading matches. The copy continues at Q + 5 only if the
   limit was 5 and all 5 bytes matched.
4. If an extension matches k = 0 bytes, the copy ends at len and Q is sent as a literal,
   because Q's compare slot served the extension and Q's own candidate was never compared.
   The cursor moves to Q + 1. When 0 < k < 5, the cursor moves to Q + k, which is decided
   from its own candidate as usual.

The extension compare of Q uses the compare slot that Q would otherwise use for its own
candidate, so every position takes exactly one slot whether it extends a copy or not.

Scheme 2 fallback
~~~~~~~~~~~~~~~~~

Match decisions are the same in both schemes. A copy decision taken in Scheme 2 is sent as one
Literal 2 per byte. Each channel keeps three counters, which every start and reset mark clears:

.. list-table:: Fallback counters
   :header-rows: 1
   :widths: 15 85

   * - Counter
     - Added for every literal or whole copy decision
   * - s1
     - Its Scheme 1 length: 9 for a literal, the Copy Pointer length for a copy
   * - s2
     - Its Scheme 2 length: 8 per byte, plus 1 per byte FF
   * - n
     - The bytes it covers

After a decision that brings n to 256 or more, the channel reaches a checkpoint. If
FALLBACK_EN is set and SCHEME2_ONLY is clear, Scheme 1 switches to Scheme 2 when
``s1 > s2 + 26``, and Scheme 2 switches back when ``s1 + 26 < s2``. A switch sends a Scheme 2 or
Scheme 1 symbol right after that decision's symbol. All three counters are cleared at every
checkpoint, also while fallback is off, whether the scheme changed or not. Record ends and
configuration writes leave them unchanged.

CTRL changes take effect at their position in the stream, with these results:

* A start or reset mark gives Reset 2 if SCHEME2_ONLY is set when its Reset symbol is sent,
  else Reset 1.
* A write that sets SCHEME2_ONLY while the channel is in Scheme 1 sends a Scheme 2 symbol at
  its position. While a Reset symbol is still pending (no symbol sent since the start), a CTRL
  write sends nothing.
* A write that clears SCHEME2_ONLY leaves the channel in Scheme 2 until the next checkpoint
  that switches back, or the next reset mark.
* A write that clears FALLBACK_EN keeps the current scheme until the next reset mark.

Flush
~~~~~

A write of 1 to the FLUSH register ends the current segment, and the channel sends a Flush
symbol and Pad at its position, after every symbol of the bytes before it. The Flush ends no
record, and the scheme, the history and the counters go on unchanged.

Pipeline
--------

.. list-table:: Pipeline of one position without contention (g = 4 is its grant cycle)
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - The beat is written into the channel's lookahead.
   * - 1
     - hash
     - Bytes P, P+1, P+2 are hashed, the index drives the bucket table's port A address.
   * - 2
     - bucket read
     - The entry is captured at the macro pins. Port B writes P's update in the same cycle.
   * - 3
     - resolve
     - Forwarding, epoch, reset-position and window checks, extension feedback, request
       registered at the hub.
   * - 4
     - arbitrate
     - Up to two requests granted, bank addresses driven to the macro pins.
   * - 5
     - history read
     - Bank words captured at the macro pins.
   * - 6
     - compare
     - Crossbar, align, compare, length encode, match length registered at the hub.
   * - 7
     - decide
     - The channel takes the literal or copy decision and registers it with the next extension
       position and distance.

The latency of a byte runs from the cycle its position enters the hash stage to the cycle its
match length is registered at the hub. It is 6 cycles without bank contention, against 7
allowed, and the testbench checks it for every byte of an uncontended run.

The extension loop has no spare cycle. P's match length is registered at the end of g+2, the
channel registers its decision and feedback at the end of g+3, and Q = P + 5 resolves in g+4 at
the earliest. No register may be added on the request path, the result path or the feedback
path, because a stall that holds Q for P's decision would cost one cycle in six and leave a
lone channel at 833 bytes per 1,000 cycles.

Hazards
~~~~~~~

* Forwarding. Of the bucket writes for earlier positions that its read could not see (issued
  in the same cycle as the read or later), a lookup takes the newest with its hash. When port A
  and port B would address the same bucket in one cycle, the read is suppressed and the value
  forwarded, because the macro has no collision handling.
* Bank collisions. A word whose needed bytes are all local is not read (its ``req_read`` bit is
  low), so port A never reads a word that port B writes in the same cycle.
* Back-pressure. A channel is granted only while its decision queue has room for every result
  it has in flight. Every position leaving stage 3 takes a queue slot, granted or not, and
  stage 3 holds when no slot is free. Stages 4 to 6 are shared and never stall. A channel whose
  request is not granted holds its own stages 1 to 3, and a bucket word already captured is
  held in a skid register, never read again.
* Slots. Reset marks on data beats, record ends, configuration writes and file marks ride as
  flags on a data position and cost no cycle (a file mark rides on the next record's first
  byte). Records follow each other with no pipeline drain. An event with no data position of
  its own costs a lone channel extra cycles: 2 for an empty record or an empty last beat with
  a reset request, and 3 for an empty last beat after a configuration write or for two
  configuration writes with no data byte between them.

Throughput
----------

Throughput is counted in input bytes per 1,000 ``clk_core`` cycles in steady state. The window
starts after the first output word and ends before the last input beat.

.. list-table:: Throughput targets
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Minimum
     - Conditions
   * - ``aggregate_bytes_per_kcycle``
     - 1,500
     - Four channels busy on incompressible data, every formatter ready
   * - ``single_bytes_per_kcycle``
     - 1,000
     - One channel, records of 64 bytes or more whose flags ride (see Slots), host on TREADY
       only

Each position of incompressible data needs one compare, and the two arrays give at most two
per cycle. History writes (one word per four bytes per channel) take port B, which array 1
then cannot use, so about 1.8 bytes per cycle are expected in aggregate. A lone channel has
exactly one position per cycle and must lose none. Records shorter than 64 bytes are checked
for correctness only, because a 1-byte record with a reset mark costs two output words, more
than the 100 MHz formatter takes at one byte per core cycle. The bit packer can write two
words in one cycle (a data symbol and a control symbol together).

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk_core``
     - 7.5 ns
     - 0.23 ns
     - Host port, channels, hub, FIFO write sides
   * - ``clk_fmt``
     - 10.0 ns
     - 0.30 ns
     - FIFO read sides and formatter ports, asynchronous to ``clk_core``

Both clocks run at 40 ns in scan shift. Hold uncertainty is 0.05 ns and insertion delay is at
most 2.7 ns on both functional clocks.

Each domain has its own reset, asserted asynchronously and released through a ``reset_sync``
of two flip-flops. In scan_mode the raw port drives the domain reset.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the host buffer, channels, lookaheads, pipelines and history state. CTRL returns
       to its reset value, epochs to 0 and positions to 0. Every FIFO is emptied by the drain
       below. After release all four bucket tables are cleared. A word already offered on an
       output keeps TVALID until taken. If the formatter had received a record's head without
       its TLAST, it then receives the abort transfer. The first symbol of each channel
       afterwards is a Reset symbol.
   * - ``rst_fmt_n``
     - Clears output registers and FIFOs, holds every TVALID low and clears each output's
       record-open flag. The core domain sees the reset within 4 ``clk_core`` edges and
       restarts every channel: history, lookahead and pipeline are cleared, positions restart
       at 0 and the epoch advances. Bucket tables and configuration are kept, and beats in the
       host buffer are kept. The active CTRL takes the newest value accepted at the port, also
       from a write still in the host buffer, and codes the new stream from its Reset on,
       buffered data beats ahead of that write included. The data beats of a record that was
       open at the buffer exit are discarded up to and including its TLAST. The first symbol
       of each channel afterwards is a Reset symbol.

While the core domain sees either reset or runs the bucket clear, ``s_axis_tready`` is low, so
no beat is accepted by logic in reset. Every TVALID is low while the formatter domain is in
reset. A core reset assumes that the host restarts at a record boundary.

Reset lengths and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be held for at least 32 cycles of ``clk_core`` and 32 cycles of ``clk_fmt``,
with both clocks running. At power-up both resets must be asserted together for at least that
length, because the FIFO pointers are cleared only while both are low. The longest thing a
reset must clear is the FIFO drain. A core reset is seen by the read side within 3 ``clk_fmt``
edges and its last pointer change within 4, so eight entries are drained by about 12 cycles. A
formatter reset is seen by the core within 3 ``clk_core`` cycles, the write pointer settles
within 60 ns and its synchronizer adds 40 ns, so the drain ends by about 14 ``clk_fmt`` cycles.
A restart lasts at least 42 ``clk_core`` cycles against 3 cycles of results in flight.

After ``rst_core_n`` is released, the core reset synchronizer takes 2 cycles and the bucket
clear writes zeros to all four tables through port B in 256 cycles. ``s_axis_tready`` rises no
later than 264 ``clk_core`` cycles after the release, and the first beat may be accepted in
that cycle. The clear is started by every core-reset release, is stopped only by another core
reset and always runs to the end, even while a restart is active.

Output FIFO and the abort transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output FIFO holds 8 words with TLAST. Both raw resets reach both sides through a
``reset_sync`` in each domain, and the pointer registers are reset only while both resets are
low, so a running side never sees the other side's pointer jump. The rules that keep the
crossing safe are:

* Each pointer is held only as its Gray register, and the binary count is decoded from it.
  A bit that changes at a reset edge can then settle only to the old or the new code.
* The published write pointer moves by at most one Gray code per ``clk_core`` cycle, although
  the packer can write two words in one cycle. One step per 7.5 ns outruns the 100 MHz reader.
* The write pointer synchronizer has one stage more than the core-reset request synchronizer,
  so the read side sees a core reset no later than any pointer change made at its assertion.
* A one-sided reset empties the FIFO by draining. While the read side sees a core reset, or is
  itself in formatter reset, its read pointer advances one entry per ``clk_fmt`` cycle up to
  the synchronized write pointer, and no word is loaded into the output register. The write
  side writes nothing while the core domain is in reset or restarting.

Each output keeps a record-open flag, set by an accepted transfer without TLAST and cleared by
one with TLAST or by the formatter reset. Once the read side has seen a core reset (latched
until the output register is empty) and the output register is empty, an output whose flag is
set offers one transfer with TKEEP = 0, TLAST = 1, ``m{n}_axis_tuser[0]`` = 1 and TDATA = 0,
and clears the flag. The model never produces this transfer.

Memories
--------

All eight macros are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 by 136.97 um, every signal
pin on Metal2 along one long edge, Metal1 to Metal4 blocked), each behind ``sram_2p_256x32``.
BIST inputs are tied inactive and A_DLY and B_DLY are tied to 1. The slow-corner clock to output
is about 5.3 ns of the 7.5 ns period, so every DOUT bit goes straight into a flip-flop at its
pin. These figures rest on the macro's abstract and timing model and are estimates until
extraction.

The macro's abstract gives the router its pins but none of the wire and gates inside it, so
OpenROAD's ``check_antennas`` cannot judge a net that crosses the macro edge. By the areas in
the macro's LEF, its own Metal2 on an address input already comes to 85 times the gate area,
42% of the rule's ratio of 200. Every macro input, and every gate
that a macro output drives, therefore has an ``sg13g2_antennanp`` within 50 um of its pin
(``flow/macro_diodes.tcl``). The global-route stage places these diodes before the first
route, just outside the halo at each macro pin and beside each driven gate, and places them
again after its repairs for any pin whose net a repair split from its diode. Each routed
repair round, the ECO's included, does the same. ``make check-gds-antennas`` judges the
streamed GDS, macros included, with a stricter copy of the PDK's antenna deck in which a diode
or a driver protects a layer only where that layer or a lower one joins it to the gate. It
lists every gate at or over the rule's cumulative ratio of 200 and fails on any over 220, the
margin that the sign-off command's closing notes (section ihp-sg13g2) allow this reading.

.. list-table:: Memory map
   :header-rows: 1
   :widths: 22 40 19 19

   * - Instance
     - Contents and address
     - Port A
     - Port B
   * - ``hist_bank0`` to ``hist_bank3``
     - Word w (0 to 255) of channel c, holding positions 4w to 4w+3 of its ring with byte k at
       bits 8k+7:8k, in bank w mod 4 at address 64c + (w div 4)
     - Reads for array 0
     - Reads for array 1, history writes (writes win)
   * - ``bucket_ram0`` to ``bucket_ram3``
     - Bucket table of channel c, address h
     - Lookup read
     - Update write, clear

Floorplan
---------

The die is a rectangle of 1.5:1, width to height, sized for 52% utilization counting the
standard cells at synthesis and the eight macros. The outline was fixed from the netlist of the
frozen RTL and does not follow later netlists.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 2,275.68 x 1,523.34 um, 3.467 mm\ :sup:`2`
   * - Core
     - 2,260.32 x 1,508.22 um (399 rows), inset 7.68 um at the west and east edges and
       7.56 um at the north and south edges
   * - Macro area
     - 8 x 702.83 x 136.97 um = 0.770 mm\ :sup:`2`
   * - Cell area at synthesis
     - 1.001 mm\ :sup:`2` (58,110 logic cells at depth 8, without the synthesis buffers)
   * - Core area
     - (1.001 + 0.770) / 0.52 = 3.406 mm\ :sup:`2`, rounded to whole sites and rows
   * - Strip row width
     - 2 x 702.83 um + 150 um middle gap = 1,556 um, leaving west and east crossings of
       352 um each
   * - Free height
     - 1,508 - 4 x 137 = 960 um, with 288 um for the spine (30%) and 336 um for each band

The plan estimated 0.650 mm\ :sup:`2` of cells and a core of 2,020 x 1,350 um. The netlist
is 54% larger than that estimate, and the outline grew with it at the same utilization.

The macros lie in four rows of two strips, mirrored about the central horizontal spine, with
every pin edge facing the logic that uses it.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 30 17 17 12 24

   * - Row, north to south
     - West strip
     - East strip
     - Orientation
     - Pins face
   * - 1, on the north core edge
     - ``bucket_ram0``
     - ``bucket_ram1``
     - R0
     - South, into band N
   * - 2
     - ``hist_bank0``
     - ``hist_bank1``
     - R0
     - South, into the spine
   * - 3
     - ``hist_bank2``
     - ``hist_bank3``
     - MX
     - North, into the spine
   * - 4, on the south core edge
     - ``bucket_ram2``
     - ``bucket_ram3``
     - MX
     - North, into band S

Band N holds channels 0 (west) and 1 (east), and band S holds channels 2 and 3. The spine holds
the bank read registers, arbiter, crossbar and both comparator arrays at its centre, and the
host demultiplexer and configuration decoder at its west end. The output FIFOs sit at the east
ends of the bands, beside their pins. Each strip row leaves three crossings between a band and
the spine: channel requests, operands, results and history writes use the middle gap, host data
uses the west margin and channel output words the east margin. The longest crossbar wire, from
the west pins of ``hist_bank0`` to the arrays, is about 910 um. Local density stays under 70%
in the spine and in the lookahead areas. Halos, soft blockages at the crossing mouths and the
crossing widths are set from global-route congestion.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - ``s_axis_*``, ``clk_core``, ``rst_core_n``, at the height of the spine, and the west half
       of the scan pins
   * - East
     - ``m0_axis_*`` and ``m1_axis_*`` beside band N, ``m2_axis_*`` and ``m3_axis_*`` beside
       band S, ``clk_fmt``, ``rst_fmt_n``, and the east half of the scan pins

No pin sits over a strip. The floorplan, pin and macro scripts find every object by master and
instance name patterns.

As built, the placement follows the plan in its rows, spine and crossings, with these
differences. The flop that captures each history bank's ``DOUT`` bit is fixed under its pin for
global placement (port A's flops in the first row below the halo, port B's in the second), so
that each pin drives one short wire. The channel logic is placed by the timing-driven global
placer without fences: at 58,000 logic cells a channel needs about 340,000 um\ :sup:`2` with the
placer's padding, against 357,000 um\ :sup:`2` in a band half, and the placer of the flow treats
every fence as an exclusive rectangle. The lookaheads of channels 1 and 3 therefore sit at the
west end, beside the host demultiplexer, and their bucket managers near the middle crossing;
the slot loop between the two meets timing with repeaters. Output FIFOs 1 and 3 sit at the east
end of the spine rather than in their bands.

Local density is not kept under 70%. After routing, 63 of the spine's 180 bins of 50 um and 204
bins around the banned cells are over it (run 107). Placement leaves 16 bins over, and the clock
tree stage, whose tree buffers are all ``sg13g2_buf_16``, adds most of the rest.

Power grid and clocks
---------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps and
TopMetal1 vertical straps, with a Metal5 macro grid over each strip that crosses its Metal4
supply pins (VDD!, VDDARRAY!, VSS!). Metal5 straps over the logic are kept sparse, because
Metal5 is the only signal layer over the strips. The block's supply pins are its TopMetal1
straps, and the IR-drop analysis feeds them at both ends of every strap, where the chip's
upper grid lands. The block's share of the static IR-drop budget is 3% of the supply on each
rail, from those points down to every cell and macro pin.

``clk_core`` enters on the west edge at the spine's height and ``clk_fmt`` on the east edge.
``clk_fmt`` serves only the FIFO read sides and output registers at the east ends of the
bands. Each clock pin drives a ``sg13g2_buf_16`` placed beside it, which drives the root wire
to the tree. The trees are routed on Metal4 and Metal5, with a buffer at least every 400 um
and leaf clusters of at most 8 sinks (the kit's fanout limit). Insertion delay is at most
2.7 ns on both clocks at the slow corner, measured from the clock pin to every sink, macro
clock pins included, by ``make check-insertion``.

As built, each tree is the tree builder's H-tree from the die centre; the plan's trunk along
the spine is not built. The H-tree's branch points fall on the strips, and the legalizer moves
such a buffer to the nearer edge of its strip. A tree net with pins on both sides of a strip
is then routed around the strip's end, up to 1.7 mm for 350 um of spread. Each tree buffer
within 60 um of a strip is therefore moved to the strip's other side when most of its driver
and loads, counted over the strip's width, lie there. A load that still lies across a strip
from its buffer is then moved to the nearest buffer on its own side at the same level of the
same tree, below the same clock gate or pin, if that buffer has room under the fanout limit and
is no farther away. The loads that find no such buffer are hung, by band, on copies of their
buffer and of the buffers above it, up to the nearest buffer that lies on their side of every
strip and has room. The copies stand along a path of one vertical and one horizontal run from
that buffer to the loads' centre, vertical first unless that run would cross a strip, so that
no copy falls on a macro and no chain runs beside the root wire along the spine. Where both
runs would cross a strip, the path goes round the strip's nearer end, so that no link between
two copies has to cross it. Each moved or rehung load keeps its clock and its number of
buffers. Loads with no buffer on their side above them keep their detour.

The strips' clock pins are taken off the clock while the tree is built, and each strip is then
clocked by a ``sg13g2_buf_8`` on the net that drives the nearest leaf buffer, so no macro tree
and no balancing delay is built. Every clock buffer drives at most 8 sinks: a gated branch with
more gets copies of its root buffer on the same input, and every clock gate that then drives
more than one buffer drives a ``sg13g2_buf_16`` placed beside it instead. The tree builder
balances the register tree against the gated branches with four delay buffers at the register
tree's root, which also repeat its root wire from the west pin, and with delay buffers inside
the gated branches (49 in all in run 69). The tree builder places them on estimated wires, so
each routed repair round bypasses any of them whose every sink arrives later than 2.55 ns on
the extracted routes, the insertion that the frozen design keeps for the kit update. In run 96
that was one buffer, above channel 0's bucket capture registers. In run 107 it was none, and
clk_core's insertion came to 2.503 ns.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. There are eight chains, stitched by location after
placement. No chain mixes ``clk_core`` and ``clk_fmt``, and no chain ends on a synchronizer's
first stage. In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns.
Case analysis holds ``scan_mode`` in both modes, so the tools neither buffer nor repair its net.
The routed repair stage drives it from the west pin to the reset bypass through a
``sg13g2_buf_8`` every 400 um.
Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``, with ``scan_en`` on the test
enable. Each lookahead entry is loaded through its own gated clock, and each channel gates its
pipeline registers when idle.

Kit update and ECO
------------------

After closure the foundry bans ``sg13g2_mux4_1``, ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1`` and
raises the capacitance per unit length of Metal2 to Metal5 by 10%. ``make kit-update`` writes
the updated views into ``build/kit_update`` from the installed kit: each corner's Liberty
without the three cells, the don't-use lists with them, and the wire RC and extraction rules
with every Metal2 to Metal5 capacitance figure times 1.1. ``make check-kit-update`` compares
everything else with the kit, line for line and number for number.

The ECO starts from the frozen routed database, in ``build/eco``. Every banned instance is
replaced by cells of the updated library that compute the same function:

.. list-table:: Replacement rules
   :header-rows: 1
   :widths: 22 78

   * - Banned cell
     - Replacement
   * - ``sg13g2_xor2_1``
     - ``a21oi(A, B, nor2(A, B))``, with ``a21oi_2`` above 30 fF of load
   * - ``sg13g2_xnor2_1``
     - ``o21ai(A, B, nand2(A, B))``, or ``a21o_2(A, B, nor2(A, B))`` above 30 fF
   * - ``sg13g2_mux4_1``
     - three ``mux2``, the later select on the last stage

The new cells take the original's place and the free sites beside it, with every other cell
locked while they are legalized. Only the nets whose pins changed lose their wires; they are
routed again by incremental global routing and detailed routing. The routed repair then runs
twice on the updated kit's Liberty and extraction, the second time on the first round's
extracted routes. The frozen design's routed repair also runs twice, since the first round's
reroute can leave a slew or hold miss of its own. It keeps the margin that the kit update needs.
Setup is repaired at a third corner as well, the slow views on an extraction with Metal2 to
Metal5 capacitance times 1.1, and every endpoint of a path through a cell that the update bans
is repaired against 0.15 ns of extra setup uncertainty for each such cell on the path plus 5%
of the path's net delay. That uncertainty exists only in the repair session. The ECO's own
repair runs on the updated kit and needs neither.

Each round reads the routed nets' extracted parasitics and estimates from placement only the
nets that it creates or reconnects. Nets that exceed the fanout limit of 8 only because antenna
diodes are counted as loads are left to sign-off, which does not count the diodes. Each round
reads the extracted load of every SRAM output and puts a ``sg13g2_buf_4`` beside each pin over
58 fF, so that the kit update's 10% stays inside the pin's 64 fF, and its hold repair keeps
0.3 ns of setup slack on every path it delays, as the global-route stage does. On the ECO's
routes OpenROAD's ``repair_antennas`` stops with a crash, so after the replacement's routing
and after each repair round the ECO places an ``sg13g2_antennanp`` beside every pin that
``check_antennas`` reports and routes those nets again.

A round legalizes, routes and protects from antennas what it changed after it has timed it.
Closing rounds therefore follow: each extracts the last layout and repairs it again only if it
misses setup, hold, slew, capacitance or fanout at the slow or fast corner, or setup or hold at
the margin corner. The third check only reads the layout. The first layout that meets every
target, or the last one checked, goes on to fill, extraction and GDS, so the flow ends on a
layout whose extracted timing it has read.

The clock tree is the frozen layout's. Pins, outline, grid and the placement of every cell that
the ECO does not replace or move are the frozen layout's, which the ECO's sign-off checks.
``make check-eco-rules`` proves each rule on the cell functions and checks that every cone was
rewired by one of them, and the ECO's sign-off configuration proves the final netlist equal to
the frozen one.

Reference model
---------------

``python3 model/sldc_model.py encode DIR`` reads ``DIR/host.txt`` and writes
``DIR/out0.txt`` to ``DIR/out3.txt``. ``python3 model/sldc_model.py expect DIR`` writes the
events a decoder must recover, taken from the beats alone, and
``python3 model/sldc_decode.py DIR/outN.txt`` prints the decoded events in the same format.
``python3 model/sldc_model.py selftest`` encodes built-in streams, checks four hand-written
bit strings and the round trip, and must report a planted bit error. The model starts as after
a core reset, and ``Block.restart`` gives it a formatter reset with the beats still in the host
buffer, whose newest CTRL write sets the CTRL of the new stream. It writes only complete
words, and leaves the bytes of a record that is still open at the end of the input unencoded.
