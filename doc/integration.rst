.. ==========================================================================
.. integration.rst : murrelet-pa notes for chip integration
.. ==========================================================================

===============================
murrelet-pa integration notes
===============================

1 Design
========

``murrelet_pa`` is placed once on the chip as a hard block. It holds eight
instances of the hardened partition ``pa_tile`` in two rows and, in the
band between them, nine ``fakeram_256x64`` SRAMs and the top's own logic.
Its ports and registers are given in *murrelet-pa interface*, section 1,
and its function in *murrelet-pa specification*. The macro instances are
listed below.

=================================  ====================  ====================
Instance                           Cell                  Function
=================================  ====================  ====================
``u_tile_0`` to ``u_tile_7``       ``pa_tile``           64 PEs each
``u_feeder_N.u_sram.u_macro``      ``fakeram_256x64``    buffer SRAM of tile N
``u_seq.u_sram.u_macro``           ``fakeram_256x64``    instruction SRAM
=================================  ====================  ====================

Every figure below names the run that made it. Release-4 is the
``make signoff`` from a clean clone behind release 1.0, the first on the
outline frozen in the specification (section 3.1). Figures of the top rest
on the typical-only SRAM view and are estimates.

2 Views
=======

``make views`` builds the hand-off set from the final databases of both
levels. The set is listed below.

=============  ===========================  =================================================
Level          View                         Contents
=============  ===========================  =================================================
pa_tile        LEF abstract                 outline, signal pins, M6 supply pins, blockages
pa_tile        Liberty, SS and FF, late     routed tile after its ECO stage, latest
                                            clock-to-output
pa_tile        Liberty, SS and FF, early    the same with the earliest clock-to-output
pa_tile        GDS                          routed tile
pa_tile        netlist                      final Verilog netlist
pa_tile        SPEF, SS and FF              extracted parasitics of the routed tile
pa_tile        SDC, func and shift          the tile's constraints in each mode
murrelet_pa    netlist                      top, with tiles and SRAMs as cells
murrelet_pa    GDS                          top, with the tile GDS merged
murrelet_pa    LEF                          outline, signal pins, M9 supply pins, blockages
murrelet_pa    SPEF, SS and FF              parasitics of the top's own nets
murrelet_pa    SDC, func and shift          the top's constraints in each mode
=============  ===========================  =================================================

The tile's Liberty views come from the timing model writer, one corner a
session, on the routed tile under an SDC without its driving cell. The
writer keeps one scalar setup and one scalar hold value an input, taken at
the input transition that the SDC gives, and sets the SDC's derates aside.
The flow therefore:

* writes the SS view with every data input at 50 ps of transition, and
  the FF and TT views at an ideal edge, so that the SS view is not
  optimistic for setup through a slower edge, nor the FF view for hold
  through a sharper one;
* gives every data input of each view a ``max_transition`` of 50 ps,
  which the top's repair and sign-off hold it to; after release-5 the
  ``scan_in`` pins keep only the cells' limit, since their setup is timed
  in ``shift`` alone with over 4 ns to spare and a slower edge helps
  their hold (release-5 could not bring tile 0's ``scan_in[1:0]`` under
  50 ps);
* writes each view with the clock pin at the mean transition that the
  tiles' clock pins had on release-4's routed top at that corner: 47 ps
  at SS, 39 ps at TT and 37 ps at FF (``scripts/probes/tile_pin_slew.tcl``;
  the eight pins ranged over 38 to 56, 33 to 46 and 32 to 42 ps). At an
  ideal clock edge the SS view read 11.5 ps less clock-to-output at tile
  7's ``scan_out[6]`` than the tile timed with 47 ps at its clock pin, and
  a path from there into the band passed at the top by +4.1 ps while flat
  timing read -7.55 ps;
* adds to each input's setup and hold values the difference that the
  tile's own derate makes to the worst slack at that input, timed flat on
  the tile's netlist and SPEF under the SDC that the view was written
  from (``scripts/views/derate_checks.py``). The top derates the views'
  delay arcs itself.

On release-4's routed tile (trial views-50-1), the 50 ps raised every SS
setup value by 17.1 ps. The derates raised the SS setup values by 20.3 to
38.2 ps and the FF hold values by 10.3 to 17.8 ps. Release-4's views had
neither, and its top timed the path from ``u_bcast_3.ins_w_en`` into tile
0 at +43.7 ps, where flat timing read -11.19 ps. On release-4's routed top,
the trial's SS view reads that input at -4.2 ps. The rest of the gap is
the pin's own transition, about 180 ps there, which the new limit bars.

