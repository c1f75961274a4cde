# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for ASAP7.
Eight hardened tiles of 64 PEs, each with a clock-gated register file of 32
rows of 64 bits, a compressor tree and a 24-bit accumulator, sit in two rows
around a band that holds the sequencer, nine 256x64 SRAMs, the feeders, the
final adder, two 128-bit streams and an AHB-Lite slave. It computes exact
dot products of one- to eight-bit two's-complement operands and is built to
close at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C, with full scan and clock
gating.

![routed top level, run release-7](runs/murrelet_pa_routed.png)

## Release 1.0

Release 1.0 of murrelet-pa is the tag `release-1.0`. Its figures come from run release-4:
one `make signoff` from a clean clone on the outline frozen in the
specification (doc/plan.rst, section 11.1; tile die 86.238 x 86.40 um, top
die 386.952 x 257.968 um), followed by `make views` (runs/release_1.rst).
The design, constraints and flow are those of commit b1ca209; the release
commit 9a58bfa differs from it only in `signoff/pending` and a script that
writes run excerpts, and the top's sign-off and every later check of the
run ran at 9a58bfa. The commits up to the tag `release-1.0` add the
run's records and documents and renew the pending rows and the top's
record of figures from the run's build; they change no design, constraint
or flow file. Changes after the tag are listed under Since release 1.0.

* **pa_tile is signed off**: `SIGNOFF PASS` with 28 checks passed, and
  every own check of the tile passed (routed utilization 52.12%, scan shift
  through 8 of 8 chains, `scan_in` loads, clock report).
* **murrelet_pa is not signed off**: its sign-off run in release-4 ended
  `SIGNOFF FAIL` with 27 checks passed, among them DRC, LVS, IR drop, hold
  in both modes, port-register skew, bench, gate-level runs and mutants.
  It failed on setup (one SRAM write-data pin and eight `st_data`
  outputs) and on the clock-pin slew of one register; its record of
  figures was still the first outline's. Three pending rows (hold in both
  modes, port skew) had nothing left under them and failed as stale; they
  are removed, the record is written again from this run, and each miss
  stood in `signoff/pending` at the tag (Open items below); on the same
  build, slack and clocks then read OPEN and the record PASS. The project's own
  checks of the top passed except flat timing. The top's figures rest on
  the typical-only SRAM model, so they are estimates.
* `make signoff` took 4 h 47 min from the clean clone to its last check,
  within the 5 h goal.

The RTL is frozen (plan 11.1), with the later changes listed there.

## Targets and results

**Both levels are signed off in run release-7** (runs/release_4.rst): one
`make signoff` from a clean clone at commit a3e32d5 gave `SIGNOFF PASS`
for pa_tile (28 checks passed) and for murrelet_pa (30 checks passed), and
every own check of the run passed, flat timing included. The top's figures
rest on the typical-only SRAM model, so they are estimates.

Each figure is from release-7 and was signed off with `signoff run`,
unless the row names an own check; release 1.0's figures are in
runs/release_1.rst. `runs/release_7_pa_tile.txt` and
`runs/release_7_murrelet_pa.txt` are excerpts of the two sign-off
reports, and `runs/README.md` lists every run. The tile's figures equal
release-4's.

