.. ==========================================================================
.. closure_1.rst : both levels on the frozen outline, first pass
.. ==========================================================================

===================================================
Run record: tile-route-3, top-route-4 and trials
===================================================

Both levels were built on the outline frozen in the specification, section
11.1 (tile die 86.238 x 86.40 um, top die 386.952 x 257.968 um), from the
checkout's own build folder, stage by stage as ``make signoff`` runs them:
the tile on 12 threads (commit fbb41c4, with the ECO stage of 9610da5),
then the top on 14 threads on the tile's sign-off views (commits 9610da5
and 5c6a937). Trials ran beside them on 3 threads. Every figure below is
from these runs. Figures of the top rest on the typical-only SRAM model and
are estimates.

1 Tile placement on the frozen outline
======================================

Release-3's routed tile packed its cells into the north four fifths of the
core and left the south edge empty. Every signal pin of the tile is on the
north edge (the band side), and the placer's target density was 0.586
against 46.3% of cell area (``PLACE_DENSITY_LB_ADDON`` of 0.2), so it was
free to pull the cells towards the pins::

    Placement density is 0.5859999990463257, computed from PLACE_DENSITY_LB_ADDON  0.2 and lower bound 0.4699999988079071

With an addon of 0.05 the target is 0.545 against 51.0% of cell area, and
the placed and routed cells reach every edge of the core
(``pa_tile_placed.png``, ``pa_tile_routed.png``)::

    Placement density is 0.544499990940094, computed from PLACE_DENSITY_LB_ADDON  0.05 and lower bound 0.5099999904632568

The following table compares release-3's tile with run tile-route-3.

==============================  ====================  ====================
Figure                          release-3             tile-route-3
                                (first outline, 8 t)  (frozen, 12 threads)
==============================  ====================  ====================
Core (um)                       88.344 x 88.29        84.078 x 84.24
Hold buffers after the tree     1,829                 1,838
Tree step (min)                 28.1                  10.1
Setup WNS at global route (ps)  0.0                   -3.0
Router passes (violations)      9,466 / 1,836 /       8,820 / 1,573 /
                                1,565 / 50 / 0        1,175 / 23 / 1 / 1 / 0
First pass (min)                22.9                  14.8
Detailed route (min)            101.4                 75.3
Cell area (um2)                 3,656                 3,691
Routed utilization (own check)  47.30%                52.11%
Tile line, synthesis to views   2 h 45 min            2 h 05 min
==============================  ====================  ====================

The tile on the 52% outline reached global route 21 ps better than the
trial tile-grt-52, which had the old target density on the same outline
(-3.0 against -24.3 ps).

2 Router violations
===================

The router's first pass on the frozen outline, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    116      0    140      0     11      0
    EOL                  0    426      0     81      0     63      0      7      0      2
    Metal Spacing      391    195      0    501      0    256      0     94      0      6
    Recheck              3   1150      0    680      0    256      0     92      0      6
    Short                0    506     17     91      8    218     16     63      0      4
    eolKeepOut           0   2772      0    282      0    322      0     39      0      6

The router writes no report of its first pass. Its second pass's report
(1,573 violations) was read against the global-routed database with
``scripts/probes/drt_violations.py``, which counts each violation by layer
and type, by the cells under it and by whether it lies over a signal pin.
M2 end-of-line keep-out is the largest class (477), and 628 of the 1,573
lie over a signal pin's box. The cells under the violations show one
outlier:

=============  ========  ===================  ==================
Cell           In tile   Under a violation    Per cell
=============  ========  ===================  ==================
AO221x1        548       409                  0.75
OAI22x1        2,726     349                  0.13
SDFHx1         2,694     217                  0.08
AO21x1         1,952     62                   0.03
NOR2x1         2,566     56                   0.02
=============  ========  ===================  ==================

AO221x1 is 2% of the tile's cells and lies under 26% of the second pass's
violations, so its pin access is the cause of most of the router's work
after the first pass. Spreading the cells over the whole core took the
passes from 101 to 75 minutes, but left that ratio as it was. Keeping
AO221x1 apart (placement padding) or out of the netlist (a dont-use in
synthesis) was not tried in this session.

3 Tile sign-off
===============

``make signoff-tile-checks`` on tile-route-3's ECO database (the ECO
swapped 5 cells, with the new 5 ps setup margin) gave ``SIGNOFF FAIL``
with 26 checks passed, setup +5.7 ps and hold +3.9 ps, and two fails:

* ``electrical``: 26 pins over the slew limit at SS in both modes, all on
  one net, ``net4027``, which a BUFx2 from placement repair drives into 25
  read-multiplexer inputs over a 25 um square::

      fail slew/func/SS: 26 pins over; worst _36946_/B1 0.4136 ns (at most 0.32), _37057_/B1 0.4136 ns (at most 0.32)

  The global route's estimate had the net under the limit, so the flow's
  repairs left it alone.
