.. ==========================================================================
.. release_5.rst : release-8 (release 1.1), make signoff from a clean clone
.. ==========================================================================

=====================================
Run record: release-8, release 1.1
=====================================

1 The run
=========

``make signoff`` was started as one command at 17:30:30 in a fresh clone
of commit b94fc0b, in a shell started with ``env -i`` that held only
``PATH``, ``LANG`` and an empty ``HOME``, with the locked files beside the
clone. Nothing heavy ran on the machine beside it until the top's GDS was
written. A log of ``uptime`` and the busiest processes, taken every five
minutes, shows only the run's own tools, and one single-threaded picture
of release-7's tile drawn at 17:56 took about a minute. ``make views`` was
then started in the same clone at 22:15:14, beside the top's sign-off run,
and passed at 22:21:14, and ``make views-check-bad`` passed at 22:25:52
(runs/views_5.txt).

After the run, ``signoff run --record`` was run on the same build for both levels
(``--only size,placement,exceptions,slack,constrained,routing,power``), so
runs/signoff.csv now holds release-8's figures in place of release-6's.

The run ended at 23:08:55 with exit status 0, after 5 h 38 min 25 s
(goal 5 h; release-7: 5 h 25 min). The tile and the top took about as long as in
release-7, on the same machine with nothing beside them, so the host sets
the time: the tile's detailed route alone took 67 min on 12 threads
(11 h 09 min of processor time).

=====================================  ============  ==========
Part                                   Elapsed       Ended
=====================================  ============  ==========
Tile to GDS and its ECO (12 threads)   1 h 57 min    19:27
of which detailed route                67 min        19:19
Tile views, three corners and early    7 min         19:34
Top flow to the final report           1 h 30 min    21:04
of which detailed route                57 min        20:58
ECO stage, with the whole reroute      62 min        22:06
Threshold swap, report and GDS         8 min         22:14
Top sign-off run (DRC 45.1 min)        45 min        22:59
Top's own checks, flat timing last     10 min        23:09
=====================================  ============  ==========

2 Results
=========

Both levels are signed off in this one run::

    SIGNOFF PASS pa_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    SIGNOFF PASS murrelet_pa: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults

and every own check of ``make signoff`` passed. The tile's figures are
those of release-4 to release-7 (runs/release_8_pa_tile.txt). The top's
excerpt is runs/release_8_murrelet_pa.txt.

=====================  ===========  ================================================================
Check (top)            Slack        Worst path
=====================  ===========  ================================================================
setup, func SS         +13.99 ps    ``u_bcast_3.ins_r_en`` to ``u_tile_7/ins_r_en``
output setup, func SS  +38.83 ps    ``u_st_stream.entry_valid[6]`` to ``st_valid``
hold, func FF          +9.16 ps     ``ld_data[99]`` to ``u_ld_stream.skid_data[99]``
hold, shift FF         +7.16 ps     the same path
hold, func SS          +14.03 ps    ``u_seq``'s SRAM ``rd_out[63]`` to ``u_seq.word_compute``
output hold, shift FF  +20.42 ps    ``u_ahb_regs.link_settle[1]`` to ``scan_out[15]``
=====================  ===========  ================================================================

Other figures of the top's sign-off: port-register skew 42.91 ps at SS at
``u_st_stream.read_copy[11]`` (limit 46.875 ps); clock-pin slew 26.73 ps
at TT (limit 60); worst data slew at a tile input 45.57 ps at
``u_tile_7/fd_wdata[3]`` (limit 50); IR drop 1.58% (VDD) and 1.46%
(VSS); 96.51 mW; the record 15 of 15 within its bounds of release-6's
figures. The top's figures rest on the typical-only SRAM model, so they
are estimates.

The top was built and signed off on the tile's early FF view and late SS
view. In its ECO stage the first func-mode hold round found 213 endpoints
under their margin, of which one was under only the 12 ps margin of a
path from a tile's output (release-7: 56 under only the 25 ps margin).

The flow's own final report of the ECO variant, which reads the SDC with
no mode and ``scan_en`` free, showed setup -10.30 ps at ``st_data[106]``
from ``u_st_stream.read_copy[9]``. Sign-off, which reads each mode with
``scan_en`` held, gave the worst output setup at SS as +38.83 ps at
``st_valid``, so ``st_data[106]`` passed with at least that. The flow's
report is no sign-off figure, and the cause of this difference was not
traced.

3 Own checks
============

=========================================  =================================================
Check                                      Release-8
=========================================  =================================================
Scan shift, tile and top                   8 of 8 and 16 of 16 chains
Scan-in loads (tile), scan enable (top)    pass; all 2,430 top scan flip-flops
Four-state simulation                      195 samples, no unknown control output
Tile utilization                           52.12%
Channels                                   9.906 to 9.954 um
SLVT share                                 tile 0.87%, top 9.02%
Clock report                               tiles' clock pins 12.65 ps apart at FF (limit 30)
Flat timing                                setup func SS +0.18 ps; hold func FF +4.77 ps,
                                           shift FF +2.77 ps; hold func SS +14.03 ps, setup
                                           func FF +211.40 ps; every link between tiles passes
Top on the views against flat timing       hold FF +1.45 ps (tolerance 4.10 ps), setup SS
                                           -1.67 ps (func) and -1.99 ps (shift), 0 over
=========================================  =================================================

4 Thin margins that passed
==========================

* Flat setup at SS: +0.18 ps from the input port ``ld_valid`` to
  ``u_ld_stream.fill_slot[2]``, a path of the top alone (release-7: +9.18
  ps at an SRAM write-data pin). Sign-off passes every path of the top
  with at least +13.99 ps. Flat timing takes the port budget from the mean
  clock arrival that the SDC finds in the flat netlist, which holds the
  tiles' registers too, and this is the likely cause of the difference; it
  was not traced.
* Port-register skew: 42.91 ps against 46.875 at
  ``u_st_stream.read_copy[11]``.
* Flat shift hold at FF: +2.77 ps, inside the tile (the tile's own hold in
  ``shift`` is +2.78 ps).
* Run time: 5 h 38 min against the goal of 5 h, with nothing else on the
  machine. The tile's clock pins (12.65 ps apart, against 26.47 in
  release-7) and the tile inputs' slew (45.57 ps, against 48.67) are no
  longer thin.

5 Checks not applicable
=======================

The n/a checks and their reasons are those of release-7 (runs/release_4.rst,
section 5): ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` at both
levels, and ``macros`` and ``levels`` at the tile. No check was left out.
