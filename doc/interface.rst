sldc_enc interface
==================

sldc_enc takes host beats for four channels on one AXI4-Stream slave port and sends each
channel's encoded words on its own AXI4-Stream master port. This page gives everything that
can be seen at the ports: signals, beat and word formats, configuration registers,
back-pressure, resets, and what happens when two requests meet on one address or resource.
The compression itself is specified in :doc:`spec`.

Ports
-----

.. list-table:: Ports of sldc_enc
   :header-rows: 1
   :widths: 24 6 7 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 133 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_fmt``
     - in
     - 1
     -
     - Formatter clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_fmt_n``
     - in
     - 1
     - async
     - Formatter reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - Byte k is ``tdata[8k+7:8k]``, byte 0 first in the stream
   * - ``s_axis_tkeep``
     - in
     - 8
     - core
     - Valid bytes, see below
   * - ``s_axis_tdest``
     - in
     - 2
     - core
     - Channel 0 to 3
   * - ``s_axis_tuser``
     - in
     - 3
     - core
     - [0] configuration, [1] reset request, [2] file mark
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a record, or of a file mark or configuration beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - From a register
   * - ``s_axis_space``
     - out
     - 4
     - core
     - Bit n high when channel n can take three more beats, from a register
   * - ``m{n}_axis_tdata``
     - out
     - 32
     - fmt
     - n = 0 to 3, encoded stream, from a register
   * - ``m{n}_axis_tkeep``
     - out
     - 4
     - fmt
     - 4'hF, or 4'h0 on the abort transfer
   * - ``m{n}_axis_tuser``
     - out
     - 1
     - fmt
     - [0] abort
   * - ``m{n}_axis_tlast``
     - out
     - 1
     - fmt
     - Last word of a record or file mark
   * - ``m{n}_axis_tvalid``
     - out
     - 1
     - fmt
     -
   * - ``m{n}_axis_tready``
     - in
     - 1
     - fmt
     -
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Raw reset ports drive the domain resets
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, connected by the flow
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, tied low in the RTL and connected by the flow

In functional mode ``scan_en`` and ``scan_mode`` must be 0. The parameter ``LOOKAHEAD_DEPTH``
sets the lookahead entries of 64 bits per channel (default 8, accepted 4 to 12).

Host beats
----------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high. TUSER selects
one of four beat kinds. Every other TUSER value, and any beat that breaks the rules of its
kind, is malformed. A malformed beat is accepted and discarded with no effect at all, also on
record state and on a restart discard.

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 18 10 14 10 48

   * - Kind
     - TUSER
     - TKEEP
     - TLAST
     - Rules
   * - Data
     - 3'b000
     - 2\ :sup:`k` - 1, k = 1 to 8
     - 0 or 1
     - Bytes 0 to k-1 are data. TLAST ends the record.
   * - Data, record end only
     - 3'b000
     - 8'h00
     - 1
     - Ends the open record with no byte. With no record open it is an empty record.
   * - Data with reset request
     - 3'b010
     - as data
     - as data
     - A reset mark is placed before the beat's first byte, at any point of a record.
   * - File mark
     - 3'b100
     - 8'h00
     - 1
     - Only while no record is open on its channel. It carries no data.
   * - Configuration
     - 3'b001
     - 8'hFF
     - 1
     - May come between records or between two beats of one record.

A record opens with its first data beat and closes with the data beat that has TLAST. Records
of different channels may interleave beat by beat.

Configuration
-------------

A configuration beat writes one register of the channel named by TDEST. Its payload is:

.. list-table:: Configuration payload
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``s_axis_tdata``
     - Contents
   * - 7:0
     - Register address
   * - 31:8
     - Must be 0
   * - 63:32
     - Value

The beat is malformed, and discarded, if TKEEP is not 8'hFF, TLAST is 0, another TUSER bit is
set, the address is unknown, bits 31:8 are not 0, or the value sets a reserved bit or is not
legal for its register. There is no error response. A discarded configuration beat leaves
every register as it was.

