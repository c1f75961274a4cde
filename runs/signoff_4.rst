.. ==========================================================================
.. signoff_4.rst : release-3, make signoff from a clean clone
.. ==========================================================================

=========================
Run record: release-3
=========================

1 The run
=========

``make signoff`` was started as one command at 23:53 in a fresh clone of
commit 76a3ea4, in a shell started with ``env -i`` that held only
``PATH``, ``LANG`` and an empty ``HOME``. That commit gives the top 14
threads and runs the top's database checks beside its sign-off. It holds
the RTL before the changes of doc/plan.rst, section 11.1 that came later
in the same session, and the ECO stage of commit be74d33. Other runs of
the session (the ECO trial of runs/top_eco_4.rst on 6 threads, top-grt-5
on 4, and probes on one thread each) ran beside it at lower priority.

2 Tile line
===========

The tile line ended at about 02:38, 2 h 45 min after the start. Detailed
routing took the same passes as in release-1 and release-2 (9,466, 1,836,
1,565, 50, ..., 0 violations). The slow and fast Liberty views and the LEF
equal release-2's byte for byte.

The tile's whole sign-off run gave::

    SIGNOFF PASS pa_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

with setup +0.4 ps, hold +3.2 ps and 4.29 mW, as before. Its own checks:
``make scan-in-loads`` passed (8 scan inputs reach only the SI pins of 8
flip-flops whose SE comes from ``scan_en``), scan shift passed through all
8 chains (407 and 408 flip-flops), the clock report passed, and the
utilization check failed at 47.30% against 52%.

3 Top line
==========

The top's flow ran on release-3's tile views on 14 threads: synthesis
ended at 02:40, placement at 02:48, the clock tree at 02:54, global
routing at 03:03 and detailed routing at 03:47 (6,614, 770, 592, 10, 1, 0
violations), the final report at 03:51. Its routed DEF equals that of run
top-route-3 byte for byte, which was routed on 10 threads from the same
commit's flow and the same tile views. The ECO stage (commit be74d33's)
took 03:51 to 04:39, with the same 187 swaps, 327 added cells and routing
passes as top-eco-3 (6,575, 847, 497, 7, 2, 2, 0), and its final database
equals top-eco-3's byte for byte. The report and GDS were made by 04:42.

The top's database checks ran beside its sign-off run: scan shift passed
through all 16 chains (1,779 to 1,785 flip-flops).

The top's whole sign-off run (04:42 to 05:30) gave::

    SIGNOFF OPEN murrelet_pa (not signed off): 26 passed; open: slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    faults

Every open item is a row of ``signoff/pending`` with top-eco-3's figure,
and the figures are top-eco-3's: setup -7.6 ps at four SRAM write-data
pins, -18.9 ps at 23 ``st_data`` outputs, hold -10.5 ps (func FF) and
-12.5 ps (shift FF) on store-stream scan hops, -31.9 ps at ``scan_out`` in
shift at FF, port skew 69.2 ps, 330 ps of data slew on four pins. DRC,
LVS, IR drop, bench, gate-level runs and mutants passed. Beside it and
after it the project's checks gave: scan shift through 16 of 16 chains,
channel width 9.96 um, SLVT share 0.92% and 7.34%, the four-state
simulation and the top's clock report passed; flat timing failed with
func SS setup -12.79 ps, func FF hold -10.48 ps and shift FF hold
-25.38 ps, links 3-4 passing.

The command ended at 05:32 with exit status 2, after 5 h 39 min, having
run every stage and check of both levels in one piece. Its failures are
those above and the tile's utilization.