* ``record``: the core and die areas and the wire length moved with the
  outline from the figures recorded for release-2.

Scan shift (8 of 8 chains), the scan-in loads, the clock report and the
routed utilization (52.11%, limit 50 to 54%) passed. The goal on
``die_area_um2`` passed at 7,451 um2.

A first answer was a slew phase in the tile's ECO stage: repair on the
routed parasitics, 10% under the limit, legalize the changed cells among
locked neighbours and route only the changed nets. Its trial on
tile-route-3 (tile-eco-2, 3 threads beside the top) resized one cell and
inserted two buffers on ``net4027``, but the incremental route did not
converge: 212, 167 and 166 violations after its first three passes, over
2 h 30 min. It was stopped, and the phase was taken out of the ECO stage.

The net was already over the limit on the router's estimate at the end of
the global-route step (400 ps at ``_36946_/B1``): the flow repairs slew
before its setup and hold repair there, and not after. The tile's flow now
repairs slew again after that repair, 10% under the limit, and routes the
changed nets again globally (``flow/pa_tile/global_route_after.tcl``), so
the detailed router sees the repaired net. Trial tile-grt-4 ran the
global-route step again on tile-route-3's tree with it (8 threads): the
step found that one violation, inserted two buffers and left none. The
tile has not been routed with it.

4 Gated branches at the top
===========================

The ECO stage used to move late clock gates to earlier nets of the band's
tree after routing, timed on a SPEF with no wire to the moved pin, which
left the registers behind them short of hold (runs/top_eco_4.rst). The
gates are now balanced before detailed routing, in
``flow/murrelet_pa/grt_before.tcl``: the top is routed globally once, each
gate whose registers the router's estimate puts more than 8 ps from the
band's mean at SS takes its clock from another net of the free tree (or a
delay buffer), the changed nets are routed again and judged again, for up
to three rounds, and a gate that came out more than 2 ps worse than in an
earlier round goes back to that round's net. The flow's own global route
and its setup and hold repair then see the tree as it stays, and the ECO
stage changes no clock net; it only reports the branches on the routed
parasitics.

Database edits leave every touched net in the estimator's list of invalid
parasitics until a placement estimate clears it, and the resizer's next
command then stopped with EST-0104. The hook therefore estimates for
placement and then for the global route after each round; the stage ran
through on the trial and on top-route-4.

On top-route-4 the worst branch went from 29.4 ps to 17.5 ps from the
band's mean, and two moves that made their branches worse were taken
back::

    [INFO FLW-0942] grt_before: round 0, 15 clock gates, worst branch 29.4 ps from the band's mean, 4 to change
    [INFO FLW-0943] grt_before: gate u_st_stream.entries\[0\].u_gate.gate back on clknet_leaf_1_core_clk, 4.3 ps from the mean there against 10.8 now
    [INFO FLW-0942] grt_before: round 4, 15 clock gates, worst branch 17.5 ps from the band's mean, 2 to change
    [INFO FLW-0944] grt_before: 5 delay buffers in front of tile zones; zones' pins at 170.0 174.7 177.4 175.7 ps at FF