The writer gives each output one clock-to-output delay, the latest, so
its view is true for setup only. Each corner therefore gets an early
companion, written by ``scripts/views/early_arcs.py`` from the late view.
It times the tile flat on its netlist and SPEF under the same SDC, without
derates as the writer does, and moves each output's ``cell_rise`` and
``cell_fall`` tables by the earliest arrival at that output on that edge
less the latest. Transitions and input checks stay as they are, since the
same cell drives each output on both paths. Each view's ``comment`` line
names the scripts that wrote its values. The files of each corner are used
as follows.

============  ==============================  ============================================
Corner        Late view                       Early view
============  ==============================  ============================================
SS            sign-off, the top's flow        hand-off only (``read_liberty -min``)
FF            hand-off only                   sign-off, the top's flow
============  ==============================  ============================================

Sign-off and the top's flow read one view of the tile at each corner. At SS
they read the late view, because setup binds there, and at FF the early
view, because hold binds there. Hold at SS and setup at FF are then read
from a view that carries the other side, so flat timing (section 6.3) is
the check of those two. A chip that reads both files of a corner, the late
one with ``-max`` and the early one with ``-min``, gets both sides from the
views. In the flow's folder the sign-off view of each corner keeps the
plain name (``pa_tile_slow.lib``, ``pa_tile_fast.lib``), and its
companion is ``pa_tile_slow_early.lib`` or ``pa_tile_fast_late.lib``.
The views of the placed tile and of its tree, which serve the top's
synthesis and early checks, have only the late arcs.

The read-back of ``make views`` compares every port of each of the four
views with the tile timed flat, derated as a top reads them, on the side
that the view carries: input setup and hold in all four, the latest
clock-to-output in the late views and the earliest in the early ones. The
tolerance of a port is 1 ps, 1% of the path's delay from its startpoint,
and for an output the resistance of its net in the tile times its SDC
load, which the view's tables leave out. ``make views-check-bad`` shows it
fail on an FF early view that carries the latest arcs.

The kit gives no layout for ``fakeram_256x64``, so the top GDS holds each
SRAM as an empty cell. The chip merges the layout of the SRAM that replaces
it and runs DRC and LVS again over it. Sign-off of release-4 traced the top
to the SRAMs' LEF pins only.

3 Outline and pins
==================

3.1 Outline
-----------

The outline was fixed at RTL freeze (*murrelet-pa specification*, section
11.1) and is given below. The tile die is sized so that the routed tile
is at 52%. The top's width is four tile dies, three 10 um channels and
6 um at each edge, and its height is two thirds of the width.

=================  =====================================
Item               Frozen outline, built in release-4
=================  =====================================
Tile die           86.238 x 86.40 um
Top die            386.952 x 257.968 um
Band               y 91.984 to 165.984 um
Keep-out           x 277.118 to 302.118 um by
                   y 116.484 to 141.484 um
Channels           9.906 to 9.954 um (at most 10 um)
=================  =====================================

The floorplan script ``flow/murrelet_pa/floorplan.py`` derives the band,
the tile rows and the keep-out from the tile's LEF. Runs before release-4
(release-3 and earlier) used a first outline with a tile die of 90.504 x
90.45 um and a top die of 404.016 x 269.344 um; none of their figures is
used here.

The bottom row holds tiles 0 to 3 from west to east in R0, and the top
row holds tiles 4 to 7 from east to west in R180. Every SRAM lies in the
band.

3.2 Pins
--------

Pins are placed from the data flow by ``flow/murrelet_pa/pins.tcl`` after
the tiles are placed. They are grouped by interface as below, with the
positions of release-4 (pin centres).

====================================  ======  =======  ==========================================
Pins                                  Edge    Layer    Position in release-4
====================================  ======  =======  ==========================================
``ld_valid``, ``ld_ready``,           west    M4       y 93.1 to 125.7 um, bottom of the band
``ld_data``
``scan_en``, ``scan_in[15:8]``,       west    M4       y 126.0 to 132.0 um, middle of the band
``scan_out``
``st_ready``, ``st_valid``,           west    M4       y 132.3 to 164.8 um, top of the band
``st_data``
``scan_in[7:0]``                      west    M4       y 12.0 to 85.7 um, level with tile 0's
                                                       ``scan_in`` pins