.. list-table:: Configuration registers, per channel
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Address
     - Register
     - Bits
     - Reset
     - Description
   * - 0x00
     - CTRL
     - 0
     - 0
     - SCHEME2_ONLY. The channel sends no Scheme 1 data symbol, starts with Reset 2 and stays
       in Scheme 2.
   * -
     -
     - 1
     - 1
     - FALLBACK_EN. The channel may switch between Scheme 1 and Scheme 2 at checkpoints.
   * -
     -
     - 31:2
     - 0
     - Reserved, must be 0
   * - 0x01
     - FLUSH
     - 31:0
     -
     - Write-only, value must be 1. Sends a Flush symbol and Pad at its position.

A write takes effect at its position in the channel's stream, which is after the data beat
before it and before the data beat after it, so it never changes the coding of earlier bytes,
except beats still in the host buffer at a formatter reset (see Where requests meet).
Registers are reset only by ``rst_core_n``. A formatter reset keeps every accepted write,
including writes still on their way through the channel. Registers cannot be read back.

Output words
------------

Each transfer carries 32 bits of the channel's encoded stream. Byte k is
``m{n}_axis_tdata[8k+7:8k]`` with byte 0 first, and each byte holds its bits MSB first, so the
first bit of a word is ``tdata[7]``. TKEEP is 4'hF and TUSER is 0 on every transfer except the
abort transfer.

TLAST is set on the word that ends the Pad after an End of Record symbol, and on the word that
ends the Pad after a File Mark symbol. One packet therefore holds one record or one file mark,
together with any Reset, Scheme or Flush symbols and Pad that came before it. A Flush Pad ends
a word without TLAST.

The abort transfer has TKEEP = 4'h0, TLAST = 1, ``m{n}_axis_tuser[0]`` = 1 and TDATA = 0. It is
sent once after a core reset on an output whose last accepted transfer had no TLAST, so the
formatter sees that packet end as aborted. The next packet begins with a Reset symbol.

Back-pressure
-------------

``s_axis_tready`` is high when the two-entry input buffer will have a free entry after the
current cycle. The buffer head moves to its channel's lookahead when that lookahead has a free
entry. A beat for a full channel therefore blocks the port only once the buffer is full, and
no beat ever enters a full lookahead.

``s_axis_space[n]`` is high when channel n's lookahead has at least three free entries beyond
those claimed by beats for channel n in the buffer or accepted in the current cycle. A host
that sends to channel n only while ``s_axis_space[n]`` is high, and reacts to it through one
register, never blocks the other channels behind a stopped drive. With ``LOOKAHEAD_DEPTH`` of 6
or more, such a host also keeps one channel at one byte per cycle. At depths 4 and 5 it may
not. The single-channel throughput is measured with a host that uses TREADY only.
``s_axis_space`` is advisory and may be high while TREADY is low.

A formatter that holds ``m{n}_axis_tready`` low stops only channel n. Its FIFO fills, then its
decision queue, and its lookahead stops taking beats. The other channels keep their share of
the comparators.

Resets at the ports
-------------------

.. list-table:: Port behaviour around resets
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_core_n`` alone
     - ``rst_fmt_n`` alone
   * - ``s_axis_tready``
     - Low from assertion until at most 264 ``clk_core`` cycles after release (bucket clear)
     - Low at most 4 ``clk_core`` edges after assertion, until the restart ends after release
   * - ``s_axis_space``
     - 0 during the reset
     - Unchanged meaning
   * - ``m{n}_axis_tvalid``
     - An offered word stays offered until taken. The abort transfer may follow.
     - Low during the reset
   * - First word after
     - Starts with Reset 1, or Reset 2 if SCHEME2_ONLY
     - Starts with Reset 1, or Reset 2 if SCHEME2_ONLY as last written

