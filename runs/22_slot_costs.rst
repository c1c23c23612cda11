Cycle cost of events without a data position
============================================

The specification's Slots rule said that a file mark takes one slot and that an empty last beat
with a reset request, or after a configuration write, takes one slot. The single-channel target
named records ending on an empty last beat among its conditions. Both were checked in RTL
simulation of the design as frozen, with the testbench's single-channel run (``+test=single``)
in a scratch checkout whose ``single_long`` case was replaced by 120 records of 64 random bytes
on one channel, every record ended in the way under test. The scratch cases are not kept. The
rate is counted from the first output word to the last input beat on channel 0, host on
TREADY only, ``clk_core`` at 133 MHz and ``clk_fmt`` at 100 MHz.

=====================================================  =========  ==========  ==================
Record ending                                          bytes      cycles      cycles per record
=====================================================  =========  ==========  ==================
TLAST on the last data beat                            7,576      7,576       0
File mark after the record                             7,584      7,584       0
Empty last beat with a reset request                   7,584      7,828       2
Empty record after the record                          7,584      7,828       2
CTRL write, then an empty last beat                    7,592      7,956       3
Two CTRL writes after the record                       7,592      7,946       3
=====================================================  =========  ==========  ==================

A file mark costs no cycle, because the lookahead holds it and sends it in front of the next
record's first byte. The lookahead merges an empty last beat into the record's last byte only
while that byte is still in the byte window and the beat carries no reset request
(``end_merge`` in ``rtl/lookahead.sv``). Otherwise the beat is offered on its own once the
window has emptied, and the table shows 2 cycles for it. A configuration write directly before
it has no byte to ride on and costs one more. The Slots rule now gives these costs, and the single-channel
target's conditions name records whose flags ride. The delivered ``single_long`` case has only
such records: its run gives 6,888 bytes in 6,888 cycles with three file marks in the window,
so the testbench no longer takes one cycle per file mark off the count.

The same scratch method ran three rules that the specification now states, comparing every
output word with the model: a reset request on the first data beat after a start sends one
Reset symbol, CTRL writes of 3 and then 2 before the first symbol give Reset 1 and Scheme 1, and
the fallback counters are cleared at checkpoints while FALLBACK_EN is clear (the scheme
switched once each way after it was set again). Every word matched. A formatter reset with a
data beat and a CTRL write still in the host buffer was not simulated: the testbench resets the
formatter only where the buffered beats are discarded. The RTL reloads each channel's CTRL at
a restart from the configuration decoder's copy, written at the port handshake, and the model's
``Block.restart`` now takes the newest CTRL write among the buffered beats. Its selftest case
for this input gives Reset 2 and Scheme 2 for the buffered data beat, and fails with the old
restart.