``fabric_rst_n``, AHB-Lite inputs,    south   M5, M7   x 189.0 to 194.6 um, channel between
``fabric_clk``                                         tiles 1 and 2
AHB-Lite outputs, ``irq``             south   M5, M7   x 194.6 to 197.8 um, same channel
``core_rst_n``, ``core_clk``          north   M5       x 193.0 and 193.9 um, channel between
                                                       tiles 6 and 5
====================================  ======  =======  ==========================================

The AHB-Lite and clock pins enter at the two channels on the centre line,
where each clock tree has its root. Channels hold no cells, so the AHB
wires cross the channel between tiles 1 and 2 unbuffered.

Inside a tile (``flow/pa_tile/floorplan.tcl``) the band side is the north
edge. Feeder row pins ``fd_wdata[i]`` and ``fd_rdata[i]`` stand on M5 above
PE column i, and the instruction, sum, reset, scan enable and clock pins
stand in one group at the middle of that edge. The shift pins are on M4 on
the west and east edges, 2 um below the core's north side, and
``scan_in[c]`` (west) and ``scan_out[c]`` (east) stand at the middle of the
c-th stripe of the core from the south.

3.3 Layers
----------

The tiles route signals on M1 to M6 and have their supply pins on M6. The
top routes signals on M1 to M7. M8 and M9 carry only the top's power mesh,
and M7 straps carry it down to the tiles' M6 pins. The chip routes no
signal over the block. Over it, the chip may use M8 and M9 only for power,
by bumps that land on the block's M9 straps (section 5.1). Sign-off of
release-4 found no net above M6 in the tile and none above M7 at the top.

3.4 Keep-out
------------

The chip's process and temperature monitor sits in a 25 x 25 um keep-out
in the band, east of centre, on the line of the channel between tiles 2
and 3. The block places no cell there and has a routing blockage over it
on every routing layer. The power grid is cut around it as well.
``make signoff`` holds the final routed database of the top, the one that
sign-off reads, to this with ``make floorplan-top``
(``scripts/check_floorplan_top.py`` in its routed mode), which fails on
any instance, signal wire shape or supply wire shape that overlaps the
keep-out. In run release-10 it found none: 0 of 86,883 instances, 0 of
393,839 signal wire shapes and 0 of 63,809 supply wire shapes. Only the
monitor and its own connections, which the chip provides, may enter the
keep-out. The block has no pin for the monitor.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

The block takes two clocks, which are asynchronous to each other. They are
given below.

==============  ===========  ===============================================  =================
Clock           Period       Source                                           Uncertainty
                                                                              (setup, hold)
==============  ===========  ===============================================  =================
``core_clk``    937.5 ps     LPDDR5-6400 data rate divided by six             28 ps, 8 ps
``fabric_clk``  2.5 ns       the AHB-Lite fabric clock, 400 MHz               75 ps, 10 ps
==============  ===========  ===============================================  =================

The stream ports are timed against ``core_clk`` at the block's boundary, so
the chip launches and captures them on ``core_clk`` or a clock in phase with
it, never on the undivided LPDDR5 clock. The block is timed at SS with 5%
on-chip variation and at FF. In the ``shift`` mode both clocks run at 10 ns
from one tester clock, in phase.

The clock reaches the block's registers after the insertion below
(release-4, estimate; the means are sign-off's, the ranges the project's
clock report). The port budgets of section 4.4 count from the mean arrival
at the port registers, so the chip adds that insertion when it times the
paths to and from the block. A dash marks a figure that the run did not
report.

======================================  ================  ================  ================
Clock arrival                           SS (ps)           TT (ps)           FF (ps)
======================================  ================  ================  ================
``core_clk``, port registers, mean      411.8             314.9             261.0
``fabric_clk``, port registers, mean    181.4             132.4             106.9
``core_clk``, tile clock pins           255.1 to 269.7    -                 160.8 to 171.2
``core_clk``, SRAM clock pins           257.3 to 384.2    -                 141.9 to 232.3
======================================  ================  ================  ================

4.2 Resets
----------

Both resets are active low. Their minimum lengths (*murrelet-pa
specification*, section 2.2) are given below. Both lengths assume that
both clocks are running.

==================  ===========================================  ============================
Reset               Timing                                       Minimum length
==================  ===========================================  ============================
``core_rst_n``      asynchronous, into a two-stage synchronizer  32 ``core_clk`` cycles and
                    and a three-stage tree, so the core enters   12 ``fabric_clk`` cycles
                    and leaves reset five ``core_clk`` edges     (30 ns)
                    after the pin
