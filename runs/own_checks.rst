.. ==========================================================================
.. own_checks.rst : the project's own checks, each seen to fail
.. ==========================================================================

==========================================
Run record: own checks seen to fail
==========================================

Each check that the project writes was run once on a deliberately bad
input, made under build/ and never committed, and failed as listed below.

=============================================  ==============================  ===================================================
Check                                          Bad input                       What it printed
=============================================  ==============================  ===================================================
``flow/common/check_place.tcl``                SDC with ``fd_wdata*`` renamed  STA-0366 and 64 ports without input delay
                                               ``fd_wrdata*``
``flow/common/check_place.tcl``                placed tile with a FIRM         macro, placement and supply failures
                                               ``fakeram_256x64`` across the
                                               core edge and one VDD pin
                                               disconnected
``scripts/check_floorplan.py``                 placed tile with a pin moved    5 failures
                                               south and a scan link cut
``scripts/check_floorplan.py``                 ``MAX_ROUTING_LAYER`` M7, an    non-zero exit on each
                                               unparsed config line, a
                                               missing file
``scripts/check_floorplan_top.py``             the top before legalization     631 failures
``flow/murrelet_pa/bumps.py``                  a database without the grid     non-zero exit
``scripts/signoff_checks/scan_in_loads.py``    the tile's final netlist with   ``scan_in[3] reaches ...acc_sum[0]$_SDFFE_PP0P_/D``
                                               ``scan_in[3]`` on a D pin       ``scan_in_loads FAIL: 1 findings``
``scripts/signoff_checks/scan_in_loads.py``    the same with an inverter       ``SE takes scan_en inverted`` for 8 flip-flops
                                               between ``scan_en`` and its
                                               buffer tree
``scripts/signoff_checks/scan_in_loads.py``    a missing file, a missing       ``scan_in_loads ERROR`` and exit 2 on each
                                               module
``scripts/signoff_checks/scan_enable.py``      ``tests/cases/scan_enable_bad`` ``flop_1: SE takes scan_en inverted``,
                                               ``.v``: one SE through an       ``flop_2: SE comes from d, not from scan_en``,
                                               inverter, one from a data       ``scan_enable FAIL`` (``tests/test_scan_enable.py``
                                               input; a missing file           runs both in ``make model-test``); exit 2
``scripts/signoff_checks/clock_report.py``     the top-eco-3 layout with the   ``1 drivers have no parasitics  FAIL``
                                               D_NET of ``clock_entry_out``
                                               removed from the SS SPEF
``scripts/xcheck/run.sh``                      ``pa_st_stream.sv`` with the    ``xcheck FAIL: 100 unknown values on control
                                               read index's reset removed      outputs in 195 samples``
``scripts/xcheck/run.sh``                      no ``iverilog``, Icarus 12, a   ``iverilog not found``, ``Icarus 13 or later is
                                               syntax error, ``--timeout 11``  needed``, ``compile failed``, ``simulation timed
                                                                               out``
``tests/test_cases.py``                        one altered case file           the case differs from the generator's output
``tests/test_model.py``                        a sabotaged model               11 of 35 tests fail
Bench (``tb/murrelet_pa_tb.sv``)               missing, truncated or           ``BENCH FAIL``
                                               corrupted case file
=============================================  ==============================  ===================================================

The bench's own assertions in the RTL were seen to fire on a broken
broadcast stage (top) and on a broken row-write path (tile).

The placement check (``flow/common/check_place.tcl``) now sets aside, in
shift mode, the endpoints whose registers or whole fan-in lie behind clock
gates held open by ``scan_en``. On a copy of the placed tile with the clock
of the ``fd_rdata[0]`` register taken off, it failed as it should::

    FAIL: unconstrained: fd_rdata[0]
    FAIL: unconstrained: fd_rdata[0]$_DFF_P_/D
    check_place: 2346 unconstrained endpoints, 2343 of them behind held clock gates
    [ERROR FLW-0931] check_place: 5 failures in mode shift

The scan shift simulation, the flat timing and clock scripts, and the
utilization, channel and SLVT checks were each seen to fail on a doctored
netlist, database or SPEF, as their first runs recorded: a cut SI, a flop
with SE tied low, a left-out flop, a partial SPEF, one tile clocked through
four extra buffers, a moved tile and SLVT swaps past 25%.