Each reset must be held for at least 32 ``clk_core`` cycles and 32 ``clk_fmt`` cycles with both
clocks running. At power-up both resets must be low together for at least that long. No port
accepts a transfer while the logic behind it is in reset. A host must restart at a record
boundary after a core reset. After a formatter reset the host goes on as before.

While ``rst_fmt_n`` is low, and from its release until an output offers its first transfer,
``m{n}_axis_tvalid``, ``m{n}_axis_tkeep``, ``m{n}_axis_tuser`` and ``m{n}_axis_tlast`` are 0.
``m{n}_axis_tdata`` is not reset and is undefined until then.

Where requests meet
-------------------

.. list-table:: Outcome of requests on one address or resource
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two channels on one history bank
     - Both are served in one cycle when one reads through port A and the other through
       port B. Otherwise the arbiter takes them in round-robin order. The order is free, and it
       never changes any channel's output, which depends only on that channel's own beats.
   * - Two requests on one comparator array
     - One is granted and the other channel holds its stages 1 to 3 and retries in the next
       cycle. The order is free and has no effect on any output.
   * - History write and a read on port B
     - The write wins port B. Array 1 takes no request whose port-B banks carry a write in that
       cycle. The order is free.
   * - Bucket read and write on one entry
     - The read is suppressed and the written value forwarded, so a lookup always sees every
       earlier position's update in stream order. The outcome is fixed.
   * - History read and write on one word
     - Never in the same cycle. Bytes at or beyond the write pointer come from the channel's
       own window, a word with only such bytes is not read, and the window guard keeps reads
       away from slots being overwritten. A read returns the last completed write.
   * - Configuration write and data of one channel
     - The write takes effect between the data beat before it and the one after it, at a
       segment boundary, so no copy spans it. The outcome is fixed by beat order.
   * - Two configuration writes to one register
     - The later one in beat order wins, also across a restart.
   * - Reset request in the middle of a record
     - The Reset symbol is sent inside the record before the beat's first byte. The record goes
       on with an empty history, and no copy refers to bytes before the mark.
   * - File mark while a record is open on its channel
     - Malformed and discarded. The record goes on.
   * - Core reset and a host beat in the same cycle
     - The beat belongs to the state being reset and is lost with it. The host resends from a
       record boundary.
   * - Core reset and an offered output word
     - The word stays offered until taken. If its record had no TLAST, the abort transfer
       follows.
   * - Formatter reset and an offered output word
     - TVALID falls with the reset and the word is lost. The formatter is itself in reset.
   * - Formatter reset and beats already accepted
     - Beats that left the input buffer before the restart belong to the old stream. Beats
       still in the buffer stay there and enter the channel after the restart. A CTRL write
       still in the buffer sets the CTRL of the new stream from its Reset on, so it also codes
       buffered data beats ahead of it. If a channel's record was open at the buffer exit, its
       further data beats are discarded up to and including the next well-formed data beat
       with TLAST. Configuration beats met during the
       discard are kept (CTRL takes effect before the restart's Reset symbol, so SCHEME2_ONLY
       gives Reset 2). A FLUSH met during the discard is dropped, and a file mark met during it
       is malformed.
   * - Both resets, released in either order
     - Each domain leaves reset in its own clock. The channels start once the core domain has
       left reset, seen the formatter release and finished the bucket clear.

Verification notes
------------------

The testbench compares every output word bit for bit with the words that
``tests/gen_cases.py`` writes from ``model/sldc_model.py``, and decodes the words with its own
decoder against the events taken from the beats. The model has no notion of time. Around a
formatter reset, the boundary between the old and the new stream lies at the input buffer exit
and is up to two beats behind the last beat accepted before TREADY fell. The testbench
therefore resets the formatter domain only where those beats continue open records, which are
discarded on either side of the boundary, and starts the next case from the CTRL value last
accepted at the port. Words sent before a reset are checked only as far as the formatter
received them.
