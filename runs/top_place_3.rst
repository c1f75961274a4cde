.. ==========================================================================
.. top_place_3.rst : top placement with the flow's scan exceptions
.. ==========================================================================

===========================
Run record: top-place-3
===========================

The top was placed with ``make -C flow murrelet_pa-place NUM_CORES=4
PA_TILE_VIEWS=build/flow/pa_tile/results/asap7/pa_tile/cts``, on views
written from the tile's second clock tree (insertion 176 to 224 ps at SS).
Every figure rests on views from the tile's tree stage and on the
typical-only SRAM model, so it is an estimate.

Cause
=====

Run top-place-2 ended at WNS -242.9 ps because the flow reads the
constraints with no mode and leaves ``scan_en`` free, so that the shift
paths get hold repair. Their setup was then timed at 937.5 ps as well:
``scan_en`` into every SE pin of a tile (468 ps of library setup at the
tile's port) and the half-cycle hop from a tile's lockup latch to the next
tile's ``scan_in``.

Fix
===

The constraints' flow branch (no ``SIGNOFF_MODE``) now drops only the setup
of these paths, each with its reason above it: from ``scan_en``, and into
the tiles' ``scan_in`` pins and the SI pins of the top's own flip-flops.
Their hold checks stay. Sign-off's modes are unchanged: func holds
``scan_en`` at 0, which removes the same paths, and shift times them at
10 ns. The SI pins exist only after the scan swap, so the floorplan's hook
reads the constraints again after it, and the floorplan's written SDC
carries the exception into placement::

    set_false_path -setup\
        -from [get_ports {scan_en}]
    set_false_path -setup\
        -to [list [get_pins {u_ahb_regs.address[0]$_SDFFE_PN0P_/SI}]\

On the database of top-place-2 the new constraints alone give WNS +0.4 ps
and TNS 0 (``st_data[7]``, an output budget path).

Placement check in shift mode
=============================

The shift-mode check failed on 2,253 unconstrained endpoints behind the
top's 15 clock gates, whose SE is held at 1 there. OpenSTA passes no clock
edge through such a gate, while sign-off times them. The top now runs its
own copy of the check. It finds the gates whose ENA or SE is at 1 by the
timer's constant propagation, collects the instances that they clock, and
sets aside an unconstrained endpoint only when its instance lies behind
such a gate, or when its instance is clocked and every startpoint of its
fan-in lies behind one. Every other unconstrained endpoint fails, as does a
report line that it cannot parse or a count that does not match the list::

    check_place_top: 15 clock gates held open, 1828 instances behind them
    check_place_top: 2253 unconstrained endpoints, 2253 of them behind held clock gates
    check_place_top: passed in mode shift

The check has since replaced the common one for both levels (messages
now begin with ``check_place``). It was seen to fail on a bad input, a copy of the placed database in which
one free core flip-flop (``u_st_stream.sum_pipe[9]``) lost its clock. Its
own pins and the SI pin after it in the chain are reported, and the check
stops::

    FAIL: check_setup: u_st_stream.sum_pipe[9]$_SDFF_PP0_/CLK
    FAIL: unconstrained: u_st_stream.row_index[6]$_DFF_P_/SI
    FAIL: unconstrained: u_st_stream.sum_pipe[9]$_SDFF_PP0_/D
    FAIL: unconstrained: u_st_stream.sum_pipe[9]$_SDFF_PP0_/SI
    check_place_top: 2256 unconstrained endpoints, 2253 of them behind held clock gates
    [ERROR FLW-0931] check_place_top: 5 failures in mode shift

Results
=======

The table compares the placed top before and after, at SS with ideal
clocks.

========================================  ==============  ==============
Figure                                    top-place-2     top-place-3
========================================  ==============  ==============
WNS before placement repair (ps)          -                -50.6
WNS after placement repair (ps)           -242.9           +0.8
TNS after placement repair (ps)           -5,974           0
Shift check                               2,253 failures   passed
Func check, floorplan and scan check      passed           passed
========================================  ==============  ==============

The scan chains in this run are ordered by clock gate (run top-cts-3), and
each of the 16 chains holds 156 to 158 cells with one or two lockup
latches.

Not checked
===========

Shift-mode setup and hold of the scan paths are left to sign-off. The
placement check sets aside endpoints by structure and does not time them.
