# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for
ASAP7, closed at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C. Eight
hardened tiles (`pa_tile`) of 64 PEs, each with a 32-row register file and
a 24-bit accumulator, sit in two rows around a band that holds the
sequencer, nine 256x64 SRAMs, the feeders, the final adder, two 128-bit
streams and an AHB-Lite slave. It computes exact dot
products of one- to eight-bit two's-complement operands.

<img src="runs/murrelet_pa_routed.png" alt="Routed top level, run release-10" width="480">

## 1 Targets and results

The figures below are from run release-10 (release 1.2), one `make signoff`
from a clean clone of commit bfeec1f (runs/release_6.rst). Figures marked (est.) rest on
the typical-only SRAM model and are estimates.

| Target | Limit | Measured |
|---|---|---|
| INT8 dot product, 64 terms per tile | 80 cycles | 72 cycles |
| Bench on RTL and both netlists | all pass | tile 15 and 24, top 16 and 24 runs |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 99.4% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% at both levels |
| Setup at SS, hold at FF (func, shift) | not negative | tile +15.0, +4.8, +2.8 ps; top +5.88, +5.83, +3.83 ps (est.) |
| Flat timing, setup and hold (func, shift) | not negative | +10.42, +4.77, +2.77 ps (est.) |
| Tile cells after synthesis | 48,000 planned | 25,000 |
| Routed tile utilization | 52% | 52.12% |
| Die area, tile and top (um2) | 7,414 to 7,460; 99,322 to 99,920 | 7,451; 99,821 |
| SLVT share | 25% | tile 0.87%, top 8.17% |
| Channels between tiles | 10 um | 9.906 to 9.954 um |
| Static IR drop, tile and top | 0.5%, 2.5% | 0.397%, 1.48% (est.) |
| DRC and LVS | clean | clean at both levels |
| Scan shift, every chain | all | 8 of 8 (tile), 16 of 16 (top) |
| Clock-pin slew at TT | 60 ps | tile 32.1 ps, top 30.1 ps |
| Tile clock pins apart at FF | 30 ps | 11.57 ps |
| Port-register skew at SS | 46.9 ps | tile 13.5 ps, top 42.9 ps |
| Slew at tile data inputs | 50 ps | 44.58 ps |

## 2 Sign-off

Both levels are signed off in release-10. `signoff` gave `SIGNOFF PASS`
for pa_tile (28 checks) and murrelet_pa (30 checks), and every own check
of `make signoff` passed: scan-in loads, scan enable, scan shift, the
four-state simulation, flat timing, tile utilization, channel width, SLVT
share, clock reports and the top's floorplan on its final routed database
(`make floorplan-top`: keep-out against every instance, signal wire and
supply wire, SRAM orientation and pin-edge clearance, pin sides, routing
layers, chains). `signoff/pending` is empty.

The tile's views carry both sides of timing. Sign-off and the top's flow
read the SS view with the latest clock-to-output, for setup, and the FF
view with the earliest, for hold. Hold at SS and setup at FF are therefore
read from a view that carries the other side, so flat timing is the check
of those two. It passed them in release-10 (hold at SS +10.21 ps, setup at
FF +167.35 ps), and it read the top on the views within 1.46 ps of its
own reading behind the tiles' outputs (hold at FF, tolerance 4.10 ps).

Thin margins remain at the top's setup at SS (+5.88 ps at the output
`st_data[1]`), its hold at FF (+5.83 ps in func and +3.83 ps in shift, at
the input `ld_data[91]`), port-register skew (42.87 ps against 46.875 at
`u_reset.core_rst`) and flat shift hold (+2.77 ps, inside the tile).
`make signoff` took 2 h 48 min against its 5 h goal, with nothing else
running on the machine until `make views` started beside its last check.

No check was skipped. The checks below reported n/a in release-10, as in release-7 and release-8.

| Check | Level | Reason |
|---|---|---|
| frozen | both | no ECO has been asked for, so no `[frozen]` table |
| macros | tile | the tile holds no macro |
| antenna | both | ASAP7 has no antenna rules (no `ANTENNA` statement in the platform's LEF) |
| rebuilt | both | no view is committed |
| levels | tile | the tile contains no hardened block |
| faults | both | no fault special to the project is listed |

## 3 Testing and building

CI runs `make ci`: the model's tests, the four-state simulation,
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
the tile's flow through global placement with its floorplan and scan
checks, `signoff run --early` at both levels, and the top's floorplan
stage on the placed tile's views, held to the floorplan targets by
`scripts/check_floorplan_top.py` (keep-out, macro orientation and pin-edge
clearance, pin sides, rows, routing layers and grid). `make tile` and
`make top` take each level to GDS, and `make help` lists every target. A
release is signed off in a fresh clone of its commit, with the locked
files beside it:

    env -i PATH="$PATH" LANG="$LANG" HOME="$(mktemp -d)" make signoff

This rebuilds both levels and runs `signoff` and the own checks.
`make views` then writes the hand-off views and their manifest into
`build/views` and reads them back.

## 4 Tools

The build machine needs `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. Its ASAP7 platform supplies the cells and
`fakeram_256x64`. Only a `SIGNOFF PASS` from `signoff` is signed off.

## 5 Release notes

Release 1.2 (tag `release-1.2`, commit bfeec1f, run release-10) is the
signed-off design. `STATUS.BUSY` now also reads 1 while a `START` is held
in the core, so it stays 1 across a fabric reset until the held run ends,
and a second `START` then ends with ERROR; the bench's reset test has
that case. `make signoff` checks the top's floorplan targets, the
keep-out among them, on the final routed database, and `make ci` runs the
top's floorplan stage with the same check. The top's threshold swap and
the tile's ECO stage read each corner's parasitics before the SDC, as
sign-off does.

Release 1.1 (tag `release-1.1`, run release-8) was the signed-off design
with hand-off views that are true on both sides of timing. Each corner of
the tile has a late view (latest clock-to-output) and an early one
(earliest), and `make views` hands off all four. Sign-off and the top's
flow read the SS late and the FF early view, and flat timing checks the
other two sides and compares the top read on the views with its flat
reading. The views' read-back judges each view on its side. The ECO
stage's hold margin at endpoints behind the tiles' outputs fell from 25 to
12 ps, since the early FF view agreed with flat timing within 1.49 ps on
release-7's build. The bench now sweeps both resets together, at their
minimum lengths, across a core-bound and a fabric-bound crossing. The
checks that sign-off reports as n/a are written down with their reasons.

Release 1.0 (tag `release-1.0`) holds run release-4, in which pa_tile was
signed off and murrelet_pa ended `SIGNOFF FAIL` on setup at `st_data` and
one SRAM pin and on one clock pin's slew. runs/README.md gives its history
and every run since.

## 6 Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `tb/` | SystemVerilog and the self-checking testbench |
| `model/`, `tests/` | reference model, generated cases and their tests |
| `constraints/`, `flow/` | SDC by mode, flow scripts of each level |
| `scripts/`, `signoff/` | own checks and probes, sign-off configurations |
| `runs/` | run table, records, excerpts and pictures |
