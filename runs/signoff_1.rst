.. ==========================================================================
.. signoff_1.rst : first whole sign-off of both levels
.. ==========================================================================

=============================
Run record: first sign-off
=============================

Both levels were taken through the steps of ``make signoff`` one by one in
one build: ``make -C flow pa_tile-final``, ``pa_tile-eco`` and
``pa_tile-views``, the top's finish stage on those views (run top-route-1),
then ``signoff run`` on each level with ``--record`` and the project's own
checks. ``make signoff`` itself, which starts from a clean build, was not
run as one command. Top figures rest on the typical-only SRAM model and are
estimates.

1 pa_tile
=========

The run on the tile after its ECO (run tile-eco-1) gave::

    SIGNOFF PASS pa_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

It was made again after the tile's own pipeline check changed in the RTL
(the check arms after eight reset cycles); that run's verdict is given in
section 4. The main figures are below.

==============================  ===================================
Figure                          Value
==============================  ===================================
Setup slack, func SS            +16.3 ps
Hold slack, worst mode/corner   +3.7 ps (shift, FF)
Clock latency / skew, SS        222.8 ps / 17.7 ps
Clock-pin slew, TT              34.4 ps (limit 60)
IR drop                         0.414% VDD, 0.411% VSS (limit 0.5%)
Power, TT, workload             4.28 mW
Router violations, DRC, LVS     0, 0, clean
Gate-level runs                 24 of 24
Equivalence                     3,261 of 3,261 registers
Utilization (sign-off)          47.2%
==============================  ===================================

2 murrelet_pa
=============

The top's run failed. Its failing items, each also a row of
``signoff/pending``, fall into four groups.

* Configuration: the band's 23 lockup latches, 10 constant AHB read-data
  bits and 31 unread inputs are not listed under ``[[allow]]``, and 52
  clock-domain crossings (synchronizers, resets, held command data and scan
  paths) have no ``[[crossing]]`` entry. The drafts are in the run's
  ``crossings/unlisted.toml``.
* Timing at SS and FF: setup -150.3 ps from a band lockup latch into
  ``u_tile_4/scan_in`` in func, since the tile's timing view times
  ``scan_in`` whatever ``scan_en`` is; store-stream outputs -38.1 ps; hold
  -11.5 ps at FF from ``ld_data`` into the skid buffer; shift-mode hold
  -113.6 ps into the request toggle's synchronizer.
* Electrical and clocks: 30 data pins over the 320 ps slew limit at SS
  (worst 371 ps at the skid gate's SE), and 95 of 2,441 clock pins over
  60 ps at TT (worst 115.7 ps in the final adder).
* Function: gate-level runs stopped in ``pa_tile.sv``'s own pipeline
  check before reset (fixed, section 4), the hierarchy check read the
  tile's run from before that fix, and the equivalence and RTL checks find the eight ``u_tile_4/scan_in`` pins driven by the band's
  chain rather than as in the netlist and RTL.

It passed lock, placement, size, grid, design, parasitics, corners, bench
(16 of 16), macros, constrained, exceptions, power, sdc, coverage,
routing, IR drop, LVS and mutants.

3 Own checks
============

The project's own checks gave the following.

==============================  ==========================================
Check                           Result
==============================  ==========================================
Scan shift, pa_tile             PASS, 8 chains of 407 and 408
Scan shift, murrelet_pa         PASS, 16 chains of 1,779 to 1,784
Four-state simulation           PASS, 195 samples, no unknown control
Tile utilization                FAIL, 47.2% against 52%
Channel width                   PASS, six channels of 9.96 um
SLVT share                      PASS, tile 0.95%, top 7.24%
Clock report, pa_tile           PASS, SS 233.9 to 253.1 ps, FF 130.7 to
                                148.2 ps at the registers
Clock report, murrelet_pa       FAIL, tile clock pins 139.3 to 173.7 ps at
                                FF (34.5 ps against 30 ps); 42 drivers
                                without parasitics
Flat timing                     FAIL, func SS setup -203.0 ps, func FF hold
                                -12.2 ps, shift hold -113.6 ps; 32 drivers
                                without parasitics
==============================  ==========================================

In flat timing every shift link between tiles passes in both directions.
Link 3-4 has +321.9 ps of setup at SS and +157.3 ps of hold at FF, and the
tightest link hold is +107.5 ps (tile 2 to tile 1 at FF).

4 Runs after the fixes
======================

After the pipeline checks in both levels' RTL were changed to arm only
after eight reset cycles, the tile's whole run was made again on the same
layout and gave ``SIGNOFF PASS pa_tile`` (26 passed). At the top,
``signoff run --only gatesim`` then passed 24 of 24 gate-level runs, and
``--only levels`` passed on the new tile run. The top's whole run has not
been made again, so its other failures stand as listed in section 2 and in
``signoff/pending``.

The top's configuration then got its ``[[allow]]`` entries (band lockup
latches, the ten AHB read-data bits that always read 0, and the unread
HBURST, HPROT, HTRANS[0] and HWDATA[31:9]) and one ``[[crossing]]`` entry
for each scheme of the drafts. ``signoff run --only structure,crossings``
then passed on the same layout (7 of 7 and 9 of 9).
