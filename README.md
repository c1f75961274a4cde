# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for ASAP7.
Eight hardened tiles of 64 PEs, each with a clock-gated register file of 32
rows of 64 bits, a compressor tree and a 24-bit accumulator, sit in two rows
around a band that holds the sequencer, nine 256x64 SRAMs, the feeders, the
final adder, two 128-bit streams and an AHB-Lite slave. It computes exact
dot products of one- to eight-bit two's-complement operands and is built to
close at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C, with full scan and clock
gating.

![routed top level, run release-3 (equal to top-eco-3)](runs/murrelet_pa_routed.png)

The design is **not signed off**. The tile `pa_tile` is: `make signoff`,
run from clean clones in a shell with an empty environment (release-1 at
commit 6bac792, release-2 at 1495b67, release-3 at 76a3ea4), rebuilt it
from RTL to GDS with the same routed DEF, netlist and views each time, and
its whole sign-off run gave `SIGNOFF PASS` (27 checks). In release-3
`make signoff` ran through in one piece for the first time: 5 h 39 min,
rebuilding the top to the same databases as runs top-route-3 and
top-eco-3, and ending with the top's misses and the tile's utilization as
its failures (runs/signoff_4.rst). Built stage by stage, the top `murrelet_pa`
is routed to GDS with its ECO stage (runs top-route-3 and top-eco-3) and
has the misses listed in `signoff/pending`. The RTL is frozen
(doc/plan.rst, section 11.1), with three later changes made for reports,
and the outline that puts the routed tile at 52% is stated there. Both
layouts still have the first outline, so the tile's routed utilization is
47.3%.

## Targets and results

The table gives each target against the latest measurement, with the run
that made it (`runs/README.md` lists the runs; `runs/signoff_1.rst` to
`runs/signoff_4.rst` the sign-off runs). Tile figures are from runs
release-2 and release-3 (`make signoff` in clean clones of commits 1495b67
and 76a3ea4, the same layout as release-1), top figures from run top-eco-3
(top-route-3 at commit d7197be with the ECO stage of be74d33, signed off at
ac1e455's SDC), whose final database release-3 rebuilt byte for byte,
unless named. Figures of the top rest on the typical-only SRAM model, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, INT8 dot product of 64 terms per tile | at most 80 cycles | 72 cycles | sign-off bench, run `test=workload` |
| Bench runs on RTL and on both netlists | all pass | RTL: 15 of 15 (tile), 16 of 16 (top); gate-level 24 of 24 at each level | release-2, top-eco-3 |
| Coverage, lines and branches | 90% | 100% and 100% (tile run) | release-2 |
| Mutants caught | 85% and 70% | 100% and 100% | release-2 |
| Core clock, placed, at SS | WNS within about -47 ps | tile 0.0 ps, top 0.0 ps (estimate) | tile-route-2, top-place-4 |
| Core clock at SS, 5% OCV, tile | no negative slack | setup +0.4 ps, hold +3.2 ps | release-2 |
| Core clock at SS, 5% OCV, top | no negative slack | setup -7.6 ps at 4 SRAM write-data pins, -18.9 ps at 23 `st_data` outputs; hold -10.5 ps (func FF) and -12.5 ps (shift FF) at scan hops, -31.9 ps at `scan_out` in shift (estimate) | top-eco-3 |
| Tile port budget, clock pin to `sh_*_out` | at most 500 ps (plan 12.2) | met in sign-off's port timing | release-2 |
| Tile cells after synthesis | 48,000 | 25,000 | release-2 |
| Tile utilization after routing | 52% | 47.3% (first outline); 52.0% at global route on the 52% outline | release-2, tile-grt-52 |
| SLVT share | at most 25% of cells | tile 0.92%, top 7.34% (own check) | release-2, top-eco-3 |
| Channels between tiles | at most 10 um | 9.96 um | own check, top-eco-3 |
| Static IR drop, tile and top | 0.5% and 2.5% | 0.42% and 1.42% (estimate at the top) | release-2, top-eco-3 |
| Tile power at TT, workload | - | 4.29 mW | release-2 |
| DRC and LVS | clean | tile clean; top clean | release-2, top-eco-3 |
| Scan shift through every chain | all chains | 8 of 8 (tile, release-2), 16 of 16 (top, top-eco-3) | own check |
| Skew between tiles' clock pins at FF | at most 30 ps (plan 12.2) | 14.05 ps | own check, top-eco-3 |
| Clock-pin slew at TT | at most 60 ps | tile 29.4 ps, top 56.0 ps | release-2, top-eco-3 |
| Port-register skew, core_clk | at most 46.9 ps | tile 11.5 ps, top 69.2 ps (load skid registers) | release-2, top-eco-3 |

## Open items

Every failing item of the top's sign-off run and of the project's own
checks stands in `signoff/pending` with its figure and cause. The main ones:

* `make signoff` takes 5 h 39 min on this machine (release-3: tile line
  2 h 45 min, top flow 1 h 13 min, ECO stage 51 min, sign-off and flat
  timing 50 min), so it has to be started at the beginning of a session.
* The top's misses of top-eco-3 stand: hold by up to 12.5 ps on scan hops
  into store-stream entries whose gates the ECO stage moved, 31.9 ps at
  `scan_out` in shift mode, setup by 7.6 ps at four SRAM write-data pins
  and 18.9 ps at `st_data`, and the load skid registers 69 ps from the
  mean of the core port registers (limit 46.9 ps).
* Their causes (runs/top_eco_4.rst): the ECO stage times a moved gate on
  the routed SPEF, which has no wire to its new pin, so each move looked
  about 20 ps better than it was and the registers behind it got too
  little hold repair. Splicing the router's estimate into the SPEF
  showed what the moves really gain, but the resizer then stopped
  (EST-0104), so that is not yet in the stage. The stage now removes the
  buffers that moves leave without loads, gives registers behind moved
  gates 25 ps of hold margin, aims slew repair 10% under the limit (the
  data-slew miss is gone in trial top-eco-4), and times the `scan_out`
  ports in its shift-mode hold phase. The RTL now gives `st_data` four
  copies of its read index and clocks the skid registers on `ld_ready`;
  to global route that took the top from -49.9 to -11.2 ps, and it has
  not yet been routed.
* The routed tile is at 47.3%, not 52%. Plan 11.1 gives the outline for
  52%; run tile-grt-52 routes it globally without overflow at -24.3 ps, and
  neither level has been built on it to GDS.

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
share and clock reports. The tile's checks run while the top is built. In
a clean clone the tile line took 2 h 45 min (runs/signoff_2.rst); the
top then runs on 14 threads, and its checks that read only the databases
run beside its sign-off (runs/signoff_4.rst).
`scripts/probes/clock_pin_slew.tcl` measures clock-pin slew at TT on any
stage's database; it is a measurement, not a check.
