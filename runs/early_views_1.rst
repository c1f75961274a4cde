.. ==========================================================================
.. early_views_1.rst : early tile views on release-7's build
.. ==========================================================================

=============================================
Run record: early-views-1, early tile views
=============================================

1 Run
=====

Trial early-views-1 wrote the tile's early views from release-7's routed
tile and read them back, then timed release-7's routed top on them against
flat timing. It read release-7's build folder (clean clone of a3e32d5) and
wrote to folders of its own. The views variant of that build was copied,
``scripts/views/early_arcs.py`` wrote the early companion of the SS and FF
views from it, as ``flow/Makefile`` now does, and the checkout held the new
scripts as local changes. The commands were::

    make views            VIEWS_BUILD=<trial>/build VIEWS_OUT=<trial>/views
    make views-check-bad  (same variables)
    scripts/signoff_checks/flat_timing.py ... --tile-liberty-ff pa_tile_fast.lib     (early)
    scripts/signoff_checks/flat_timing.py ... --tile-liberty-ff pa_tile_fast_late.lib (bad input)

The setup and hold values of release-7's views already carried the tile's
derates, so ``derate_checks.py`` was not run again. The top was not built
again on the new views. That happens in the next ``make signoff``.

2 Early arcs
============

The generator moved the clock-to-output tables of all 99 outputs by the
flat earliest arrival less the latest, edge by edge.

=======  ==========================================  =========================
Corner   Moved by                                    Largest at
=======  ==========================================  =========================
SS       -81.09 to -12.43 ps                         ``sh_east_out``
FF       -41.70 to -7.08 ps                          ``sh_east_out``, rising
=======  ==========================================  =========================

3 Read-back
===========

``make views`` passed. Each view agrees with the tile timed flat, derated,
on the side that it carries:

::

  arcs SS late  derated clock to output, latest    99 ports, worst  +1.28 ps at sh_east_out (tolerance 4.94 ps), 0 over  PASS
  arcs SS early derated clock to output, earliest  99 ports, worst  -1.16 ps at sh_east_out (tolerance 4.24 ps), 0 over  PASS
  arcs FF late  derated clock to output, latest    99 ports, worst  +1.26 ps at sh_east_out (tolerance 4.25 ps), 0 over  PASS
  arcs FF late  derated clock to output, earliest  99 ports, worst +38.44 ps at sh_east_out  note
  arcs FF early derated clock to output, earliest  99 ports, worst  -1.18 ps at sh_east_out (tolerance 3.92 ps), 0 over  PASS
  reader     pa_tile: 223 LEF signal pins against 4 Liberty cells, 0 missing  PASS

Input setup and hold agreed to 0.00 ps in all four views.
``make views-check-bad`` passed: the check rejected an FF early view that
carried the latest arcs (``+38.44 ps at sh_east_out ... 99 over  FAIL``),
as well as the LEF without a pin and the SPEF without a net.

4 Top on the views against flat timing
======================================

Flat timing read release-7's top on each corner's sign-off view and flat,
at the 100 worst top endpoints behind the tiles' outputs.

==========  ======  ==================================================  =======
Corner      Mode    View less flat, largest                             Result
==========  ======  ==================================================  =======
SS setup    func    -1.55 ps at ``u_feeder_3`` SRAM ``wd_in[36]``        PASS
SS setup    shift   -1.82 ps (16 endpoints under 6 ns)                  PASS
FF hold     func    +1.49 ps at ``u_final_add.held[64]``, tol. 4.10 ps  PASS
FF hold     shift   +1.49 ps at ``u_final_add.held[64]``, tol. 4.10 ps  PASS
==========  ======  ==================================================  =======

With release-7's late FF view in place of the early one, the same check
failed at FF in both modes, every one of the 100 endpoints over its
tolerance (``+10.57 ps at u_final_add.held[122] (tolerance 4.19), 100
over  FAIL``). Release-7's top therefore read hold behind the tiles'
outputs up to 10.57 ps kinder than flat timing, which its ECO stage's 25 ps
margin covered. With the early view the remaining difference is 1.49 ps,
so the ECO stage's margin at such endpoints is now 12 ps, the 10 ps of
every endpoint and 2 ps for that difference.

All figures of the top rest on the typical-only SRAM model and are
estimates.