``fabric_rst_n``    AHB-Lite HRESETn, released on a              12 ``fabric_clk`` cycles
                    ``fabric_clk`` edge, timed as an AHB input   (30 ns)
==================  ===========================================  ============================

The specification puts no order on the two resets. Either may be asserted
alone at any time. A core reset leaves the AHB slave serving, and a fabric
reset leaves a running program going. The core's configuration copies
(``START_PC``, ``LD_DEST``, ``PROG_ADDR``, ``RING``) keep their values
through either reset alone and return to 0 when both resets are low at once
for at least 30 ns. No port takes a transfer while the logic behind it is in
reset. ``ld_ready`` is low from the first edge of a core reset until three
edges after it ends, and a core-bound AHB write ends with ERROR while the
fabric side sees the core in reset. After
power-up, software therefore polls ``STATUS.CORE_RESET`` until it reads 0
before the first core-bound write.

4.3 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop. The block has sixteen chains, with
``scan_en`` common to all. Chain c (0 to 7) runs through chain c of tiles 0
to 3, and chain 8 + c through chain c of tiles 4 to 7. The band's own
flip-flops join each chain behind its last tile, so every chain ends at its
``scan_out`` in the band. The lengths below are those that the scan shift
simulation of release-4 read on the final netlists of both levels
(``scripts/scan_sim/run.py``), which shifted through all sixteen chains.
Each row gives top chains c and 8 + c, whose total is four tile chains and
the chain's band flip-flops.

===  ==========  ===========  ============  ===============  ================
c    Tile chain  Band, c      Total, c      Band, 8 + c      Total, 8 + c
===  ==========  ===========  ============  ===============  ================
0    407         151          1,779         151              1,779
1    408         152          1,784         152              1,784
2    407         152          1,780         152              1,780
3    408         152          1,784         152              1,784
4    408         152          1,784         152              1,784
5    407         152          1,780         152              1,780
6    408         152          1,784         152              1,784
7    408         152          1,784         152              1,784
===  ==========  ===========  ============  ===============  ================

Each tile chain ends in a negative-level lockup latch (``DLLx1``) ahead of
its ``scan_out``, because the channels hold no cells and the link to the
next tile has no other hold margin. In the band, core flip-flops come first
in each chain and ``fabric_clk`` flip-flops after them, behind a
negative-level lockup latch, so a chain changes clock at most once in the
band. The top's netlist of release-4 has 12 such latches.

Shift runs at 100 MHz with ``scan_en`` high, and the longest chain takes
1,784 shift cycles. ``scan_en`` is static in the ``func`` mode and must be
held at 0 there. The top's SDC times the links into the tiles' ``scan_in``
pins in ``shift`` only, which holds because with ``scan_en`` at 0 a
tile's ``scan_in`` reaches no register (``make scan-in-loads`` shows this
on the tile's final netlist in every sign-off run). After release-5 the
top's SDC also drops setup at the SI pins of the top's own scan flip-flops
in ``func``, since each takes SE from ``scan_en`` through buffers and an
even number of inverters (``make scan-enable`` shows this on the top's
final netlist), while some SI constraints of the cells' Liberty carry no
condition on SE and so stay timed with ``scan_en`` held at 0. Since
release-6 it drops only paths within one clock: a chain hop between
``core_clk`` and ``fabric_clk`` keeps the bound of its crossing.

Clock gates are ASAP7 ``ICGx*`` cells behind the wrapper
``cell_clock_gate``, with SE on ``scan_en``, so every gate is open in
shift. Each register-file row has its own gate, enabled when port D or
port W writes the row. The netlists of release-4 hold 37 gates in each tile
and 15 in the band.

4.4 Port budgets
----------------

The budgets of the top's ports are given below, in the ``func`` mode. Each
delay counts from the mean arrival of its clock at the block's port
registers (section 4.1). Every input is driven by ``BUFx2_ASAP7_75t_R``
and every output carries 10 fF. The minimum delay of each is 0. Sign-off
holds the registers on port paths within 5% of the period of that mean
(46.9 ps for ``core_clk``).

