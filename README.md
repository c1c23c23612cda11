# sldc_enc

sldc_enc is a four-channel SLDC (ECMA-321, Streaming Lossless Data Compression Algorithm)
compression encoder for a tape library controller, in IHP SG13G2 at 133 MHz. Host data arrives
on one 64-bit AXI4-Stream, is steered by TDEST into four channel pipelines that share four
history banks and two comparator arrays, and leaves on four 32-bit AXI4-Streams in the
100 MHz formatter clock domain. The block is one flat level with eight two-port 256x32 SRAM
macros, full scan and clock gating. It comes in two forms: the frozen design on the released
kit, and its ECO on the kit update that bans the XOR2, XNOR2 and MUX4 cells and raises Metal2
to Metal5 capacitance by 10%.

![Routed layout](runs/final_layout.png)

The picture shows the frozen routed layout of run 107 (`scripts/layout_image.py`, as `make
image-final` runs it): four macro rows (bucket tables at the north and south edges, history
banks around the central spine), the channel bands between them, the signal routes and the
Metal5 and TopMetal1 grid.

## Status

The figures below come from commit 3670f5d, built by `make signoff` (runs 107 to 111). The
build folder held run 96's stages of commit 2ddd776, whose inputs up to detailed routing are
unchanged, so the build reran every stage from the routed repair on
(`runs/26_closing_rounds.rst`). It gave SIGNOFF PASS with 29 checks for the frozen design (run
108) and SIGNOFF PASS with 30 checks for its ECO (run 111). The ECO's setup, which missed by
0.108 ns in run 99, is +0.185 ns. The project's own checks of both layouts pass except local
density, which stands in `signoff/pending` with its figures, so the design is not signed off.
The plan's density target is missed after the attempts recorded in `runs/21_kit_margin.rst` and
`runs/23_density_trials.rst`. Antenna ratios at the SRAM pins are judged by the project's own
`make check-gds-antennas`, since the sign-off command's antenna check cannot see the wire and
gates inside a macro; that item stands in `signoff/pending` as a limit of the command
(`runs/25_macro_antennas.rst`).

Release 1.1 is commit 7081f09 (runs 83 to 95), and release 1.0 is commit aadf786. The layout
of release 1.1 breaks the antenna rule at four SRAM address inputs once the macros' own wire
and gates are counted (cumulative ratios of 230 to 260 against 200, measured on a clean build
of commit 0de58bd, whose flow inputs are those of 7081f09), which sign-off does not show.
Release 1.0 has no SRAM diodes either and was not measured. Commit 2ddd776 and later are not
named a release, since no `signoff run --release` was run on them. The RTL was
frozen at commit 6a72816 and changed after that only where an rtl check gave the reason
(`doc/design_review.rst`). The outline is fixed at a die of 2,275.68 x 1,523.34 um
(3.467 mm2).

The frozen design meets every sign-off check: setup and hold at every corner and mode, port
budgets and port-register skew, slew, capacitance and fanout, clock pin slew, the rtl check,
equivalence, crossings, IR drop, power, DRC and LVS, with bench, coverage and mutants passing.
Its own scan shift, four-state, outline, insertion-delay, kit-update margin, raised capacitance
and GDS antenna checks pass, and it misses the local density. The ECO leaves no banned cell, is
proved equal to the frozen netlist, keeps the frozen pins, outline and placement outside the
cells it replaced, and meets every sign-off check, insertion (2.597 ns against 2.7 ns) and the
GDS antenna check. It misses the spine density, which follows the frozen layout.

