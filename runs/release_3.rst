.. ==========================================================================
.. release_3.rst : release-6, make signoff from a clean clone
.. ==========================================================================

==========================
Run record: release-6
==========================

1 The run
=========

``make signoff`` was started as one command at 00:50 in a fresh clone of
commit cf1a554, in a shell started with ``env -i`` that held only
``PATH``, ``LANG`` and an empty ``HOME``, with the locked files beside the
clone. While the tile was built, commit 1019e56 was made, tried on
release-5's placed top and fast-forwarded into the clone at 01:48, before
the top's flow started at 02:38. It changes only files that the top's
flow reads (the tree, global-route and ECO scripts) and the pending list,
so the run is that of commit 1019e56. Beside the tile's synthesis and
placement ran two tree-stage trials on 2 threads (section 4); nothing ran
beside the tile's detailed route.

The run ended at 05:43 with exit status 2, after 4 h 52 min. ``make
views`` and ``make views-check-bad`` then ran in the same clone beside the
top's sign-off, and the picture and the record after it.

=====================================  ============  ==========
Part                                   Elapsed       Ended
=====================================  ============  ==========
Tile to GDS and its ECO (12 threads)   1 h 43 min    02:33
of which detailed route                61 min        02:25
Tile views, three corners              5 min         02:38
Top flow to the final report           1 h 20 min    03:58
of which detailed route                48 min 16 s   03:54
ECO stage, with the whole reroute      48 min        04:46
Threshold swap, report and GDS         7 min         04:53
Top sign-off run (DRC 36.6 min)        39 min        05:32
Top's own checks, flat timing last     11 min        05:43
=====================================  ============  ==========

2 Tile line
===========

The tile's stages, figures and sign-off report are those of release-4
and release-5::

    SIGNOFF PASS pa_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

with setup +15.04 ps, hold +4.78 ps (func FF) and +2.78 ps (shift FF),
52.12% routed, IR drop 0.397% and 4.33 mW (runs/release_6_pa_tile.txt).
The tile's own checks passed: utilization 52.12%, scan shift 8 of 8,
scan-in loads, clock report.

3 Top line
==========

The views leave ``scan_in`` out of the 50 ps input limit (cf1a554), so
the top's placement and repairs differ from release-5's from the first
repair on. The tree script moved 100 leaf buffers to their registers and
gave 22 far registers a buffer beside them; the new balance step then put
9 delay stages in front of early ones and read the worst of them 21.8 ps
from its clock's mean at placement (release-5: read_copy[9] 59 ps early).
The global route's shift-mode repair inserted 122 hold buffers with the
30 ps margin at ``scan_out``.

The routed top read -36.3 ps of setup at the ECO stage's start. The ECO
stage swapped 173 RVT cells to LVT, added 240 hold buffers in ``func``
and 11 in ``shift``, and routed the whole top again; the swap step then
read -0.31 ps on the rerouted top's own extraction, swapped 3 cells and
read +5.35 ps of setup and +5.11 ps of hold.

The top's sign-off run gave::

    SIGNOFF FAIL murrelet_pa (not signed off): 26 passed; failed: clocks,
    electrical, constrained; open: record; not applicable: frozen,
    antenna, rebuilt, faults

(runs/release_6_murrelet_pa.txt holds the excerpt). Slack passed in
every mode and corner:

=====================  ===========  ================================================================
Check                  Slack        Worst path
=====================  ===========  ================================================================
setup, func SS         +8.54 ps     ``u_ld_stream.entries[1].pair[1]`` to ``u_feeder_3``'s SRAM
                                    ``wd_in[46]``
output setup, func SS  +7.20 ps     ``u_st_stream.read_copy[0]`` to ``st_data[24]``
hold, func FF          +7.90 ps     ``u_tile_2/acc_sum[17]`` to ``u_final_add.held[65]`` D
hold, shift FF         +5.90 ps     the same path
output hold, shift FF  +20.00 ps    ``u_ahb_regs.address[7]`` to ``scan_out[0]``
=====================  ===========  ================================================================