=========================================  =========  ==============  ================================
Ports                                      Direction  Clock           Budget
=========================================  =========  ==============  ================================
``ld_valid``, ``ld_data``, ``st_ready``    in         ``core_clk``    375 ps input delay
``ld_ready``, ``st_valid``, ``st_data``    out        ``core_clk``    420 ps output delay
AHB-Lite inputs, ``fabric_rst_n``          in         ``fabric_clk``  1.25 ns input delay
``ahb_hreadyout``, ``ahb_hrdata``,         out        ``fabric_clk``  1.25 ns output delay
``ahb_hresp``, ``irq``
``scan_en``, ``scan_in``, ``scan_out``     in, out    ``core_clk``    93.75 ps (1.0 ns in ``shift``)
``core_rst_n``                             in         ``core_clk``    937.5 ps to its synchronizer,
                                                                      no hold
=========================================  =========  ==============  ================================

In ``shift`` the streams and the AHB-Lite ports keep these budgets. The
SDC bounds every crossing between the clocks by ``set_max_delay
-ignore_clock_latency`` of one core period with hold not checked, and the
path from ``fabric_rst_n`` into the core's synchronizer by 1.25 ns plus one
core period. The chip's SDC keeps these exceptions with their reasons.

5 Power
=======

5.1 Rails and bumps
-------------------

The block has one supply pair, ``VDD`` and ``VSS``, in one domain. The
top's supply pins are its M9 straps, 1.6 um wide at a pitch of 10.8 um for
each net, above M8 straps of the same pitch and M7 straps at 8.64 um. Each
rail is fed only at its bumps. ``flow/murrelet_pa/bumps.py`` lays out one
square lattice per rail, at most 50 um apart, with the VSS lattice offset
by half a pitch from the VDD lattice, and writes the pads as source points
into ``signoff/murrelet_pa.bumps.toml``. The plan for the frozen outline,
used by release-4, is given below. The lattice is laid out again from the
die when the outline changes.

=========================  ====================================================
Item                       Release-4
=========================  ====================================================
Bumps per rail             8 x 6, pitch 48.369 x 42.995 um
Pad                        16 um square on the M9 straps of its rail
Source points              every 4 um along each strap under a pad,
                           357 for VDD and 357 for VSS
=========================  ====================================================

5.2 IR drop
-----------

The static IR-drop limit of 3% per rail is shared as 0.5% in the tile and
2.5% at the top, because their drops add. Each SRAM is counted at 3 mW.
Sign-off takes the bumps as ideal sources, so the drop in the package and
in the chip's grid above M9 is outside the figures below.

================  =======  ==================  ==================  ==========================
Level             Limit    VDD                 VSS                 Run
================  =======  ==================  ==================  ==========================
``pa_tile``       0.5%     0.393% (2.75 mV)    0.397% (2.78 mV)    release-4
``murrelet_pa``   2.5%     1.484% (10.4 mV)    1.742% (12.2 mV)    release-4, estimate
================  =======  ==================  ==================  ==========================

5.3 Power on the workload
-------------------------

Power is taken at TT from the activity of the bench run ``test=workload``
(2,143.9 ns), without glitch power, since that run has no cell delays. The
figures of release-4 are given below. The top counts each tile at the
tile's own figure and each SRAM at what its Liberty view and the 3 mW
allowance give, so the top's figures are estimates.

==============================================  ===========  ==========================
Item                                            Power        Run
==============================================  ===========  ==========================
``pa_tile``, total                              4.33 mW      release-4
``murrelet_pa``, total                          96.42 mW     release-4, estimate
``murrelet_pa``, eight tiles and nine SRAMs     88.96 mW     release-4, estimate
``murrelet_pa``, own cells (clock 3.25 mW,      7.45 mW      release-4, estimate
sequential 1.49 mW, combinational 2.71 mW)
==============================================  ===========  ==========================

6 What the chip must re-check
=============================

6.1 SRAM timing
---------------

The kit's ``fakeram_256x64`` has a typical Liberty view only. The SDC
derates it by 10% early and late in place of the slow and fast corners, so
every path that touches an SRAM is an estimate. The chip must time the
block again with the SS and FF views of the SRAM that replaces it, and
with its layout merged. The tile's ``fd_wdata`` budget of 500 ps assumes
``rd_out`` valid 218 ps after the SRAM clock (240 ps with the derate). In
release-4 the worst path into an SRAM is -0.16 ps of setup at SS into the
write data of ``u_feeder_6``'s SRAM.

6.2 Margins at the ports
------------------------

