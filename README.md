# murrelet-pa

murrelet-pa is a bit-serial SIMD array of 512 processing elements for
ASAP7, closed at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C. Eight
hardened tiles (`pa_tile`) of 64 PEs, each with a 32-row register file and
a 24-bit accumulator, sit in two rows around a band that holds the
sequencer, nine 256x64 SRAMs, the feeders, the final adder, two 128-bit
streams and an AHB-Lite slave. It computes exact dot
products of one- to eight-bit two's-complement operands.

<img src="runs/murrelet_pa_routed.png" alt="Routed top level, run release-7" width="480">

## 1 Targets and results

The figures below are from run release-7, one `make signoff` from a clean
clone of commit a3e32d5 (runs/release_4.rst). Figures marked (est.) rest on
the typical-only SRAM model and are estimates.

| Target | Limit | Measured |
|---|---|---|
| INT8 dot product, 64 terms per tile | 80 cycles | 72 cycles |
| Bench on RTL and both netlists | all pass | tile 15 and 24, top 16 and 24 runs |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 99.4% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% at both levels |
| Setup at SS, hold at FF (func, shift) | not negative | tile +15.0, +4.8, +2.8 ps; top +9.18, +7.81, +5.81 ps (est.) |
| Flat timing, setup and hold (func, shift) | not negative | +9.18, +4.77, +2.77 ps (est.) |
| Tile cells after synthesis | 48,000 planned | 25,000 |
| Routed tile utilization | 52% | 52.12% |
| Die area, tile and top (um2) | 7,414 to 7,460; 99,322 to 99,920 | 7,451; 99,821 |
| SLVT share | 25% | tile 0.87%, top 8.84% |
| Channels between tiles | 10 um | 9.906 to 9.954 um |
| Static IR drop, tile and top | 0.5%, 2.5% | 0.397%, 1.62% (est.) |
| DRC and LVS | clean | clean at both levels |
| Scan shift, every chain | all | 8 of 8 (tile), 16 of 16 (top) |
| Clock-pin slew at TT | 60 ps | tile 32.1 ps, top 26.9 ps |
| Tile clock pins apart at FF | 30 ps | 26.47 ps |
| Port-register skew at SS | 46.9 ps | tile 13.5 ps, top 42.0 ps |
| Slew at tile data inputs | 50 ps | 48.67 ps |

## 2 Sign-off

Both levels are signed off in release-7. `signoff` gave `SIGNOFF PASS`
for pa_tile (28 checks) and murrelet_pa (30 checks), and every own check
of `make signoff` passed: scan-in loads, scan enable, scan shift, the
four-state simulation, flat timing, tile utilization, channel width, SLVT
share and clock reports. `signoff/pending` is empty.

Thin margins remain at port-register skew (42.0 ps at
`u_st_stream.read_copy[9]`), the tiles' clock pins (26.47 ps), slew at
`u_tile_6/ins_row_d[4]` (48.67 ps) and flat shift hold (+2.77 ps), and
`make signoff` took 5 h 25 min against its 5 h goal. The tile's views give
each output only its latest clock-to-output, so the top read hold from a
tile output 10.0 ps better than flat timing in release-6. The ECO stage
keeps 25 ps of hold margin at such endpoints, and flat timing checks them.

No check was skipped. The checks below reported n/a in release-7.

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
checks, and `signoff run --early` at both levels. `make tile` and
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

Release 1.1 gives the tile's timing views an early and a late
clock-to-output at each corner. Sign-off and the top's flow read the FF
view with the earliest arcs and the SS view with the latest, flat timing
checks the other sides, and the read-back judges each side. The ECO stage
sets its margin at tile-output endpoints from the difference that remains.
A bench test asserts both resets together across each crossing, and the checks
not applicable are written down.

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
