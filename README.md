# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for ASAP7.
Eight hardened tiles of 64 PEs, each with a clock-gated register file of 32
rows of 64 bits, a compressor tree and a 24-bit accumulator, sit in two rows
around a band that holds the sequencer, nine 256x64 SRAMs, the feeders, the
final adder, two 128-bit streams and an AHB-Lite slave. It computes exact
dot products of one- to eight-bit two's-complement operands and is built to
close at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C, with full scan and clock
gating.

![placed top level, run top-place-2](runs/murrelet_pa_placed.png)

The design is **not signed off**. It is at the trial-netlist stage. The
RTL, the reference model and the bench pass, with coverage and mutants, at
both levels. Both levels are taken through placement, the tile within its
timing target and the top not yet, and the tile through its clock tree and
global route. Detailed routing, GDS and the whole
sign-off run have not been done, so the targets of timing after routing,
power, IR drop, DRC and LVS are not measured yet.

## Targets and results

The table gives each target against the latest measurement, with the run
that made it (`runs/README.md` lists the runs, all from commit a85697e's
flow settings unless noted). Figures of the top rest on a provisional tile
abstract and on the typical-only SRAM model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, INT8 dot product of 64 terms per tile | at most 80 cycles | 72 cycles | `signoff --only bench`, run `test=workload` |
| Bench runs on RTL | all pass | 12 of 12 at both levels | `signoff --only bench` |
| Coverage, lines and branches | 90% | 100% and 99.4% (top) | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (top) | `signoff --only mutants` |
| Core clock, placed tile at SS, 5% OCV | 937.5 ps, WNS within about -47 ps | WNS +0.6 ps | tile-place-1 |
| Core clock, tile after clock tree and global route | no negative slack | WNS -58.5 ps, hold -11.9 ps | tile-grt-1 |
| Core clock, placed top at SS | WNS within about -47 ps | WNS -242.9 ps on the tile's own views, ideal top clocks (estimate) | top-place-2 |
| Tile port budget, clock pin to `sh_*_out` | at most 450 ps | 472 ps after the tree | tile-grt-1 |
| Tile cells after synthesis | 48,000 | 25,000 | tile-place-1 |
| Top cells after synthesis | 30,000 | 14,133 | top-place-1 |
| Tile utilization | 52% after routing | 43.2% placed, 47.3% at global route | tile-grt-1 |
| SLVT share | at most 25% of cells | tile 1.0% | tile-grt-1 |
| Channels between tiles | at most 10 um | 9.94 to 9.98 um | top-place-1 |
| Static IR drop, tile / top | 0.5% / 2.5% | not run | |
| Setup and hold at SS and FF, both modes, routed | no negative slack | not run | |
| DRC and LVS | clean | not run | |

## Open items

* The tile's clock insertion is 248 to 271 ps, against the 150 ps that its
  port budgets assume, so `sh_*_out` misses its 450 ps budget and `sh_*_in`
  misses setup and hold into columns 0 and 63 (doc/plan.rst, section 12.2).
* Scan adds about 1,800 hold buffers in the tile.
* The placed top misses by 242.9 ps on the tile's own views: the
  functional mode still times `scan_en` and the scan hops between tiles,
  and paths into the tiles carry the tiles' 219 ps insertion against ideal
  top clocks (runs/top_place_2.rst).
* The top's clock tree stage stops in hold repair (RSZ-0060), and its
  placement check in the shift mode counts endpoints behind clock gates as
  unconstrained (runs/top_place_1.rst).
* No detailed route, GDS, sign-off run or flat timing has been done.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), design review record |
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `lib/` wrappers for clock gates, synchronizers and the SRAM |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases and the model's own tests |
| `constraints/` | SDC of each level, for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan, power grid and scan scripts of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7
platform of OpenROAD-flow-scripts supplies the cells and `fakeram_256x64`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Testing

The checks of every landing are

    make ci

which runs the model's tests (pytest), a four-state Icarus simulation in
which no control output may be unknown after reset (`scripts/xcheck`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile's flow through global placement with its own checks (unconstrained
endpoints, unmatched constraints, macro legality, supplies, SLVT share,
floorplan and scan targets), views of the placed tile, synthesis of the top,
and `signoff run --early` on the placed tile and on the top's synthesized
netlist. It took 36 to 38 minutes on this 15-core machine from a clean copy.

`make signoff` is meant to rebuild every level to GDS and run the whole
sign-off; it has not been run yet.
