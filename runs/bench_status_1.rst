.. ==========================================================================
.. bench_status_1.rst : STATUS inside a core reset
.. ==========================================================================

=====================================
Run record: bench-status-1
=====================================

1 Cases
=======

The specification (section 2.2, its reset table) says that a core reset
alone clears the sticky errors, and the interface (section 3.2) says that
``STATUS`` lags the core by up to four ``fabric_clk`` cycles. The bench read ``STATUS`` inside a core
reset under the mask of ``BUSY`` and ``CORE_RESET`` alone, so an error bit
that read 1 there went unseen.

Two changes close this:

- The bench's in-reset read (``CHECK_IN_RESET``), six core periods and five
  fabric periods after ``core_rst_n`` falls, now expects ``0x02`` under the
  mask ``0x33``: ``CORE_RESET`` is 1, and ``BUSY``, ``ERR_COLLIDE`` and
  ``ERR_PROG_DROP`` are 0. The read is made in ``test=resets`` (part
  0x401, a core reset in mid-traffic) and in ``test=ahb`` (part 0x508).
- In ``test=ahb``, part 0x508 now runs a two-word program at 0xF8 before
  the core reset. Ports D and W name row 9 in one issue, so the run ends
  with ``ERR_COLLIDE`` set, and ``STATUS`` is read with it set. The core
  reset is then entered with a sticky error to clear. The generator stops
  if the model's status after the run is not ``ERR_COLLIDE`` alone. On a
  copy with port W on row 10 in place of row 9, it stopped with that
  message.

The cases were written again with ``make cases``. Only the two files
of ``test=ahb`` changed, since the new program draws no random numbers.

2 Runs
======

Each run was ``signoff run signoff/murrelet_pa.toml --only bench -j 4`` at
RTL on a copy of the sources. A mutant was placed by hand on one line.

=============================================  ==========  ==========================
RTL                                            Bench       Failing runs
=============================================  ==========  ==========================
unchanged                                      changed     none, 16 of 16 pass
``pa_cdc``: ``core_collide`` resets to 1       before      none, 16 of 16 pass
``pa_cdc``: ``core_collide`` resets to 1       changed     ``test=resets``, ``test=ahb``
``pa_cdc``: ``core_prog_drop`` resets to 1     changed     ``test=resets``, ``test=ahb``
``pa_seq``: ``err_collide`` keeps its value    before      none, 16 of 16 pass
in a core reset
``pa_seq``: ``err_collide`` keeps its value    changed     ``test=ahb``
in a core reset
=============================================  ==========  ==========================

With ``core_collide`` reset to 1, the in-reset read saw ``0x12`` where
``0x02`` was expected. With ``core_prog_drop`` reset to 1 it saw ``0x22``.
With ``err_collide`` kept through the reset, the in-reset read passed,
because ``pa_cdc`` holds ``core_collide`` at 0 in reset. The read after the
reset then saw ``0x10`` where ``0x00`` was expected.

``make function`` (``-j 4``) then passed at both levels with the changed
bench:

- pa_tile: bench 15 of 15; mutants 30 of 30 drawn over all modules and 20
  of 20 in control logic caught, with one more drawn mutant shown
  equivalent and replaced.
- murrelet_pa: bench 16 of 16; mutants 30 of 30 and 20 of 20 caught.

Run release-11 (section 3) ran the changed bench on the tile's netlists,
but not on the top's.

3 Run release-11
================

Run release-11 was ``make signoff`` from a clean clone of edc2b68, in an
``env -i`` shell with only ``PATH``, ``LANG`` and an empty ``HOME``,
started at 02:49:57. A CI run (``.ci/run``) ran beside it for its first
48 min. It did not finish. It was stopped by hand at 07:07:51, in the
first optimization iteration of the top's detailed route, since it
could not end before the landing.

- The tile was taken to GDS, through its ECO stage and views. The tile's
  detailed route took 1 h 24 min, against 36 min in release-10.
- pa_tile: ``SIGNOFF PASS`` (27). Not applicable: lock, frozen, macros,
  antenna, rebuilt, levels, faults. Lock was not applicable because the
  clone has no lock folder beside it. ``make function`` in the working
  checkout passed lock at both levels on the same sources.
- In pa_tile's ``gatesim``, the changed bench passed 24 of 24 items on the
  tile's synthesized and final netlists, from three random starts and from
  all ones. ``test=resets`` and ``test=ahb`` were among the runs. The tiles
  run as gates there, and the top's logic, ``pa_cdc`` among it, runs as
  RTL.
- pa_tile's record passed 15 of 15. The figures are those of release-4 to
  release-10: setup slack +15.0 ps at SS, hold +4.8 ps (shift +2.8 ps) at
  FF, 3,660 um2 of cells (52.12%) and 26,421 placed cells.
- The tile's own checks passed: ``scan_in`` loads, scan shift through
  8 of 8 chains, the clock report, and routed utilization of 52.12%.
- murrelet_pa: not signed off in this run. The top's ``gatesim``, where
  ``pa_cdc`` runs as gates, has not run with the changed bench.
