# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for ASAP7.
Eight hardened tiles of 64 PEs, each with a clock-gated register file of 32
rows of 64 bits, a compressor tree and a 24-bit accumulator, sit in two rows
around a band that holds the sequencer, nine 256x64 SRAMs, the feeders, the
final adder, two 128-bit streams and an AHB-Lite slave. It computes exact
dot products of one- to eight-bit two's-complement operands and is built to
close at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C, with full scan and clock
gating.

![placed tile](runs/pa_tile_placed.png)

The design is **not signed off**. It is at the trial-netlist stage: RTL,
model and bench pass, and both levels are taken through global placement.
Routing, GDS and the full sign-off run are not done yet.

## Targets and results

The table gives each target against the latest measurement, with the run
that made it (runs/README.md lists the runs). Figures marked *estimate*
rest on the typical-only SRAM model or on an abstract.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV | 937.5 ps | see runs/ | placement only |
| Throughput, INT8 dot product of 64 terms per tile | at most 80 cycles | 72 cycles | `signoff --only bench`, run `test=workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Mutants caught | 26 of 30, 14 of 20 control | pass at both levels | `signoff --only mutants` |
| Tile cells after synthesis | 48,000 | see runs/ | flow synthesis |
| Top cells after synthesis | 30,000 | see runs/ | flow synthesis |
| Tile utilization after routing | 52% | not routed yet | |
| SLVT share, each level | at most 25% | see runs/ | |
| Static IR drop, tile / top | 0.5% / 2.5% | not run yet | |
| Setup and hold at SS and FF, both modes | no negative slack | not run yet | |
| DRC and LVS | clean | not run yet | |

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

which runs the model's tests, `signoff run --only lock,design,bench` and
`--only mutants` at both levels, the tile's flow through global placement
with its own checks (unconstrained endpoints, unmatched constraints, macro
legality, supplies, floorplan and scan targets), and `signoff run --early`
on the placed tile and on the top's synthesized netlist.

`make signoff` is planned to rebuild every level to GDS and run the whole
sign-off; it is not run yet.