The margins left at the top's ports in release-4 are given below
(estimate). Setup is read at SS and hold at FF, in the ``func`` mode except
for the scan ports, which are read in ``shift``. They were measured by
``scripts/probes/port_margins.py`` on the netlist and parasitics that the
top's sign-off extracted; at ``st_data`` the probe reads 1.3 ps less than
sign-off's -33.1 ps, which is the figure given.

====================================  ==============  =============  ====================================
Ports                                 Setup, SS       Hold, FF       Worst path
====================================  ==============  =============  ====================================
``ld_valid``, ``ld_data``             +71.4 ps        +9.6 ps        setup at a load slot register,
                                                                     hold into ``ld_data[65]``'s skid
                                                                     register
``st_ready``                          +67.2 ps        +39.1 ps
``ld_ready``                          +60.1 ps        +138.6 ps
``st_valid``, ``st_data``             -33.1 ps        +89.1 ps       setup from the read index copy
                                                                     ``read_copy[10]`` to ``st_data[104]``
AHB-Lite inputs                       +551.8 ps       +19.0 ps       hold at an address register
``fabric_rst_n``                      +472.2 ps       +34.7 ps
AHB-Lite outputs, ``irq``             +331.5 ps       +67.6 ps
``core_rst_n``                        +407.4 ps       not checked    against its one-period bound
``scan_in`` (``shift``)               +8,031.8 ps     +133.4 ps
``scan_out`` (``shift``)              +8,581.5 ps     +20.1 ps
====================================  ==============  =============  ====================================

The margins at the tile's ports, measured against its clock pin in
release-4, are given below. They need no SRAM view. They were measured by
``scripts/probes/port_margins.py`` on the netlist and parasitics that the
tile's sign-off extracted, with the tile's SDC in each mode.

====================================  ==============  =============
Ports                                 Setup, SS       Hold, FF
====================================  ==============  =============
``ins_*``, ``rst``, ``scan_en``       +22.5 ps        +13.2 ps
``fd_wdata``                          +109.1 ps       +16.7 ps
``sh_*_in``                           +59.8 ps        +58.9 ps
``sh_*_out``                          +24.0 ps        +12.1 ps
``fd_rdata``                          +15.0 ps        +165.9 ps
``acc_sum``, ``acc_valid``            +28.4 ps        +173.6 ps
``scan_in`` (``shift``)               +4,669.7 ps     +13.5 ps
``scan_out`` (``shift``)              +4,566.5 ps     +5,148.0 ps
====================================  ==============  =============

6.3 Links between tiles
-----------------------

The shift links between neighbouring tiles are timed across the hierarchy
by ``scripts/signoff_checks/flat_timing.py``, on the netlists and parasitics
of both levels. Link 3-4 runs up the east end of the band through
top-level repeaters, and the others cross a channel. The figures of
release-4 are given below (estimate). The budget of *murrelet-pa
specification*, section 12.2, leaves 78 ps on link 3-4.

=========================================  ==============  =============
Link                                       Setup, SS       Hold, FF
=========================================  ==============  =============
Tile 3 to tile 4                           +382.5 ps       +154.0 ps
Tile 4 to tile 3                           +332.9 ps       +143.9 ps
Worst of the twelve channel links          +331.4 ps       +111.3 ps
Scan links between tiles (``shift``)       +4,301.4 ps     +5,158.8 ps
=========================================  ==============  =============

In release-10 flat timing passed every setup (``func`` SS +10.42 ps, from
the input port ``st_ready``), every link, and hold at FF at +4.77 ps
(``func``) and +2.77 ps (``shift``) (runs/release_6.rst). In release-6 it missed hold at FF by
2.12 ps (``func``) and 4.12 ps (``shift``) on paths from the tiles'
``acc_sum`` outputs into ``u_final_add.held``, which the top's sign-off
passed at +7.9 and +5.9 ps, because the view then gave each output only
its latest clock-to-output. Release-7's ECO stage kept 25 ps of hold
margin on paths whose worst hold path starts at a tile's output, and closed
them. The FF view now carries the earliest arcs (section 2), and the ECO
stage keeps 12 ps there. In release-5
flat timing missed ``shift`` hold by 2.04 ps at the output port
``scan_out[11]``, whose budget flat timing counts from a tile's
register; the 30 ps margin at ``scan_out`` closed it in release-6.
In release-4:

