Kit-update ECO on the frozen routed layout
==========================================

Run 32 applies the kit update to the frozen layout of run 30 (``make eco``; flow of commit
d3ff46c) and run 33 signs it off with ``signoff/sldc_enc_eco.toml``. The frozen design's
RTL, scripts and database are untouched: the ECO works in ``build/eco`` on the updated kit's
views from ``make kit-update``.

Replacement
-----------

.. code-block:: text

   eco_replace: 0 instances of sg13g2_mux4_1
   eco_replace: 261 instances of sg13g2_xor2_1
   eco_replace: 920 instances of sg13g2_xnor2_1
   eco_replace: 1181 banned instances to replace
   eco_replace: 87645 cells locked, 2362 new cells to legalize
   eco_replace: new cells moved 1.41 um on average, at most 17.52 um
   eco_replace: wires released on 3087 of 4268 changed nets
   eco_rule_check: PASS every rule proved, 1181 cones wired by rule, 87653 instances unchanged
   banned_cells: PASS no banned instance in build/eco/6_final.v

The XOR cells of the comparator arrays became ``a21oi`` with a ``nor2`` beside them and the
XNOR cells ``o21ai`` with a ``nand2``; 9 XOR cells above 30 fF of load took ``a21oi_2``.
Each replaced cell's inputs now also drive its second cell, so nets that had eight loads got
nine: 117 fanout violators appeared, and the routed repair buffered them. Detailed routing of
the changed nets went 2,961, 3,247, 54 and 0 markers, with no antenna violation after one
round.

Repair on the updated kit
-------------------------

Extracted with the updated rules (Metal2 to Metal5 capacitance times 1.1) and timed with the
updated Liberty, the layout read -0.597 ns of setup (298 endpoints) and -0.047 ns of hold
before the repair, against the frozen layout's -0.356 ns. The routed repair buffered the 62
clock gates that drive two root buffers (``REPAIR_GATE_BUFFER``), made 45 hold cells behind
input ports plain buffers, met setup on its own estimate (+0.001 ns, 404 endpoints repaired)
and inserted 173 hold buffers. After its routes the final report read:

.. code-block:: text

   final_report: func slow setup WNS -1.018 ns TNS -13.98 ns hold WNS 0.122 ns
   final_report: func fast setup WNS 2.598 ns TNS 0.00 ns hold WNS -0.100 ns

The clock-gate buffers moved the gated registers' clock arrivals after setup and hold had been
repaired against the old ones, so the repair's figures did not hold. ``make check-insertion``
on the ECO reads 3.094 ns to the latest ``clk_core`` sink (mean 2.350 ns), against 3.371 ns on
the frozen layout and the 2.7 ns target.

The frozen check compares the ECO with the frozen layout: ports, pins, pin order, outline and
the placement of every cell but the 1,181 replaced instances and 53 cells that the repair moved
(``scripts/eco_except.py`` lists them from the two DEF files). A first list also named the fill
and 38 cells resized in place, which the check does not count as changes, and failed on them.

Run 33 (``signoff run signoff/sldc_enc_eco.toml --record``) ended ``SIGNOFF OPEN``: 26 groups
pass, equivalence with the frozen netlist (6 of 6 items), the frozen check (6 of 6), DRC with 0
markers and LVS among them; IR drop is 0.651% and power 112.3 mW; rtl, slack, clocks and
electrical are open as listed in ``signoff/pending``. The first ECO sign-off runs stopped equiv
and failed size because the frozen reference netlist holds cells that the updated Liberty no
longer has; the ECO's corners now read the banned cells' own Liberty beside it. The project's
own checks of the ECO: no banned cell, every rule proved and every cone rewired by rule, the kit
update's check, scan shift through all eight chains pass; insertion (3.094 ns) and density (87
spine bins over 70%) miss.

Not done: a second repair round on the ECO, the four-state simulation of the ECO's netlist, and
a release from an empty build folder.
