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

The picture shows the frozen routed layout of run 53 (`make image-final`): four macro rows (bucket
tables at the north and south edges, history banks around the central spine), the channel
bands between them, the signal routes and the Metal5 and TopMetal1 grid.

## Status

Neither form is signed off. Release 1.0 is commit eea09f8 (runs 34 to 41 in
`runs/16_release.rst`). Since then the routed repair strings repeaters on `scan_mode` and gives
slow nets strong drivers, the tree stage moves tree buffers to the side of an SRAM row where
their pins are (`runs/17_routed_repair.rst`) and then moves each clock load that still lies
across a row to a buffer on its own side, the frozen layout gets a second routed repair round
as the ECO has, and the ECO places its own antenna diodes after every routing stage
(`runs/18_clock_regroup.rst`).

`make signoff` from an empty build folder at commit 8e3d677 built the frozen design (run 53).
Its sign-off (run 54) recorded SIGNOFF FAIL only because the open-item row for electrical
had nothing left under it (slew, capacitance and fanout now pass); with that row removed, one
check stays open: the port-register skew of `u_config_decoder.ctrl_write`, 0.513 ns against
0.5 ns at the slow corner. The ECO branch of that run stopped on a Makefile error and then on
OpenROAD crashes in antenna repair; each was fixed (commits bf5efc5, c7017df, 3aa5abe), and
`make signoff-eco` in the same build folder at commit 3aa5abe built the ECO of run 53 (run 55).
Its sign-off (run 56) ends SIGNOFF FAIL on one SRAM output pin over its capacitance limit, with
the same port-register skew open. The frozen figures below come from commit 8e3d677 and the
ECO's from commit 3aa5abe; the frozen flow is the same at both. `signoff run --release` was
not run, since its bars admit no open item. The RTL was frozen at commit 6a72816 and changed
after that only where an rtl check gave the reason (`doc/design_review.rst`); the outline is
fixed at a die of 2,275.68 x 1,523.34 um (3.467 mm2).

The frozen design meets setup and hold at every corner and mode, slew, capacitance, fanout,
clock pin slew, the rtl check, equivalence, crossings, IR drop, power, DRC and LVS, with bench,
coverage and mutants passing, and its own scan shift, four-state, outline and insertion-delay
checks pass. It misses the port-register skew at one register, the kit-update margin on 17
paths, setup with 10% more capacitance, the 2.55 ns of insertion planned for the kit update,
and the local density. The ECO leaves no banned cell, is proved equal to the frozen netlist,
keeps the frozen pins, outline and placement outside the cells it replaced or moved, and meets
setup, hold, slew, fanout, clock pin slew, IR drop, DRC and LVS; it misses the capacitance limit
at one SRAM output pin (68.04 fF against 64 fF), the port-register skew at the same register
(0.543 ns), insertion (2.781 ns) and the spine density.

| Target | Specification | Frozen design (runs 53, 54) | ECO (runs 55, 56) |
|---|---|---|---|
| Aggregate throughput, four channels, incompressible | at least 1,500 bytes per 1,000 cycles | 2,101 | 2,101 |
| Single channel, records of 64 bytes or more | at least 1,000 bytes per 1,000 cycles | 1,000 | 1,000 |
| Setup, func, slow corner | at least 0 | +0.222 ns | +0.172 ns |
| Hold, func and shift, every corner | at least 0 | +0.082 ns at the fast corner | +0.006 ns at the fast corner |
| Output hold and port budgets | met | met | met |
| Slew, capacitance, fanout | Liberty and SDC limits | met | capacitance 68.04 fF at 1 SRAM output pin against 64 fF (missed); slew and fanout met |
| Clock pin slew, typical corner | at most 150 ps | 86.15 ps | 89.82 ps |
| Port-register skew | within 0.5 ns of the mean | 0.513 ns at 1 of 180 registers, slow corner (missed) | 0.543 ns at the same register (missed) |
| Insertion delay, slow corner, late with OCV | at most 2.7 ns (2.55 ns planned for the frozen design) | clk_core 2.667 ns (2.55 ns missed), clk_fmt 0.856 ns | clk_core 2.781 ns (missed), clk_fmt 0.874 ns |
| Static IR drop, fed at both ends of every TopMetal1 strap | at most 3% per rail | 0.603% (7.23 mV) | 0.614% (7.37 mV) |
| Power, workload at 133 MHz, typical corner | | 110.1 mW | 111.5 mW |
| rtl check against the RTL | pass | met | met |
| Equivalence | final netlist equal to the synthesized one (frozen) or the frozen one (ECO) | met | met, against run 53's netlist |
| Banned cells (XOR2, XNOR2, MUX4) | none in the ECO | 1,211 | 0 |
| Kit-update margin | 0.15 ns per banned cell plus 5% of the Metal2 to Metal5 wire delay | 17 of 36,748 paths short, worst 0.287 ns (missed) | not applicable |
| Setup with Metal2 to Metal5 capacitance times 1.1 | at least 0 | -0.057 ns (missed) | the ECO's own setup above |
| Local density, spine and around banned cells | under 70% | 259 bins of 50 um over (missed) | 67 spine bins over (missed) |
| Cell count, depth 8 | about 31,000 (plan) | 57,869 logic cells at synthesis (11,911 flops) | |
| Utilization | 52% at start | 51.81% at start, 68.13% routed | 68.28% routed |
| Outline | 1.5:1 rectangle | 2,275.68 x 1,523.34 um, aspect 1.494 | same (frozen) |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | 0 markers, main and extra rules (density not checked) |
| LVS | clean | clean | clean |
| Scan shift through all eight chains | every flop | passes, 11,911 flops | passes |
| Four-state simulation, no unknown control output after reset | none | passes on the RTL and the synthesized netlist | not run |

