.. ==========================================================================
.. top_clock_3.rst : top clock tree, leaf slew and balance on routed wires
.. ==========================================================================

======================================
Run record: top clock tree, third pass
======================================

Two misses of run top-eco-1 came from the clock tree: 120 of 2,451 clock
pins over 60 ps of slew at TT (worst 174.1 ps), and tile clock pins 34.5 ps
apart at FF against 30 ps. This record gives what was measured on the
layouts at hand, the changes made from it (commit d7197be), and the runs
that test them.

1 Where the clock-pin slew comes from
=====================================

``scripts/probes/clock_pin_slew.tcl`` reads the slew at every register
clock pin at TT, from a SPEF, from the global router's guides, or from a
placement estimate with every clock wire on one layer. On the SPEF that
sign-off extracted from top-eco-1 it gives sign-off's figure (174.1 ps
worst, 120 pins over 60 ps), so its other figures compare with sign-off's.

On the routed layouts, every leaf over the limit had its driver at one
end of its registers or beyond them, with the registers spread over
20 to 46 um:

=============================================  =====  =====================  ======================
Leaf net (release-1b route, flow's SPEF)       Slew   Driver at (um)         Registers within (um)
=============================================  =====  =====================  ======================
``clknet_4_7_0_u_final_add.capture_clock``     134    177.9, 122.3           140.6-179.1, 122.4-168.9
``clknet_4_13__leaf_..entries[0]..``           98     179.6, 121.5           180.7-213.0, 121.6-147.8
``clknet_2_1_0_core_clk_regs``                 95     144.4, 152.3           51.1-154.4, 147.5-167.3
=============================================  =====  =====================  ======================

In top-eco-1 the worst pin's leaf buffer stood 27 um from its ten
registers, which lay within 4 um of each other. The last net in the table
is an upper net of the tree: two reset registers beside the tiles hang on
it directly, 90 um from its driver.

The global router's estimate misses most of this, and a placement
estimate with the clock wires on M3, where the leaves run, keeps the
order of the layouts:

=======================================  ===========  ===========  ==========
Clock-pin slew over 60 ps at TT          Placement,   Global       Routed
                                         wires on M3  route
=======================================  ===========  ===========  ==========
top-route-2 (clusters of 12 in 25 um)    48           6            120
release-1b (the builder's clusters)      30           8            82 (flow's SPEF)
=======================================  ===========  ===========  ==========

2 Clock-tree changes, judged at placement
=========================================

On top-route-2's placement the tree was built again in three trials,
each judged with the same placement estimate:

=====================================================  ===============  =============
Trial                                                  Pins over 60 ps  Worst (ps)
=====================================================  ===============  =============
cts-trial-a: builder's clusters, leaf buffers moved    7                126.5
cts-trial-b: clusters of 12 in 20 um, leaves moved     2                131.0
cts-trial-c: as b, far registers get own buffers       0                58.8
=====================================================  ===============  =============

``cts_after.tcl`` now moves each leaf buffer, with its dummy loads, to the
median of its registers, and gives registers more than 20 um from the
driver of an upper net a buffer beside them (5 buffers in cts-trial-c),
and ``config.mk`` sets clusters of 12 within 20 um. In cts-trial-c the
tree step ended with no setup miss (TNS 0 against -12.8 ps for
top-route-2's tree) and hold met with the 5 ps margin.

3 Tile spine and gated branches on routed wires
===============================================

On release-1b's routed top at FF, the east tiles' clock pins were reached
at 116.4 to 121.3 ps and the west tiles' at 153.4 to 154.9 ps. The spine
is symmetric in its buffers and lengths; the router took the root-to-west
trunk mostly on M4 and the root-to-east trunk on M6, and the wire to the
west buffer took 37 ps against 14 ps to the east one.

The top's ECO stage now balances on the routed parasitics, before any
repair:

* a clock gate whose registers are clocked more than 15 ps after the mean
  of the band's registers takes its clock from an earlier net of the free
  tree (one still early gets a delay buffer);
* a tile zone whose two clock pins are reached more than 12 ps before the
  latest zone at FF gets delay buffers in front of its zone buffer, one a
  round. A limit of 8 ps brought the zones within 2 ps at FF, but the
  buffers, about twice as slow at SS while the wires are not, then put
  the zones 30 ps apart at SS the other way.

On release-1b's route, a copy of the stage stopped before its setup repair
moved four store-stream gates, late by 21 to 23 ps, to earlier nets, and
six delay buffers brought the zones to 157.5, 158.3, 148.2 and 149.3 ps at
FF. Two whole ECO runs on that route were started and stopped in detailed
routing to free the machine; they decided nothing.

4 top-route-3
=============

The top was built with the tree of section 2 (commit d7197be; the SDC of
ac1e455 and the ECO script of be74d33 change nothing in the flow's own
steps) on release-1's tile views, on 10 threads beside other runs.

=============================  ===============  ===============
Figure                         top-route-2      top-route-3
=============================  ===============  ===============
Setup after the tree, SS       -10.6 ps         0.0 ps
Hold buffers after the tree    370              863
Setup at global route          -29.0 ps         -49.9 ps
Hold buffers at global route   643              547
Global-route overflow          0                0
Router violations, time        0, 1 h 32 min    0, 1 h 31 min
Flow's finish, setup / hold    -55.2 / -        -14.7 / -11.6 ps
Standard cells                 22,993           22,308
=============================  ===============  ===============

At global route the worst path was the load skid gate's enable from
``ld_valid``: the gate's clock pin is reached about 230 ps before the
skid registers that the port's budget counts from, and the gating check
had -49.9 ps. The ECO stage's move of a gate was limited by that slack
from then on (commit be74d33).

On the flow's SPEF of the routed top, ``clock_pin_slew.tcl`` reads 0 of
2,450 clock pins over 60 ps at TT (worst 55.6 ps), against 120 in
top-eco-1 and 82 in release-1b. The tiles' clock pins were reached at
123.0 to 150.2 ps at FF (27.2 ps apart) before the ECO stage.

The ECO stage (top-eco-3) then moved eight gates 16 to 23 ps earlier,
gave the sequencer's issue gate, 18 ps early, a delay buffer, and put
three delay buffers in front of tile zones, after which the zones were
reached at 153.3, 145.3, 150.0 and 143.4 ps at FF. Sign-off's figures
for it are in signoff_3.rst.
