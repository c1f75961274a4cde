.. ==========================================================================
.. release_1.rst : release-4, make signoff from a clean clone, release 1.0
.. ==========================================================================

==================================
Run record: release-4, release 1.0
==================================

1 The run
=========

``make signoff`` was started as one command at 12:17 in a fresh clone of
commit b1ca209, in a shell started with ``env -i`` that held only
``PATH``, ``LANG`` and an empty ``HOME``. It is the first clean-clone run
on the outline frozen in the specification, section 11.1. Beside it ran
the tile's second sign-off run (below, beside the top's flow), the layout
pictures and the port-margin probe, and from 16:30 the trial eco-swap-1
on 4 threads (section 4), beside the top's sign-off, all at lower
priority except the tile's sign-off.

The tile's sign-off run inside ``make signoff`` gave::

    SIGNOFF FAIL pa_tile (not signed off): 26 passed; failed: electrical;
    not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its one failure was the pending row of the tile's data slew, under which
nothing failed any more: the slew repair after the global route had
closed the net that row was written for. ``lock`` was not applicable
because the clone's folder had no locked files beside it. The row, and the
top's row on the levels below, were then removed in commit 9a58bfa, which
changes only ``signoff/pending`` and adds ``scripts/runs/excerpt.py``. The
clone was moved to that commit by a fast-forward while the top's flow ran
(no file that the flow reads changed), the locked files were put beside it,
and ``make signoff-tile`` was run again on the same tile build before the
top's sign-off began. The top's sign-off and every later check of
``make signoff`` ran at commit 9a58bfa, which is the release commit.

2 Tile line
===========

The tile line ran on 12 threads from 12:17 to 14:00 (1 h 43 min), against
2 h 05 min for tile-route-3. Its stages took:

=====================================  ============
Stage                                  Elapsed
=====================================  ============
Synthesis                              1 min 32 s
Floorplan, taps, power grid            2 min 1 s
Global placement (with scan stitch)    10 min 10 s
Resizing and detailed placement        4 min 14 s
Clock tree and its repair              8 min 0 s
Global route, repair, slew repair      5 min 54 s
Detailed route                         61 min 26 s
Filler, final report, GDS              3 min 48 s
ECO stage, report, GDS                 about 6 min
Timing views, three corners            about 1 min 30 s
=====================================  ============

The slew repair after the global route's timing repair found one net over
the limit and buffered it (one resize, two buffers). Detailed routing took
seven passes (8,678, 1,552, 1,311, 36, 1, 1, 0 violations). The ECO stage
swapped 15 cells in one round on six endpoints under its 5 ps margin.

The tile's sign-off run again, at commit 9a58bfa on the same build, gave::

    SIGNOFF PASS pa_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

with the figures below (runs/release_4_pa_tile.txt holds the excerpt).

=====================================  ==================================
Figure                                 release-4
=====================================  ==================================
Die                                    86.238 x 86.40 um, 7,451.0 um2
Setup, func SS                         +15.04 ps (output ``fd_rdata[26]``)
Hold, func FF / shift FF               +4.78 ps / +2.78 ps
Clock skew, port-register skew         23.1 ps, 13.5 ps
Clock-pin slew                         32.1 ps
Power at TT, workload                  4.33 mW
Static IR drop                         0.397% (2.78 mV)
Wire length                            204,148 um
Router and DRC violations              0 and 0
=====================================  ==================================

The tile's own checks in ``make signoff`` passed: ``make scan-in-loads``
(8 scan inputs reach only the SI pins of 8 flip-flops whose SE comes from
``scan_en``), scan shift through all 8 chains (407 and 408 flip-flops),
the clock report (register skew 23.0 ps at SS and 20.3 ps at FF) and the
routed utilization (52.12%, 27,516 cells, 3,691.6 um2 in a core of
7,082.7 um2).

3 Top line
==========

The top's flow ran on release-4's tile views on 14 threads, beside the
tile's checks. Its stages took:

=====================================  ============  ==========
Stage                                  Elapsed       Ended
=====================================  ============  ==========
Synthesis                              1 min 17 s    14:01
Floorplan, macros, taps, power grid    1 min 58 s    14:03
Placement, scan stitch, repair         7 min 55 s    14:11
Clock tree and its repair              2 min 42 s    14:14
Global route and its repairs           11 min 55 s   14:26
Detailed route                         53 min 59 s   15:20
Filler, final report                   about 4 min   15:24
ECO stage (detailed route 41 min 47)   45 min 33 s   16:10
ECO report and GDS                     about 3 min   16:13
=====================================  ============  ==========

