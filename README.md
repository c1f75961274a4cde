# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for ASAP7.
Eight hardened tiles of 64 PEs, each with a clock-gated register file of 32
rows of 64 bits, a compressor tree and a 24-bit accumulator, sit in two rows
around a band that holds the sequencer, nine 256x64 SRAMs, the feeders, the
final adder, two 128-bit streams and an AHB-Lite slave. It computes exact
dot products of one- to eight-bit two's-complement operands and is built to
close at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C, with full scan and clock
gating.

![routed top level, run top-route-4 on the frozen outline](runs/murrelet_pa_routed.png)

The design is **not signed off**. Both levels are now built on the
outline frozen in the specification (doc/plan.rst, section 11.1; tile die
86.238 x 86.40 um, top die 386.952 x 257.968 um), stage by stage from the
checkout's own build folder as `make signoff` runs them (runs
tile-route-3 and top-route-4, runs/closure_1.rst). The tile routes at
52.11%, and its whole sign-off run passed 26 checks and failed on one
net's slew (414 ps against 320), which the tile's flow now repairs
after its global route (not yet routed). The top's whole sign-off run on top-route-4
is given below and in runs/closure_1.rst. No `make signoff` from a clean
clone has run on the frozen outline yet; the last one, release-3 at commit
76a3ea4, built the first outline (tile SIGNOFF PASS, top SIGNOFF OPEN,
runs/signoff_4.rst). The RTL is frozen (plan 11.1), with three later
changes made for reports.

## Targets and results

The table gives each target against the latest measurement, with the run
that made it (`runs/README.md` lists the runs, `runs/closure_1.rst`
records tile-route-3 and top-route-4). Tile figures are from tile-route-3
(commit fbb41c4 with the ECO stage of 9610da5) and top figures from
top-route-4 (commits 9610da5 and 5c6a937, on tile-route-3's views), both
on the frozen outline and signed off with `signoff run`, unless named.
Figures of the top rest on the typical-only SRAM model, so they are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, INT8 dot product of 64 terms per tile | at most 80 cycles | 72 cycles | sign-off bench, run `test=workload` |
| Bench runs on RTL and on both netlists | all pass | RTL: 15 of 15 (tile), 16 of 16 (top); gate-level 24 of 24 at each level | tile-route-3, top-route-4 |
| Coverage, lines and branches | 90% | passed at both levels | tile-route-3, top-route-4 |
| Mutants caught | 85% and 70% | passed at both levels | tile-route-3, top-route-4 |
| Core clock at SS, 5% OCV, tile | no negative slack | setup +5.7 ps, hold +3.9 ps | tile-route-3 |
| Core clock at SS, 5% OCV, top | no negative slack | setup +3.4 ps; hold -2.3 ps (func FF) and -4.3 ps (shift FF) at one load-skid input, `ld_data[121]` (estimate) | top-route-4 |
| Tile cells after synthesis | 48,000 | 25,000 | tile-route-3 |
| Tile utilization after routing | 52% | 52.11% (own check) | tile-route-3 |
| Die area (outline goal) | tile 7,414 to 7,460 um2; top 99,322 to 99,920 um2 | tile 7,451 um2; top 99,821 um2 | tile-route-3, top-route-4 |
| SLVT share | at most 25% of cells | tile 0.87%, top 9.02% (own check) | tile-route-3, top-route-4 |
| Channels between tiles | at most 10 um | 9.906 to 9.954 um (own check) | top-route-4 |
| Static IR drop, tile and top | 0.5% and 2.5% | tile 0.39%, top 1.54% (estimate, with the bump plan written again for the frozen outline) | tile-route-3, top-route-4 |
| Tile power at TT, workload | - | 4.32 mW | tile-route-3 |
| DRC and LVS | clean | tile clean; top clean | tile-route-3, top-route-4 |
| Scan shift through every chain | all chains | 8 of 8 (tile), 16 of 16 (top) (own check) | tile-route-3, top-route-4 |
| Clock-pin slew at TT | at most 60 ps | top 79.1 ps at 5 load-skid registers | top-route-4 |
| Skew between tiles' clock pins at FF | at most 30 ps (plan 12.2) | 16.65 ps (own check) | top-route-4 |
| Port-register skew, core_clk | at most 46.9 ps | top 55.1 ps at SS (a store-stream read-index copy early) | top-route-4 |
| Data slew | at most 320 ps | tile 414 ps on one net; top met | tile-route-3, top-route-4 |
| Flat timing across the hierarchy | no negative slack | func SS setup -0.44 ps (a shift-only path), func FF hold -0.29 ps and shift FF hold -2.29 ps at `ld_data[121]`; every link between tiles passes (own check) | tile-route-3 with top-route-4 |

## Open items

Every failing item of the sign-off runs and of the project's own checks
stands in `signoff/pending` with its figure, cause and the attempts made.
The main ones:

* The tile's one net over the slew limit (414 ps). It was already over
  the limit on the router's estimate after the global route's timing
  repair, which the flow's slew repair precedes. The tile's flow now
  repairs slew again after that step; a repair in the ECO stage with an
  incremental route did not converge (trial tile-eco-2) and was taken out.
* The top's hold at one load-skid input (`ld_data[121]`, -2.3 ps func,
  -4.3 ps shift at FF), the clock-pin slew of five load-skid registers
  (79.1 ps at TT) and the port-register skew (55.1 ps at SS). Two skid
  registers sat 90 um from the rest of their leaf; the tree script now
  gives such registers a buffer of their own, fed like the leaf's own
  (judged at the tree stage only).
* The top's SRAM write-data setup, -38.6 ps at the flow's finish, was
  closed by the ECO stage (+3.4 ps worst setup at sign-off). Its cause is
  the 100 ps lead of every SRAM's clock on the band; the buffer SRAMs now
  take 70 ps (trial top-grt-8: -4.6 ps at global route against -23.3 ps),
  in the next run.
* `make signoff` has not run from a clean clone on the frozen outline.
  Measured stage by stage here: tile line 2 h 05 min, top flow 1 h 27 min
  to the routed finish, top ECO 55 min with its whole reroute, sign-off of
  the top about 50 min, so a run takes about 5 h 30 min; the target is
  5 h. The top ECO's whole reroute is the largest single item; an
  incremental route as in the tile's ECO stage is the planned cut.
* Router work in the tile: AO221x1 is 2% of the tile's cells and lies
  under 26% of the router's second-pass violations (runs/closure_1.rst).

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
which routes the whole top again from its guides), and runs `signoff` on
both levels and the project's own checks: the netlist proof behind the
top's exception at the tiles' `scan_in` pins (`make scan-in-loads`), scan
shift simulation through every chain, the four-state simulation, flat
timing across the hierarchy, routed tile utilization, channel width, SLVT
share and clock reports. The tile's checks run while the top is built. The
tile line runs on 12 threads and took 2 h 05 min on the frozen outline
(tile-route-3); the top then runs on 14 threads, and its checks that read
only the databases run beside its sign-off (runs/signoff_4.rst).

`make views` builds the hand-off views of both levels from the final
databases into `build/views`, with a manifest, and reads them back in a
fresh OpenROAD session (no missing cell, pin or net; the tile's Liberty
arcs against its flat timing). `make views-check-bad` shows that the
read-back rejects a LEF without a pin and a SPEF without a net
(runs/views_dev.rst).
`scripts/probes/clock_pin_slew.tcl` measures clock-pin slew at TT on any
stage's database; it is a measurement, not a check.
