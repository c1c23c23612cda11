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

The picture shows the routed layout of run 30 (`make image-final`): four macro rows (bucket
tables at the north and south edges, history banks around the central spine), the channel
bands between them, the signal routes and the Metal5 and TopMetal1 grid.

## Status

Neither form is signed off. The sign-off runs end with items open, each listed in
`signoff/pending` with its figure and cause, and the release bars are not met, so there is no
release 1.0. The RTL was frozen at commit 6a72816 and changed after that only where the rtl
check of run 23 gave the reason (`doc/design_review.rst`); the outline is fixed at a die of
2,275.68 x 1,523.34 um (3.467 mm2).

The frozen design's figures come from run 30 (layout, flow of commit 39cfc1f, RTL of commit
30a1921) and its sign-off run 31; the ECO's from run 32 on that layout and its sign-off run 33
(flow of commit d3ff46c). Both sign-off runs end SIGNOFF OPEN: every miss is in
`signoff/pending`. Bench, coverage, mutants, gate simulation, equivalence, crossings,
placement, grid, routing, antennas, power, IR drop, hold, DRC and LVS pass on the frozen
design. Setup at the slow corner, slew on 53 pins, clock pin slew and port-register skew, the
rtl check (96 registers of one unit), the clk_core insertion delay, the kit-update margin and
the local density are missed. The ECO leaves no banned cell, is proved equal to the frozen
netlist, keeps the frozen pins, outline and placement outside the cells it replaced or moved,
and passes DRC, LVS, IR drop and scan shift; it misses setup, hold, slew, the clock checks,
the rtl check, insertion and density.

| Target | Specification | Frozen design (runs 30, 31) | ECO (runs 32, 33) |
|---|---|---|---|
| Aggregate throughput, four channels, incompressible | at least 1,500 bytes per 1,000 cycles | 2,101 | 2,101 |
| Single channel, records of 64 bytes or more | at least 1,000 bytes per 1,000 cycles | 1,000 | 1,000 |
| Setup, func, slow corner | at least 0 | -0.356 ns, 121 endpoints (missed) | -1.018 ns, 59 endpoints (missed) |
| Hold, func and shift, fast and typical corners | at least 0 | met | -0.100 ns, 20 endpoints at the fast corner, -0.008 ns at the typical (missed) |
| Output hold and port budgets | met | met | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 53 pins over 1 ns at the slow corner (missed); capacitance and fanout met | 43 pins over 1 ns at the slow corner (missed) |
| Clock pin slew, typical corner | at most 150 ps | 576.08 ps at 21 pins (missed) | 649.91 ps at 21 pins (missed) |
| Port-register skew | within 0.5 ns of the mean | 0.618 ns at 4 of 181 registers (missed) | 0.702 ns at 4 of 181 registers (missed) |
| Insertion delay, slow corner, late with OCV | at most 2.7 ns | clk_core 3.371 ns (missed), clk_fmt 0.875 ns | clk_core 3.094 ns (missed), clk_fmt 0.893 ns |
| Static IR drop, fed at both ends of every TopMetal1 strap | at most 3% per rail | 0.635% (7.62 mV) | 0.651% (7.81 mV) |
| Power, workload at 133 MHz, typical corner | | 110.4 mW | 112.3 mW |
| rtl check against the RTL | pass | 96 registers of scheme_select (missed) | the frozen design's 96 registers (missed) |
| Equivalence | final netlist equal to the synthesized one (frozen) or the frozen one (ECO) | met | met, against the frozen netlist |
| Banned cells (XOR2, XNOR2, MUX4) | none in the ECO | 1,181 | 0 |
| Kit-update margin | 0.15 ns per banned cell plus 5% of the Metal2 to Metal5 wire delay | 133 of 37,521 paths short (missed) | not applicable |
| Local density, spine and around banned cells | under 70% | 327 bins of 50 um over (missed) | 87 spine bins over (missed) |
| Cell count, depth 8 | about 31,000 (plan) | 58,442 logic cells at synthesis (11,915 flops), 58,110 for the RTL as first frozen | |
| Utilization | 52% at start | 51.97% at start, 68.65% routed | not measured |
| Outline | 1.5:1 rectangle | 2,275.68 x 1,523.34 um, aspect 1.494 | same (frozen) |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | 0 markers, main and extra rules (density not checked) |
| LVS | clean | clean | clean |
| Scan shift through all eight chains | every flop | passes, 11,911 flops | passes |
| Four-state simulation, no unknown control output after reset | none | passes on the RTL and the synthesized netlist | not run |

The frozen design's timing figures are sign-off's; the flow's own final report reads the same
numbers on the same database (`runs/14_closure.rst`). The cell count is well above the plan's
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
and scan target check. From a clean clone with an empty build folder it passed in 725 seconds
(12 minutes) at commit 39cfc1f, beside other runs on the same machine. `make signoff` builds
every stage of the frozen design to GDS and views, signs it off with its own checks, then
builds the ECO from the frozen layout (`make eco`) with its views, signs it off with
`signoff/sldc_enc_eco.toml` and runs the ECO's own checks. The stages save a database each
and rerun only when the content of their inputs changes.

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

- Setup misses by 0.356 ns at the slow corner on the frozen design. The routed repair met it on
  its own estimate; the routes it made and the antenna diodes added after it brought the miss
  back on other paths, and a second repair round was not run.
- The clk_core insertion delay is 3.371 ns on the frozen design, from a clock gate that drives
  two root buffers over a long wire. The ECO's repair buffers such gates; the frozen flow does
  not. The plan's trunk along the spine is not built; the tree is the builder's H-tree.
- Clock pin slew at the typical corner and port-register skew miss on a few spread branch
  buffers. Splitting them in the routed repair was tried and undone (`runs/11_clock_tree.rst`).
- The rtl check leaves 96 registers of `scheme_select`, all through clock-gated flops whose D
  bits are constant; the RTL fix is found and not applied.
- The kit-update margin, the local density under 70% and the global-route stage's port budgets
  (counted from clock arrivals on unannotated wires) are open; the routed repair reads the
  budgets as sign-off does.
- Release 1.0 is not cut: `make signoff` from an empty build folder was not run in full on one
  commit, and the release bars would fail on the open items.
- Mutants 15, 21 and 96 survive and cannot change any output: the hash bit that permutes
  every bucket address alike, a sum bit that the compare never reads, and a term under a
  condition that no reachable state meets.
- An empty last beat that carries a reset request, or follows a configuration write, takes a
  slot of its own (stated in the specification). Two configuration writes with no data byte
  between them cost a channel about three cycles. Both are inside the throughput targets.
- The ECMA-321 text of the Pad rule could not be read; the specification states the block's
  own choice (zero bits to the next 32-bit boundary after End of Record, File Mark and Flush).