The tree script gave 20 registers far from their net's driver a buffer of
their own, and with four delay stages brought the buffer SRAMs 61.5 ps
ahead of the band registers on its placement estimate (70 ps asked). At global route the gates and
tile zones were balanced on a first route: five gates moved, four stayed
late by 8.7 to 21.1 ps with no earlier net within reach (FLW-0941), and
six delay buffers put the tile zones' pins within 1.6 ps at FF. After the
global route's repairs, shift-mode hold took 128 buffers, and the
estimate read -2.1 ps of setup and +3.0 ps of hold.

Detailed routing took five passes (7,184, 972, 681, 15, 0 violations). The
flow's finish read -48.6 ps of setup on its own extraction. The ECO
stage swapped 227 RVT cells to LVT, added 217 hold buffers in ``func`` and
8 in ``shift`` and 42 other cells, changed no clock net, and read +10.4 ps
of setup and +10.0 ps of hold on the flow's extraction before it routed
the whole top again (7,029, 949, 768, 12, 0 violations).

The top's whole sign-off run (16:13 to 16:53, with the top's database
checks beside it) gave::

    SIGNOFF FAIL murrelet_pa (not signed off): 27 passed; failed: slack,
    clocks; open: record; not applicable: frozen, antenna, rebuilt, faults

(runs/release_4_murrelet_pa.txt holds the excerpt). It failed on:

* setup at SS, -33.1 ps from ``u_st_stream.read_copy[10]`` to
  ``st_data[104]`` (8 of 171 outputs) and -0.16 ps into the write data
  ``wd_in[14]`` of ``u_feeder_6``'s SRAM (1 of 6,466 endpoints);
* clock-pin slew at TT, 241.8 ps at ``u_reset.zone_tree[0].bottom_tile_reset``,
  which hangs on the inner tree net ``net5804`` behind the wire-length
  repair buffer ``wire5810`` rather than on a leaf;
* three pending rows under which nothing failed: hold in ``func`` and
  ``shift`` (now +5.6 and +3.6 ps at FF) and the port-register skew (now
  36.8 ps at SS against 46.9);
* its record, still the first outline's figures (die, core and cell
  area, exceptions and both slacks).

The worst output path, read from the sign-off report::

    0.4006 ^ u_st_stream.read_copy[10]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)
    0.4694 v u_st_stream.read_copy[10]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
    0.5105 v place5312/Y (BUFx24_ASAP7_75t_L)          fanout 18
    0.5667 v load_slew7161/Y (BUFx24_ASAP7_75t_R)      fanout 82, 71.7 fF
    0.7090 v _18843_/Y (OA211x2_ASAP7_75t_R)
    0.7590 v _18844_/Y (OR3x1_ASAP7_75t_R)
    0.8004 v _18845_/Y (OA21x2_ASAP7_75t_R)
    0.8429 v place4142/Y (BUFx3_ASAP7_75t_L)
    0.9641 v output237/Y (BUFx2_ASAP7_75t_SL)
    0.9656 v st_data[104] (out)                        slack -0.0331

