Full build from an empty folder at commit 40db3f4
=================================================

Commit 40db3f4 changes no flow input since commit 63d4a59, whose routed repair (run 76) was run
only in a copy of an earlier build folder. ``make signoff`` was therefore run from an empty build
folder on 8 threads (run 83 for the frozen layout, run 85 for the ECO), followed by
``signoff run --release`` of both configurations in the same build (runs 94 and 95). Stages
before the routed repair gave the same placement and tree as run 69 (16 and 217 bins over 70%
after placement and after the tree). The detailed routes are the build's own, so the routed
repair worked on other routes than run 76, and the figures differ slightly.

The frozen layout reached GDS and views after 118 minutes, and the ECO its views 73 minutes
later, with the trials of runs 87 to 93 and the release runs beside them on the same machine.
The routed repair bypassed the same delay buffer as in run 76::

    route_repair: delaybuf_32_clk_core bypassed, 25 sinks below it arrived 2.620 to 2.625 ns late
    route_repair: 69 hold delay cells in series behind input ports made sg13g2_buf_1

Its sign-off (run 84) and the ECO's (run 86) ended::

    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ===================  ===================  ===================
figure                             run 76/78 (frozen)   run 83/84 (frozen)   run 85/86 (ECO)
=================================  ===================  ===================  ===================
setup, func, slow                  +0.358 ns            +0.485 ns            +0.175 ns
hold, fast                         +0.046 ns            +0.045 ns            +0.080 ns
port-register skew, slow           0.252 ns             0.261 ns             0.281 ns
clock pin slew, typical            82.23 ps             84.33 ps             87.68 ps
worst SRAM output load             50.39 fF             50.38 fF             56.68 fF
IR drop                            0.635%               0.638%               0.662%
power, workload, typical           110.2 mW             110.2 mW             111.6 mW
utilization, routed                68.06%               68.06%               68.18%
clk_core insertion (own check)     2.514 ns             2.509 ns             2.632 ns
kit-update margin (own check)      0 short              0 short              not applicable
setup with 10% more capacitance    +0.213 ns            +0.194 ns            not applicable
density, bins over 70%             251                  254                  67 (spine)
DRC, LVS                           0, clean             0, clean             0, clean
=================================  ===================  ===================  ===================

The project's own checks of the frozen layout: scan shift through all eight chains, four-state
simulation on the RTL and the synthesized netlist, insertion (2.509 ns), kit-update margin
(36,687 paths, none short), setup with 10% more Metal2 to Metal5 capacitance (+0.194 ns, hold
+0.034 ns) and outline pass. Local density fails with 254 bins over 70% (65 in the spine, worst
89.7%, and 189 around the banned cells, worst 97.5%). The ECO's own checks of the replacement
rules, the kit update, banned cells (none left), insertion (2.632 ns) and scan shift through all
eight chains pass, and the spine density fails (67 bins over 70%, worst 89.7%). ``make
signoff`` therefore ended with exit status 2 after 283 minutes, from the two density checks.

The ECO replaced the 1,211 banned instances (272 ``sg13g2_xor2_1`` and 939
``sg13g2_xnor2_1``) and placed 9 antenna diodes. Its frozen-placement exceptions, written by
``scripts/eco_except.py`` from this build, name two hold buffers other than run 79's, so
``signoff/sldc_enc_eco.toml`` changes in those two lines, and ``runs/signoff.csv`` holds this
build's figures.

Release runs
------------

``signoff run --release`` of both configurations, in the build checkout at commit 40db3f4 with
the sign-off figures and ECO exceptions that the commit recording these runs holds::

    run 94  SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 95  SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

A first release run of the ECO, started before the ECO's ``--record`` run had written its
figures, failed its record check against run 80's figures (``excepted_endpoints: 4188,
recorded as 4184``) and was run again after the ECO's sign-off.
