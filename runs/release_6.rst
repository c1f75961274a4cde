.. ==========================================================================
.. release_6.rst : release-9 and release-10 (release 1.2), make signoff
.. from a clean clone
.. ==========================================================================

===================================================
Run record: release-9, and release-10 (release 1.2)
===================================================

1 Changes since release 1.1
===========================

Release 1.2 carries three changes to release 1.1:

* RTL: the core's busy level that crosses to the fabric includes a
  ``START`` held in the core (``pa_seq``'s ``start_held``), so that
  ``STATUS.BUSY`` reads 1 after a fabric reset while a run waits behind
  the instruction stream (specification, section 9). The reset test of
  the bench (``+test=resets``) gained a fabric reset of 12 cycles while
  a ``START`` waits behind 150 gapless instruction beats. Before the
  change it failed at RTL (``STATUS`` read 0x0 and the second ``START``
  was answered OKAY); after it, it passes at RTL and, in release-10, on
  the top's synthesized and final netlists.
* Flow: the threshold swap of the top and the ECO stage of the tile read
  the SPEF for each corner before the SDC, and the tree's repair
  estimates parasitics before it reads the SDC, so that each port's
  reference register is chosen on wire delays, as in sign-off.
* Checks: ``make signoff`` runs ``make floorplan-top`` on the final
  routed database of the top, and ``make ci`` runs the top's floorplan
  stage with the same script in its floorplan mode (run record
  floorplan_check_1.rst).

2 Release-9
===========

``make signoff`` was started at 07:12:55 in a fresh clone of commit
a1ba833, in an ``env -i`` shell with only ``PATH``, ``LANG`` and an empty
``HOME``. The trial floorplan-check-1 (3 threads) and a CI run on a fresh
clone ran beside it. ``make signoff`` ended at about 10:24 (its log's
last line: ``make: *** [Makefile:102: signoff] Error 1``), after about
3 h 11 min.

* pa_tile: ``SIGNOFF PASS`` (28 passed; n/a: frozen, macros, antenna,
  rebuilt, levels, faults), with the figures of release-8.
* murrelet_pa: ``SIGNOFF FAIL``: 29 passed, and ``record`` failed on one
  figure, ``excepted_endpoints: 2615, recorded as 2627``. The RTL change
  moved the top's figures (synthesized cells 14,250 to 14,350, setup
  slack +13.99 to +5.88 ps, hold slack +7.16 to +3.83 ps), which
  runs/signoff.csv still held from release-8. Every other check passed.
* Every own check passed, the new ``make floorplan-top`` among them.
  ``make views`` and ``make views-check-bad`` passed in the same clone.

``signoff run --only size,placement,exceptions,slack,constrained,routing,power --record``
on the same build then wrote release-9's figures of the top into
runs/signoff.csv (commit bfeec1f). ``make floorplan-top`` was also seen to
fail on a copy of release-9's routed top (the flow's 6_final.odb) into
which a buffer, a signal wire and an M6 supply strap had been placed in
the keep-out: four failures and exit status 1. The unchanged database
passed.

3 Release-10, release 1.2
=========================

3.1 The run
-----------

``make signoff`` was started as one command at 15:19:50 in a fresh clone
of commit bfeec1f, in the same ``env -i`` shell, with the locked files
beside the clone. Nothing else ran on the machine until 18:06:09, when
``make views`` was started in the same clone beside the last own check
(flat timing). The run ended at 18:07:43 with exit status 0, after
2 h 47 min 53 s (goal 5 h). ``make views`` passed at 18:09:17 and
``make views-check-bad`` at 18:12:24 (runs/views_6.txt).

The DEF of the tile after its ECO stage, and the top's DEFs before and
after its ECO stage, are the same as release-9's, byte for byte, so the
layout and every figure of the top repeat release-9's. The stage times
differ from release-8's on the same flow settings and thread counts,
so the host sets them.

=====================================  ============  ==========
Part                                   Elapsed       Ended
=====================================  ============  ==========
Tile to GDS and its ECO (12 threads)   61 min        16:20
of which detailed route                36 min        16:17
Tile views, three corners and early    5 min         16:26
Top flow to the final report           44 min        17:10
of which detailed route                26 min        17:09
ECO stage, with the whole reroute      27 min        17:37
Threshold swap, report and GDS         2 min         17:39
Top sign-off run (DRC 22.9 min)        23 min        18:02
Top's own checks, flat timing last     5 min         18:08
=====================================  ============  ==========

