.. ==========================================================================
.. tile_place_1.rst : first placement and global route of pa_tile
.. ==========================================================================

=================================
Run record: tile-place-1 and grt
=================================

The tile was taken from RTL through global routing with ``make -C flow
pa_tile-grt`` on 8 threads (flow settings of ``flow/pa_tile/config.mk``).
Synthesis gave 25,000 cells and 3,226 um2, with 3,261 flip-flops. The core
is 88.344 x 88.29 um, sized for 52% after routing from the synthesized area,
the scan swap (238 um2), taps (33 um2) and 16% growth.

SLVT first came out at 27.5% of cells after synthesis, over the 25% limit.
SLVT is now barred in synthesis and for buffers, and repair may still use it
on critical cells: 0.3% after placement, 1.0% after global route.

Before repair the worst placed path was the shift output::

    Startpoint: decode[0].copy.select_a[19]$_DFF_P_
    Endpoint: sh_west_out (output port clocked by core_clk)
                                    349.57   data arrival time
                                    272.00   data required time
                                    -77.57   slack (VIOLATED)

The path runs from the decode register through the port A read of column 0
to the port. It is timed with the planned clock insertion of 150 ps charged
to the output. Repair after detailed placement brought WNS to +0.6 ps and
TNS to 0. The register-file loop had +90 ps of slack.

==========================  ===========  ==============  ===============
Figure                      Placed       After the tree  Global route
==========================  ===========  ==============  ===============
WNS, SS (ps)                +0.6         -45.9           -58.5
TNS, SS (ps)                0            -                -1,405
Hold WNS (ps)               -            -8.8            -11.9
Utilization                 43.2%        -               47.3%
GR overflow                 -            -               0
==========================  ===========  ==============  ===============

The tree's insertion came out at 248 to 271 ps at SS, against the 150 ps
that the tile's port budgets assume. ``sh_*_out`` then leaves 472 ps after
the clock pin against its 450 ps budget, and ``sh_*_in`` into columns 0 and
63 misses setup by 38 ps and hold by 17 ps, because a minimum input delay of
0 leaves no room for hold buffers. About 1,800 of the 1,829 hold buffers sit
on scan hops and the rest on ``scan_en``. These are open.

Detailed routing was started on this database (``make -C flow
pa_tile-final``, 8 threads, beside other runs). Its router violations after
each iteration were 9,714, 2,471 and 2,232, and 1,286 at 70% of the fourth,
when the session ended and stopped the run. Whether it converges was not
seen.
