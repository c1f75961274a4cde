.. ==========================================================================
.. release_4.rst : release-7, make signoff from a clean clone
.. ==========================================================================

==========================
Run record: release-7
==========================

1 The run
=========

``make signoff`` was started as one command at 07:33 in a fresh clone of
commit da99a03, in a shell started with ``env -i`` that held only
``PATH``, ``LANG`` and an empty ``HOME``, with the locked files beside the
clone. At 07:38, during the tile's synthesis, commit a3e32d5 was
fast-forwarded into the clone. It removes only the top's record row from
``signoff/pending``, which the top's sign-off reads at 12:04 and nothing
before it, so the run is that of commit a3e32d5. Nothing else ran beside
the run.

The run ended at 12:57:41 with exit status 0, after 5 h 24 min 45 s
(goal 5 h; release-6: 4 h 53 min). The stages took longer than in
release-6 although the tile, the top up to its detailed route and their
logs' figures are the same as release-6's; the top's detailed route took
58 min against 48, and the ECO stage 60 min against 46.

``make views`` was started at 12:03 beside the top's sign-off, before the
top's GDS was written, and stopped on the missing file. It was started
again at 12:29 and passed, and ``make views-check-bad`` after it
(runs/views_4.txt). The picture came after the run.

=====================================  ============  ==========
Part                                   Elapsed       Ended
=====================================  ============  ==========
Tile to GDS and its ECO (12 threads)   1 h 46 min    09:19
of which detailed route                about 62 min  09:11
Tile views, three corners              4 min         09:23
Top flow to the final report           1 h 31 min    10:54
of which detailed route                about 58 min  10:49
ECO stage, with the whole reroute      60 min        11:54
Threshold swap, report and GDS         9 min         12:03
Top sign-off run (DRC 40.8 min)        41 min        12:44
Top's own checks, flat timing last     14 min        12:57
=====================================  ============  ==========

2 Results
=========

Both levels are signed off in this one run::

    SIGNOFF PASS pa_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    SIGNOFF PASS murrelet_pa: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults

and every own check of ``make signoff`` passed. The tile's figures are
those of release-4 to release-6 (runs/release_7_pa_tile.txt). The top's
excerpt is runs/release_7_murrelet_pa.txt.

=====================  ===========  ================================================================
Check (top)            Slack        Worst path
=====================  ===========  ================================================================
setup, func SS         +9.18 ps     ``u_ld_stream.entries[1].pair[0]`` to ``u_feeder_3``'s SRAM
                                    ``wd_in[46]``
output setup, func SS  +10.04 ps    ``u_st_stream.read_copy[0]`` to ``st_data[2]``
hold, func FF          +7.81 ps     ``u_seq.word[42]`` to ``u_seq.ir_store_sram`` D
hold, shift FF         +5.81 ps     the same path
output hold, shift SS  +73.3 ps     ``u_ahb_regs.address[7]`` to ``scan_out[0]``
=====================  ===========  ================================================================

Other figures of the top's sign-off: port-register skew 42.0 ps at SS at
``u_st_stream.read_copy[9]`` (limit 46.9 ps); clock-pin slew 26.9 ps at
TT (limit 60); worst data slew at a tile input 48.67 ps at
``u_tile_6/ins_row_d[4]`` (limit 50); IR drop 1.62% (VDD) and 1.50%
(VSS); 96.5 mW; the record 16 of 16 within its bounds of release-6's
figures. The top's figures rest on the typical-only SRAM model, so they
are estimates.

Release-6's misses closed:

* ``constrained`` (19 of 19) under the SI exception narrowed to paths
  within one clock;
* flat timing's hold from the tiles' ``acc_sum`` outputs: the ECO stage
  found 56 func-mode endpoints under only the 25 ps tile-output margin in
  its first round, and flat timing then read hold at FF +4.77 ps (func)
  and +2.77 ps (shift), against -2.12 and -4.12 in release-6.

3 Own checks
============

=========================================  =================================================
Check                                      Release-7
=========================================  =================================================
Scan shift, tile and top                   8 of 8 and 16 of 16 chains
Scan-in loads (tile), scan enable (top)    pass; all 2,430 top scan flip-flops
Four-state simulation                      195 samples, no unknown control output
Tile utilization                           52.12%
Channels                                   9.906 to 9.954 um
SLVT share                                 tile 0.87%, top 8.84%
Clock report                               tiles' clock pins 26.47 ps apart at FF (limit 30)
Flat timing                                setup func SS +9.18 ps; hold func FF +4.77 ps,
                                           shift FF +2.77 ps; every link between tiles passes
=========================================  =================================================

4 Thin margins that passed
==========================

* Port-register skew: 42.0 ps against 46.9 at ``u_st_stream.read_copy[9]``.
* Tiles' clock pins: 26.47 ps apart at FF against 30; tiles 2 to 5 come
  23 to 26 ps before tiles 0, 1, 6 and 7.
* Data slew at the tile inputs: 48.67 ps against 50 at
  ``u_tile_6/ins_row_d[4]`` (release-6: 44.9 ps).
* Flat shift hold at FF: +2.77 ps.
* Run time: 5 h 25 min against the goal of 5 h.

5 Checks not applicable
=======================

No check was left out at either level, since the ``not_run`` list of both
reports is empty. The checks below reported n/a, each with the note that
its report gives. At the top, ``levels`` passed on the tile's ``PASS``.

=========  ========  ==============================================================
Check      Level     Reason
=========  ========  ==============================================================
frozen     both      No ECO on a frozen database has been asked for, so neither
                     configuration has a ``[frozen]`` table ("the configuration
                     freezes nothing"). The ECO stages are part of the build.
macros     pa_tile   "the layout holds no macro"
antenna    both      "the kit has no antenna rules"
rebuilt    both      No hand-off view is committed, so none is listed under
                     ``[[rebuilt]]`` ("no [[rebuilt]] view is listed").
levels     pa_tile   The tile contains no hardened block ("no macro is a hardened
                     block with a gds and no netlist").
faults     both      No fault special to the project is listed ("no [[fault]] is
                     listed for this run"). The general faults were tried on the
                     command itself (``signoff help project``).
=========  ========  ==============================================================

``signoff help layout`` states that ASAP7 has no antenna rules. None of the
27 LEF files of the platform (``$FLOW_HOME/platforms/asap7/lef``: the
technology LEF ``asap7_tech_1x_201209.lef``, the cell LEFs and the SRAM
LEFs) holds an ``ANTENNA`` statement, so neither the router nor
``check_antennas`` has a rule to apply.

Some checks that passed note what they leave out. ASAP7 has no LVS deck,
so ``lvs`` traced the GDS's metal and vias to the cells' pins and extracted
no device. ``drc`` ran the deck on 36 of the tile's 81 windows and 203 of
the top's 1,014, and does not judge markers of rules that stock blocks
break too. ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, and
``crossings`` does not search ``shift``, which the scan shift simulation
covers.