The timing figures are sign-off's; insertion, kit margin, raised capacitance and density are the
project's own checks. Runs 52 to 56 are described in `runs/18_clock_regroup.rst`, runs 47 to 51
and the trials before them (42 to 46) in `runs/17_routed_repair.rst`, runs 34 to 41 in `runs/16_release.rst`, the closure work before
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
and scan target check. From a clean clone with an empty build folder it passed in 777 seconds
(13 minutes) at commit 3c107ef. `make signoff` builds
every stage of the frozen design to GDS and views, then runs two branches side by side: the
frozen design's sign-off with `--record` and its own checks, and the ECO on the frozen layout
(`make eco`) with its views, its sign-off (`signoff/sldc_enc_eco.toml`, `--record`) and its own
checks. From an empty build folder it reached the frozen GDS in 66 minutes (run 34) to 97 minutes
(run 53, with two routed repair rounds, beside a CI run and a trial) on 8 threads, and the ECO,
with its antenna sessions and two repair rounds, 73 minutes more (run 55); each sign-off run takes about an hour, most of it DRC. The stages save
a database each and rerun only when the content of their inputs changes. Commit the updated
`runs/signoff.csv` and `signoff/sldc_enc_eco.toml` (its frozen-placement exceptions, written by
`scripts/eco_except.py`) after such a run.

| Target | What it builds or checks |
|---|---|
| `make place`, `cts`, `route`, `repair`, `final`, `gds` | Database of each stage under `build/flow/` |
| `make final-report` | Setup and hold of each mode and corner, one session each, on sign-off's extraction |
| `make views` | GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist and an SDC per mode |
| `make kit-update`, `make check-kit-update` | The updated kit's views under `build/kit_update/`, and their check against the kit |
| `make eco` | The ECO under `build/eco/`: banned cells replaced and their nets routed, two routed repair rounds on the updated kit, fill, reports, GDS |
| `make ECO=1 views`, `make ECO=1 eco-checks` | The ECO's views, and its own checks: rules, kit update, no banned cell, insertion, scan shift, density |
| `make own-checks` | Scan shift through every chain, four-state simulation, insertion delay, kit-update margin, timing with 10% more Metal2 to Metal5 capacitance, outline and pin sides, local density |
| `make own-checks-fault` | Each of those checks on a bad input, where it must fail |

## Open items

Each item below stands in `signoff/pending` with its figure. The attempts on each are in
`runs/`.

- Clock trees across the SRAM rows: the tree builder's H-tree puts branch buffers against the
  rows, and a tree net with pins on both sides of a row is routed round the row's end. Moving
  such buffers to the side where their pins are (run 47), and then each load that still lies
  across a row to a buffer on its own side (run 53), took the clock pin slew from 25 pins to
  none, the routed clock nets with more than 300 um of detour from 50 to 20, and clk_core's
  insertion from 2.910 ns to 2.667 ns, within 2.7 ns but over the 2.55 ns planned for the kit
  update. Loads whose side has no buffer with room keep their detour: the port register
  `u_config_decoder.ctrl_write` is clocked 0.513 ns after the port registers' mean, 13 ps over
  the skew bar. The plan's trunk along the spine, with taps into each band through the
  crossings, is not built.
- The kit-update margin (17 paths through banned cells, worst 0.287 ns short) and setup with
  10% more capacitance (-0.057 ns) are not kept, and the local density stays over 70% in 259
  bins. More setup margin in the routed repair did not change the final slack (run 43).
- ECO capacitance: `bucket_ram0`'s `A_DOUT[9]` drives 219 um of wire to its capture flop,
  62.09 fF on the frozen layout (64 fF allowed) and 68.04 fF with the kit update's capacitance.
  The plan keeps every SRAM read-data capture flop at its pin; the placement does not, and the
  ECO's `repair_design` left the pin as it was. ECO setup, missed by 0.028 ns on run 47's ECO,
  now passes (+0.172 ns). Its hold slack is +0.006 ns at the fast corner
  (`g_array[0].u_compare_array.read_operand[3]`), though the repair rounds work to a hold margin
  of 0.08 ns: the last round's reroute and the fill took the rest, with no round after them.
- `repair_antennas` stops with signal 11 in `setDiodeLoc` on the ECO's routes, in the
  replacement stage too; the ECO places its own diodes instead (`flow/route_antennas.tcl`). The
  frozen stages still use `repair_antennas`.
- The flow's final report with both corners loaded in one session can differ from sign-off on
  input-port paths (-0.145 ns against +0.033 ns in run 47); `make final-report`, one corner a
  session, is the one to compare.
- Mutants 15, 21 and 96 survive and cannot change any output: the hash bit that permutes
  every bucket address alike, a sum bit that the compare never reads, and a term under a
  condition that no reachable state meets.
- An empty last beat that carries a reset request, or follows a configuration write, takes a
  slot of its own (stated in the specification). Two configuration writes with no data byte
  between them cost a channel about three cycles. Both are inside the throughput targets.
- The ECMA-321 text of the Pad rule could not be read; the specification states the block's
  own choice (zero bits to the next 32-bit boundary after End of Record, File Mark and Flush).
