Wire model of the flow against sign-off's extraction
====================================================

Run 23 read -1.938 ns of setup at the slow corner where the flow's own report on the same
database read -1.30 ns, and the flow's last repair, on global-route estimates, had read
-0.05 ns. Every repair before routing therefore worked against a kinder model than the one
the design is signed off with.

Cause
-----

Sign-off extracts the routed layout with the kit's OpenRCX rules and scales every
capacitance by 1.12 at the slow corner and by 0.88 at the fast one (the SPEF's ``*C_UNIT``
line), and it takes each cut's resistance from the technology LEF: 20 ohm for Via1 to Via4,
4 ohm for TopVia1 and 2.2 ohm for TopVia2. The platform's wire RC file, which the flow read
at every stage, has nominal capacitance and 2 ohm for every via, a tenth of the LEF's. Steiner
estimates at placement also leave out the detours of routing around the strips.

Measurement
-----------

The routed database of run 22 was timed at the slow corner in the functional mode with
each model:

=====================================================  ============  ==========
model                                                   setup WNS     setup TNS
=====================================================  ============  ==========
sign-off's slow SPEF (read by the flow, run 23 layout)  -1.94 ns      -117.8 ns
platform wire RC, placement estimate                    -0.83 ns      -11.6 ns
wire RC times 1.12 (R) and 1.25 (C)                     -1.83 ns      -164.8 ns
=====================================================  ============  ==========

Reading sign-off's own SPEF in a flow session gives exactly its -1.938 ns, so the flow's
timer, SDC and derates agree with the command's and only the parasitics differed.

Change
------

``set_corner_wire_rc`` (flow/open.tcl) sets the model of each corner from the platform's file:
layer capacitance times 1.12 at the slow corner and 0.88 at the fast one, the LEF's cut
resistances, and on the placement-stage wire a detour of 1.12 on resistance and length
(``RC_CORNERS``, ``RC_CUT_OHMS`` in flow/config.mk). Every stage uses it from placement on.
The routed stages extract with the same rules, cut resistances and scales as sign-off
(flow/extract.tcl) and read the slow and fast SPEF one corner each.

The flow's final figures against the command's on the same database are in the record of
the closure run.
