Placement: loops across the strip rows, read flops, timing-driven placement
==========================================================================

The worst setup endpoint of run 23 was the head count of channel 3's lookahead
(-1.938 ns). Its path ran through ten wire segments between x = 24 and 1,170 um and crossed
the row of ``hist_bank2`` and ``hist_bank3`` four times. The placement of run 22 shows why:
the lookaheads of the east channels sat in the west margin beside the host demultiplexer,
which writes all four of them, while their bucket managers sat in band N and band S near the
middle crossing. The loop that offers and takes a slot every cycle (``slot_valid`` out of the
lookahead, ``slot_take`` back from the bucket manager, and the refill of the window) therefore
spanned about 1,000 um each way.

=====================  ===================  ===================  ======================
unit (10th to 90th      channel 1             channel 3             run
percentile, um)
=====================  ===================  ===================  ======================
lookahead               x 33-600, y 824-1081  x 33-580, y 434-691   22
bucket manager          x 982-1437            x 969-1428            22
lookahead               x 31-579, y 820-1092  x 35-582, y 423-695   24
=====================  ===================  ===================  ======================

The request path does not add a second crossing of its own: ``slot_take`` depends only on
registered state (the record ring's count), and the arbiter's grant reaches the channel's
resolve stage and the request clock gate, which sit at the middle crossing.

Fences
------

Three fence layouts were tried with ``odb::dbRegion_create`` and groups, each on the
netlist of run 22, the unnamed logic given the owner that most of its neighbours have:

=================================================  ==========================================
layout                                              result
=================================================  ==========================================
whole channels in their band halves, FIFOs and      ``GPL-0301`` utilization 130.9% in the FIFO
hub in the rest of the core (seven regions)         region: the placer takes each region's
                                                    bounding box and counts all 100,587 um2 of
                                                    the core's blockages in every region
lookahead and bucket manager of each channel in     ``GPL-0301`` 108.5% for the cells outside
its band half (one rectangle each)                  the fences, which the placer keeps out of
                                                    every fence: the four band halves hold
                                                    1.43 mm2, and 1.05 mm2 of cells were left
                                                    for 0.97 mm2
lookahead only, 470 um wide beside the middle       217.7% (the blockage count again); with the
crossing                                            soft blockages removed, 71% per fence, but
                                                    the timing-driven placer then aborts with
                                                    ``RSZ-2008`` (its virtual repair does not
                                                    handle regions)
=================================================  ==========================================

At 58,000 logic cells the bands cannot hold the channels: the channels need about 340,000 um2
each with the placer's padding, against 357,000 um2 in a band half. The fences were dropped.

Timing-driven placement
-----------------------

``PLACE_TIMING_DRIVEN`` is on. With the wire model of the sign-off extraction
(09_wire_model.rst), placements of the same floorplan compare as follows at ideal clocks:

=======================  ============  ============  ===================  ============
run                       clk_core WNS  clk_core TNS  failing endpoints    utilization
=======================  ============  ============  ===================  ============
24, timing-driven         +0.116 ns     0             0                    61.9%
25, not timing-driven     -0.629 ns     -6.42 ns      46                   63.7%
=======================  ============  ============  ===================  ============

The timing-driven placer weights the nets of the worst paths, which are the lookahead loop
and the request wires, and it took less time than the repair that run 25 needed after it.

Bank read flops
---------------

In run 22 the flops that capture the history banks' DOUT sat in the crossbar, up to 900 um
from their pins, and 51 DOUT pins drove more than the macro's 64 fF. flow/anchor_flops.py now
finds each flop on a DOUT net and fixes it under its pin, port A's in the first row and port
B's in the second, for global placement, after which legalization may move it by a row.