Release-5's two misses closed:

* port-register skew 42.6 ps at SS (limit 46.9; release-5: 63.2 ps), still
  at ``u_st_stream.read_copy[9]``, at 368.7 ps against a mean of 411.4;
  0 of 1,215 port registers over at any corner;
* the slew at the tile inputs: the worst data input is
  ``u_tile_7/ins_d_sel[0]`` at 44.9 ps (limit 50), and ``scan_in`` keeps
  the cells' limit.

Their two pending rows had nothing left under them and failed as stale.
The run failed on one new item, ``constrained``: the func-mode exception
of 9dbecce dropped setup at every SI pin of the top's scan flip-flops,
also on the chain hops from ``core_clk`` into 14 SI pins of
``u_ahb_regs`` on ``fabric_clk``, and so took away the bound that the
clock crossings give those paths. The record failed on the exception
count (12 against 11), the excepted endpoints (2,641 against 207) and the
timed endpoints (10,906 against 13,372), as its pending row said.

Clock-pin slew was 26.2 ps at TT (limit 60). The tiles' clock pins lay
25.65 ps apart at FF (limit 30; release-5: 15.42 ps): the pins of tiles 2
to 5 came 20 to 25 ps earlier than those of tiles 0, 1, 6 and 7, where
the global-route step's estimate had put the four zones within 7 ps.

4 Trials beside the run
=======================

Tree stage on release-5's placed top (trial top-clock-5, 2 threads):
with each far-register buffer brought within 12 ps of its clock's mean,
18 delay stages and 2 raised feeds, read_copy[9] came 5 ps from the mean
at placement and 32 ps after its own leaf's registers, which are clocked
about 40 ps early and on which the st_data outputs' setup (+10.5 ps in
release-5) rests. With half the port-skew limit (24 ps), 10 stages and no
raised feed, read_copy[9] came 22 ps early, and setup after the tree's
repair read +2.5 ps (release-5: +0.9). The second form was committed.

5 After the run
===============

Top constraints (func mode, not in the run): the setup exception at the
top's SI pins now covers only paths within one clock, so the chain hops
between the two clocks keep their crossing bound. The sign-off of this
run's database under the changed SDC (``--only
constrained,exceptions,slack``) passed all three: 19 of 19 in
constrained, setup +7.20 ps and hold +5.90 ps. The ECO stage reads the
same SDC, so a whole run may repair differently.

The record was written again from the build under the changed SDC
(``--only size,placement,exceptions,slack,constrained,routing,power
--record``), the two stale rows were removed, and a check of the same
build (``--only slack,clocks,electrical,constrained,exceptions,record``)
passed all six: clocks 16 of 16, electrical 13 of 13, constrained 19 of
19, record 8 of 8. The run's own verdict above stands. Since the ECO
stage changed after the record, the record is held open by a pending row
until the next whole run.

6 Own checks
============

=========================================  =================================================
Check                                      Release-6
=========================================  =================================================
Scan shift, tile and top                   8 of 8 and 16 of 16 chains
Scan-in loads (tile), scan enable (top)    pass; all 2,430 top scan flip-flops
Four-state simulation                      195 samples, no unknown control output
Tile utilization                           52.12%
Channels                                   9.906 to 9.954 um
SLVT share                                 tile 0.87%, top 8.86%
Clock report                               tiles' clock pins 25.65 ps apart at FF (limit 30)
Flat timing                                FAIL: setup passes (func SS +8.54 ps); hold
                                           at FF -2.12 ps (func) and -4.12 ps (shift)
=========================================  =================================================

Flat timing's misses lie on paths from the tiles' ``acc_sum`` outputs
into ``u_final_add.held``'s D pins (5 endpoints under 0 in shift), which
the top's sign-off passes at +7.90 and +5.90 ps. The tile's view gives
each output one clock-to-output delay, the latest, so the top reads hold
from a tile output about 10 ps better than flat timing does here, and
the tiles 2 to 5, whose clock pins came earliest, launch first. The
scan_out ports' shift hold, release-5's flat miss, passed.
