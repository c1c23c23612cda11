run,netlist,stage_reached,setup_wns_clk_core_ns,setup_tns_clk_core_ns,setup_wns_clk_fmt_ns,hold_wns_ns,gr_overflow,drc_count,area_um2,record,note
1,trial top (25776 cells),placed,-5.404,-590.5,-0.685,not reported,0,not routed,1322132,01_trial_flow.rst,throwaway top with the real ports and eight SRAM wrappers; scripts brought up
2,full RTL depth 8 (50908 logic cells),placed,-11.272,-16939.6,-1.247,not reported,0,not routed,1910705,02_first_placed_timing.rst,repair_design only
3,full RTL depth 8 (50908 logic cells),placed,-5.135,-7864.8,-1.807,not reported,0,not routed,1920058,02_first_placed_timing.rst,repair_timing added; scan controls free in the flow
4,full RTL depth 8 (52782 logic cells),failed in detailed placement,,,,,,not routed,,03_fanout_buffering.rst,repair_design -buffer_gain 4 stopped with EST-0104
5,full RTL depth 8 (52782 logic cells),placed,-3.209,-3017.4,0.737,-0.550,46,not routed,1978220,03_fanout_buffering.rst,gain buffering before global placement
6,full RTL depth 8 (53412 logic cells),placed,-2.840,-1425.2,0.262,-0.629,0,not routed,2008459,03_fanout_buffering.rst,scan_mode held at 0 in the flow
7,full RTL depth 8 (53676 logic cells),placed,-0.878,-16.4,0.514,-0.650,0,not routed,2015098,03_fanout_buffering.rst,scan_en not timed into clk_fmt in the flow
8,full RTL depth 8 (54000 logic cells),placed,-0.992,-64.4,0.054,-0.621,0,not routed,2052141,03_fanout_buffering.rst,every chained rebuffer removed after repair
9,same stitched database as run 8,placed,-0.237,-1.2,0.054,-0.621,0,not routed,2052527,03_fanout_buffering.rst,rebuffer chains of 8 or more removed; sizing after legalization
10,full RTL depth 8 (56582 logic cells),placed,0.020,0.0,0.732,-0.651,0,not routed,2143040,05_ci_run.rst,make test from a clean copy of the work tree
11,full RTL depth 8 (56646 logic cells),placed,0.071,0.0,0.062,-0.641,0,not routed,2147696,05_ci_run.rst,make place in the work tree
12,full RTL depth 8 (58110 logic cells),placed,-0.098,-0.142,0.277,-0.651,0,not routed,2165227,05_ci_run.rst,newer RTL; the picture in runs/placed_floorplan.png is this run
13,committed RTL of 6a72816 depth 8 (58110 logic cells),placed,-0.098,-0.1,0.277,-0.651,not reported,not routed,2165227,README.md,placed in a separate build folder on 4 threads; 4 failing endpoints in lookahead head registers
14,frozen RTL of 6a72816 depth 8 (58110 logic cells),placed,-0.098,-0.142,0.277,-0.651,0,not routed,2165227,06_clock_tree.rst,make place with the outline frozen; same figures as run 13
15,run 14,clock tree built; stopped before repair,,,,,,not routed,,06_clock_tree.rst,binary tree 15 to 16 levels; latency 1.34 to 3.63 ns
16,run 14,clock tree and repair,0.008,,,0.050,,not routed,,06_clock_tree.rst,clock wires on Metal4 and Metal5 and a buffer every 200 um; repair's own figures on placement parasitics; insertion 3.604 ns
17,run 16,global route,-3.830,-741.5,,-0.19,0,not routed,,07_global_route.rst,no repair after global routing
18,run 16,global route,-2.050,-7.0,,0.03,0,not routed,,07_global_route.rst,repair_design and timing repair on the global routes
19,run 16,global route; detailed route stopped,-0.180,-0.51,0.63,-0.01,0,not routed,,07_global_route.rst,buffers kept and a second repair round
20,run 14,clock tree and repair,,,,,,not routed,,06_clock_tree.rst,buffer every 400 um and a buffer at each clock pin; insertion 2.435 ns (placement parasitics)
21,run 20,global route,-1.510,-13.98,0.35,-0.05,0,not routed,,07_global_route.rst,one net with 35 rebuffer cells in series
22,run 20,detailed route and GDS,-0.050,-0.05,,0.00,0,0,2349360,07_global_route.rst,global-route figures after repair with rebuffer chains removed; detailed route 38 minutes on 8 threads with no router or antenna violation (08_first_signoff.rst)
23,run 22,full sign-off,-1.938,-117.9,0.127,-0.076,0,0,2349360,08_first_signoff.rst,signoff run --record on the routed layout; DRC 0 markers and LVS clean; setup slow and hold fast missed; clk_fmt setup from the flow's report
24,frozen RTL 6a72816 (flow e3d62d6),detailed route and finish,0.011,0.00,0.57,-0.031,0,0,,09_wire_model.rst,"sign-off's wire model from placement on; timing-driven placement; bank read flops anchored; strips on the register tree; signoff --only timing on the layout: setup met, hold 7 endpoints, 254 slew pins, clock slew 264 ps at 20 pins"
25,frozen RTL 6a72816 (flow e3d62d6),placed,-0.629,-6.42,-0.036,-0.634,,not routed,,10_placement.rst,"as run 24 without timing-driven placement, ideal clocks"
26,frozen RTL 6a72816,global placement stopped,,,,,,not routed,,10_placement.rst,"three fence layouts: GPL-0301 at 130.9% and 108.5%; lookahead fences 217.7%, and with soft blockages removed RSZ-2008 in timing-driven placement"
27,RTL 88b3928,global route,0.00,,,-0.01,0,not routed,,11_clock_tree.rst,placed +0.161 ns at ideal clocks; clock gates moved up the tree on this placement raised the latest clk_core sink from 2.107 to 2.209 ns and were dropped; stopped for run 28
28,RTL 30a1921 (flow 73a476f),detailed route,-0.372,-8.75,,-0.046,0,0,,12_routed_repair.rst,"global-route slew, capacitance and hold margins; sign-off's extraction before repair: 114 slew pins, 7 hold endpoints; host inputs carry hold cells from budgets on unannotated clock arrivals"
29,RTL 30a1921 (run 28 layout),routed repair stopped,-0.745,-9.87,,0.061,,,,12_routed_repair.rst,leaf clock split at 100 um (598 copies) put 127 nets over fanout 8 and moved gated arrivals; split turned off; a further attempt stopped with GRT-0703 removing hold cells during incremental routing
30,RTL 30a1921 (flow 39cfc1f),"routed repair, finish and GDS",-0.356,-15.45,,0.070,0,0,,14_closure.rst,flow's final report on sign-off's extraction; repair met setup on its own estimate (+0.006 ns); insertion 3.371 ns; scan shift and four-state pass
31,run 30,full sign-off,-0.356,-15.45,,0.070,0,0,,14_closure.rst,signoff run --record: SIGNOFF OPEN; DRC 0 markers and LVS clean; IR 0.635%; power 110.4 mW; open: setup; 53 slew pins; clock slew and port skew; rtl check 96 registers
32,ECO of run 30 (flow d3ff46c),"replacement, routed repair on the updated kit, finish and GDS",-1.018,-13.98,,-0.100,0,0,,15_eco.rst,"1,181 banned instances replaced by 2,362 cells; 3,087 nets rerouted; 62 clock gates buffered; insertion 3.094 ns"
33,run 32,full sign-off of the ECO,-1.018,-13.98,,-0.100,0,0,,15_eco.rst,"signoff run signoff/sldc_enc_eco.toml --record: SIGNOFF OPEN; equiv with the frozen netlist, frozen placement, DRC 0 markers and LVS pass; IR 0.651%; power 112.3 mW"
34,RTL a62f020 (flow eea09f8),"make signoff from an empty build folder: synthesis to GDS and views",0.088,0.00,0.669,0.017,0,0,1556088,16_release.rst,"clock-gate output buffers in the tree stage; SDC read after clock wire estimates; hold repair keeps 0.3 ns of setup; routed repair to +0.15 ns; 66 minutes to GDS on 8 threads"
35,run 34,full sign-off in make signoff,0.088,0.00,0.669,0.017,0,0,1556088,16_release.rst,"SIGNOFF FAIL on pending rows for setup and the rtl check, which pass, and on the record; slew 71 pins, clock pin slew 467 ps, port skew 0.657 ns; own checks run afterwards: insertion 2.910 ns, kit margin 8 paths, 261 density bins"
36,ECO of run 34 (flow eea09f8),"replacement, routed repair on the updated kit, finish and GDS",-0.484,-14.25,,0.072,0,0,1560600,16_release.rst,"1,211 banned instances replaced by 2,422 cells; 4,380 nets touched; 21 cells moved by the repair"
37,run 36,full sign-off of the ECO in make signoff,-0.484,-14.25,,0.072,0,0,1560600,16_release.rst,"SIGNOFF FAIL on pending rows for hold and the rtl check, which pass, and on the record; own checks afterwards: banned 0, rules, kit update and scan shift pass, insertion 3.056 ns, 74 density bins"
38,run 34 (5_3_repair),second routed repair round,,,,,,,,16_release.rst,"15 slew violations found on the repair's own model, 4 buffers and 13 hold buffers; extracted slew pins unchanged at 71; not kept"
39,RTL a62f020 (flow cf1dd82),"make signoff from an empty build folder, stopped during sign-off's DRC",-0.419,-1.535,,,0,,,16_release.rst,"scan_mode repaired at placement and 30% routed slew margin: 60 slew pins, port skew met, setup missed on 12 endpoints; taken back"
40,run 34,"full sign-off, release 1.0",0.088,0.00,0.669,0.017,0,0,1556088,16_release.rst,"signoff run signoff/sldc_enc.toml --record with the corrected open items"
41,run 36,"full sign-off of the ECO, release 1.0",-0.484,-14.25,,0.072,0,0,1560600,16_release.rst,"signoff run signoff/sldc_enc_eco.toml --record with the corrected open items"
42,run 34 (5_2_route),"routed repair trial: scan_mode repeaters, slow-net drivers, repair_design without buf_1 and buf_2",0.129,0.00,,0.006,0,0,,17_routed_repair.rst,"repeaters strung in reverse order and inserted before incremental routing started, so the port's net and one repeater net stayed unrouted; 4 slew pins at SRAM inputs; the own timing checks let the unannotated nets through (1% bar), now any fails"
43,run 34 (5_2_route),"as run 42 with 0.35 ns of setup margin in the routed repair",0.131,0.00,,0.014,0,0,,17_routed_repair.rst,"6 endpoints under the margin, 5 cells resized; final setup unchanged from run 42, so the margin stays at 0.15 ns"
44,run 34 (5_2_route),"routed repair trial with the string in order and inserted during incremental routing",-0.376,-0.672,,0.016,0,0,,17_routed_repair.rst,"slew violators 0; setup missed on 2 endpoints through three sg13g2_dlygate4sd3_1 that repair_design took as fanout buffers (2.9 ns), so delay cells join its don't-use list"
45,run 34 (3_3_place),"tree buffers moved beside their pins at SRAM rows, routed repair of commit 4307a2a",0.007,0.00,,0.044,0,0,,17_routed_repair.rst,"tree nets routed over 300 um past their spread 50 to 38; insertion 2.910 to 2.730 ns; 1 slew pin (1.40 ns) and 1 fanout pin (an antenna diode as the ninth load)"
46,run 36 (7_2_repair),second routed repair round of the ECO,-0.080,-0.395,,0.061,0,0,,17_routed_repair.rst,"ECO setup -0.484 to -0.080 ns (8 endpoints) and slew violators 84 to 0 at the slow corner; flow figures, not signed off"
47,RTL a62f020 (flow 4307a2a),"make signoff from an empty build folder: frozen flow to GDS and views",0.033,0.00,0.946,0.060,0,0,1554892,17_routed_repair.rst,"slew 1 pin, clock pin slew 303.61 ps at 3 pins, port skew met; insertion 2.710 ns, kit margin 11 paths short (0.307 ns), -0.100 ns with 10% more capacitance, 258 density bins; the flow's final report with both corners in one session read -0.145 ns where sign-off read +0.033 ns"
48,run 47,"full sign-off in make signoff, --record",0.033,0.00,0.946,0.060,0,0,1554892,17_routed_repair.rst,"SIGNOFF OPEN: 27 checks pass; open clocks (clock pin slew) and electrical (1 slew pin); IR 0.622%, power 110.9 mW, DRC 0, LVS clean"
49,run 47,"ECO in make signoff, stopped in its first routed repair",,,,,,,,17_routed_repair.rst,"repair_antennas received signal 11 (setDiodeLoc, dbInst::getBBox) after the stage's detailed route; the antenna rounds of the ECO's repair stages now run in a session of their own (commit b4a5297)"
50,run 47 (run 49's 7_1_eco),"ECO continued with the recipes' commands: diodes by flow/route_antennas.tcl, second routed repair round, fill, GDS, views",-0.028,-0.03,,0.082,0,,,17_routed_repair.rst,"flow figures, one corner a session: 1 endpoint (u_config_decoder.ctrl_write) at -0.028 ns; slew, capacitance and fanout violators 0; 10 antenna diodes placed by the script after the first round, none needed after the second; 1,211 replaced and 87 moved cells excepted"
51,run 50,"full sign-off of the ECO, --record",-0.028,-0.03,,0.082,0,0,,17_routed_repair.rst,"SIGNOFF OPEN: 28 checks pass (frozen placement, equivalence, electrical, DRC, LVS among them); open slack (1 endpoint, s_axis_tdata[31] to u_config_decoder.ctrl_write) and clocks (333.8 ps at 3 pins); IR 0.639%, power 112.4 mW; own checks: banned 0, rules, kit update and scan shift pass, insertion 2.834 ns, 68 spine density bins"
52,run 47's placement (flow 8e3d677),"trial: tree stage with clock loads moved across the SRAM rows, and global route, 4 threads",-0.16,-0.27,0.35,-0.05,0,,,18_clock_regroup.rst,"70 loads moved, 44 without a buffer that has room; clock nets whose guides span more than 300 um beyond their pins 20 to 7; flow estimate after global-route repair"
53,RTL a62f020 (flow 8e3d677),"make signoff from an empty build folder: frozen flow to GDS and views, two routed repair rounds",0.222,0.00,1.010,0.082,0,0,1552446,18_clock_regroup.rst,"sign-off figures; clock pin slew 86.15 ps, slew 0 pins; insertion 2.667 ns (check passes), kit margin 17 paths short (0.287 ns), -0.057 ns with 10% more capacitance, 259 density bins; the ECO branch stopped on a Makefile error (FINISH_INPUT inherited from the frozen make)"
54,run 53,"full sign-off in make signoff, --record",0.222,0.00,1.010,0.082,0,0,1552446,18_clock_regroup.rst,"SIGNOFF FAIL: the pending row for electrical had nothing left under it (slew, capacitance and fanout pass); else open only clocks, port-register skew 0.513 ns at u_config_decoder.ctrl_write against 0.5 ns; 27 checks pass, IR 0.603%, power 110.1 mW, DRC 0, LVS clean; own checks: scan shift, four-state, outline and insertion pass"
55,run 53 (flow 3aa5abe),"ECO by make signoff-eco in run 53's build folder: replacement, antenna sessions, two routed repair rounds, fill, GDS, views",0.172,0.00,,0.006,0,0,1557570,18_clock_regroup.rst,"flow figures, one corner a session; 1,211 replaced by 2,422 cells, 24 antenna diodes placed by flow/route_antennas.tcl; 1,211 replaced and 20 moved cells excepted; own checks: banned 0, rules, kit update and scan shift pass, insertion 2.781 ns, 67 spine density bins"
56,run 55,"full sign-off of the ECO, --record",0.172,0.00,,0.006,0,0,1557570,18_clock_regroup.rst,"SIGNOFF FAIL: 28 checks pass (slack, frozen placement, equivalence, DRC, LVS among them); failed electrical (capacitance 68.04 fF at bucket_ram0.u_macro/A_DOUT[9] against 64 fF, no pending row), open clocks (port-register skew 0.543 ns at u_config_decoder.ctrl_write); clock pin slew 89.82 ps, IR 0.614%, power 111.5 mW"
57,run 53's placement (tree stage of 94cae38 with copies on the straight line),"trial: tree stage with loads across a row hung on copies of their branch, and global route, 8 threads",0.01,0.00,,-0.10,0,,,19_clock_branches.rst,"24 loads on 21 copies, 20 with no buffer on their side above them; hold repair at global route found 1,540 endpoints under the margin; clock nets whose guides span more than 300 um beyond their pins 4; one copy in band N with its input across hist_bank0"
58,RTL a62f020 (flow 94cae38),"make signoff from an empty build folder: frozen flow to GDS and views, two routed repair rounds",0.195,0.00,1.069,0.080,0,0,1577793,19_clock_branches.rst,"sign-off figures (run 63); copies placed horizontal run first; global-route hold repair found 4,720 endpoints (worst -0.547 ns) and added 2.0% area; routed layout read +0.01 ns and +0.06 ns before repair; root wire clk_core_pin37592 2,385 um for 1,167 um; own checks: insertion 2.692 ns (mean 2.320 ns), port registers within 0.393 ns, kit margin 18 short (0.348 ns), -0.116 ns with 10% more capacitance, 282 density bins; scan shift, four-state, outline pass"
59,run 58,"full sign-off in make signoff, --record",0.195,0.00,1.069,0.080,0,0,1577793,19_clock_branches.rst,"SIGNOFF FAIL: every clocks item passes (port-register skew 0.393 ns, clock pin slew 87.58 ps), but the pending row sldc_enc:clocks:* had nothing under it; 28 checks pass, IR 0.632%, power 110.9 mW, DRC 0, LVS clean"
60,run 58 (flow 94cae38),"ECO in make signoff: replacement, antenna sessions, two routed repair rounds, fill, GDS, views",-0.207,-0.21,,0.077,0,,,19_clock_branches.rst,"flow figures, one corner a session: s_axis_tdata[18] to u_config_decoder.ctrl_write, behind a hold delay cell that the last hold repair put at the port (+0.099 ns before it); no SRAM output over 58 fF"
61,run 60,"ECO sign-off in make signoff, stopped after its slack check",-0.207,-0.21,,,,,,19_clock_branches.rst,"slack failed on the same path (-0.20677 ns, 1 of 24,431 endpoints); electrical, clocks, equivalence and frozen placement had passed; stopped in DRC"
62,run 53's placement (tree stage of f46d836),"trial: copies placed vertical run first; tree stage, global route and detailed route, 4 threads",0.00,0.00,,-0.01,0,,,19_clock_branches.rst,"global route: root wire straight, hold repair 920 endpoints (+0.100 ns, 0.6% area), +0.01 ns and +0.03 ns after repair, 4 clock nets over 300 um of guide detour; routed, before repair: insertion 2.597 ns at one sink (next 2.441 ns), mean 2.074 ns, port registers within 0.187 ns; stopped in the first routed repair round"
63,run 58 (checkout de559fd),"full sign-off again after the stale rows were removed, --record",0.195,0.00,1.069,0.080,0,0,1577793,19_clock_branches.rst,"SIGNOFF PASS sldc_enc: 29 passed; port-register skew 0.393 ns, clock pin slew 87.58 ps, worst SRAM output 50.97 fF, IR 0.632%, power 110.9 mW, DRC 0, LVS clean"
64,run 58 (flow 758d5c2),"ECO rebuilt from its first routed repair round in run 58's folder: make ECO=1 final final-report gds, exception list, make ECO=1 views",0.166,0.00,0.939,0.079,0,0,1582563,19_clock_branches.rst,"sign-off figures (run 65); hold repair keeps 0.3 ns of setup; -0.26 ns and +0.01 ns before the two rounds; 15 antenna diodes; 1,211 replaced and 41 moved cells excepted; own checks: rules, kit update, banned 0, scan shift pass, insertion 2.826 ns and 70 spine density bins fail"
65,run 64,"full sign-off of the ECO, --record",0.166,0.00,0.939,0.079,0,0,1582563,19_clock_branches.rst,"SIGNOFF PASS sldc_enc_eco: 30 passed; port-register skew 0.434 ns, clock pin slew 90.45 ps, worst SRAM output 55.8 fF, IR 0.648%, power 112.4 mW, frozen placement and equivalence pass, DRC 0, LVS clean"
66,run 53's placement (tree stage of dda4f1d),"trial: copy paths round a row's nearer end where both runs cross it; tree stage, global route and detailed route, 6 threads",-0.01,-0.01,,-0.06,0,,,20_clean_signoff.rst,"global route: hold repair found 1,090 endpoints and placed 13 cells within the 0.3 ns setup bar; routed, before repair: insertion 2.542 ns (run 62: 2.597 ns at one sink), mean 2.186 ns (2.074 ns), port registers within 0.261 ns; the copy link of channel 0's request clock runs in the gap beside hist_bank0 (guides x 813..1108 um); root wire clk_core_pin37592 1,976 um for 1,167 um"
67,run 66's placement,"probe: tree stage with -apply_ndr none, first global route only, 6 threads",,,,,,,,20_clean_signoff.rst,"clock nets with over 300 um of guide beyond their pins 184 (run 66: 187); the root wire's guides still leave the spine through band N; not adopted"
68,run 66's tree,"probe: clock nets on Metal3 to Metal5, first global route only, 6 threads",,,,,,,,20_clean_signoff.rst,"clock nets with over 300 um of guide beyond their pins 190; the root wire still detours; not adopted"
69,RTL a62f020 (flow dda4f1d),"make signoff from an empty build folder: frozen flow to GDS and views, two routed repair rounds, 8 threads",0.198,0.00,0.81,0.079,0,0,1549245,20_clean_signoff.rst,"sign-off figures (run 70), clk_fmt setup from the flow's final report; global route -0.01 ns and -0.06 ns (1,090 hold endpoints, 13 cells); routed +0.00 ns and -0.02 ns before repair; 1 SRAM output buffered; own checks: insertion 2.582 ns (mean 2.225 ns), kit margin 9 short (0.209 ns), -0.062 ns with 10% more capacitance, 250 density bins; scan shift, four-state, outline pass"
70,run 69,"full sign-off in make signoff, --record",0.198,0.00,,0.079,0,0,1549245,20_clean_signoff.rst,"SIGNOFF PASS sldc_enc: 29 passed; port-register skew 0.266 ns, clock pin slew 82.14 ps, worst SRAM output 50.39 fF, IR 0.636%, power 110.2 mW, DRC 0, LVS clean"
71,run 69 (flow dda4f1d),"ECO in make signoff: replacement, antenna sessions, two routed repair rounds on the updated kit, fill, GDS, views",0.126,0.00,,0.080,0,0,1554369,20_clean_signoff.rst,"sign-off figures (run 72); -0.12 ns and +0.12 ns before the two rounds; 1,211 replaced by 2,422 cells, 19 antenna diodes; 1,211 replaced and 19 moved cells excepted; own checks: rules, kit update, scan shift and insertion (2.694 ns) pass, 68 spine density bins fail; the banned-cell list was skipped by make -k after the density failure and run by hand (0 instances)"
72,run 71,"full sign-off of the ECO in make signoff, --record",0.126,0.00,,0.080,0,0,1554369,20_clean_signoff.rst,"SIGNOFF PASS sldc_enc_eco: 30 passed; port-register skew 0.292 ns, clock pin slew 85.41 ps, worst SRAM output 55.18 fF, IR 0.656%, power 111.6 mW, frozen placement and equivalence pass, DRC 0, LVS clean"
73,run 69 (checkout dda4f1d),"probe: signoff run --release of the frozen layout",0.198,0.00,,0.079,0,0,1549245,20_clean_signoff.rst,"SIGNOFF PASS sldc_enc: 30 passed (record included); the kit's extra rules are left out of a release over 10,000 cells, and run 70 ran them"
74,run 69 (commit aadf786),"signoff run --release of the frozen layout, release 1.0",0.198,0.00,,0.079,0,0,1549245,20_clean_signoff.rst,"SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults"
75,run 71 (commit aadf786),"signoff run --release of the ECO, release 1.0",0.126,0.00,,0.080,0,0,1554369,20_clean_signoff.rst,"SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults"
76,run 69's routes (flow 63d4a59),"routed repair with the margin corner, the kit-update margin and the delay-buffer bypass, two rounds, fill, GDS, views, 8 threads, in a copy of run 69's build folder",0.358,0.00,0.790,0.046,0,0,1549984,21_kit_margin.rst,"sign-off figures (run 78), clk_fmt setup from the capacitance check's extraction; delaybuf_32_clk_core bypassed; 71 and 10 cells resized, 75 and 31 hold buffers; own checks: kit margin 0 short, +0.213 ns with 10% more capacitance, insertion 2.514 ns, 251 density bins"
77,run 69's placement (tree stage with sg13g2_buf_4 and sg13g2_buf_8 as tree buffers),"trial: tree stage only, 6 threads",0.06,0.00,,0.05,,,1501008,21_kit_margin.rst,"flow estimate; clock cells 123,740 um2 against 144,755; density after the tree 198 bins over 70% (47 in the spine) against 217 (52); not adopted"
78,run 76,"full sign-off in make signoff, --record",0.358,0.00,,0.046,0,0,1549984,21_kit_margin.rst,"SIGNOFF PASS sldc_enc: 29 passed; port-register skew 0.252 ns, clock pin slew 82.23 ps, worst SRAM output 50.39 fF, IR 0.635%, power 110.2 mW, DRC 0, LVS clean; own checks: scan shift, four-state, insertion, kit margin, capacitance timing and outline pass, density fails"
79,run 76 (flow 63d4a59),"ECO in make signoff: replacement, antenna sessions, two routed repair rounds on the updated kit, fill, GDS, views",0.185,0.00,,0.081,0,0,1554230,21_kit_margin.rst,"sign-off figures (run 80); +0.200 ns and +0.185 ns before the two rounds; 17 antenna diodes; 1,211 replaced and 2 moved cells excepted; own checks: rules, kit update, banned 0, scan shift and insertion (2.632 ns) pass, 67 spine density bins fail"
80,run 79,"full sign-off of the ECO in make signoff, --record",0.185,0.00,,0.081,0,0,1554230,21_kit_margin.rst,"SIGNOFF PASS sldc_enc_eco: 30 passed; port-register skew 0.278 ns, clock pin slew 85.32 ps, worst SRAM output 55.18 fF, IR 0.657%, power 111.6 mW, frozen placement and equivalence pass, DRC 0, LVS clean"
81,run 76 (commit e963e64),"signoff run --release of the frozen layout",0.358,0.00,,0.046,0,0,1549984,21_kit_margin.rst,"SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults; not named a release, since the build reran from the routed repair in a copy of run 69's folder"
82,run 79 (commit e963e64),"signoff run --release of the ECO",0.185,0.00,,0.081,0,0,1554230,21_kit_margin.rst,"SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults; not named a release, as run 81"
83,full RTL depth 8 (57869 logic cells; commit 40db3f4),"make signoff from an empty build folder: every stage to GDS and views, 8 threads",0.485,0.00,0.924,0.045,0,0,1550167,24_empty_build.rst,"sign-off figures (run 84), clk_fmt setup from the capacitance check's extraction; delaybuf_32_clk_core bypassed; 16 and 217 density bins over after placement and tree, as run 69; own checks: kit margin 0 short, +0.194 ns with 10% more capacitance, insertion 2.509 ns, 254 density bins"
84,run 83,"full sign-off in make signoff, --record",0.485,0.00,,0.045,0,0,1550167,24_empty_build.rst,"SIGNOFF PASS sldc_enc: 29 passed; port-register skew 0.261 ns, clock pin slew 84.33 ps, worst SRAM output 50.38 fF, IR 0.638%, power 110.2 mW, DRC 0, LVS clean; own checks: scan shift, four-state, insertion, kit margin, capacitance timing and outline pass, density fails"
85,run 83 (commit 40db3f4),"ECO in make signoff: replacement, antenna sessions, two routed repair rounds on the updated kit, fill, GDS, views",0.175,0.00,,0.080,0,0,1554257,24_empty_build.rst,"sign-off figures (run 86); 1,211 replaced (272 XOR2, 939 XNOR2); 9 antenna diodes; own checks: rules, kit update, banned 0, scan shift and insertion (2.632 ns) pass, 67 spine density bins fail"
86,run 85,"full sign-off of the ECO in make signoff, --record",0.175,0.00,,0.080,0,0,1554257,24_empty_build.rst,"SIGNOFF PASS sldc_enc_eco: 30 passed; port-register skew 0.281 ns, clock pin slew 87.68 ps, worst SRAM output 56.68 fF, IR 0.662%, power 111.6 mW, frozen placement and equivalence pass, DRC 0, LVS clean"
87,run 83's placement (tree stage: leaf clusters on sg13g2_buf_8 and no dummy loads),"trial: tree stage only, 4 threads",0.04,0.00,,0.05,,,1494221,23_density_trials.rst,"flow estimate; clock cells 120,135 um2 against 147,567; density after the tree 191 bins over 70% (46 in the spine); insertion estimate 2.055 ns against 2.056; not adopted"
88,run 83's placement (as run 87 and every buffer that drives only sinks sized to sg13g2_buf_8),"trial: tree stage only, 4 threads",0.04,0.00,,0.05,,,1457519,23_density_trials.rst,"flow estimate; clock cells 83,208 um2; 148 bins over 70% (39 in the spine); insertion estimate 2.055 ns; same figures at 3 threads; not adopted"
89,run 83's placement (as run 87 and every buffer that drives only sinks sized to sg13g2_buf_4),"trial: tree stage only, 4 threads",0.07,0.00,,0.04,,,1436097,23_density_trials.rst,"flow estimate; clock cells 62,007 um2; 110 bins over 70% (27 in the spine); insertion estimate 2.155 ns; not adopted"
90,run 83's floorplan (global placement unpadded at target density 0.60; tree as run 87),"trial: placement and tree stage, 4 threads",0.04,0.00,,0.03,,,1497367,23_density_trials.rst,"flow estimate; 10 bins over after placement, 135 after the tree (28 in the spine); 64 tree delay buffers against 49; insertion estimate 2.291 ns; not routed; not adopted"
91,run 92's placement (tree as run 88),"trial: tree stage only, 3 threads",0.08,0.00,,0.05,,,1458070,23_density_trials.rst,"flow estimate; clock cells 83,036 um2; 81 bins over 70% (13 in the spine); 60 tree delay buffers; insertion estimate 2.196 ns; not routed; not adopted"
92,run 83's floorplan (unpadded placement with overflow target 0.05; tree as run 89 and buffers that drive only sg13g2_buf_4 leaves sized to sg13g2_buf_8),"trial: placement and tree stage, 4 threads",0.04,0.00,,0.04,,,1427914,23_density_trials.rst,"flow estimate; 8 bins over after placement; clock cells 53,648 um2; 43 bins over 70% (6 in the spine), the fewest; insertion estimate 2.204 ns; not routed; not adopted"
93,run 92's placement (tree as run 89 and 164 buffers of small gated branches removed),"trial: tree stage only, 4 threads",0.04,0.00,,0.04,,,1436273,23_density_trials.rst,"flow estimate; clock cells 61,762 um2; 47 bins over 70% (6 in the spine); insertion estimate 2.230 ns, latest sink on the register tree; not routed; not adopted"
94,run 83 (commit 40db3f4 with this build's records),"signoff run --release of the frozen layout",0.485,0.00,,0.045,0,0,1550167,24_empty_build.rst,"SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults"
95,run 85 (commit 40db3f4 with this build's records),"signoff run --release of the ECO",0.175,0.00,,0.080,0,0,1554257,24_empty_build.rst,"SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults; an earlier attempt before the ECO's --record run failed only its record check (excepted_endpoints 4188 against 4184)"
96,full RTL depth 8 (57869 logic cells; commit 2ddd776),"make signoff from an empty build folder: every stage to GDS and views, 8 threads",0.446,0.00,0.735,0.045,0,0,1568280,25_macro_antennas.rst,"sign-off figures (run 97), clk_fmt setup from the capacitance check's extraction; 2,960 diodes at SRAM pins (2,872 at global route, 88 in the routed repair rounds); delaybuf_32_clk_core bypassed; own checks: GDS antennas no gate at or over 200, kit margin 0 of 37,191 short, +0.188 ns with 10% more capacitance, insertion 2.513 ns, 267 density bins"
97,run 96,"full sign-off in make signoff, --record",0.446,0.00,,0.045,0,0,1568280,25_macro_antennas.rst,"SIGNOFF PASS sldc_enc: 29 passed; port-register skew 0.239 ns, clock pin slew 87.64 ps, worst SRAM output 48.34 fF, IR 0.638%, power 110.2 mW, DRC 0, LVS clean; own checks: scan shift, four-state, insertion, kit margin, capacitance timing, outline and GDS antennas pass, density fails"
98,run 96 (commit 2ddd776),"ECO in make signoff: replacement, antenna sessions, two routed repair rounds on the updated kit, fill, GDS, views",-0.108,-0.11,,0.081,0,0,1573083,25_macro_antennas.rst,"sign-off figures (run 99); 1,211 replaced (272 XOR2, 939 XNOR2); frozen SRAM diodes kept, 73 more in the repair rounds; own checks: rules, kit update, banned 0, scan shift, insertion 2.594 ns and GDS antennas (no gate at or over 200) pass, 65 spine density bins fail"
99,run 98,"full sign-off of the ECO in make signoff, --record",-0.108,-0.11,,0.081,0,0,1573083,25_macro_antennas.rst,"SIGNOFF FAIL sldc_enc_eco: 29 passed, slack failed at 1 of 24,431 endpoints (g_channel[3].u_bucket_manager.req_local[5], -0.108 ns); port-register skew 0.281 ns, clock pin slew 90.89 ps, worst SRAM output 52.8 fF, IR 0.655%, power 111.7 mW, frozen placement and equivalence pass, DRC 0, LVS clean"
100,"run 96's final layout without its 2,960 SRAM diodes","make check-gds-antennas-fault: stricter antenna deck on the GDS, 4 threads",,,,,,,,25_macro_antennas.rst,"check fails as it must: 34 gates at or over 200 (17 history bank inputs), 24 over 220, worst 407 on Metal4 at hist_bank1"
101,run 98,"signoff run --only slack of the ECO with its pending row",-0.108,-0.11,,0.081,,,,25_macro_antennas.rst,"SIGNOFF PARTIAL: slack OPEN, the failing item matched by the row sldc_enc_eco:slack:setup/func/slow_1p08V_125C"
102,"run 98's first ECO repair round (7_2_repair, commit a8481e2)","second routed repair round of the ECO with placement estimates under the SPEF, then a closing round, scratch folder, 6 threads",0.196,0.00,,0.080,,,,26_closing_rounds.rst,"second round read req_local[5] at -0.330 ns on the estimate (-0.013 ns without), sized 3 cells; its routes extracted at +0.196 ns setup, +0.080 ns hold, no slew or capacitance pin; the closing round stopped (invalid command name ells_before) after its script was edited while it ran"
103,run 96 (commit a8481e2),"make signoff from the routed layout: frozen first routed repair round",,,,,,,,26_closing_rounds.rst,"stopped: EST-0104 inconsistent parasitics state at global_route -start_incremental, the estimate having come before the scan_mode diodes were removed"
104,run 96 (commit 8fff995),"make signoff from the routed layout: frozen first routed repair round",,,,,,,,26_closing_rounds.rst,"stopped: STA-0100 unsupported object type Port in drive_slow_nets, a port net being over the slew fraction on the estimates"
105,run 96 (commit cef02ab),"make signoff from the routed layout: frozen first routed repair round",,,,,,,,26_closing_rounds.rst,"stopped by hand in the first round, to keep nets over the fanout limit only through antenna diodes out of repair_design"
106,run 96 (commit 1ef6be8),"make signoff from the routed layout: frozen repair rounds",0.372,0.00,,0.049,,,,26_closing_rounds.rst,"stopped by hand in the second round, to read the margin corner for setup only; the first round extracted at +0.372 ns setup, +0.049 ns hold, 11 slew pins at slow, margin corner +0.097 ns with 16 slew pins"
107,run 96 (commit 3670f5d),"make signoff from the routed layout: frozen repair rounds, closing round, fill, GDS, views, 8 threads",0.426,0.00,0.735,0.049,0,0,1567972,26_closing_rounds.rst,"sign-off figures (run 108), clk_fmt setup from the capacitance check's extraction; rounds changed 271 and 11 cells, the closing round found every target met and left 5_4_repair unchanged; 2,960 SRAM diodes; own checks: insertion 2.503 ns, kit margin 0 of 37,112 short, +0.165 ns with 10% more capacitance, GDS antennas no gate at or over 200, scan shift, four-state and outline pass, 267 density bins"
108,run 107,"full sign-off in make signoff, --record",0.426,0.00,,0.049,0,0,1567972,26_closing_rounds.rst,"SIGNOFF PASS sldc_enc: 29 passed; port-register skew 0.241 ns, clock pin slew 87.64 ps, worst SRAM output 48.34 fF, IR 0.638% (7.65 mV), power 110.2 mW, DRC 0, LVS clean"
109,run 107 (commit 3670f5d),"ECO in make signoff: replacement, antenna sessions, two routed repair rounds and a closing round on the updated kit, fill, GDS, views",0.185,0.00,,0.077,0,0,1572606,26_closing_rounds.rst,"sign-off figures (run 111); replacement routes +0.122 ns, first round 9 port hold cells made buffers and 99 buffers inserted, second round 1 cell sized (+0.149 ns), closing round +0.185 ns and unchanged; 1,211 replaced; own checks: rules, kit update, banned 0, scan shift, insertion 2.597 ns and GDS antennas (no gate at or over 200) pass, 65 spine density bins fail"
110,run 109,"full sign-off of the ECO in make signoff, --record",0.185,0.00,,0.077,,,,26_closing_rounds.rst,"stopped in DRC: slack failed only on the pending row sldc_enc_eco:slack:setup/func/slow_1p08V_125C (nothing fails under it), every other check finished passed; the row was removed"
111,run 109,"full sign-off of the ECO, --record, by hand after the pending row's removal",0.185,0.00,,0.077,0,0,1572606,26_closing_rounds.rst,"SIGNOFF PASS sldc_enc_eco: 30 passed; port-register skew 0.271 ns, clock pin slew 90.91 ps, worst SRAM output 52.8 fF, IR 0.654% (7.84 mV), power 111.7 mW, frozen placement and equivalence pass, DRC 0, LVS clean"
