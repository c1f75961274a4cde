.. ==========================================================================
.. release_2.rst : release-5, make signoff from a clean clone
.. ==========================================================================

==========================
Run record: release-5
==========================

1 The run
=========

``make signoff`` was started as one command at 19:00 in a fresh clone of
commit 8fdb18b, in a shell started with ``env -i`` that held only
``PATH``, ``LANG`` and an empty ``HOME``, with the locked files beside the
clone. It is the first whole run with the top's threshold-swap step. While
the tile was placed and routed, three changes were made, tried on
release-4's databases and committed, and the clone was moved to them by
fast-forwards before the step that reads them ran:

* 796b41f, the tree script's far-register step (``cts_after.tcl``), read
  by the top's tree stage at 21:07;
* 6a398f7 and 8200669, how the tile's Liberty views are written (input and
  clock transitions, input limits, the tile's derate in setup and hold
  values; ``flow/Makefile``, ``scripts/views/``), read by the tile's views
  step at 20:51, and the read-back (``flow/views.mk``).

No file that the tile's flow had read before the fast-forwards changed, so
the run is that of commit 8200669. Beside it ran, in its first 40 minutes,
the trials top-clock-4 and views-50-1 (section 4) on 2 and 3 threads, and
later the probes named below; the tile's detailed route took 68 min
against 61 in release-4.

2 Tile line
===========

The tile line ran on 12 threads from 19:00 to 20:53 (1 h 53 min). Its
stages and results were those of release-4 to the cell: the same cell
count, wire length, figures and sign-off report. The views step, now with
three SDCs and a flat timing of the tile for each corner, took 4 min 30 s.
It raised each data input's setup and hold values by the tile's derate::

    derate_checks: pa_tile_slow.lib: setup of 123 inputs raised by 20.73 to 38.74 ps
    derate_checks: pa_tile_slow.lib: hold of 123 inputs raised by 20.53 to 34.73 ps
    derate_checks: pa_tile_fast.lib: setup of 123 inputs raised by 11.16 to 22.74 ps
    derate_checks: pa_tile_fast.lib: hold of 123 inputs raised by 10.55 to 18.02 ps

The tile's sign-off run gave::

    SIGNOFF PASS pa_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

with setup +15.04 ps, hold +4.78 ps (func FF) and +2.78 ps (shift FF),
52.12% routed, IR drop 0.397% and 4.33 mW, as in release-4. The tile's own
checks passed.

3 Top line
==========

The top's flow ran on the new views on 14 threads:

=====================================  ============  ==========
Stage                                  Elapsed       Ended
=====================================  ============  ==========
Synthesis                              1 min 10 s    20:56
Floorplan, macros, taps, power grid    1 min 47 s    20:58
Placement, scan stitch, repair         8 min 10 s    21:07
Clock tree and its repair              2 min 33 s    21:09
Global route and its repairs           10 min 57 s   21:20
Detailed route                         61 min 8 s    22:22
Filler, final report                   about 5 min   22:27
ECO stage (with the whole reroute)     44 min 49 s   23:11
Threshold swap                         about 3 min   23:15
ECO report and GDS                     about 3 min   23:18
=====================================  ============  ==========

With the tile's inputs limited to 50 ps, the placement's repairs found 434
and 393 slew violations and inserted 1,599 and 770 buffers, and the global
route's repair 74 (91 buffers). The tree script gave 19 registers a
buffer beside them, the two reset registers of release-4's slew miss
among them. After the tree the estimate read no negative setup and +5.0
ps of hold; after the global route -5.7 ps of setup and +5.1 ps of hold.
The flow's finish read -55.7 ps on its own extraction, into
``u_feeder_7``'s SRAM.

The ECO stage swapped 226 RVT cells to LVT, added 165 hold buffers in
``func`` and 15 in ``shift``, and read -34.1 ps of setup at
``u_bcast_3.store_row[7]``'s SI pin, a half-cycle path from a tile's
lockup latch that its repair did not close, before it routed the whole
top again. The swap step then read -30.6 ps on the rerouted top's own
extraction and swapped 44 cells (32 swaps of RVT to LVT in three rounds and 13 of
LVT to SLVT, one cell in both), after which it read +5.1 ps of setup and +2.9 ps of hold.

