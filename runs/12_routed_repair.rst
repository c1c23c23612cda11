Repair on the routed layout
===========================

Run 24 met setup at sign-off (+0.011 ns at the slow corner) but left 254 pins over the 1 ns
slew limit at the slow corner and 7 hold endpoints at the fast corner (-0.031 ns), although the
repair on global routes had met both on its estimates. The repair that closes these must see
the extracted wires, so it runs on the routed layout as a stage of its own
(``flow/route_repair.tcl``, ``make repair``), between detailed routing and the finish.

The stage reads the routed layout's SPEF at the slow and fast corners, splits spread clock
buffers, runs ``repair_design`` and setup and hold repair, legalizes the new and resized cells
with every unchanged cell locked, releases the wires of each net whose pins changed or moved,
and routes those nets again by incremental global routing and detailed routing, with antenna
rounds.

Diverging detailed route
------------------------

The first form of the stage extracted the layout in the same session as the routing. Its
detailed route stopped with ``DRT-1010`` (non-orthogonal wire) on 52 nets that the repair never
touched, and, with those nets' wires released too, diverged to 813,753 markers after its first
pass and 422,467 at 70% of the first pass in a further attempt; both runs were stopped.
Extraction rewrites the wires it reads (it drops the router's patches), so the routing session
no longer held the routed wires. The layout is now extracted by ``flow/extract_stage.tcl`` in a
session of its own, and the repair session reads the SPEF files.

On the layout of run 24 that form released the wires of 632 changed nets and routed 407 new
ones; detailed routing went 2,668, 997, 17 and 0 markers, and two antenna rounds ended with no
violation:

.. code-block:: text

   route_repair: wires released on 632 changed nets, 407 new nets without wires
   [INFO DRT-0199]   Number of violations = 2668.
   [INFO DRT-0199]   Number of violations = 997.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

That trial ended without its database: the script was edited while it ran, and the session
failed on the edited text at its last command. Its figures after repair were therefore not
measured; the closure run gives them.