| Target | Specification | Frozen design (runs 107, 108) | ECO (runs 109, 111) |
|---|---|---|---|
| Aggregate throughput, four channels, incompressible | at least 1,500 bytes per 1,000 cycles | 2,101 | 2,101 |
| Single channel, records of 64 bytes or more whose flags ride | at least 1,000 bytes per 1,000 cycles | 1,000 | 1,000 |
| Setup, func, slow corner | at least 0 | +0.426 ns | +0.185 ns |
| Hold, func and shift, every corner | at least 0 | +0.049 ns at the fast corner | +0.077 ns at the fast corner |
| Output hold and port budgets | met | met | met |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst SRAM output 48.34 fF of 64 fF) | met (worst SRAM output 52.8 fF) |
| Clock pin slew, typical corner | at most 150 ps | 87.64 ps | 90.91 ps |
| Port-register skew | within 0.5 ns of the mean | 0.241 ns, slow corner | 0.271 ns, slow corner |
| Insertion delay, slow corner, late with OCV | at most 2.7 ns (2.55 ns planned for the frozen design) | clk_core 2.503 ns, clk_fmt 0.847 ns | clk_core 2.597 ns, clk_fmt 0.869 ns |
| Static IR drop, fed at both ends of every TopMetal1 strap | at most 3% per rail | 0.638% (7.65 mV) | 0.654% (7.84 mV) |
| Power, workload at 133 MHz, typical corner | | 110.2 mW | 111.7 mW |
| rtl check against the RTL | pass | met | met |
| Equivalence | final netlist equal to the synthesized one (frozen) or the frozen one (ECO) | met | met, against run 107's netlist |
| Banned cells (XOR2, XNOR2, MUX4) | none in the ECO | 1,211 | 0 |
| Kit-update margin | 0.15 ns per banned cell plus 5% of the Metal2 to Metal5 wire delay | met, 0 of 37,112 paths short | not applicable |
| Setup with Metal2 to Metal5 capacitance times 1.1 | at least 0 | +0.165 ns (hold +0.049 ns) | the ECO's own setup above |
| Antenna ratio in the GDS, SRAM wire and gates included | below 200, cumulative metal area over gate area | no gate at or over 200 | no gate at or over 200 |
| Local density, spine and around banned cells | under 70% | 267 bins of 50 um over (missed) | 65 spine bins over (missed) |
| Cell count, depth 8 | about 31,000 (plan) | 57,869 logic cells at synthesis (11,911 flops) | |
| Utilization | 52% at start | 51.81% at start, 68.59% routed | 68.72% routed |
| Outline | 1.5:1 rectangle | 2,275.68 x 1,523.34 um, aspect 1.494 | same (frozen) |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | 0 markers, main and extra rules (density not checked) |
| LVS | clean | clean | clean |
| Scan shift through all eight chains | every flop | passes, 11,911 flops | passes |
| Four-state simulation, no unknown control output after reset | none | passes on the RTL and the synthesized netlist | not run |

The timing figures are sign-off's; insertion, kit margin, raised capacitance, GDS antennas and
density are the project's own checks. Runs 102 to 111 are described in
`runs/26_closing_rounds.rst`, runs 96 to 101 in `runs/25_macro_antennas.rst`, runs 83 to 86
and 94 to 95 in `runs/24_empty_build.rst`,
the density trials 87 to 93 in `runs/23_density_trials.rst`, runs 76 to 82 in
`runs/21_kit_margin.rst`, runs 66 to 75 in `runs/20_clean_signoff.rst`, runs 57 to 65
in `runs/19_clock_branches.rst`, runs 52 to 56
in `runs/18_clock_regroup.rst`, runs 47 to 51 and the trials before them (42 to 46) in
`runs/17_routed_repair.rst`, runs 34 to 41 in `runs/16_release.rst`, the closure work before
them in `runs/09_wire_model.rst` to `runs/15_eco.rst`. The cell count is well above the plan's
estimate at every accepted depth (50,589 at depth 4, 56,838 at depth 12, see
`runs/04_lookahead_depth.rst`). The design was not padded or cut, and the count stays inside
the size check's bound.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sldc_enc` |
| `tb/` | Self-checking top-level testbench (Verilator), ten runs; scan shift and four-state benches |
| `tests/gen_cases.py`, `tests/cases/` | Case generator and the generated inputs and expected outputs |
| `model/` | Bit-exact reference model and SLDC decoder (Python) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `Makefile` | Yosys and OpenROAD stages from synthesis to GDS and views, OpenDB scripts for floorplan, pins and scan |
| `scripts/` | The project's own checks, test runner and picture scripts |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, a record of each run that decided something, sign-off figures |

