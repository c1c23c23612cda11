Global routing and its repair
=============================

Runs 17 to 19 in ``runs/runs.csv`` routed the tree database of run 16 globally, and runs 21 and 22 that of run 20, with the layer
adjustments of placement (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and clock nets on
Metal4 and Metal5. Every run ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          242224        158146           65.29%             0 /  0 /  0
   Metal3          419214        266051           63.46%             0 /  0 /  0
   Metal4          589000        142961           24.27%             0 /  0 /  0
   Metal5          711035        199264           28.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7210735 um

Routes longer than the estimate
-------------------------------

Run 17 only routed and repaired antennas. On the global routes clk_core setup read -3.83 ns,
against -0.36 ns on placement parasitics of the same database. The worst paths end at the
request registers at the hub (``req_local``) and at lookahead head registers, and each has one
weak driver on a long band-to-hub wire:

.. code-block:: text

     1    0.315    4.681    3.472   11.185 ^ _124566_/Y (sg13g2_o21ai_1)
                   4.728    0.399   11.583 ^ g_channel[3].u_bucket_manager.req_local[31]$_DFF_P_/D

About 0.3 pF is 1.8 mm of route, from the channel's band, through a crossing, to the hub in
the spine. The placement estimate gave the same net a fraction of that.

Repair on the global routes
---------------------------

Run 18 added repair_design and setup and hold repair after global routing, with incremental
routing and legalization after each. It reached -2.05 ns, because setup repair removed buffers
from two of these wires and left them beyond the slew limit. Run 19 keeps the buffers
(``-skip_buffer_removal``) and runs slew and setup repair a second time:

.. code-block:: text

   u_read_crossbar.hist_b_word[78]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.10   10.28   -0.18 (VIOLATED)
   tns max -0.51
   worst slack min -0.01

==========  ==============  ==========  ==========  ========
run         clk_core setup  TNS         hold        overflow
==========  ==============  ==========  ==========  ========
17          -3.83 ns        -741.5 ns   -0.19 ns    0
18          -2.05 ns        -7.0 ns     +0.03 ns    0
19          -0.18 ns        -0.51 ns    -0.01 ns    0
==========  ==============  ==========  ==========  ========

Detailed routing of run 19 was started and then stopped in favour of the faster clock tree of
run 20 (``runs/06_clock_tree.rst``).

Rebuffer chains
---------------

Run 21 routed the run 20 tree with the same stage and read -1.51 ns at nine endpoints, all
behind one net on which setup repair had strung 35 ``rebuffer`` cells in series:

.. code-block:: text

     1    0.019    0.037    0.134    3.805 ^ rebuffer23247/X (sg13g2_buf_8)
     1    0.017    0.035    0.109    3.916 ^ rebuffer23246/X (sg13g2_buf_8)
     ...  33 more, each about 0.11 ns
   g_channel[1].u_channel_encoder.g_entry[1].slot_stored[2]$_DFF_P_/D   -1.51 (VIOLATED)

Placement already removes such chains. Run 22 does the same after the repair on the global
routes (44 cells in chains of 8 or more), sizes their paths again without new buffers and
routes the changed nets incrementally:

.. code-block:: text

   global_route: 44 cells in rebuffer chains of 8 or more
   u_read_crossbar.hist_a_word[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.66    8.72   -0.05 (VIOLATED)
   tns max -0.05
   worst slack min 0.00

==========  ==============  ==========  ==========  ========
run         clk_core setup  TNS         hold        overflow
==========  ==============  ==========  ==========  ========
21          -1.51 ns        -13.98 ns   -0.05 ns    0
22          -0.05 ns        -0.05 ns    0.00 ns     0
==========  ==============  ==========  ==========  ========

Run 22 went on to detailed routing. The worst remaining path runs from a history bank's DOUT to
the read crossbar's register, which the plan asks to place at the macro pins.