The worst path of the flat run in ``func`` at SS is -11.19 ps, from the
broadcast register ``u_bcast_3.ins_w_en`` into tile 0's ``word_w_en``. At
the top the same path is timed to the tile's ``ins_w_en`` pin through the
tile's Liberty view and passes; flat, it also counts the 14 hold buffers
that the tile placed behind that input. The next two (-7.55 and -4.30 ps)
start at tile 7's lockup latches and carry data only in ``shift``, where
they have over 4 ns of margin. Flat hold passes in both modes (+4.77 ps in
``func`` and +2.77 ps in ``shift``, at FF).

The tile's Liberty views serve the top's sign-off. Release-4's views had
two limits that hid hold and setup at the tile's ports, so the links are
judged by flat timing only. The read-back of ``make views`` measured both
on release-4's views (runs/views_1.txt). Without derates, the views' setup,
hold and latest clock-to-output arcs agreed with the tile timed flat on its
netlist and SPEF within the check's tolerance at every port (at most 1.22
ps apart, against tolerances of 2.85 to 5.80 ps). Beyond that:

* Release-4's views gave only the latest clock-to-output delay. The
  earliest arrival at ``sh_east_out`` is 77.1 ps (SS) and 39.4 ps (FF)
  sooner, so hold at the neighbouring tile's ``sh_west_in`` timed by the
  view was optimistic by that much. The early views of section 2 carry
  it.
* The top derates the views' delay arcs but not their setup and hold
  values, so in release-4 input checks of a tile timed by the view were
  optimistic by up to 37.4 ps (setup) and 33.4 ps (hold) at SS, and 22.5
  ps and 17.8 ps at FF. The views now carry the tile's derate in those
  values (section 2). On release-4's tile (trial views-50-1) the read-back
  then judges the derated pass: the input checks agree with the derated
  flat timing to 0.00 ps, and the latest clock-to-output arcs to 1.28 ps.

Flat timing also reads the top on the tile's sign-off view at each corner
and compares it with the flat reading at the 100 worst top endpoints behind
the tiles' outputs, on the side that the view carries: hold at FF and setup
at SS, in both modes. The tolerance at an endpoint is 1 ps and 1% of the
arrival there. In release-10 the view read hold at FF within 1.46 ps of
flat timing and setup at SS within 1.97 ps. On release-7's build with
early views written by this generator (trial early-views-1,
runs/early_views_1.rst), the view read
hold at FF at most 1.49 ps kinder than flat timing (tolerance 4.10 ps, at
``u_final_add.held[64]``), where release-7's late FF view was up to 10.57
ps kinder. The ECO stage's margin of 12 ps at such endpoints is the 10 ps
of every endpoint and 2 ps for that difference. A chip that reads both
views of each corner with ``-min`` and ``-max`` needs no further margin at
the tile's ports.

7 Open items and sign-off
=========================

7.1 Open items
--------------

Both levels are signed off in release-10, which is release 1.2: one
``make signoff`` from a clean clone gave ``SIGNOFF PASS`` for the tile (28
checks, as in release-4 to release-8) and for the top (30 checks), and
every own check passed (runs/release_6.rst). ``signoff/pending`` is empty.
The top's figures rest on the typical-only SRAM model, so they are
estimates.

Margins that passed thinly in release-10: the top's setup at SS (+5.88 ps
at the output ``st_data[1]``, +6.35 ps at a register), its hold at FF
(+5.83 ps in ``func`` and +3.83 ps in ``shift``, at the input
``ld_data[91]``), port-register skew 42.87 ps against 46.875 ps, and flat
``shift`` hold +2.77 ps inside the tile. Flat setup at SS (+10.42 ps) is
no longer thin.

7.2 Running sign-off
--------------------

``make signoff`` cleans the build, takes the tile and then the top from RTL
to GDS with their ECO stages, and runs ``signoff`` on both levels and the
project's own checks: ``make scan-in-loads``, ``make scan-enable``, the
scan shift simulation through every chain, the four-state simulation, flat
timing, routed tile utilization, channel width, SLVT share, clock reports
and the top's floorplan on its final routed database (``make
floorplan-top``). Release-10 took 2 h 48 min, against a goal of 5 h, and
ended with exit status 0 (release-8: 5 h 38 min on the same settings).
``make signoff-checks`` runs the same checks on an existing build. ``make
views`` then builds the set of section 2 from the final databases. Only a
run that gives ``SIGNOFF PASS`` at both levels, with every own check
passing, signs the block off.
