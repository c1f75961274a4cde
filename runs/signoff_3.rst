.. ==========================================================================
.. signoff_3.rst : release-2 and the top's third whole sign-off run
.. ==========================================================================

=========================================
Run record: release-2 and top-eco-3
=========================================

1 release-2
===========

``make signoff`` was run as one command in a fresh clone of commit 1495b67,
in a shell started with ``env -i`` that held only ``PATH``, ``LANG`` and an
empty ``HOME``, from 16:08. That commit routes the whole top again from its
guides in the top's ECO stage.

The tile line rebuilt ``pa_tile`` from RTL. Detailed routing took the same
passes as in release-1 (9,466, 1,836, 1,565, 50, 0 violations; 1 h 49 min
on 8 threads beside other runs), and the ECO stage swapped the same 9
cells on 3 failing endpoints. The routed DEF, the final netlist, the LEF
and the slow and fast Liberty views equal release-1's byte for byte; the
GDS files differ and were not compared further.

The top line was stopped by hand at 18:58, in its synthesis step. From
there it needed about 4 h 30 min on this machine (top flow, ECO with the
whole top routed again, sign-off, flat timing), and the machine was left
to run top-route-3 (section 2), which was already routed on the newer
clock tree. The command's own result is therefore a failure,
and ``make signoff`` has still not run through in one piece.

The tile's whole sign-off run gave::

    SIGNOFF PASS pa_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

with every figure of release-1: setup +0.4 ps (func, SS), hold +3.2 ps
(shift, FF), clock-pin slew 29.4 ps at TT, port skew 11.5 ps, IR drop
0.423%, 4.29 mW at TT on the workload, DRC and router violations 0, LVS
clean, 24 of 24 gate-level runs, utilization 47.3%.

Its own checks: scan shift passed through all 8 chains (407 and 408
flip-flops), the clock report passed (registers at 238.2 to 258.4 ps at SS
and 132.5 to 151.0 ps at FF, 20.2 and 18.4 ps of skew), and the
utilization check failed at 47.30% against 52%. ``make scan-in-loads``,
added after commit 1495b67, passed on this tile's netlist afterwards: the
8 scan inputs reach only the SI pins of 8 flip-flops whose SE comes from
``scan_en``. The command then ran flat timing, which failed for want of
the top's netlist, and ended with exit status 2 at 19:20.

2 top-route-3 and top-eco-3
===========================

Run top-route-3 (runs/top_clock_3.rst) was taken through the top's ECO
stage with the script of commit be74d33, on release-2's tile (equal to
release-1's). The stage swapped 187 cells to LVT, moved eight clock gates
to earlier nets and gave one a delay buffer, put three delay buffers in
front of tile zones, added 310 hold buffers, and routed the whole top again
from its guides in about 1 h 10 min on 10 threads: 6,575, 847, 497, 7, 2,
2 and 0 violations, with no pin left without access. The flow's final
report then read -11.3 ps of setup.

Its whole sign-off run, from ``/work/main`` with the build folder pointing
at these two layouts, gave::

    SIGNOFF FAIL murrelet_pa (not signed off): 26 passed; failed: slack,
    clocks, electrical; open: record; not applicable: frozen, antenna,
    rebuilt, faults

=============================  ================================  ===============
Item                           top-eco-3                         top-eco-1
=============================  ================================  ===============
Setup, func SS                 -7.6 ps (4 SRAM write-data pins)  -293.2 ps
Output setup, func SS          -18.9 ps (23 ``st_data`` bits)    met
Hold, func FF                  -10.5 ps (22 scan hops)           met
Hold, shift FF                 -12.5 ps (38 scan hops)           met
Output hold, shift FF          -31.9 ps (7 ``scan_out`` bits)    met
Port skew, core_clk SS         69.2 ps, 7 registers over 46.9    90.5 ps, 84
Clock-pin slew at TT           56.0 ps worst, none over 60       174.1 ps, 120
Data slew                      330 ps on 4 pins (limit 320)      met
IR drop                        1.42%                             -
DRC, LVS, router violations    0, clean, 0                       0, clean, 0
Bench, gate level, mutants     16 of 16, 24 of 24, pass          pass
=============================  ================================  ===============

The tile setup misses of top-eco-1 are gone: the scan inputs now have
buffers under the 320 ps limit, and the SDC drops setup at the tiles'
``scan_in`` pins in func mode (commit ac1e455, proved by ``make
scan-in-loads``). What is left comes from the ECO stage itself:

* The hold misses are scan hops between store-stream entries whose clock
  gates the stage moved to earlier nets. Their hold was repaired with a
  10 ps margin on the global router's estimate of the moved clock nets,
  and the routed clock nets came out later than that.
* The ``scan_out`` misses are in shift mode, on chains that end on
  fabric-clocked flip-flops. The stage times func mode only, and never
  buffers a port.
* The output setup on ``st_data`` and the SRAM write-data setup are within
  19 ps, after the whole top was routed again.

The project's own checks on these layouts: scan shift passed through all
16 chains (1,779 to 1,785 flip-flops), channel width passed (six channels
of 9.96 um), SLVT share passed (tile 0.92%, top 7.34%), the four-state
simulation passed, and the clock report passed with the tiles' clock pins
14.05 ps apart at FF (160.3 to 174.4 ps; limit 30). The clock report first
failed on 46 drivers without parasitics: unread input ports, unused tile
and SRAM outputs, and four buffers that the ECO stage left without loads
when it moved gates off their nets. Such nets have no load, so the
extractor writes nothing for them; the check now counts only drivers whose
net has a load, and still failed on a copy of the SPEF with one loaded
net's parasitics removed.

Flat timing across the hierarchy failed on the same kinds of path as the
top's run: func SS setup -12.8 ps (TNS -50.7 ps, worst into
``u_bcast_3.ins_row_a[3]``, then the SRAM write data and ``st_data``),
func hold -2.3 ps at SS and -10.5 ps at FF (the store-stream scan hops),
shift hold -4.3 ps at SS and -25.4 ps at FF (``scan_out``). No driver
lacked parasitics and no pin was unclocked. Every shift link between tiles
passed in both modes; link 3-4 had +326.2 ps of setup at SS and +155.9 ps
of hold at FF in func mode. Its first run on these layouts failed setup by
-220.4 ps from ``scan_in[9]`` into tile 4's first chain flip-flop: the
SDC's func-mode exception names the tiles' ``scan_in`` pins, which in the
flat netlist are hierarchical pins that end no path, so flat timing now
gives the same exception through them.

3 A second round of the ECO stage
=================================

The ECO stage was run once more on top-eco-3's routed top (variant eco2,
on 6 threads, as a trial). On the routed parasitics it found the store-
and load-stream gates that top-eco-3 had moved still late by 16 to 25 ps,
and moved them again. The stage picks the earlier net by its driver's
output arrival and leaves out the wire from that driver to the gate, which
reaches 80 um, so each move falls about 20 ps short of its aim. It then
needed 43 hold buffers, left -17.9 ps of setup in its own timing, and
routed the whole top again.

Its detailed routing had not ended when this record was written, so the
round has no sign-off figures. The moves that fall short are a weakness
of the stage as committed.

