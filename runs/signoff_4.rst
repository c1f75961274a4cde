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

The top's flow started at about 02:38 on release-3's tile views. Its
detailed routing began at 03:05.
