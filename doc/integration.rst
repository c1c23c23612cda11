sldc_enc integration notes
==========================

sldc_enc is delivered as one flat hard block. You connect one host AXI4-Stream in the
``clk_core`` domain, four formatter AXI4-Streams in the ``clk_fmt`` domain, two clocks, two
resets and the scan ports. This page gives what you need at the chip level. The ports and
their rules are in :doc:`interface` and the behaviour in :doc:`spec`.

Views
-----

``make views`` writes the hand-off views under ``build/flow/views/``. The timing models and
parasitics come in a slow and a fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``sldc_enc.gds``
     - Layout, standard cells and SRAM macros merged
   * - ``sldc_enc.lef``
     - Abstract for placement and routing at the chip level
   * - ``sldc_enc_<corner>.lib``
     - Timing model, one file for each corner, each written in a session of its own
   * - ``sldc_enc.v``
     - Final netlist with scan chains
   * - ``sldc_enc_<corner>.spef``
     - Extracted parasitics of the block
   * - ``func.sdc``, ``shift.sdc``
     - Block constraints by mode

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_fmt`` (100 MHz) are asynchronous to each other. Both enter
the block with at most 2.7 ns of insertion delay, so that the host DMA and the formatters,
which share their roots, can be balanced to the block. ``clk_core`` enters on the west edge and
``clk_fmt`` on the east edge.

Both resets are asynchronous, active low, and released inside the block through two
flip-flops in their own clock. Each must be held for at least 32 cycles of both clocks, with
both clocks running. At power-up you must assert both together for at least that length,
because the output FIFO pointers are cleared only while both are low.

A core reset alone assumes that the host restarts at a record boundary. A formatter reset
alone restarts every channel, and the block itself discards the rest of any record that was
open, so the host needs no action. The host must not count on ``s_axis_tready`` before the
bucket clear ends, at most 264 ``clk_core`` cycles after the core reset is released.

Host side
---------

The host sees one stream, and a beat that targets a full channel holds ``s_axis_tready`` low
once the two-entry input buffer is full. To keep one stopped drive from holding the others,
send to channel n only while ``s_axis_space[n]`` is high. This keeps one byte per cycle on a
channel for a lookahead depth of 6 or more. The delivered depth is 8.

Budgets
-------

Every port is timed against an sg13g2_buf_2 driver and a 15 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_axis_*`` inputs
     - ``clk_core``
     - 3.0 ns input delay
   * - ``s_axis_tready``, ``s_axis_space``
     - ``clk_core``
     - 3.0 ns output delay
   * - ``m{n}_axis_tready``
     - ``clk_fmt``
     - 5.0 ns input delay
   * - ``m{n}_axis_*`` outputs
     - ``clk_fmt``
     - 5.0 ns output delay
   * - ``scan_*``
     - both, 40 ns in shift
     - 10 ns in and out

Every output leaves from a register. The static IR drop limit of the block is 3% on each rail.
The chip's own grid adds its drop to the block's, so the chip level must keep its own share
within what remains of its budget.

Power and test
--------------

The supply pins are the TopMetal1 straps (``VDD``, ``VSS``). The SRAM array supply
``VDDARRAY!`` is joined to ``VDD`` inside the block. The SRAM BIST ports are tied inactive
inside the block, so the memories are tested only through functional access.

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. ``scan_en`` is the
shift enable and also the test enable of every clock gate. ``scan_mode`` makes the raw reset
ports drive the domain resets directly.