## Tools

The project needs the `signoff` command (version 1.6d was used), which is the project's
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`, with the
OpenROAD flow scripts' IHP platform data in `$FLOW_HOME`.

## Build and test

```
bash .ci/run
```

This runs `make test`: the sign-off command's lock, design, bench, coverage and mutant checks,
the flow through placement, `signoff run --early` on the placed database, and the floorplan
and scan target check. From a clean clone with an empty build folder and an empty home folder
it passed in 949 seconds (16 minutes) at commit 1ef6be8 and in 1,027 seconds at commit 1b8a907,
beside other runs. `make signoff` builds
every stage of the frozen design to GDS and views, then runs two branches side by side: the
frozen design's sign-off with `--record` and its own checks, and the ECO on the frozen layout
(`make eco`) with its views, its sign-off (`signoff/sldc_enc_eco.toml`, `--record`) and its own
checks. From an empty build folder it reached the frozen GDS and views in 99 minutes on 8
threads (run 69, with two routed repair rounds), the ECO with its views 74 minutes later
(run 71), and the whole target ended after 233 minutes (about 300 in run 96, with the GDS
antenna checks and other runs beside it). From the routed layout on, with the closing rounds,
the frozen views took 71 minutes and the ECO's 76 more (runs 107 and 109). Each sign-off run
takes about an hour,
most of it DRC, and a `--release` run, which leaves out the kit's extra DRC rules, about
20 minutes. The stages save
a database each and rerun only when the content of their inputs changes. Commit the updated
`runs/signoff.csv` and `signoff/sldc_enc_eco.toml` (its frozen-placement exceptions, written by
`scripts/eco_except.py`) after such a run.

| Target | What it builds or checks |
|---|---|
| `make place`, `cts`, `route`, `repair`, `final`, `gds` | Database of each stage under `build/flow/` |
| `make final-report` | Setup and hold of each mode and corner, one session each, on sign-off's extraction |
| `make views` | GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist and an SDC per mode |
| `make kit-update`, `make check-kit-update` | The updated kit's views under `build/kit_update/`, and their check against the kit |
| `make eco` | The ECO under `build/eco/`: banned cells replaced and their nets routed, two routed repair rounds and the closing rounds on the updated kit, fill, reports, GDS |
| `make ECO=1 views`, `make ECO=1 eco-checks` | The ECO's views, and its own checks: rules, kit update, no banned cell, insertion, scan shift, density, GDS antenna ratios |
| `make own-checks` | Scan shift through every chain, four-state simulation, insertion delay, kit-update margin, timing with 10% more Metal2 to Metal5 capacitance, outline and pin sides, local density, GDS antenna ratios |
| `make check-gds-antennas` | Antenna ratios of the final GDS with the SRAMs' own wire and gates, by a stricter copy of the PDK's antenna deck (about 25 minutes on 4 threads; `ECO=1` for the ECO) |
| `make own-checks-fault` | Each of those checks on a bad input, where it must fail |

## Open items

The first two items stand in `signoff/pending` with their figures, and the others are known
limits of the flow, the bench and the specification. The attempts on each are in `runs/`.

- Local density: 267 bins of 50 um are over 70% on the frozen layout, 63 of them in the spine,
  and 65 spine bins on the ECO (runs 107 and 109). Placement leaves 16 bins over, and the clock tree stage
  adds the rest: every tree buffer is a `sg13g2_buf_16`, also above a few flops, and flops fill
  about half of the densest bins. Smaller tree buffers and an unpadded global placement were
  tried at the tree stage (runs 77 and 87 to 93): the best left 43 bins over but delayed the
  clock by about 0.15 ns, which the insertion budget does not allow, and `sg13g2_buf_8` at the
  leaves alone (run 88) left 148 with no later clock. None was routed or adopted.
- Antennas at the SRAM pins: the sign-off command's antenna check runs `check_antennas`, which
  reads only the SRAM abstract and so holds none of the macro's own wire and gates, and the PDK's
  antenna deck lets any diffusion on a net protect every layer. Neither can judge the nets that
  cross an SRAM edge, so this item stays open as a limit of the command, and `make
  check-gds-antennas` stands in: a stricter copy of the PDK's deck on the GDS, in which a diode or
  driver protects a layer only where that layer or a lower one joins it. It passes on both
  layouts with no gate at or over 200 (runs 107 and 109), and fails with 34 gates at or over it
  (worst 407) on run 96's frozen layout without its SRAM diodes (run 100). Every SRAM input and every
  gate that an SRAM output drives has an `sg13g2_antennanp` within 50 um, except 36 or 37
  `hist_bank0` pins whose diodes the legalizer puts up to 67 um away; each repair round gives
  those pins one more diode.
- Clock trees across the SRAM rows: the tree builder's H-tree puts branch buffers against the
  rows, and a tree net with pins on both sides of a row is routed round the row's end. Moving
  such buffers to the side where their pins are (run 47), each load that still lies across a
  row to a buffer on its own side (run 53), the loads left over onto copies of their branch
  (run 58), and those copies' path round a row's nearer end where both of its runs would cross
  the row (run 66) took the clock pin slew from 25 pins to none and the port-register skew from
  0.513 ns to 0.266 ns. The global router still takes the root wire to the gated tree round
  band N (1,976 um for 1,167 um), with or without the tree's non-default rule and with Metal3
  open to clocks (runs 67 and 68). The routed repair bypasses the tree builder's delay buffers
  above sinks later than 2.55 ns (runs 76, 83 and 96: one, above channel 0's bucket capture
  registers; none in run 107). clk_core's insertion is 2.503 ns on the frozen layout and
  2.597 ns on the ECO (runs 107 and 109).
  The plan's trunk along the spine, with taps into each band through the crossings, is not
  built.
- The frozen layout's hold slack at the fast corner fell from +0.079 ns to +0.046 ns with the
  margin repair (run 78) and is +0.049 ns in run 108; the routed repair's hold margin of 0.08 ns
  is lost in part to the routes of its own rounds.
- The global-route stage's repair_design still counts antenna diodes as loads. On run 96's
  clock tree database one net is over the fanout limit only through an SRAM diode, and the
  stage buffers it; the routed rounds leave such nets alone (`runs/26_closing_rounds.rst`).
- The routed repair's hold repair keeps 0.3 ns of setup (run 64), since the ECO of run 58 put a
  delay cell on a host input ahead of a setup-critical load. SRAM outputs over 58 fF get a
  buffer at the pin; runs 69, 76 and 83 buffered one (`bucket_ram0` `A_DOUT[9]`), run 96
  one (`bucket_ram0` `A_DOUT[1]`), and run 107 two (`A_DOUT[1]` of `bucket_ram0` and
  `bucket_ram1`).
- `repair_antennas` stops with signal 11 in `setDiodeLoc` on the ECO's routes, in the
  replacement stage too; the ECO places its own diodes for the pins that `check_antennas`
  reports (`flow/route_antennas.tcl`). The frozen stages still use `repair_antennas` for those
  pins. The diodes at the SRAM pins come from `flow/macro_diodes.tcl` in both.
- The flow's final report with both corners loaded in one session can differ from sign-off on
  input-port paths (-0.145 ns against +0.033 ns in run 47); `make final-report`, one corner a
  session, is the one to compare.
- Mutants 15, 21 and 96 survive and cannot change any output: the hash bit that permutes
  every bucket address alike, a sum bit that the compare never reads, and a term under a
  condition that no reachable state meets.
- A record ending with no data position of its own (an empty record, an empty last beat with
  a reset request or after a configuration write, two configuration writes with no data byte
  between them) costs a lone channel 2 or 3 cycles, as the specification's Slots rule states
  (`runs/22_slot_costs.rst`), and lies outside the single-channel throughput target.
- The ECMA-321 text of the Pad rule could not be read; the specification states the block's
  own choice (zero bits to the next 32-bit boundary after End of Record, File Mark and Flush).