The top's sign-off run gave::

    SIGNOFF FAIL murrelet_pa (not signed off): 27 passed; failed: clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

(runs/release_5_murrelet_pa.txt holds the excerpt). Slack passed in
every mode and corner:

===============  ===========  =========================================================
Check            Slack        Worst path
===============  ===========  =========================================================
setup, func SS   +5.14 ps     ``u_tile_3/scan_out[1]`` to ``u_bcast_3.ins_row_a[4]`` SI
hold, func FF    +8.84 ps     ``entries[4].stored[101]`` to ``stored[102]`` SI
hold, shift FF   +6.84 ps     the same path
setup, shift SS  +4,283.9 ps  ``u_tile_5/scan_out[3]`` to ``u_tile_6/scan_in[3]``
===============  ===========  =========================================================

The clock-pin slew passed at every register, so the pending row of
release-4's reset register had nothing left under it and failed as stale.
It failed on:

* slew at two tile inputs, 92.6 ps and 65.9 ps at SS at
  ``u_tile_0/scan_in[1]`` and ``scan_in[0]``, against the 50 ps that the
  tile's views now give every data input. The two pins lie on tile 0's
  west edge, 73 and 83 um below the band, beside the die's edge margin
  where no row lies, so their last buffers stand in the band;
* port-register skew, 63.2 ps at SS and 52.7 ps at TT against 46.9 ps, at
  ``u_st_stream.read_copy[9]``. The tree builder hung this register on the
  level-2 net ``clknet_2_0_0`` rather than on a leaf, and the far-register
  step gave it a buffer of its own from that net, so it is clocked 63 ps
  before the mean of the port registers.

Its record failed on the figures that the run changed: setup slack
(+5.1 ps against -33.1 recorded, under its pending row), cell area
(2,529.1 um2 against 2,465.2, the buffers that hold the tile inputs to 50
ps) and the excepted endpoints (207 against 215). DRC, LVS, IR drop (VDD
1.478%, VSS 1.488%), slack, bench, gate-level runs, coverage, mutants,
equivalence and the lock passed. The top's record was then written again
from this build with ``signoff run signoff/murrelet_pa.toml --only
size,placement,exceptions,slack --record``, which renewed the cell area,
excepted endpoints and both slacks in ``runs/signoff.csv``; the stale row
of the clock-pin slew and the record's row were removed, and rows were
added for the two new misses. With that ``signoff/pending`` and record
copied into the clone (no other file changed), ``signoff run
signoff/murrelet_pa.toml --only slack,clocks,electrical,record`` on the
same build gave ``PASS`` for slack and the record and ``OPEN`` for clocks
and electrical, each miss under its row.

The project's checks on the top: scan shift through 16 of 16 chains
(1,779 to 1,784 flip-flops), the four-state simulation (195 samples, none
unknown), channel width (9.906 to 9.954 um), SLVT share (tile 0.87%, top
9.02%) and the clock report (tile clock pins within 15.42 ps at FF,
against 30) passed. Flat timing passed every setup and ``func`` hold::

    SS func   setup WNS      0.09 ps  TNS        0.00 ps  limit 0  PASS
    SS func   hold  WNS     11.87 ps  TNS        0.00 ps  limit 0  PASS
    FF func   hold  WNS      4.77 ps  TNS        0.00 ps  limit 0  PASS
    FF shift  hold  WNS     -2.04 ps  TNS       -2.04 ps  limit 0  FAIL