| Target | Limit | Measured in release-7 |
|---|---|---|
| Throughput, INT8 dot product of 64 terms per tile | at most 80 cycles | 72 cycles (bench run `test=workload`) |
| Bench runs on RTL and on both netlists | all pass | RTL: 15 of 15 (tile), 16 of 16 (top); gate-level 24 of 24 at each level |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 100% and 99.4% |
| Mutants caught | 85% and 70% | tile 100% and 100%; top 100% and 100% |
| Core clock at SS, 5% OCV, tile | no negative slack | setup +15.0 ps, hold +4.8 ps (func FF) and +2.8 ps (shift FF) |
| Core clock at SS, 5% OCV, top | no negative slack | setup +9.18 ps; hold +7.81 ps (func FF) and +5.81 ps (shift FF) (estimate) |
| Tile cells after synthesis | 48,000 | 25,000 |
| Tile utilization after routing | 52% | 52.12% (own check) |
| Die area (outline goal) | tile 7,414 to 7,460 um2; top 99,322 to 99,920 um2 | tile 7,451 um2; top 99,821 um2 |
| SLVT share | at most 25% of cells | tile 0.87%, top 8.84% (own check) |
| Channels between tiles | at most 10 um | 9.906 to 9.954 um (own check) |
| Static IR drop, tile and top | 0.5% and 2.5% | tile 0.397%; top 1.62% (VDD; VSS 1.50%) (estimate) |
| Power at TT, workload | - | tile 4.33 mW; top 96.5 mW, of which 88.9 mW in the tiles and SRAMs (estimate) |
| DRC and LVS | clean | tile clean; top clean |
| Scan shift through every chain | all chains | 8 of 8 (tile), 16 of 16 (top) (own check) |
| Clock-pin slew at TT | at most 60 ps | tile 32.1 ps; top 26.9 ps |
| Skew between tiles' clock pins at FF | at most 30 ps (plan 12.2) | 26.47 ps (own check) |
| Port-register skew | at most 5% of the period | tile 13.5 ps; top 42.0 ps at SS (limit 46.9 ps) |
| Data slew | at most 320 ps; 50 ps at tile data inputs but `scan_in` (the tile's views) | tile met; top met, worst tile input 48.67 ps |
| Flat timing across the hierarchy | no negative slack | func SS setup +9.18 ps; hold +4.77 ps (func FF) and +2.77 ps (shift FF); every link between tiles passes (own check) |
| `make signoff` run time | 5 h | 5 h 25 min (missed; release-6: 4 h 53 min) |

## Open items

`signoff/pending` is empty: nothing of release-7 failed.

* The run took 5 h 25 min against the goal of 5 h. Its tile and its top
  up to detailed routing gave the same figures as release-6, which took
  4 h 53 min; the top's detailed route (58 against 48 min) and the ECO
  stage's whole reroute (60 against 46 min) took longer.
* The tile's view gives each output one clock-to-output delay, the
  latest, so the top's sign-off reads hold from a tile output about
  10 ps better than flat timing; the ECO stage's 25 ps margin at such
  endpoints covers it, and flat timing is the check of it.
* Thin margins that passed: port-register skew 42.0 ps against 46.9 at
  `u_st_stream.read_copy[9]`; the tiles' clock pins 26.47 ps apart at FF
  against 30; the worst tile data input's slew 48.67 ps against 50; flat
  shift hold at FF +2.77 ps.
* Router work in the tile: AO221x1 is 2% of the tile's cells and lies
  under 26% of the router's second-pass violations (runs/closure_1.rst).

## Since release 1.0

Run release-7 (runs/release_4.rst) is the latest whole `make signoff`
from a clean clone, at commit a3e32d5, in 5 h 25 min, and signed off both
levels; `make views` and `make views-check-bad` ran in the same clone
(runs/views_4.txt). Release-6 (runs/release_3.rst) and release-5
(runs/release_2.rst) came before it. Together they hold these changes:

* The top's ECO stage judges its own routed result: after the whole top is
  routed again and extracted, `flow/murrelet_pa/vt_swap.tcl` moves the
  cells of paths within 5 ps of setup from RVT to LVT, then from LVT to
  SLVT, with no change to any wire (release-6: -0.31 to +5.35 ps, 3 swaps).
* The tree script's far-register step looks at the nets of every buffer
  on the tree and counts only register clock pins, and since release-6
  brings each such buffer within 24 ps, half the port-skew limit, of its
  clock's mean arrival at placement: release-5's `read_copy[9]`, 63.2 ps
  early at sign-off, was 42.6 ps early in release-6.
* The tile's Liberty views are written with 50 ps at each data input
  (SS), the tiles' clock-pin transition of each corner at the clock pin,
  a 50 ps limit at each data input but `scan_in` and the tile's derate in
  each setup and hold value (doc/integration.rst, section 2).
* The top's SDC drops setup at the SI pins of its own scan flip-flops in
  `func`, with the own check `make scan-enable` as its proof (every one
  of the top's 2,430 scan flip-flops takes SE from `scan_en` through
  buffers and an even number of inverters).
* `scan_out` ports take a 30 ps shift hold margin in the global-route
  repair and the ECO stage, since flat timing counts their budget from a
  register about 9 ps later than the top does.

* The top's SDC drops setup at its own SI pins in `func` only on paths
  within one clock, so the chain hops between `core_clk` and
  `fabric_clk` keep their crossing bound (release-6 failed `constrained`
  on 14 of them).
* The ECO stage keeps 25 ps of hold margin, against 10, at endpoints
  whose worst hold path starts at a tile output
  (`flow/murrelet_pa/eco.tcl`); release-6's flat hold misses from the
  tiles' `acc_sum` outputs (-2.12 and -4.12 ps) read +4.77 and +2.77 ps
  in release-7.

Release-6's results: pa_tile `SIGNOFF PASS` (28); murrelet_pa `SIGNOFF
FAIL` with 26 checks passed, on two stale pending rows and `constrained`,
and flat timing missed hold at FF from the tiles' `acc_sum` outputs.
Release-7's results are in the table above.

## Release notes

Release 1.0 contains:

* RTL of `pa_tile` and `murrelet_pa` (`rtl/`), frozen at the
  specification's section 11.1 with the changes listed there.
* The Python reference model, the generated test cases and their tests
  (`model/`, `tests/`), and the self-checking bench (`tb/`).
* Constraints of both levels in the `func` and `shift` modes
  (`constraints/`).
* The flow configuration and scripts of both levels: floorplan, pins, power
  grid and bumps, scan insertion and stitching, clock tree, repair and ECO
  stages (`flow/`).
* The project's own checks and probes (`scripts/`), and the sign-off
  configurations with the locked limits, the bump plan and the pending list
  (`signoff/`).
* Hand-off views built by `make views` (not committed): the tile's abstract
  LEF, Liberty at SS and FF, GDS, netlist, SPEF and SDC of each mode; the
  top's netlist, GDS with the tiles merged, LEF, SPEF and SDC of each mode;
  with a manifest, of which runs/views_1.txt is the copy from release-4.
* Documents (`doc/`): specification, interface and registers, the design
  review record with the requirement trace (section 4), and the
  integration notes for the chip team.
* The record of release-4 (runs/release_1.rst), excerpts of both sign-off
  reports and the layout pictures of both levels from it (`runs/`).

Known limits of this release: the SRAM is timed on a typical-only model
derated by 10%, so every figure of the top is an estimate until the chip
times it with the SS and FF models of the SRAM that replaces it; the top
GDS holds each SRAM as an empty cell; the open items above.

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
netlist. It took about 42 minutes on this 15-core machine from a clean
copy, beside other runs.

`make signoff` cleans the build, takes both levels to GDS (the tile with
its ECO stage and its views, then the top on them with its own ECO stage,
which routes the whole top again from its guides and then swaps threshold
voltages on its own extraction), and runs `signoff` on
both levels and the project's own checks: the netlist proof behind the
top's exceptions at the tiles' `scan_in` pins (`make scan-in-loads`) and
at the SI pins of its own scan flip-flops (`make scan-enable`), scan
shift simulation through every chain, the four-state simulation, flat
timing across the hierarchy, routed tile utilization, channel width, SLVT
share and clock reports. The tile's checks run while the top is built. The
tile line runs on 12 threads and took 1 h 43 min in release-4 (1 h 53 min in
release-5); the top then
runs on 14 threads, and its checks that read only the databases run beside
its sign-off (runs/release_1.rst and runs/release_2.rst give the time of
each stage).

`make views` builds the hand-off views of both levels from the final
databases into `build/views`, with a manifest, and reads them back in a
fresh OpenROAD session (no missing cell, pin or net; the tile's Liberty
arcs against its flat timing with derates). The tile's Liberty views are
written with a 50 ps limit at each data input and with the tile's own
derate in their setup and hold values (doc/integration.rst, section 2). `make views-check-bad` shows that the
read-back rejects a LEF without a pin and a SPEF without a net
(runs/views_dev.rst).
`scripts/probes/clock_pin_slew.tcl` measures clock-pin slew at TT on any
stage's database, and `scripts/probes/port_margins.py` the worst slack of
each group of ports on the netlist and parasitics that sign-off extracted;
they are measurements, not checks. `scripts/runs/excerpt.py` writes the
short excerpts of sign-off reports that runs/ holds.
