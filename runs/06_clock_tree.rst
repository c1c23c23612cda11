Clock tree, first builds
========================

Runs 14 to 16 and 20 in ``runs/runs.csv`` built the clock trees on the placed database of the frozen
RTL (run 14, ``make place``, the same figures as run 13). Every run used 8 threads.

First build
-----------

Run 15 used ``clock_tree_synthesis`` with leaves of 8 (the kit's fanout limit), a cluster
diameter of 50 um, ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and a buffer every 100 um, with
clock wires estimated at the platform's default clock RC. The tree was deep and slow:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 3490
   [INFO CTS-0101]  Average sink wire length 1873.71 um
   [INFO CTS-0102]  Path depth 15 - 16
      1.34    3.63 latency
              2.30 skew

The H-tree is binary, so about 1,500 leaf clusters need 11 levels, and at a buffer every 100 um
each long level is two or three buffers in series. The run was stopped before repair.

Second build
------------

Run 16 routes clock nets on Metal4 and Metal5 (``CLOCK_MIN_ROUTING_LAYER``), estimates them
with those layers' RC (``set_wire_rc -clock -layers``), which has a third to a half of the
resistance of Metal2 and Metal3, drops ``sg13g2_buf_4`` from the tree and places a buffer every
200 um. The depth fell to 10 or 11 levels:

.. code-block:: text

   [INFO CTS-0102]  Path depth 10 - 11
      0.87    2.55 latency     (report_clock_latency, both corners loaded)

The stage then reads the constraints again, so that port budgets count from the tree's
arrivals, and repairs setup at the slow corner and hold at the fast corner. By the repair's own
estimate on placement parasitics, clk_core setup ended at +0.008 ns and hold at +0.050 ns,
with 1,333 hold buffers, most of them on the SRAM data inputs (whose hold requirement was
-0.91 ns before repair) and on scan paths.

``scripts/insertion_delay.tcl`` on this database (late arrival with 5% OCV, from the clock
port, placement parasitics) reads 3.604 ns on clk_core against the specification's 2.7 ns,
and 1.206 ns on clk_fmt. The insertion delay of clk_core is missed.

Cause and next step
-------------------

The expanded clock path of a lookahead register shows where the time goes:

.. code-block:: text

   0.045    0.045 ^ clk_core (in)
   0.144    0.189 ^ clk_core_pin_buffer22344/X (sg13g2_buf_16)
   0.160    0.349 ^ delaybuf_105_clk_core/X (sg13g2_buf_16)
   ...      three latency-balancing buffers, then eleven tree levels of about 0.12 ns
   0.152    1.958 ^ clkbuf_7_36_0_clk_core_regs/X (sg13g2_buf_16)

Without a buffer at the pin, the port's ``sg13g2_buf_2`` drives about 1,170 um of wire to the
tree's root at the die centre, which costs about 0.4 ns. The path above comes from a trial
with a ``sg13g2_buf_16`` at each clock pin, which lowered the largest nominal latency from 2.55
to 2.32 ns.

Third build
-----------

Run 20 keeps the second build's settings, places a buffer every 400 um instead of 200 um on
Metal4 and Metal5, and puts a ``sg13g2_buf_16`` 12 um inside each clock pin after the tree, so
that it drives the root wire. The register tree fell to 6 or 7 levels:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0102]  Path depth 6 - 7
   insertion_delay: PASS clk_core max 2.435 ns, clk_fmt max 0.976 ns against 2.7 ns,
   parasitics estimated from placement (no detailed routes), slow corner, late arrivals with
   OCV from the clock definition at the port

====================  ==================  ==================  ========
build                 clk_core late max   clk_fmt late max    depth
====================  ==================  ==================  ========
second (run 16)       3.604 ns            1.206 ns            10 - 11
third (run 20)        2.435 ns            0.976 ns            6 - 7
====================  ==================  ==================  ========

The registers on host and formatter ports lie within 0.112 ns and 0.100 ns of each other. The
tree is still TritonCTS's binary H-tree from the die centre, not the plan's trunk along the
spine, and three latency-balancing buffers (0.35 ns) sit in front of the register tree. Both are
left to the closure. The figures above rest on placement parasitics. The routed figure is in
the sign-off record.
