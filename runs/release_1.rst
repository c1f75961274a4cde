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
on the outline frozen in the specification, section 11.1. No other flow
run shared the machine; only the pictures and the reading of reports ran
beside it, at low priority.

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