``load_slew7161`` is not in the flow's final netlist: the ECO stage added
it when it repaired slew, and timed it on an estimate of its wires before
the whole reroute. DRC, LVS, IR drop (VDD 1.484%, VSS 1.742%), hold in
both modes, port skew, bench, gate-level runs, coverage, mutants, levels
(the tile's report says PASS) and the lock passed.

The project's checks on the top: scan shift through 16 of 16 chains
(1,779 to 1,784 flip-flops), the four-state simulation (195 samples, none
unknown), channel width (9.906 to 9.954 um), SLVT share (tile 0.87%, top
9.20%) and the clock report (tile clock pins within 10.40 ps at FF,
against 30) passed. Flat timing failed on ``func`` setup at SS::

    SS func   setup WNS    -11.19 ps  TNS      -24.35 ps  limit 0  FAIL
    SS func   hold  WNS     12.83 ps  TNS        0.00 ps  limit 0  PASS
    FF func   hold  WNS      4.77 ps  TNS        0.00 ps  limit 0  PASS
    FF shift  hold  WNS      2.77 ps  TNS        0.00 ps  limit 0  PASS

Its worst path runs from the broadcast register ``u_bcast_3.ins_w_en``
across the band (an inverter and two buffers, 256 ps) into tile 0 and through 14 hold
buffers at the tile's ``ins_w_en`` input to ``word_w_en``; the next two
(-7.55 and -4.30 ps) start at tile 7's lockup latches and carry data only
in ``shift``. Every link between tiles passed (link 3-4 +382.5 ps setup
at SS, +154.0 ps hold at FF).

``make signoff`` ended at 17:05 with exit status 2, after 4 h 47 min,
within the 5 h goal. The tile line took 1 h 43 min, the top's flow to its
routed finish 1 h 24 min, the top's ECO stage with its report and GDS
49 min, and the top's sign-off and the checks after it 52 min.

The top's record was then written again from release-4's build with
``signoff run signoff/murrelet_pa.toml --only size,placement,exceptions,slack
--record`` in the clone, which renewed ten figures of ``runs/signoff.csv``
(die, core and cell area, synthesized cells, exceptions and their
endpoints, both slacks, period and the bound of the max delays); the
other recorded figures (power, wire length, timed endpoints, cycles) lay
within 2% of release-4's.

With the rows and the record renewed (commit f008e03), ``signoff run
signoff/murrelet_pa.toml --only slack,clocks,record`` on the same build
gave ``OPEN`` for slack and clocks, each miss under its row, and ``PASS``
for the record.

4 Trials eco-swap-1 and eco-swap-2, and the swap step in the flow
=================================================================

The tile's ECO script (threshold swap of RVT cells on paths within 5 ps
of failing, no routing) was run on release-4's final top and its own
extraction, on 4 threads, as a trial of an ECO round judged on the ECO
stage's own routed result. In four rounds it swapped 48 cells to LVT
(38, 6, 2, 2), among them ``load_slew7161`` and the OA211, OR3 and OA21 of
the worst output path. ``scripts/probes/port_margins.py`` on the same
extraction read ``st_data`` at -34.4 ps before and -8.1 ps after; the
flow's own estimate went from -40.0 to -13.7 ps. The rest needs LVT to
SLVT swaps or sizing, which the script does not make.

Trial eco-swap-2 ran the same script, changed to step LVT cells to SLVT,
on eco-swap-1's result and its own extraction: 13 cells in one round
(among them ``read_copy[10]``, ``load_slew7161`` and the gates of the
worst output path). The probe then read ``st_data`` at +10.6 ps, and the
flow's estimate read +5.0 ps of setup and +6.1 ps of hold.

After the release, this round was made a step of the top's ECO stage
(``flow/murrelet_pa/vt_swap.tcl``, run by ``murrelet_pa-eco`` after the
rerouted top is extracted: RVT to LVT in up to four rounds, then LVT to
SLVT, within 5 ps of setup). Run as the Makefile runs it on a copy of
release-4's ECO result (4 threads), it swapped 60 cells (48 to LVT, 13 to
SLVT, one cell both) and went from -40.0 to +5.0 ps on its estimate, and
``signoff run --only slack,clocks,electrical`` on that result, with
release-4's tile, read::

    setup/func/SS          +9.349 ps   u_tile_7/scan_out[1] to u_final_add.final_sum[11]/SI
    output_setup/func/SS  +11.932 ps   u_st_stream.read_copy[1] to st_data[18]
    hold/func/FF           +5.644 ps   u_seq.ir_fifo_index[0] to u_st_stream.row_index[2]
    hold/shift/FF          +3.644 ps   the same path

with electrical passing and only the one clock pin's slew open. No whole
``make signoff`` has run with this step yet; it adds one extraction and
one swap session, about 6 minutes, to the top's ECO stage.

5 Views
=======

``make views`` ran in the same clone after ``make signoff``, from 17:06 to
17:10 on 3 threads, and built the 16 views from the final databases of
both levels. ``runs/views_1.txt`` holds its manifest (file, size, sha256,
commit and source) and the read-back's lines. The read-back passed: no
missing cell, pin or net, the tile's GDS equal in all eight placements of
the top's GDS, and the tile's Liberty arcs without derates within 1.22 ps
of the tile timed flat at both corners, against tolerances of 2.85 to
5.80 ps. The differences that the views cannot carry (earliest
clock-to-output, derates of setup and hold values) are given in the
integration notes, section 6.3.

``make views-check-bad`` then ran the read-back on a LEF with one pin
removed and on a SPEF without one net, made from these views; it rejected
both, each for its fault::

    lef   pa_tile.lef          exit 1, fault named: yes  rejected as expected: PASS
    spef  murrelet_pa_SS.spef  exit 1, fault named: yes  rejected as expected: PASS
