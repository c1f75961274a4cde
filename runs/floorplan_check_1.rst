.. ==========================================================================
.. floorplan_check_1.rst : the top's floorplan check in CI
.. ==========================================================================

=====================================
Run record: floorplan-check-1
=====================================

1 Run
=====

CI placed only the tile, so the top's floorplan settings were held to
their targets only by ``make signoff``, on the final database. ``make ci``
now ends with ``make top-floorplan``, which runs the top's floorplan stage
on the placed tile's views and then ``scripts/check_floorplan_top.py`` in
its new ``floorplan`` mode on ``2_floorplan.odb``. In CI the tile and the
top's netlist are already built by ``early``, so only the stage and the
check are added.

The run used a clean clone of a1ba833 with the changes as local edits. It
ran ``make tile-place top-synth`` first (17 min 34 s) and then the stage,
on 3 threads under ``nice`` beside another long run. Each step of the
stage kept about one core busy (99 to 105% CPU in its log), so the flow's
14 threads in CI are not expected to change its time much.

The following table gives the stage's time, step by step.

==============================================================  ========
Step                                                            Time (s)
==============================================================  ========
``2_1_floorplan``, with ``footprint.tcl``'s macros, rows, pins  33
``2_2_floorplan_macro``                                         19
``2_3_floorplan_tapcell``                                       18
``2_4_floorplan_pdn``                                           17
Whole stage with the macro plan, wall clock                     96
Check in floorplan mode                                         1.1
==============================================================  ========

``make top-floorplan`` alone, which also repeats the tile's checks, writes
the placed views again and synthesizes the top again, took 322 s. Its
``2_floorplan.odb`` was the same as the first run's, with the same SHA-1
prefix (``fbbdc0d5e413bd5bb521``) in both stage logs.

2 Floorplan mode
================

At floorplan the database holds the outline, the tiles and SRAMs, the
rows, the blockages and obstructions, the pins, the tap cells and the
grid. The check holds all of these to the same targets as on the placed
top. The 4,486 tap
cells are fixed, so they are held to the band, the channels, the keep-out
and the SRAM halos. Two items are left out, and the output says so. The
14,361 movable cells are not yet placed, apart from 12 tie cells that
``repair_tie_fanout`` puts beside their loads (some at the tiles' pins,
outside the band) and that the placer moves. The scan chains are stitched
only at global placement.

Four checks are new in every mode: a row must not cross the keep-out, and
a database without rows, without any stream, AHB or scan port, or with a
port that has no pin shape fails. A missing keep-out blockage,
obstruction or strap layer already failed.

On the good database the check printed::

    die 386.952 x 257.968 um, ratio 1.500
    band 92.016 to 166.008 um, 73.992 um tall
    keep-out 277.118 116.484 302.118 141.484
    band rows 17632.7 um2, 130.8 um2 of fixed cells
    not checked at floorplan: placement of 14361 movable standard cells, and utilization
    ports: 260 stream, 94 AHB, 33 scan
    MAX_ROUTING_LAYER M7, supply straps on M1 M2 M3 M5 M6 M7 M8 M9
    not checked at floorplan: scan chains, which are stitched at global placement
    check_floorplan_top: passed

3 Bad inputs
============

A short ``openroad -python`` script outside the repository wrote copies
of the good database with one fault each, and ``sed`` wrote a copy of
``config.mk`` with ``MAX_ROUTING_LAYER`` M8. The check was run on each
with the commands below. ``$STAGE`` is the top's results folder,
``$GOOD`` the stage's ``$STAGE/2_floorplan.odb`` and ``$BAD`` the folder of
the copies (``../bad``)::

    openroad -python -exit scripts/check_floorplan_top.py $GOOD flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/no_keepout_blockage.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/no_m4_obstruction.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/sram_3_r0.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/sram_5_r90.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/stream_port_north.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/row_in_keepout.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $GOOD $BAD/config_m8.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $STAGE/2_3_floorplan_tapcell.odb flow/murrelet_pa/config.mk floorplan
    openroad -python -exit scripts/check_floorplan_top.py $BAD/missing.odb flow/murrelet_pa/config.mk floorplan

Every bad input failed with exit status 1, as the following table shows.

=================================================  ===================================================================
Bad input                                          Printed
=================================================  ===================================================================
Keep-out placement blockage removed                ``FAIL: 0 placement blockages of 25.0 um square, one expected``
Keep-out obstruction on M4 removed                 ``FAIL: keep-out has no routing blockage on M4``
Zone 3's buffer SRAM turned from MY to R0          ``FAIL: the pin edge of SRAM 3 faces keep-out within 10.0 um``
Buffer SRAM 5 turned from R0 to R90 (pins south)   ``FAIL: SRAM 5 is R90, so its pins do not face east or west``
                                                   and 156 end-cap cells in its halo
``ld_data[0]`` moved to the north edge             ``FAIL: stream port ld_data[0] is not on the west edge within the band``
Row west of the keep-out carried on across it      ``FAIL: row ROW_437_west_8 crosses the keep-out``
``config.mk`` copy with ``MAX_ROUTING_LAYER`` M8   ``FAIL: MAX_ROUTING_LAYER is not M7 in ../bad/config_m8.mk``
The tap-cell step's database, before the grid      ``FAIL: the power grid has no straps on M8``, and on M9 and M7
A database that does not exist                     ``check_floorplan_top: ../bad/missing.odb is missing``
=================================================  ===================================================================

4 Placed and routed modes
=========================

The top was also placed in the same clone (``make -C flow
murrelet_pa-place`` on the placed views, 3 threads, 490 s with its
checks), and the check was run in placed mode on ``3_place.odb``, once from
a1ba833 and once with the changes. Both passed with the same lines, and
the new one printed two more, as on the floorplan::

    band cells 2334.7 um2 in 17632.7 um2 of rows, 13.2%
    ports: 260 stream, 94 AHB, 33 scan
    MAX_ROUTING_LAYER M7, supply straps on M1 M2 M3 M5 M6 M7 M8 M9
    chain  0: 156 cells, tiles [0, 1, 2, 3], 1 lockup latches, ends at scan_out[0]
    check_floorplan_top: passed

No routed top was built. The routed mode was run only on the placed
database, where both versions printed the same keep-out line and failed
the same way, since that database holds no signal wires::

    keep-out against 20782 instances, 0 signal and 63885 supply wire shapes
    FAIL: the database holds no routed signal or supply wires

Its section is unchanged, and it gains only the checks named in section 2.
``make ci`` as a whole was not run. Its target list was read with ``make
-n ci``.
