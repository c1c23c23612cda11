# sldc_enc

sldc_enc is a four-channel SLDC (ECMA-321, Streaming Lossless Data Compression Algorithm)
compression encoder for a tape library controller, in IHP SG13G2 at 133 MHz. Host data arrives
on one 64-bit AXI4-Stream, is steered by TDEST into four channel pipelines that share four
history banks and two comparator arrays, and leaves on four 32-bit AXI4-Streams in the
100 MHz formatter clock domain. The block is one flat level with eight two-port 256x32 SRAM
macros, full scan and clock gating.

![Routed layout](runs/final_layout.png)

The picture shows the routed layout of run 22 (`make image-final`): four macro rows (bucket
tables at the north and south edges, history banks around the central spine), the channel
bands between them, Metal2 to Metal4 signal routes and the Metal5 and TopMetal1 grid.

## Status

The design is **not signed off**. The RTL is frozen at commit 6a72816, and the outline is
fixed at a die of 2,275.68 x 1,523.34 um (3.467 mm2), the 1.5:1 rectangle that gives 52%
start utilization with the frozen netlist. Later RTL changes need a reason from a report, a
review or a failing test.

The flow runs from RTL to GDS under make. The first full sign-off run on the routed
database (run 23, database of run 22, flow of commit 4084c4a) ended SIGNOFF FAIL, because the
open-items list still held rows for checks that then passed. Those rows are removed, and every
miss now stands in `signoff/pending` with its figure and cause. `runs/08_first_signoff.rst`
gives the diagnosis by violation class. Bench, coverage, mutants, gate simulation,
equivalence, crossings, placement, grid, routing, antennas, power, IR drop, DRC and LVS pass.
Setup at the slow corner, hold at the fast corner, the electrical limits, clock slew, the
rtl check, the clk_core insertion delay and the kit-update margin are missed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Aggregate throughput, four channels, incompressible | at least 1,500 bytes per 1,000 cycles | 2,101 | bench `+test=workload`, run 23 |
| Single channel, records of 64 bytes or more | at least 1,000 bytes per 1,000 cycles | 1,000 on each channel | bench `+test=single`, run 23 |
| Setup, func, slow corner | at least 0 | -1.938 ns, 369 endpoints, -117.9 ns in all (missed) | run 23 |
| Setup, func, typical and fast corners | at least 0 | +1.439 ns, +2.515 ns | run 23 |
| Hold, func and shift, fast corner | at least 0 | -0.076 ns, 119 endpoints (missed) | run 23 |
| Hold, func and shift, slow and typical corners | at least 0 | +0.032 ns, +0.046 ns | run 23 |
| Setup, shift, slow corner | at least 0 | +27.692 ns | run 23 |
| Output hold, fast corner | at least 0 | -0.010 ns on s_axis_space[3] (missed) | run 23 |
| Slew, capacitance, fanout | Liberty and SDC limits | 946, 51 and 62 pins over at the slow corner (missed) | run 23 |
| Insertion delay, slow corner, late with OCV | at most 2.7 ns | clk_core 2.770 ns to its latest sink (missed), clk_fmt 0.862 ns; mean register arrival 2.23 ns and 0.79 ns | `make check-insertion`, run 22; mean from run 23 |
| Clock pin slew, typical corner | at most 150 ps | 536.78 ps at 25 of 11,915 pins | run 23 |
| Static IR drop | at most 3% per rail | 0.17% (2.08 mV), fed over the whole TopMetal1 pin straps | run 23 |
| Power, workload at 133 MHz, typical corner | | 114.5 mW | run 23 |
| Cell count, depth 8 | about 31,000 (plan) | 58,110 logic cells, 11,915 flops at synthesis | run 14, commit 6a72816 |
| Utilization | 52% at start | 51.95% at start, 68.92% routed | `make check-outline`, run 22 |
| Outline | 1.5:1 rectangle | 2,275.68 x 1,523.34 um, aspect 1.494 | `make check-outline`, run 22 |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | run 23 |
| LVS | clean | clean | run 23 |
| Kit-update margin | 0.15 ns per banned cell plus 5% of the Metal2 to Metal5 wire delay | 197 of 36,771 paths short, 23 of them through banned cells | `make check-kit-margin`, run 22 |

The cell count is well above the plan's estimate at every accepted depth (50,589 at depth 4,
56,838 at depth 12, see `runs/04_lookahead_depth.rst`). The design was not padded or cut, and
the count stays inside the size check's bound. The design is flat, so there is no flat timing
across a hierarchy to add.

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
and scan target check. From an empty build folder on 8 threads it took 26 minutes at commit
e92dab4, 23 of them in placement, which is over the 20 minutes that CI aims at. `make signoff` builds every stage to GDS and the views, runs the full
sign-off and then `make own-checks`. The stages save a database each and rerun only when the
content of their inputs changes.

| Target | What it builds or checks |
|---|---|
| `make place`, `cts`, `route`, `final`, `gds` | Database of each stage under `build/flow/` |
| `make views` | GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and SDC |
| `make own-checks` | Scan shift through every chain, four-state simulation, insertion delay, kit-update margin, timing with 10% more Metal2 to Metal5 capacitance, outline and pin sides |
| `make own-checks-fault` | Each of those checks on a bad input, where it must fail |

## Open items

- Timing is not closed on the routed database: setup, hold and the electrical limits miss by
  the figures above, most of them on the long wires from the channel bands to the hub
  registers in the spine and on the history banks' read data. Details by class are in
  `runs/08_first_signoff.rst`.
- The clk_core insertion delay misses 2.7 ns by 70 ps on the routed database. The tree is
  TritonCTS's binary H-tree from the die centre with a buffer at each clock pin, not the
  plan's trunk along the spine, and 62 clock-gate branches have a root buffer with 16 loads,
  over the kit's fanout limit of 8.
- The rtl check finds six registers whose next state differs from the RTL (the comparator
  arrays' `result_len`) and leaves 4,156 unmatched. The final netlist equals the synthesized
  one (equiv passes) and every bench run passes on both netlists, so the difference lies
  between the RTL as the check reads it and synthesis. It is not diagnosed yet.
- The kit-update ECO and its sign-off configuration are not written.
- Mutants 15, 20 and 96 survive and cannot change any output: the hash bit that permutes
  every bucket address alike, a sum bit that the compare never reads, and a term under a
  condition that no reachable state meets.
- An empty last beat that carries a reset request, or follows a configuration write, takes a
  slot of its own (stated in the specification). Two configuration writes with no data byte
  between them cost a channel about three cycles. Both are inside the throughput targets.
- The IR-drop figure feeds each supply over the whole length of its TopMetal1 pin straps,
  the command's default. The specification places the feed points at both ends of every
  strap, which is not configured yet (`power.sources`), so the figure is optimistic.
- The ECMA-321 text of the Pad rule could not be read; the specification states the block's
  own choice (zero bits to the next 32-bit boundary after End of Record, File Mark and Flush).
