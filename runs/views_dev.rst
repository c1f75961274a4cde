.. ==========================================================================
.. views_dev.rst : hand-off views of release-3 and their read-back
.. ==========================================================================

==========================================
Run record: views-dev, hand-off views
==========================================

1 Run
=====

The hand-off views were built from the final databases of run release-3
(``make signoff`` from a clean clone of commit 76a3ea4: tile SIGNOFF PASS,
top SIGNOFF OPEN), read from that run's build folder and written to a
folder of their own. The checkout was commit 1b33bf7 with local changes,
among them the new views scripts. Every step ran under ``nice -n 10`` on at
most 3 threads, beside other flow runs on the machine. The commands were::

    make views           VIEWS_BUILD=<release-3>/build VIEWS_OUT=<views-dev>/out
    make views-check     (same variables)
    make views-check-bad (same variables)

Each was run with ``make -f flow/views.mk``, before the top-level Makefile
included that file.

2 Views
=======

The folder holds the files below, and ``manifest.txt`` lists each with its
size, its sha256, the checkout's commit and the database it comes from.

=========================  ===========  ===================================================
File                       Bytes        Made by
=========================  ===========  ===================================================
``pa_tile.lef``            35,631       flow's views variant (``write_abstract_lef``)
``pa_tile_SS.lib``         184,272      flow's views variant, slow corner alone
``pa_tile_FF.lib``         183,411      flow's views variant, fast corner alone
``pa_tile.gds``            43,087,592   tile ECO stage
``pa_tile.v``              3,200,442    tile ECO stage
``pa_tile_SS.spef``        53,318,656   tile ECO stage's final extraction
``pa_tile_FF.spef``        53,318,656   the same file
``pa_tile_func.sdc``       66,380       ``write_sdc`` of ``constraints/pa_tile.sdc``, mode func
``pa_tile_shift.sdc``      66,391       the same, mode shift
``murrelet_pa.gds``        79,969,882   top ECO stage, with the tile's GDS merged
``murrelet_pa.v``          2,218,922    top ECO stage
``murrelet_pa.lef``        81,292       ``write_abstract_lef`` of the top's ECO database
``murrelet_pa_SS.spef``    35,219,346   top ECO stage's final extraction
``murrelet_pa_FF.spef``    35,219,346   the same file
``murrelet_pa_func.sdc``   176,620      ``write_sdc`` of ``constraints/murrelet_pa.sdc``, mode func
``murrelet_pa_shift.sdc``  323,699      the same, mode shift
=========================  ===========  ===================================================

The tile's abstract and Liberty files are the flow's own views, taken as
they are. The flow writes each corner's Liberty in a session of that corner
alone, from the ECO database and its SPEF, with an SDC from which every
``set_driving_cell`` line is removed. ``make views`` compares the variant's
database with the ECO database byte for byte before it copies them.

The platform has one set of extraction rules (``rcx_patterns.rules``, one
density model). The flow's final report extracts each level with it, and
sign-off extracts SS, FF and TT with it too: in release-3 the tile's and the
top's ``6_final.spef`` differ from sign-off's ``SS.spef`` only in the
``*DATE`` line, and sign-off's three corners are identical files. Each
level's final SPEF is therefore delivered as its SS and its FF view.

Each SDC was written in an OpenROAD session that loads the level's ECO
database, both corners' libraries and both SPEFs, sets ``clock_tree_built``
and the mode, and reads the project's constraints. The top's port budgets
therefore name the reference registers that ``at_mean_arrival`` picks at
both corners.

3 Read-back
===========

``scripts/views/check.py`` reads the views back in fresh sessions. In an
OpenROAD session the top is linked from the platform's LEFs, the SRAM's
LEF, ``pa_tile.lef`` and ``murrelet_pa.lef``, with both Liberty corners. The
tile is linked as its Liberty cell, the way an integrator reads it, so only
the top's SPEF is read there. The tile's SPEF is read with the tile's own
netlist in the sessions of section 4. Every reader warning or error fails
the check, except three that concern the kit's files and the corners'
shared library names (STA-1212, STA-1111 and STA-1140), each accepted only
with its expected text. The results are listed below.

=========================  ===================================================  ======
Item                       Result                                               Status
=========================  ===================================================  ======
Manifest                   16 files, sizes and sha256 as listed                 PASS
Link of the top netlist    17,897 instances of 161 masters, 8 ``pa_tile``,      PASS
                           9 ``fakeram_256x64``, none without Liberty
``pa_tile`` pins           223 LEF signal pins, the same in both Liberty files  PASS
``fakeram_256x64`` pins    139 LEF signal pins, the same in its Liberty         PASS
``murrelet_pa`` abstract   391 LEF signal pins against 391 netlist ports        PASS
Top SPEF at SS and at FF   209 drivers without parasitics, all without a load   PASS
Top SDC, func and shift    read without a message                               PASS
Tile SPEF at SS and at FF  every loaded driver annotated                        PASS
Tile SDC, func and shift   read without a message                               PASS
Reader messages refused    0                                                    PASS
Tile in the top's GDS      8 placements, 154 cells and 349,278 distinct         PASS
                           shapes as in ``pa_tile.gds``
=========================  ===================================================  ======

The 209 drivers without parasitics are unread AHB inputs, unused tile and
SRAM outputs, the tree builder's dummy loads, and buffers that the ECO
stage left without a load.

4 Liberty views against flat timing
===================================

