# Runs

## 1 Table of runs

The table lists every run that decided something. Slack is at SS with 5%
derates and the specification's uncertainty, and hold is at FF. Figures of
the top rest on the typical-only SRAM model, and those of top-place-1 and
top-cts-1 also on a provisional tile abstract, so they are estimates. A
dash marks a figure that the run did not produce.

| Run | Level | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | GR overflow | DRC | Cell area (um2) | Cells | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| rows-32..48 | pa_tile | synthesis | - | - | - | - | - | 3,033 to 4,234 | 21,873 to 31,145 | synth_rf_rows.rst |
| tile-place-1 | pa_tile | detailed placement, repaired | +0.6 (-77.6 before repair) | 0 | - | - | - | 3,367 (43.2%) | 25,000 after synthesis | tile_place_1.rst |
| tile-grt-1 | pa_tile | global route | -58.5 | -1,405 | -11.9 | 0 | - | 47.3% | 26,350 | tile_place_1.rst |
| tile-route-1 | pa_tile | detailed route, stopped at the session's end in its 4th iteration | - | - | - | 0 | 1,286 router violations | - | - | tile_place_1.rst |
| top-place-1 | murrelet_pa | detailed placement, repaired | 0.0 (estimate) | 0 | +9.7, ideal clocks | - | - | 34,634 with macros | 14,133 after synthesis | top_place_1.rst |
| top-cts-1 | murrelet_pa | clock tree, stopped | - | - | -78 | - | - | - | - | top_place_1.rst |
| top-place-2 | murrelet_pa | detailed placement, repaired, tile views from its tree | -242.9 | -5,974 | - | - | - | - | - | top_place_2.rst |
| tile-route-2 | pa_tile | GDS, budgets split again, M2 and M3 offered less | 0.0 at global route, -6.5 flow's finish | 0 / -11.2 | -3.9 flow's finish | 0 | 0 router violations | 3,680 (47.2%) | 26,310 | tile_route_2.rst |
| tile-eco-1 | pa_tile | ECO by threshold swap, whole sign-off run: SIGNOFF PASS | +16.3 | 0 | +3.7 | 0 | 0 | 3,646 (47.2%) | 26,310 | tile_route_2.rst |
| top-place-3 | murrelet_pa | detailed placement, repaired; scan exceptions in the flow, checks pass in both modes | +0.8 (-50.6 before repair) | 0 | -21.0, ideal clocks | - | - | 2,284 std cells | 20,183 | top_place_3.rst |
| top-cts-2 | murrelet_pa | clock tree: band tree alone, tile and SRAM spines | -12.9 | -12.9 | +14.8, 3,180 hold buffers | - | - | - | - | top_cts_2.rst |
| top-cts-3 | murrelet_pa | clock tree, chains ordered by clock gate | 0.0 | 0 | +15.0, 1,217 hold buffers | - | - | - | - | top_cts_2.rst |
| top-cts-4 | murrelet_pa | clock tree, hold margin 5 ps | 0.0 | 0 | +5.0, 589 hold buffers | - | - | 2,471 | 20,732 | top_cts_2.rst |
| top-grt-1 | murrelet_pa | global route | -45.6 | -54.0 | +4.7, 816 hold buffers in all | 0 | - | 2,551 | 21,638 | top_route_1.rst |
| top-route-1 | murrelet_pa | detailed route clean, then fill, report and GDS on the signed-off tile's views | -51.6 (flow's finish) | -916 | -7.8 FF | 0 | 0 router violations | 74,360 with macros | - | top_route_1.rst |
| top-place-4 | murrelet_pa | detailed placement, repaired; chains end in the band | 0.0 | 0 | - | - | - | 2,278 std cells | 20,129 | top_route_2.rst |
| top-cts-5 | murrelet_pa | clock tree, leaf clusters of 12 within 25 um | -10.6 | -12.8 | +5.0, 370 hold buffers | - | - | 2,474 | 20,702 | top_route_2.rst |
| top-route-2 | murrelet_pa | global and detailed route, finish | -55.2 (flow's finish) | -255.3 | 1,013 hold buffers | 0 | 0 router violations | 2,713 | 22,993 | top_route_2.rst |
| top-eco-1 | murrelet_pa | ECO stage: 26 LVT swaps, 24 slew and 77 hold buffers, incremental route; whole sign-off run | -293.2 (sign-off, scan_in into tile 4) | - | hold passes | 0 | 0 router violations | - | 23,094 | top_route_2.rst |
| tile-grt-52 | pa_tile | global route on the 52% outline of plan 11.1 (4 threads, trial) | -24.3 | -114.6 | +7.5 | 0 | - | 3,682 (52.0%) | 27,460 | tile_grt_52.rst |
| release-1 | pa_tile | make signoff from a clean clone: tile to GDS, ECO, whole sign-off run: SIGNOFF PASS (27); top stopped without FLOW_HOME | +0.4 | 0 | +3.2 | 0 | 0 | 3,656 (47.3%) | 26,412 | signoff_2.rst |
| release-1b | murrelet_pa | top line of make signoff on release-1's tile: routed clean, ECO stopped on a changed clock net | -86.3 (flow's finish) | -3,025.5 | - | 0 | 0 router violations | - | - | signoff_2.rst |
| release-1c | murrelet_pa | release-1b's route: ECO stopped in detailed routing on a pin without access point (DRT-1231) | - | - | - | 0 | - | - | - | signoff_2.rst |
| release-2 | pa_tile | make signoff from a clean clone of 1495b67: tile rebuilt byte for byte as in release-1, SIGNOFF PASS (27); top line stopped by hand in synthesis | +0.4 | 0 | +3.2 | 0 | 0 | 3,656 (47.3%) | 26,412 | signoff_3.rst |
| cts-trial-a..c | murrelet_pa | clock tree again on top-route-2's placement: leaves moved, clusters of 12 in 20 um, far registers buffered; judged by placement estimate | - | - | - | - | - | - | - | top_clock_3.rst |
| top-route-3 | murrelet_pa | new clock tree, global and detailed route, finish | -14.7 (flow's finish) | -123.9 | -11.6 (flow's finish) | 0 | 0 router violations | 2,607 | 22,308 | top_clock_3.rst |
| top-eco-3 | murrelet_pa | ECO stage with the whole top routed again: 187 LVT swaps, gates and tile zones balanced, 310 hold buffers, whole top routed again; whole sign-off run | -18.9 (sign-off, st_data outputs; -7.6 at registers) | - | -10.5 func FF, -31.9 shift FF at scan_out | 0 | 0 router violations | - | - | signoff_3.rst |
| top-eco-4 | murrelet_pa | ECO stage trial on top-route-3 (6 threads): gates judged at their nearest load, unloaded buffers removed, 25 ps hold margin behind moved gates, a shift-mode hold phase, slew 10% under the limit; slack, clocks and electrical of sign-off | -11.1 at registers, -19.0 at st_data | - | -10.7 func FF, -12.7 shift FF, -18.4 shift FF at scan_out | 0 | 0 router violations | - | - | top_eco_4.rst |
| top-grt-5 | murrelet_pa | RTL with copies of the store read index and the skid gate on ld_ready, to global route (4 threads) | -11.2 (SRAM write data) | -44.5 | +3.2 after the tree | 0 | - | - | 17,361 at global route | top_eco_4.rst |
| release-3 | both | make signoff from a clean clone of 76a3ea4, through in one piece in 5 h 39 min (exit 2): tile rebuilt as before, SIGNOFF PASS (27); top routed on 14 threads to the same DEF as top-route-3 and the same ECO database as top-eco-3, SIGNOFF OPEN (26 passed); own checks | top as top-eco-3 | - | top as top-eco-3 | 0 | 0 | - | - | signoff_4.rst |
| views-dev | both | make views on release-3's databases: 16 views and a manifest, read back with no missing cell, pin or net; tile Liberty within 2.97 ps of flat timing; both bad inputs rejected | - | - | - | - | - | - | - | views_dev.rst |
| grt-trial-6 | murrelet_pa | top-grt-5's tree (3 threads), global route with gated branches and tile zones balanced on a first route and shift-mode hold repaired | -0.5 | - | +4.7; shift +3.9 | 0 | - | - | - | closure_1.rst |
| tile-route-3 | pa_tile | frozen outline, target density 0.545: to GDS and ECO on 12 threads in 2 h 05 min; whole sign-off run: SIGNOFF FAIL on one net's slew (414 ps) and the record | +5.7 | 0 | +3.9 | 0 | 0 | 3,691 (52.11%) | 27,514 | closure_1.rst |
| top-place-7 | murrelet_pa | frozen outline on tile-route-3's tree views (3 threads), to global route | -16.4 at global route | -74.9 | +3.6 | 0 | - | - | - | closure_1.rst |
| tile-eco-2 | pa_tile | tile-route-3's ECO with slew repair and an incremental route of the changed nets (3 threads, trial): stopped after 2 h 30 min, the route not converging (212, 167, 166 violations) | - | - | - | - | 166 router violations | - | - | closure_1.rst |
| top-route-4 | murrelet_pa | frozen outline on tile-route-3's views, 14 threads: gates and zones balanced on a first global route, shift hold before routing, routed clean, ECO stage with no clock change and a whole reroute; whole sign-off run | +3.4 (sign-off; -38.6 flow's finish before the ECO) | - | -2.3 func FF, -4.3 shift FF, at one skid input | 0 | 0 router violations | - | 17,727 | closure_1.rst |
| top-grt-8 | murrelet_pa | top-route-4's placement, buffer SRAMs 61 ps ahead of the band (4 threads), to global route | -4.6 | - | +2.8 | 0 | - | - | - | closure_1.rst |
| top-cts-9 | murrelet_pa | top-route-4's placement, far leaf registers buffered (4 threads), tree stage | 0.0 | 0 | +4.8, 854 hold buffers | - | - | - | - | closure_1.rst |
| tile-grt-4 | pa_tile | tile-route-3's tree, global-route step with slew repaired after its timing repair (8 threads) | - | - | - | 0 | - | - | - | closure_1.rst |
| release-4 | both | make signoff from a clean clone of b1ca209 (release 1.0, release commit 9a58bfa): tile on 12 threads in 1 h 43 min, SIGNOFF PASS (28) after its stale pending row was removed; top on 14 threads, ECO stage with a whole reroute; whole sign-off run of the top; own checks | tile +15.0; top -33.1 at st_data, -0.16 at registers | - | tile +4.8 (shift +2.8); top +5.6, shift +3.6 | 0 | 0 | tile 3,660 (52.12%) | tile 26,421; top 17,639 | release_1.rst |
| eco-swap-1 | murrelet_pa | release-4's final top (4 threads, trial): the tile's threshold-swap script on the top's own routed parasitics, 48 RVT cells to LVT, no routing | -8.1 at st_data (-34.4 before, same extraction) | - | - | - | - | - | - | release_1.rst |
| eco-swap-2 | murrelet_pa | eco-swap-1's result (4 threads, trial): 13 LVT cells to SLVT on its own extraction, no routing | +10.6 at st_data (probe); +5.0 estimate | - | +6.1 estimate | - | - | - | - | release_1.rst |
| vt-swap-1 | murrelet_pa | after release 1.0: the ECO stage's new swap step (vt_swap.tcl) run as the Makefile runs it on a copy of release-4's ECO result (4 threads), 60 cells swapped; slack, clocks and electrical of sign-off | +9.3 (sign-off; st_data +11.9) | - | +5.6, shift +3.6 | - | - | - | - | release_1.rst |
| top-clock-4 | murrelet_pa | release-4's placed top (3 threads), tree stage with the far-register step on the nets of every buffer of the tree; clock-pin slew at placement (M3) | - | - | - | - | - | - | - | release_2.rst |
| views-50-1 | both | release-4's routed tile and top (2 and 3 threads): tile views at 50 ps input and 47/39/37 ps clock transition, input limits and the tile's derate; read-back; the top read with them | +5.9 at tile 0's ins_w_en (view; flat -11.19) | - | - | - | - | - | - | release_2.rst |
| release-5 | both | make signoff from a clean clone of 8fdb18b, moved to 8200669 before the steps that read the changes: tile as release-4, SIGNOFF PASS (28); top on the new views with the swap step; whole sign-off runs; own checks; views | tile +15.0; top +5.1 | - | tile +4.8 (shift +2.8); top +8.8, shift +6.8 | 0 | 0 | tile 3,660 (52.12%) | tile 26,421; top 18,405 | release_2.rst |
| top-clock-5 | murrelet_pa | release-5's placed top (2 threads), tree stage with far-register buffers brought within 12 ps and then 24 ps of their clock's mean; placement estimate | +2.5 after the tree's repair (24 ps form) | - | +5.0 | - | - | - | - | release_3.rst |
| release-6 | both | make signoff from a clean clone of cf1a554, moved to 1019e56 before the top's flow: tile as release-4, SIGNOFF PASS (28); top with far-register balance and 30 ps scan_out margin, SIGNOFF FAIL (26) on two stale rows and constrained; own checks; views; 4 h 53 min | tile +15.0; top +7.2 | - | tile +4.8 (shift +2.8); top +7.9, shift +5.9 | 0 | 0 | tile 3,660 (52.12%) | tile 26,421; top 18,392 | release_3.rst |
| sdc-si-1 | murrelet_pa | release-6's database, sign-off of constrained, exceptions and slack under the SI exception narrowed to paths within one clock (2 threads) | +7.2 | - | +5.9 shift | - | - | - | - | release_3.rst |
| release-7 | both | make signoff from a clean clone of da99a03, moved to a3e32d5 (pending only) before the top's sign-off: tile as release-4, SIGNOFF PASS (28); top with the narrowed SI exception and the ECO stage's 25 ps tile-output hold margin, SIGNOFF PASS (30); every own check passes (flat hold +4.77, shift +2.77); views; 5 h 25 min | tile +15.0; top +9.18 | - | tile +4.8 (shift +2.8); top +7.81, shift +5.81 | 0 | 0 | tile 3,660 (52.12%) | tile 26,421; top 18,454 | release_4.rst |
| early-views-1 | both | release-7's routed tile and top (3 and 4 threads, trial): early SS and FF tile views written from the tile timed flat; read-back of all four views; top on each sign-off view against flat timing | - | - | view less flat +1.49 FF hold (late view +10.57) | - | - | - | - | early_views_1.rst |
| release-8 | both | release 1.1: make signoff from a clean clone of b94fc0b, nothing beside it: tile as release-4, SIGNOFF PASS (28), views with early companions; top built and signed off on the early FF and late SS tile views, ECO tile-output margin 12 ps, SIGNOFF PASS (30); every own check passes; views and their bad inputs; 5 h 38 min | tile +15.0; top +13.99 | - | tile +4.8 (shift +2.8); top +9.16, shift +7.16 | 0 | 0 | tile 3,660 (52.12%); top 2,520 std cells | tile 26,421; top 18,326 | release_5.rst |
| floorplan-check-1 | murrelet_pa | the top's floorplan stage on the placed tile's views (3 threads, beside release-9), the floorplan check in its floorplan mode, nine bad inputs; placed mode on a placed top | - | - | - | - | - | 130.8 fixed cells in 17,632.7 um2 of rows | - | floorplan_check_1.rst |
| release-9 | both | make signoff from a clean clone of a1ba833 (held-START busy, parasitics before the SDC, floorplan-top at sign-off), beside floorplan-check-1 and a CI run: tile SIGNOFF PASS (28); top SIGNOFF FAIL (29 passed) on the record alone (excepted endpoints 2615 against release-8's 2627); every own check passes, floorplan-top among them; views; about 3 h 11 min; its figures then recorded | tile +15.0; top +5.88 | - | tile +4.8 (shift +2.8); top +5.83, shift +3.83 | 0 | 0 | tile 3,660 (52.12%); top 2,496 std cells | tile 26,421; top 18,008 | release_6.rst |
| release-10 | both | release 1.2: make signoff from a clean clone of bfeec1f, nothing beside it: layout the same as release-9's byte for byte; tile SIGNOFF PASS (28); top SIGNOFF PASS (30); every own check passes; views and their bad inputs; 2 h 48 min | tile +15.0; top +5.88 | - | tile +4.8 (shift +2.8); top +5.83, shift +3.83 | 0 | 0 | tile 3,660 (52.12%); top 2,496 std cells | tile 26,421; top 18,008 | release_6.rst |
| bench-status-1 | murrelet_pa | bench at RTL (4 threads): STATUS inside a core reset read with the sticky errors, core reset entered with ERR_COLLIDE set; three hand-placed mutants against the bench before and after; make function at both levels | - | - | - | - | - | - | - | bench_status_1.rst |
| release-11 | both | make signoff from a clean clone of edc2b68 (changed bench), beside a CI run for its first 48 min: tile to GDS, ECO and views (detailed route 1 h 24 min), SIGNOFF PASS (27; lock not applicable in the clone), gatesim 24 of 24 with the changed bench, own checks pass; top stopped by hand in its detailed route after 4 h 18 min | tile +15.0 | - | tile +4.8 (shift +2.8) | 0 | 0 | tile 3,660 (52.12%) | tile 26,421 | bench_status_1.rst |

## 2 Records, excerpts and pictures

The whole sign-off runs and the project's own checks on tile-eco-1 and
top-route-1 are in signoff_1.rst. Those of the clean-clone runs are in
signoff_2.rst, signoff_3.rst, signoff_4.rst and release_1.rst to
release_6.rst, whose sign-off excerpts are release_4_*.txt to
release_8_*.txt and release_10_*.txt. `scripts/runs/excerpt.py` writes these excerpts from the
sign-off reports, and views_1.txt to views_6.txt are the hand-off view
manifests of release-4 to release-8 and of release-10. signoff.csv is the record of figures
that the `record` check compares each run with.

The pictures are `pa_tile_placed.png` (release-4, cells coloured by unit),
`pa_tile_routed.png` (release-9 after the tile's ECO stage),
`murrelet_pa_placed.png` (top-place-2) and `murrelet_pa_routed.png`
(release-9 after the top's ECO stage; release-10's DEFs of both are the
same byte for byte). The routed pictures were drawn by
`flow/murrelet_pa/save_image.tcl`: the top's by
`make -C flow murrelet_pa-image-final ROUTED_DATABASE=<eco/6_final.odb>`,
and the tile's by the same script with `IMAGE_DATABASE` set to the tile's
`eco/6_final.odb`, `IMAGE_HIDDEN_LAYERS` to `M1 M7 M8 M9 V1 V6 V7 V8`, and
the result reduced to 800 pixels wide with 32 colours.

`scripts/probes/clock_pin_slew.tcl` measures clock-pin slew at TT on any
stage's database, and `scripts/probes/port_margins.py` the worst slack of
each group of ports on the netlist and parasitics that sign-off extracted.
They are measurements, not checks.

## 3 How the whole runs are made

`make ci` took 1,392 s (23 min) in CI for the landing of commit 50b2bb6,
which added the top's floorplan stage.

`make signoff` cleans the build and takes both levels to GDS: the tile with
its ECO stage and its views, then the top on those views with its own ECO
stage, which routes the whole top again from its guides and then swaps
threshold voltages on its own extraction. It then runs `signoff` on both
levels and the project's own checks. These are the netlist proofs behind
the top's exceptions at the tiles' `scan_in` pins (`make scan-in-loads`)
and at the SI pins of its own scan flip-flops (`make scan-enable`), scan
shift simulation through every chain, the four-state simulation, flat
timing across the hierarchy, routed tile utilization, channel width, SLVT
share and the clock reports. The tile's checks run while the top is built.
The tile line runs on 12 threads and took 1 h 43 min in release-4 and
1 h 53 min in release-5. The top then runs on 14 threads, and its checks
that read only the databases run beside its sign-off. release_1.rst to
release_4.rst give the time of each stage.

`make views` builds the hand-off views of both levels from the final
databases into `build/views`, with a manifest, and reads them back in a
fresh OpenROAD session. The read-back finds no missing cell, pin or net and
compares the tile's Liberty arcs with its flat timing under derates. The
tile's Liberty views carry a 50 ps limit at each data input and the tile's
own derate in their setup and hold values (*murrelet-pa integration
notes*, section 2). `make views-check-bad` shows that the read-back rejects
a LEF without a pin and a SPEF without a net (views_dev.rst).

## 4 Release 1.0

Release 1.0 is the tag `release-1.0`. Its figures come from run release-4,
one `make signoff` from a clean clone on the outline frozen in the
specification, section 11.1 (tile die 86.238 x 86.40 um, top die
386.952 x 257.968 um), followed by `make views` (release_1.rst). The
design, constraints and flow are those of commit b1ca209. The release
commit 9a58bfa differs from it only in `signoff/pending` and the script
that writes run excerpts, and the top's sign-off and every later check of
the run ran at 9a58bfa. The commits up to the tag add the run's records and
documents and renew the pending rows and the top's record of figures from
the run's build. They change no design, constraint or flow file.

pa_tile was signed off in release-4 with `SIGNOFF PASS` (28 checks
passed), and every own check of the tile passed (routed utilization
52.12%, scan shift through 8 of 8 chains, `scan_in` loads, clock report).

murrelet_pa was not signed off. Its sign-off ended `SIGNOFF FAIL` with 27
checks passed, among them DRC, LVS, IR drop, hold in both modes,
port-register skew, bench, gate-level runs and mutants. It failed on setup
(one SRAM write-data pin and eight `st_data` outputs) and on the clock-pin
slew of one register, and its record of figures was still the first
outline's. Three pending rows (hold in both modes, port skew) had nothing
left under them and failed as stale. They were removed, the record was
written again from this run, and each miss stood in `signoff/pending` at
the tag. On the same build, slack and clocks then read OPEN and the record
PASS. The project's own checks of the top passed except flat timing. The
top's figures rest on the typical-only SRAM model, so they are estimates.
`make signoff` took 4 h 47 min from the clean clone to its last check,
within the 5 h goal. The RTL is frozen (specification, section 11.1), with
the later changes listed there.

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
  LEF, Liberty at SS and FF, GDS, netlist, SPEF and SDC of each mode, and
  the top's netlist, GDS with the tiles merged, LEF, SPEF and SDC of each
  mode, with a manifest, of which views_1.txt is the copy from release-4.
* Documents (`doc/`): specification, interface and registers, the design
  review record with the requirement trace (section 4), and the
  integration notes for the chip team.
* The record of release-4 (release_1.rst), excerpts of both sign-off
  reports and the layout pictures of both levels from it.

Its known limits are the typical-only SRAM model, derated by 10%, so every
figure of the top is an estimate until the chip times it with the SS and FF
models of the SRAM that replaces it, the top GDS, which holds each SRAM as
an empty cell, and the misses of murrelet_pa above.

## 5 After release 1.0

Release-5 (release_2.rst), release-6 (release_3.rst) and release-7
(release_4.rst) followed. Release-7 is the latest whole `make signoff` from
a clean clone, at commit a3e32d5, and signed off both levels. `make views`
and `make views-check-bad` ran in the same clone (views_4.txt). Together
these runs hold the following changes:

* The top's ECO stage judges its own routed result. After the whole top is
  routed again and extracted, `flow/murrelet_pa/vt_swap.tcl` moves the
  cells of paths within 5 ps of setup from RVT to LVT, then from LVT to
  SLVT, with no change to any wire (release-6: -0.31 to +5.35 ps, 3 swaps).
* The tree script's far-register step looks at the nets of every buffer on
  the tree and counts only register clock pins. Since release-6 it brings
  each such buffer within 24 ps, half the port-skew limit, of its clock's
  mean arrival at placement. Release-5's `read_copy[9]`, 63.2 ps early at
  sign-off, was 42.6 ps early in release-6.
* The tile's Liberty views are written with 50 ps at each data input (SS),
  the tiles' clock-pin transition of each corner at the clock pin, a 50 ps
  limit at each data input but `scan_in`, and the tile's derate in each
  setup and hold value (*murrelet-pa integration notes*, section 2).
* The top's SDC drops setup at the SI pins of its own scan flip-flops in
  `func`, with the own check `make scan-enable` as its proof (every one of
  the top's 2,430 scan flip-flops takes SE from `scan_en` through buffers
  and an even number of inverters). Since release-7 it does so only on
  paths within one clock, so the chain hops between `core_clk` and
  `fabric_clk` keep their crossing bound (release-6 failed `constrained`
  on 14 of them).
* `scan_out` ports take a 30 ps shift hold margin in the global-route
  repair and the ECO stage, since flat timing counts their budget from a
  register about 9 ps later than the top does.
* The ECO stage keeps 25 ps of hold margin, against 10, at endpoints whose
  worst hold path starts at a tile output (`flow/murrelet_pa/eco.tcl`).
  Release-6's flat hold misses from the tiles' `acc_sum` outputs (-2.12 and
  -4.12 ps) read +4.77 and +2.77 ps in release-7.

Release-6 ended with pa_tile `SIGNOFF PASS` (28) and murrelet_pa `SIGNOFF
FAIL` with 26 checks passed, on two stale pending rows and `constrained`,
and flat timing missed hold at FF from the tiles' `acc_sum` outputs.
Release-7's results are in release_4.rst and its excerpts. The tile's
figures are the same in release-4 to release-8.

Release-7 took 5 h 25 min against the goal of 5 h. Its tile and its top up
to detailed routing gave the same figures as release-6, which took
4 h 53 min, but the top's detailed route took 58 min against 48 and the ECO
stage's whole reroute 60 min against 46.

Release 1.1 (tag `release-1.1`) is run release-8 (release_5.rst), on
commit b94fc0b. The tile's views gained an early companion at each corner
(early_views_1.rst), sign-off and the top's flow read the late SS and the
early FF view, and the ECO stage's margin at endpoints behind the tiles'
outputs fell from 25 to 12 ps. Both levels were signed off, and the run
took 5 h 38 min with nothing else on the machine.

Release 1.2 (tag `release-1.2`) is run release-10 (release_6.rst), on
commit bfeec1f. The core's busy level includes a `START` held in the core,
the top's threshold swap and the tile's ECO stage read each corner's
parasitics before the SDC, and `make signoff` checks the top's floorplan
targets on its final routed database. Release-9, on commit a1ba833 with
the same design and flow, failed only the record, since the RTL change
had moved the top's figures; they were recorded from its build, and
release-10 rebuilt the same layout and signed off both levels in
2 h 48 min. Its results are in the README's table of targets.

After release 1.2, the bench reads `STATUS` inside a core reset with both
sticky errors under its mask, and `test=ahb` enters that reset with
`ERR_COLLIDE` set (bench_status_1.rst). A `core_collide` or
`core_prog_drop` that resets to 1, and an `err_collide` that a core reset
leaves set, each passed every run of the earlier bench and fail the changed
one. The RTL is unchanged. Run release-11 passed the tile's sign-off with
the changed bench, and was stopped in the top's detailed route, so the
top's gate-level runs of it are still to come.

Router work in the tile stays high: AO221x1 is 2% of the tile's cells and
lies under 26% of the router's second-pass violations (closure_1.rst).
