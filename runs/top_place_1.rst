.. ==========================================================================
.. top_place_1.rst : first floorplan and placement of murrelet_pa
.. ==========================================================================

===========================
Run record: top-place-1
===========================

The top was placed with ``make -C flow murrelet_pa-place`` on 4 threads,
with a provisional tile abstract of 86.4 x 87 um, since the tile's views did
not exist yet. Every figure here is an estimate.

The die is 387.6 x 258.4 um (3:2): four tiles of 86.4 um, three channels of
10 um and 6 um at each edge for the link 3-4 wires and the west pins. The
band is 74 um tall. Each zone's two SRAMs face their pin edges across 20 um
at the zone's centre. The keep-out is 277.6 to 302.6 by 116.7 to 141.7 um,
centred on the line of the tile 2/3 channel. Synthesis gave 14,133 cells for
the top's own logic.

==================================  ==========  ==========
Step                                WNS (ps)    TNS (ps)
==================================  ==========  ==========
global placement                    -166.1      -3,659
repair_design                       -46.2       -1,261
detailed placement and repair       0.0         0
==================================  ==========  ==========

Hold with ideal clocks was +9.7 ps. The clock-tree stage then stopped with
RSZ-0060 after 4,060 hold buffers: registers behind the top's clock gates
were clocked at about 385 ps and the free register tree at about 500 ps,
which left 913 scan-input and 446 data hold violations of up to -78 ps. The
tree needs its own structure with the real tile views.

The placement check of the shift mode failed with 2,253 unconstrained
endpoints behind clock gates, because OpenSTA passes no edge through an ICG
whose SE is held at 1 by case analysis. Sign-off times them; the project's
own check was not yet adapted.
