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

The picture shows the routed layout of run 34 (`make image-final`): four macro rows (bucket
tables at the north and south edges, history banks around the central spine), the channel
bands between them, the signal routes and the Metal5 and TopMetal1 grid.

## Status

Release 1.0 is commit eea09f8. From a clean clone with an empty build folder, `make signoff`
at that commit built the frozen design (run 34) and its ECO (run 36) to GDS and views and ran
both sign-off configurations. Those first sign-off runs (35 and 37) ended SIGNOFF FAIL only
because the list of open items still held rows for checks that now pass (setup and the rtl
check, the ECO's hold) and the figures were not yet recorded; the same databases were then
signed off again with the corrected list and `--record` (runs 40 and 41). Neither form is
signed off: both end SIGNOFF OPEN with every miss in `signoff/pending`, and `signoff run
--release` was not run, since its bars admit no open item. The RTL was frozen at commit 6a72816
and changed after that only where an rtl check gave the reason (`doc/design_review.rst`); the
outline is fixed at a die of 2,275.68 x 1,523.34 um (3.467 mm2).

The frozen design meets setup and hold at every corner and mode, the rtl check, equivalence,
crossings, IR drop, power, DRC and LVS, with bench, coverage and mutants passing. It misses
slew on 71 pins, the clock pin slew and one port register's skew, the insertion delay, the
kit-update margin on 8 paths and the local density. The ECO leaves no banned cell, is proved
equal to the frozen netlist, keeps the frozen pins, outline and placement outside the cells it
replaced or moved, meets hold and passes DRC, LVS and IR drop; it misses setup by 0.484 ns,
slew, the clock checks, insertion and density.

| Target | Specification | Frozen design (runs 34, 40) | ECO (runs 36, 41) |
|---|---|---|---|
| Aggregate throughput, four channels, incompressible | at least 1,500 bytes per 1,000 cycles | 2,101 | 2,101 |
| Single channel, records of 64 bytes or more | at least 1,000 bytes per 1,000 cycles | 1,000 | 1,000 |
| Setup, func, slow corner | at least 0 | +0.088 ns | -0.484 ns, 105 endpoints (missed) |
| Hold, func and shift, every corner | at least 0 | +0.017 ns at the fast corner | +0.072 ns at the fast corner |
| Output hold and port budgets | met | met | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 71 pins over 1 ns at the slow corner (missed); capacitance and fanout met | 84 pins over 1 ns at the slow corner (missed) |
| Clock pin slew, typical corner | at most 150 ps | 467.43 ps at 25 pins (missed) | 511.52 ps at 26 pins (missed) |
| Port-register skew | within 0.5 ns of the mean | 0.657 ns at 1 of 180 registers (missed) | 0.719 ns at 1 of 180 registers (missed) |
| Insertion delay, slow corner, late with OCV | at most 2.7 ns (2.55 ns planned for the frozen design) | clk_core 2.910 ns (missed), clk_fmt 0.854 ns | clk_core 3.056 ns (missed), clk_fmt 0.874 ns |
| Static IR drop, fed at both ends of every TopMetal1 strap | at most 3% per rail | 0.599% (7.19 mV) | 0.613% (7.36 mV) |
| Power, workload at 133 MHz, typical corner | | 111.3 mW | 112.8 mW |
| rtl check against the RTL | pass | met | met |
| Equivalence | final netlist equal to the synthesized one (frozen) or the frozen one (ECO) | met | met, against the frozen netlist |
| Banned cells (XOR2, XNOR2, MUX4) | none in the ECO | 1,211 | 0 |
| Kit-update margin | 0.15 ns per banned cell plus 5% of the Metal2 to Metal5 wire delay | 8 of 36,891 paths short, worst 0.319 ns (missed) | not applicable |
| Setup with Metal2 to Metal5 capacitance times 1.1 | at least 0 | -0.200 ns (missed) | the ECO's own setup above |
| Local density, spine and around banned cells | under 70% | 261 bins of 50 um over (missed) | 74 spine bins over (missed) |
| Cell count, depth 8 | about 31,000 (plan) | 57,869 logic cells at synthesis (11,911 flops) | |
| Utilization | 52% at start | 51.81% at start, 68.24% routed | 68.37% routed |
| Outline | 1.5:1 rectangle | 2,275.68 x 1,523.34 um, aspect 1.494 | same (frozen) |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | 0 markers, main and extra rules (density not checked) |
| LVS | clean | clean | clean |
| Scan shift through all eight chains | every flop | passes, 11,911 flops | passes |
| Four-state simulation, no unknown control output after reset | none | passes on the RTL and the synthesized netlist | not run |

The timing figures are sign-off's. Runs 34 to 41 are described in `runs/16_release.rst`, the
closure work before them in `runs/09_wire_model.rst` to `runs/15_eco.rst`. The cell count is
well above the plan's estimate at every accepted depth (50,589 at depth 4, 56,838 at depth 12,
see `runs/04_lookahead_depth.rst`). The design was not padded or cut, and the count stays
inside the size check's bound.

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
and scan target check. From a clean clone with an empty build folder it passed in 725 seconds
(12 minutes) at commit 39cfc1f, beside other runs on the same machine. `make signoff` builds
every stage of the frozen design to GDS and views, then runs two branches side by side: the
frozen design's sign-off with `--record` and its own checks, and the ECO on the frozen layout
(`make eco`) with its views, its sign-off (`signoff/sldc_enc_eco.toml`, `--record`) and its own
checks. From an empty build folder it reached the frozen GDS in 66 minutes and the ECO's in
another 40 on 8 threads; each sign-off run takes about an hour, most of it DRC. The stages save
a database each and rerun only when the content of their inputs changes. Commit the updated
`runs/signoff.csv` and `signoff/sldc_enc_eco.toml` (its frozen-placement exceptions, written by
`scripts/eco_except.py`) after such a run.