Each corner's Liberty view was compared with the tile's own netlist and
SPEF, timed flat in ``sta`` with the cell libraries of that corner. The
Liberty cell was placed alone in a wrapper whose ports carry the tile's
names, so both sessions read one SDC, the one the flow wrote the views from.
For every port the worst setup and hold slacks were taken, and the
difference is the model's slack less the flat slack (positive when the
model is optimistic).

The model writer sets the SDC's derates, port delays and external loads
aside, so the judged comparison is made without derates. The tolerance of
each port is 1 ps, plus 1% of the worst path's delay from its startpoint,
plus, for an output, the total resistance of its net in the tile times the
SDC's load. The last term bounds the delay of the tile's own port wire into
the load, which the model's tables leave out. It is largest at
``sh_west_out``, whose net holds 642 ohms against a load of 10 fF, or 6.4 ps.

The worst differences of each family are given below.

=====================================  =============================  =============================
Family (no derates, judged)            SS                             FF
=====================================  =============================  =============================
Input setup against ``core_clk``       +0.00 ps, 123 ports, PASS      -0.00 ps, 123 ports, PASS
Input hold against ``core_clk``        -0.00 ps, 123 ports, PASS      +0.00 ps, 123 ports, PASS
Clock to output, latest arrival        +2.94 ps (``sh_west_out``,     +2.97 ps (``sh_west_out``,
                                       tolerance 8.90), 99 ports,     tolerance 8.21), 99 ports,
                                       PASS                           PASS
=====================================  =============================  =============================

The following figures are reported by the check and not judged.

=====================================  =============================  =============================
Family (not judged)                    SS                             FF
=====================================  =============================  =============================
Clock to output, earliest arrival      +77.39 ps (``sh_east_out``)    +40.36 ps (``sh_east_out``)
Input setup, with the SDC's derates    +36.92 ps (``rst``)            +21.38 ps (``rst``)
Input hold, with the SDC's derates     +33.39 ps (``ins_red_shift``)  +17.63 ps (``ins_red_shift``)
Clock to output, latest, derated       +3.08 ps (``sh_west_out``)     +3.12 ps (``sh_west_out``)
=====================================  =============================  =============================

Two limits of the Liberty views follow from these figures, and integration
must know them.

* The model writer keeps one delay for each clock-to-output arc, the
  latest. The earliest path to ``sh_east_out`` arrives 77.4 ps sooner at SS
  and 40.4 ps sooner at FF than the view states, so hold at a neighbouring
  tile's ``sh_west_in``, timed by the views, is optimistic by that much.
* The model writer leaves out the derates. A top derates the view's delay
  arcs by 5% but not its setup and hold values, so the tile's input checks
  read up to 36.9 ps (setup) and 33.4 ps (hold) optimistic at SS.

Sign-off times the top by these views, so neither shows there. The
project's flat timing across the hierarchy reads the tile's netlist and
SPEF and covers both.

The views carry two more details. The tile's Liberty cell has ``VDD`` and
``VSS`` as plain input pins, which the check sets aside. The SRAM remains an
empty cell in the top's GDS, since the kit has no layout for it, and 153
library cells of the top's GDS hold each of their shapes twice, once from
the kit's GDS and once from the tile's.

5 Bad inputs
============

``make views-check-bad`` made two broken views from the built folder and
ran the check on each in place of the good file. It passes only when the
check exits non-zero and prints the fault. Both were rejected as expected.

===========================================  ======================================================  ====
Bad input                                    What the check printed                                  Exit
===========================================  ======================================================  ====
``pa_tile.lef`` without pin ``sh_east_out``  ``missing pa_tile_lef: sh_east_out`` at both corners,   1
                                             42 refused reader messages (STA-1647 and STA-1652,
                                             ``pin u_tile_0:sh_east_out not found``, tiles 0 to 6)
``murrelet_pa_SS.spef`` without net          ``SS unannotated loaded driver: u_tile_0/sh_east_out``  1
``sh_east_out[0]``
===========================================  ======================================================  ====

Three more bad inputs were tried once by hand, with these results:

* The same net removed from the FF SPEF alone was rejected at FF.
* The FF Liberty given as the SS view failed all three judged families at
  SS, with every port over its tolerance (input setup +244.5 ps at
  ``scan_en``).
* A missing view failed with ``ERROR``, and a session time-out of 20 s
  failed the three sessions that ran past it.

6 Run times
===========

The run times are listed below.

==========================  ========  ==============================================
Target                      Time      Main steps
==========================  ========  ==============================================
``make views``              5 m 8 s   copies 7 s, top abstract 5 s, four SDC sessions
                                      of about 50 s each, manifest, read-back 76 s
``make views-check``        76 s      five sessions, three at a time, then the GDS
``make views-check-bad``    2 m 46 s  two runs of the check
==========================  ========  ==============================================

7 Not run or not checked
========================

* ``make views`` was not run on the checkout's own build folder. It was
  run only with ``make -f flow/views.mk``, not through the top-level
  Makefile.
* The written SDCs were read back, but their constraints were not
  compared with the ones sign-off reads.
* The top's abstract was compared with the netlist's ports, not with the
  layout's pin shapes or obstructions.
* Neither GDS was run through DRC or LVS here, and the top was not timed
  with the views. Sign-off does both.
* The earliest clock-to-output arrivals and the derated differences of
  section 4 are reported, not judged.
