.. ==========================================================================
.. top_cts_2.rst : clock tree of the top, runs top-cts-2 to top-cts-4
.. ==========================================================================

=======================================
Run record: top-cts-2 to top-cts-4
=======================================

The top's clock tree was built with ``make -C flow murrelet_pa-cts
NUM_CORES=4 PA_TILE_VIEWS=build/flow/pa_tile/results/asap7/pa_tile/cts`` on
the placement of run top-place-3. The tile's views come from its clock tree
(insertion 176 to 224 ps at SS, 109 to 146 ps at FF) and the SRAM has a
typical view only, so every figure is an estimate. Latencies below are
core_clk arrivals at SS with placement parasitics.

Cause
=====

Run top-cts-1 stopped with RSZ-0060 after 4,060 hold buffers. The tree
builder sorts the sinks of a clock net into a macro tree and a register
tree, and its macro tree takes every non-register sink, so the 15 clock
gates joined the 8 tiles there::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 23 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 498 sinks.

The gates were then clocked like the tiles' pins but without the tiles'
insertion, so the gated registers came about 115 ps before the free ones.
The same run also hung three SRAMs on leaves behind clock gates
(``u_feeder_0`` on a leaf of ``u_ld_stream.skid_clock``), which would have
clocked them only when that gate's enable was high.

Fix
===

Before the tree, ``cts_before.tcl`` takes the tiles' and the SRAMs' clock
pins off the net. The tree builder then builds a macro tree of the clock
gates and a register tree of the free flip-flops and balances the two by
their mean arrival (gated 492 ps, free 493 ps). Afterwards ``cts_after.tcl``
gives the port one entry buffer at the band's edge and hangs two spines on
it, one for the tiles and one for the SRAMs. Tile p and tile 7 - p, and
their SRAMs, face each other across the lane at the zone's centre, so each
spine reaches every pin through a root, a west or east buffer and a zone
buffer over equal wire. Delay stages in front of each spine (or of the band
tree) then set the tiles' registers, at their pin plus the mean Liberty
insertion (195 ps), level with the band's registers, and the SRAMs 100 ps
ahead of them, which covers the SRAM's 50 ps of hold at FF::

    [INFO FLW-0987] cts_after: band registers at 479.9 ps, tile and SRAM spines early by -2.7 and 97.9 ps
    [INFO FLW-0985] cts_after: delay stages band 0 tile 0 sram 5; band registers at 479.1 ps, tile and SRAM spines early by -2.5 and 7.1 ps

Run top-cts-2 built this tree and needed 3,180 hold buffers for 1,950
endpoints. The hold paths at FF before repair, by endpoint pin, were:

==========================  ===============  ===============
Endpoints below 15 ps       top-cts-2        top-cts-3
==========================  ===============  ===============
SI                          1,513            511
D                           321              206
SE (from ``scan_en``)       37               38
==========================  ===============  ===============

Of the SI endpoints below 5 ps in top-cts-2, 1,172 of 1,211 were hops
between two clock gates' branches, or between a gated and a free branch,
since each chain walked its stripe by position alone. At FF the gated
branches run about 38 ps ahead of the free ones::

    285.9 ^ u_st_stream.entries[3].stored[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    315.4 v u_final_add.final_sum[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    324.4 ^ u_final_add.final_sum[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -14.7   slack (VIOLATED)

For top-cts-3, ``scan_stitch.tcl`` orders each stripe by clock gate: the
free flip-flops first, then the flip-flops of each gate, each run walked
along x, so a chain changes branch about once per gate. In top-cts-3, 456
of the 511 SI endpoints below 15 ps were hops within one branch, and only
55 of them were below 5 ps. Such a hop holds by 5 to 15 ps at FF (29 ps of
clock to QN against 5.5 ps of hold and 8 ps of uncertainty), so the hold
margin of 15 ps buffered most of them. Run top-cts-4 lowered
``HOLD_SLACK_MARGIN`` to 5 ps.

Results
=======

The table gives each run after the repair on the built tree, at SS for
setup and FF for hold, with placement parasitics.

================================  ==========  ==========  ==========  ==========
Figure                            top-cts-1   top-cts-2   top-cts-3   top-cts-4
================================  ==========  ==========  ==========  ==========
Band registers, mean (ps)         385 / 500   569         479         479
Delay stages (tile, SRAM spine)   -           5, 10       0, 5        0, 5
Hold margin (ps)                  15          15          15          5
Endpoints with hold violations    1,359 left  1,950       825         308
Hold buffers                      4,060       3,180       1,217       589
Setup WNS after repair (ps)       -           -12.9       0.0         0.0
Hold WNS after repair (ps)        -78         +14.8       +15.0       +5.0
================================  ==========  ==========  ==========  ==========

In top-cts-1 the gated and free registers had separate means (385 and
500 ps). The remaining setup miss of top-cts-2 was the enable of the load
skid gate (``u_ld_stream.u_skid_gate.gate/ENA``).

Not checked
===========

The spines are balanced at SS. At FF the tile pins' lead and the SRAMs'
lead shrink with the tree, and neither the tile's clock pins nor the SRAM
pins were checked against sign-off's clock slew limit. The lower hold
margin leaves less room between the flow's estimate and sign-off's
extracted hold; sign-off was not run.