Its worst setup path now lies in the top alone (``st_ready`` into
``u_st_stream.read_copy[5]``): the broadcast into tile 0 (release-4:
-11.19 ps) and tile 7's scan outputs into the band (-7.55 and -4.30 ps)
pass, since the top's flow and ECO stage saw them through the new views.
It failed on ``shift`` hold at FF, -2.04 ps at the output port
``scan_out[11]`` from ``u_cdc.sum_sync[2].sum_sync_cell.stage[1]``: a
port budget counts from the register nearest the mean clock arrival,
which flat timing takes over the tiles' registers as well (here
``u_tile_5``'s ``select_a[14]`` at 251 ps), while the top's sign-off takes
it over the top's own and passes ``shift`` hold at FF at +6.84 ps. Every
link between tiles passed (link 3-4 +337.3 ps setup at SS, +171.9 ps hold
at FF).

``make signoff`` ended at 00:10 with exit status 2, after 5 h 10 min, over
the 5 h goal (release-4: 4 h 47 min). The tile line took 1 h 53 min (its
detailed route 7 min longer with the trials beside it, the views step 3
min longer), the top's flow to its routed finish 1 h 32 min, the top's
ECO stage with the swap, report and GDS 52 min, and the top's sign-off
and the checks after it 52 min, with ``make views`` and the record runs
beside them.

4 Trials top-clock-4 and views-50-1
===================================

Trial top-clock-4 ran the top's tree stage (3 threads) on release-4's
placed top with the far-register step looking also at nets of buffers
other than the tree builder's. It gave 23 buffers beside registers, among
them one beside each of the two reset registers that hung 93 and 129 um
from the net repair's buffers ``max_length5809`` and ``wire5810``, and
``scripts/probes/clock_pin_slew.tcl`` at placement (clock wires on M3)
read the worst clock pin at 60.7 ps at a tile's pin, against 200.7 ps at
``u_reset.zone_tree[0].bottom_tile_reset`` before.

Trial views-50-1 wrote the tile's views on release-4's routed tile (2 and
3 threads) and read them with release-4's routed top:

* ``scripts/probes/tile_pin_slew.tcl`` read the tiles' data inputs at up
  to 223.1 ps at SS (372 of 1,000 above 50 ps) and their clock pins at 38
  to 56 ps (SS), 33 to 46 ps (TT) and 32 to 42 ps (FF);
* written at 50 ps input transition, the SS view's setup values rose by
  17.1 ps at every input; with the clock pin at 47 ps, the tile's
  insertion rose by 10 ps and the clock-to-output at ``scan_out[6]`` by
  11.5 ps;
* with both and the tile's derate, the top read the broadcast into tile
  0's ``ins_w_en`` at +5.9 ps (release-4's view: +43.7 ps; flat timing:
  -11.19 ps, at 180 ps of transition at that pin), and tile 7's scan
  outputs into the band's SI pins at -7.92 and -3.65 ps (flat: -7.55 and
  -4.30 ps; release-4's view: +4.1 ps);
* repair of the 50 ps limit on release-4's tree stage, as the flow runs
  it, inserted 411 buffers and left no pin over it.

5 Views
=======

``make views`` ran in the same clone from 23:22 to 23:39 on 3 threads,
beside the top's sign-off, and built the 16 views (``runs/views_2.txt``).
The read-back passed; it now judges the tile's Liberty arcs in the
derated pass, each corner under the SDC that its view was written from::

    arcs SS    derated input setup against core_clk   123 ports, worst   +0.00 ps (tolerance 5.37 ps), 0 over  PASS
    arcs SS    derated input hold against core_clk    123 ports, worst   -0.00 ps (tolerance 4.66 ps), 0 over  PASS
    arcs SS    derated clock to output, latest         99 ports, worst   +1.28 ps (tolerance 4.94 ps), 0 over  PASS
    arcs FF    derated input setup against core_clk   123 ports, worst   +0.00 ps (tolerance 2.86 ps), 0 over  PASS
    arcs FF    derated input hold against core_clk    123 ports, worst   +0.00 ps (tolerance 2.70 ps), 0 over  PASS
    arcs FF    derated clock to output, latest         99 ports, worst   +1.26 ps (tolerance 4.25 ps), 0 over  PASS

``make views-check-bad`` rejected the LEF without a pin and the SPEF
without a net, each for its fault.
