sldc_enc integration notes
==========================

sldc_enc is delivered as one flat hard block, in two forms: the frozen design on the released
kit, and the ECO of the same block on the updated kit (XOR2, XNOR2 and MUX4 banned, Metal2 to
Metal5 capacitance raised by 10%). You connect one host AXI4-Stream in the ``clk_core``
domain, four formatter AXI4-Streams in the ``clk_fmt`` domain, two clocks, two resets and the
scan ports. This page gives what you need at the chip level. The ports and their rules are in
:doc:`interface` and the behaviour in :doc:`spec`.

Views
-----

``make views`` writes the frozen design's views under ``build/flow/views/``, and
``make ECO=1 views`` the ECO's under ``build/eco/views/``. Each Liberty and SPEF corner is
written in an OpenROAD session of its own, because with several corners loaded the fast view
takes slow delays.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Use
   * - ``sldc_enc.gds``
     - Layout, standard cells and SRAM macros merged
   * - ``sldc_enc.lef``
     - Abstract for placement and routing at the chip level
   * - ``sldc_enc_slow.lib``, ``sldc_enc_typ.lib``, ``sldc_enc_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C, written without
       the SDC's driving cells, so that your own drivers give the input transitions
   * - ``sldc_enc_slow.spef``, ``sldc_enc_typ.spef``, ``sldc_enc_fast.spef``
     - Extracted parasitics, with 12% more capacitance at the slow corner and 12% less at the
       fast corner than the nominal extraction, as sign-off times them
   * - ``sldc_enc.v``
     - Final netlist with scan chains, fill cells left out
   * - ``sldc_enc_func.sdc``, ``sldc_enc_shift.sdc``
     - Block constraints by mode, written by the timer with every budget as a number and no
       script sourced

The ECO's views reflect the updated kit: its Liberty comes from the updated cell library and
its SPEF from the updated extraction rules. Use the frozen design's views only with the
released kit.

Pins
----

Every signal pin is on Metal3 at the die edge, none over a strip.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Edge
     - Interface
     - Pins, south to north
   * - West
     - host, ``clk_core``, ``rst_core_n``, scan of chains 0 to 6
     - 102 pins from y = 719.04 um at the spine's height: the ``s_axis_*`` pins around
       ``clk_core`` and ``rst_core_n``, then ``scan_en``, ``scan_mode`` and the scan pins
   * - East
     - formatters 2 and 3
     - 80 pins from y = 279.30 um beside band S, ``m2_axis_*`` then ``m3_axis_*``
   * - East
     - ``clk_fmt``, ``rst_fmt_n``, scan of chain 7
     - 4 pins from y = 760.20 um at the spine's height
   * - East
     - formatters 0 and 1
     - 80 pins from y = 1,177.26 um beside band N, ``m0_axis_*`` then ``m1_axis_*``

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_fmt`` (100 MHz) are asynchronous to each other. Each pin
drives a ``sg13g2_buf_16`` beside it and then the block's own tree. The insertion delay from
each clock pin to the block's registers and SRAM clock pins is specified at 2.7 ns at most at
the slow corner, and the built frozen clk_core tree meets it (see the README's table of
results).
Balance the host DMA and the formatters, which share the roots, to the insertion
figures in the README's table of results, for the frozen design or the ECO, measured by
``make check-insertion`` from the clock pin to every sink. The port budgets below count from the mean clock arrival
at the block's port registers.

Both resets are asynchronous, active low, and released inside the block through two
flip-flops in their own clock. Each must be held for at least 32 cycles of both clocks, with
both clocks running. At power-up you must assert both together for at least that length,
because the output FIFO pointers are cleared only while both are low. Release them in either
order.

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

Power
-----

The supply pins are the block's TopMetal1 straps, 30 for ``VDD`` and 30 for ``VSS``, running
north to south over the whole core. Land the chip's upper grid (TopMetal2) on both ends of
every strap: the block's IR-drop figure is computed with the supplies fed at exactly those
points. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the block, through the
Metal5 macro grid over each strip. The SRAM BIST ports are tied inactive inside the block, so
the memories are tested only through functional access.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by
location: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_fmt``, each about 1,650 flops on
``clk_core`` and 390 on ``clk_fmt``. No chain mixes the clocks and none ends on a
synchronizer's first stage. To shift, hold ``scan_mode`` and ``scan_en`` at 1 and run both
clocks at 40 ns, with 10 ns of input and output delay on the scan ports. ``scan_en`` is also
the test enable of every clock gate, and ``scan_mode`` makes the raw reset ports drive the
domain resets. ``make check-scan-shift`` shifts a pattern through every chain of the final
netlist and reads it back.

ECO
---

The ECO changes the frozen layout in these ways only: every ``sg13g2_xor2_1``,
``sg13g2_xnor2_1`` and ``sg13g2_mux4_1`` instance is replaced by two or three cells of the
updated library (see :doc:`spec`, Kit update and ECO), the nets of those cells are routed again,
the routed repair adds or resizes a few cells for the raised capacitance, and the rows are
filled again. Pins, outline, power grid, clock tree structure and the placement of every other
cell are those of the frozen design, which the ECO's sign-off checks. The ECO's netlist is
proved equal to the frozen one.