3.2 Results
-----------

Both levels are signed off in this one run::

    SIGNOFF PASS pa_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    SIGNOFF PASS murrelet_pa: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults

and every own check of ``make signoff`` passed. The tile's figures are
those of release-4 to release-8 (runs/release_10_pa_tile.txt). The top's
excerpt is runs/release_10_murrelet_pa.txt.

=====================  ===========  ================================================================
Check (top)            Slack        Worst path
=====================  ===========  ================================================================
setup, func SS         +6.35 ps     ``u_bcast_3.ins_red_sub`` to ``u_tile_7/ins_red_sub``
output setup, func SS  +5.88 ps     ``u_st_stream.read_copy[1]`` to ``st_data[1]``
hold, func FF          +5.83 ps     ``ld_data[91]`` to ``u_ld_stream.skid_data[91]``
hold, shift FF         +3.83 ps     the same path
hold, func SS          +10.21 ps    ``u_seq``'s SRAM ``rd_out[37]`` to ``u_seq.word[37]``
output hold, shift FF  +22.34 ps    ``u_ahb_regs.ring[3]`` to ``scan_out[5]``
=====================  ===========  ================================================================

Other figures of the top's sign-off: port-register skew 42.87 ps at SS at
``u_reset.core_rst`` (limit 46.875 ps); clock-pin slew 30.10 ps at TT
(limit 60); worst data slew at a tile input 44.58 ps at
``u_tile_6/ins_red_en`` (limit 50); IR drop 1.48% (VDD) and 1.29%
(VSS); 96.33 mW; the record 16 of 16 within its bounds of release-9's
figures. The top's figures rest on the typical-only SRAM model, so they
are estimates.

The top's ECO stage swapped 222 RVT cells to LVT, added 243 hold buffers
in func mode (8 endpoints in its first round under only the 12 ps margin
of a path from a tile's output) and 7 in shift mode, and the threshold
swap then changed 10 cells (4 RVT to LVT, 6 LVT to SLVT). The flow's own
report read the worst setup slack as -0.98 ps before the swap and +6.35 ps
after it.

4 Own checks
============

=========================================  =================================================
Check                                      Release-10
=========================================  =================================================
Scan shift, tile and top                   8 of 8 and 16 of 16 chains
Scan-in loads (tile), scan enable (top)    pass; all 2,430 top scan flip-flops
Four-state simulation                      195 samples, no unknown control output
Tile utilization                           52.12%
Channels                                   9.906 to 9.954 um
SLVT share                                 tile 0.87%, top 8.17%
Clock report                               tiles' clock pins 11.57 ps apart at FF (limit 30)
Top floorplan on the routed database       pass; keep-out against 86,883 instances, 393,839
                                           signal and 63,809 supply wire shapes, 0 overlap
Flat timing                                setup func SS +10.42 ps; hold func FF +4.77 ps,
                                           shift FF +2.77 ps; hold func SS +10.21 ps, setup
                                           func FF +167.35 ps; every link between tiles passes
Top on the views against flat timing       hold FF +1.46 ps (tolerance 4.10 ps), setup SS
                                           -1.64 ps (func) and -1.97 ps (shift), 0 over
=========================================  =================================================

5 Thin margins that passed
==========================

* Top setup at SS: +5.88 ps at the output ``st_data[1]`` and +6.35 ps at
  a register (release-8: +13.99 ps). Top hold at FF: +5.83 ps (func) and
  +3.83 ps (shift) at the input ``ld_data[91]`` (release-8: +9.16 and
  +7.16 ps). These are estimates on the typical-only SRAM model. The
  cause of the lower margins was not traced; the RTL change added
  100 cells to the synthesized top, and the layout from placement on
  differs from release-8's.
* Port-register skew: 42.87 ps against 46.875 at ``u_reset.core_rst``.
* Flat shift hold at FF: +2.77 ps, inside the tile (the tile's own hold
  in ``shift`` is +2.78 ps).

Flat setup at SS is +10.42 ps (release-8: +0.18 ps) and no longer thin.

6 Checks not applicable
=======================

The n/a checks and their reasons are those of release-7 (runs/release_4.rst,
section 5): ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` at both
levels, and ``macros`` and ``levels`` at the tile. No check was left out.
