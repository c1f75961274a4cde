.. ==========================================================================
.. top_place_2.rst : placement of murrelet_pa on the tile's own views
.. ==========================================================================

===========================
Run record: top-place-2
===========================

The top was placed again with ``make -C flow murrelet_pa-place
NUM_CORES=4``, now on views written from the tile's clock tree (run
tile-grt-1's ``4_cts.odb``, one corner per session) in place of the
provisional abstract. The tile's die of 90.504 x 90.45 um gave a die of
404.016 x 269.344 um. A first attempt on views written from the placed tile
gave WNS -1,241 ps, because a placed view has no clock tree and carries
about 2.2 ns of clock path in every arc; such views now serve only the
early constraint checks.

At SS, with the top's clocks still ideal, placement ended at WNS -242.9 ps
and TNS -5,974 ps. The worst paths::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_tile_5 (rising edge-triggered flip-flop clocked by core_clk)
                           -219.00  690.50   macro clock tree delay
                           -468.31  222.18   library setup time
                                   -242.94   slack (VIOLATED)

    Startpoint: u_tile_0 (falling edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_tile_1 (rising edge-triggered flip-flop clocked by core_clk)
     127.85  596.60 v u_tile_0/scan_out[2] (pa_tile)
    -219.00  690.50   macro clock tree delay
    -197.96  492.53   library setup time
                      -104.72   slack (VIOLATED)

Two causes show. Every path into a tile is charged the tile's own clock
insertion of 219 ps against a top clock that is still ideal, which the
top's tree is meant to answer by clocking the tiles' pins early. And the
functional mode times the scan paths, ``scan_en`` into every SE pin of a
tile (468 ps of setup at the tile's port) and the lockup latch's half-cycle
hop between tiles, at 937.5 ps, although ``scan_en`` is 0 in that mode.
Both are open: the constraints of the functional mode do not yet hold
``scan_en`` at 0, and the top's clock tree has not been built on these
views. The shift-mode placement check still fails on 2,253 endpoints behind
clock gates (run top-place-1).