| Target | What it builds or checks |
|---|---|
| `make place`, `cts`, `route`, `repair`, `final`, `gds` | Database of each stage under `build/flow/` |
| `make final-report` | Setup and hold of each mode and corner, one session each, on sign-off's extraction |
| `make views` | GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist and an SDC per mode |
| `make kit-update`, `make check-kit-update` | The updated kit's views under `build/kit_update/`, and their check against the kit |
| `make eco` | The ECO under `build/eco/`: banned cells replaced and their nets routed, routed repair on the updated kit, fill, reports, GDS |
| `make ECO=1 views`, `make ECO=1 eco-checks` | The ECO's views, and its own checks: rules, kit update, no banned cell, insertion, scan shift, density |
| `make own-checks` | Scan shift through every chain, four-state simulation, insertion delay, kit-update margin, timing with 10% more Metal2 to Metal5 capacitance, outline and pin sides, local density |
| `make own-checks-fault` | Each of those checks on a bad input, where it must fail |

## Open items

Each item below stands in `signoff/pending` with its figure. The attempts on each are in
`runs/`.

- Slew on the frozen layout: 57 of the 71 pins are on `scan_mode`, whose net case analysis
  kept from port buffering and repair, so antenna repair hung 49 diodes on it (1.70 ns). A
  flow that frees `scan_mode` for that repair and keeps 30% of slew margin in the routed repair
  (commit d6da407) was run from an empty build folder (run 39): 60 pins stayed over, and setup
  missed by 0.419 ns on 12 endpoints, so the change was taken back and the flow is that of
  release 1.0. A second routed repair round did not help either (run 38).
- The clk_core insertion delay is 2.910 ns: the latest sinks sit on the register tree behind
  the four delay buffers that balance it against the gated branches. The plan's trunk along the
  spine is not built; the tree is the builder's H-tree.
- Clock pin slew at the typical corner misses on a few gated branches, and one port register,
  the end of scan chain 3, is clocked 0.657 ns from the mean over a long leaf wire. Splitting
  spread leaves after routing was tried and undone (`runs/11_clock_tree.rst`).
- The kit-update margin (8 paths through banned cells) and setup with 10% more capacitance
  (-0.200 ns) are not kept, and the ECO misses setup by 0.484 ns (two ECO runs, 32 and 36; fewer
  than three attempts on this item). The local density stays over 70% in 261 bins.
- The Liberty views are written from the block SDC with `set_driving_cell` on every port;
  OpenROAD's timing model is known to count the clock port's driver into the arcs (about
  25 ps). This was not measured on these views.
- Mutants 15, 21 and 96 survive and cannot change any output: the hash bit that permutes
  every bucket address alike, a sum bit that the compare never reads, and a term under a
  condition that no reachable state meets.
- An empty last beat that carries a reset request, or follows a configuration write, takes a
  slot of its own (stated in the specification). Two configuration writes with no data byte
  between them cost a channel about three cycles. Both are inside the throughput targets.
- The ECMA-321 text of the Pad rule could not be read; the specification states the block's
  own choice (zero bits to the next 32-bit boundary after End of Record, File Mark and Flush).