Three gates stay 14 to 17.5 ps late (the load skid, load entry 1 and the
final adder's capture gate): no free net within 80 um of them, with a
load within 30 um, is early enough. The tile zones came within 7.4 ps of
each other at FF.

5 Shift-mode hold before routing
================================

``flow/murrelet_pa/grt_after.tcl`` reads shift mode over the flow's
constraints after the global route's repair, once func's exceptions
between the two clocks are taken back, and buffers SI pins, lockup latches
and ``scan_out`` ports (10 ps margin, 20 ps at ports). It then reads the
flow's constraints again. On top-route-4 shift-mode hold went from -6.0 ps
to +4.2 ps with 107 buffers before detailed routing; on the trial from
-20.5 to +3.9 ps with 124.

6 SRAM write data
=================

At global route the worst setup path of top-route-4 ends at a write-data
pin of ``u_feeder_3``'s SRAM, -23.3 ps (TNS -692.6 ps), as it did in the
trial (-16.4 ps):

=======================================================  ========  ========
Stage of the path (top-route-4, global route, SS)        Delay     Arrival
=======================================================  ========  ========
gated clock to ``u_ld_stream.entries[0].pair[0]``         -         506.6
clock to Q and the pair compare (XNOR, AND, INV, OAI21)   257.7     764.2
stream hit, OR3x4 and a BUFx10 into 53 mux selects        156.5     920.7
write-data mux (OA211x2, AO21x2)                          162.5     1,083.2
two buffers and 230 um of wire to ``wd_in[63]``            142.9     1,226.1
=======================================================  ========  ========

The SRAM is clocked 100 ps ahead of the band so that its inputs keep their
hold, which leaves this path 878 ps less the SRAM's 50 ps setup. The
write-data multiplexer of the far SRAM sits near the stream's registers at
the west end of the band, so the mux output crosses the band to the pin.
Buffering nets longer than 120 um at placement put two buffers on that
wire but did not move the mux. The read path of the instruction SRAM into
``u_seq.next_word`` has 4.6 ps at the same stage, so a smaller lead for
every SRAM would only move the miss. Open: a lead of its own for the
buffer SRAMs, or placing each feeder's write-data mux at its SRAM's pin
edge.

7 Top-route-4: ECO stage and sign-off
=====================================

The top ran on 14 threads from 08:29 to 10:50: synthesis to placement
15 min, tree and global route 15 min, detailed route and finish 57 min
(7,618 / 898 / 666 / 12 / 0 violations), ECO stage 54 min. The flow's
finish read -38.6 ps at the write-data pins of ``u_feeder_3``'s SRAM
(section 6). The ECO stage, on the routed parasitics, swapped 236 RVT
cells to LVT and added 39 slew buffers, 203 hold buffers in func and 9 in
shift, changed no clock net, and routed the whole top again (7,598 / 929 /
603 / 35 / 0 violations). It reported the branches on the routed
parasitics, before its own changes::

    [INFO FLW-0967] eco: gate u_final_add.u_capture_gate.gate, 193 registers at +17.0 ps from the band's mean
    [INFO FLW-0967] eco: gate u_ld_stream.u_skid_gate.gate, 143 registers at +16.5 ps from the band's mean
    [INFO FLW-0968] eco: tile zones' clock pins at 145.9 148.6 135.9 137.0 ps at FF

``signoff run`` on the ECO database, against top-eco-3 of release-3:

================================  ==============================  ==============================
Item                              top-eco-3 (first outline)       top-route-4 (frozen outline)
================================  ==============================  ==============================
Setup, func SS                    -7.6 ps (SRAM write data)       +3.4 ps
Output setup, func SS             -18.9 ps (``st_data``)          met
Hold, func FF                     -10.5 ps, 22 endpoints          -2.3 ps, 1 (``ld_data[121]``)
Hold, shift FF                    -12.5 ps, 38 endpoints          -4.3 ps, 1 (the same input)
Output hold, shift FF             -31.9 ps (``scan_out``)         met
Port-register skew, SS            69.2 ps                         55.1 ps
Clock-pin slew, TT                56.0 ps                         79.1 ps, 5 pins
Data slew                         330 ps                          met
IR drop                           1.42%                           1.54% (VDD, with the new bumps)
================================  ==============================  ==============================

The whole run gave::

    SIGNOFF FAIL murrelet_pa (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels; open: record; not applicable: frozen, antenna, rebuilt, faults

DRC (on 203 of the die's 1,014 windows) and LVS passed, and so did the goal
on ``die_area_um2`` (99,821 um2). ``levels`` failed because the tile's own
run had failed (section 3). Four rows of ``signoff/pending`` no longer
failed and were removed
(setup, output setup, output hold in shift and data slew). The IR check
stopped in the whole run, because the bump plan had been written for the
first outline and its points lay off the new straps; written again from
the new placement (``make -C flow murrelet_pa-bumps``) it passed in a run
of its own (``--only ir``).

The remaining misses share one cause: two load skid registers,
``skid_data[120]`` and ``[121]``, sat 90 um from the five other registers
of their leaf, whose buffer the tree script had moved to the median of the
leaf. Their clock pins reached 79.1 ps of slew at TT, they were clocked
48 ps after the mean of the port registers at TT, and the hold of
``ld_data[121]`` into ``skid_data[121]`` came out 2.3 ps short at FF. The
tree script now gives a leaf's register more than 30 um from the leaf's
driver a buffer of its own, fed from the leaf's input net so that it passes
as many stages as the rest; trial top-cts-9 on top-route-4's placement
added 20 such buffers and met setup and hold (+4.8 ps) at the tree step.
It has not been routed.

Flat timing across the hierarchy (``make flat-timing``, tile-route-3's and
top-route-4's netlists and parasitics) failed by much less than in
release-3, on the same two paths as above and on one shift-only path:

==========================  ====================  =========================================
Figure                      release-3             tile-route-3 with top-route-4
==========================  ====================  =========================================
func SS setup               -12.8 ps              -0.44 ps, tile 7 lockup latch into a band SI
func FF hold                -10.5 ps              -0.29 ps, ``ld_data[121]`` into the skid
shift FF hold               -25.4 ps              -2.29 ps, the same input
links between tiles         pass                  pass (worst setup +329.2 ps SS, hold +98.0 ps FF)
==========================  ====================  =========================================
