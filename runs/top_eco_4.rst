.. ==========================================================================
.. top_eco_4.rst : the top's fourth ECO stage and the RTL changes at global route
.. ==========================================================================

===========================================
Run record: top-eco-4, top-grt-5, ECO probes
===========================================

1 top-eco-4
===========

The top's ECO stage was run again on run top-route-3 (the input of
top-eco-3), on 6 threads beside the clean-clone run release-3, with these
changes to ``flow/murrelet_pa/eco.tcl``:

* A clock gate that moves to an earlier net judges each candidate net at
  its load pin nearest the gate (within 30 um), plus 0.1 ps a um, instead
  of at its driver's output.
* Buffers that a move leaves without a load are removed; seven were
  (``delaybuf_4``, ``5``, ``6``, ``8``, ``9`` and ``far_sink_buffer_0`` and
  ``3``).
* Registers behind a moved or delayed gate take a hold margin of 25 ps;
  others keep 10 ps.
* A second hold phase in shift mode repairs SI pins, lockup latches and
  ``scan_out`` ports, a port by a buffer between its driver and the port.
* Slew repair aims 10% under the limit.

The stage moved the same eight gates as top-eco-3, to partly different
nets, added 287 hold buffers in func and 29 in shift, and routed the whole
top again in 1 h 50 min (6,265, 774, 557, ..., 3, 0 violations). The
checks ``slack``, ``clocks`` and ``electrical`` of ``signoff run`` on its
final database gave:

=============================  ===============================  ==========================
Item                           top-eco-4                        top-eco-3
=============================  ===============================  ==========================
Setup, func SS                 -11.1 ps (1 SRAM write-data pin)  -7.6 ps (4 pins)
Output setup, func SS          -19.0 ps (31 ``st_data`` bits)   -18.9 ps (23)
Hold, func FF                  -10.7 ps (14 endpoints)          -10.5 ps (22)
Hold, shift FF                 -12.7 ps (18 endpoints)          -12.5 ps (38)
Output hold, shift FF          -18.4 ps (6 ``scan_out`` bits)   -31.9 ps (7)
Port skew, core_clk SS         51.3 ps, 3 registers over 46.9   69.2 ps, 7 registers
Data slew                      met                              330 ps on 4 pins
=============================  ===============================  ==========================

Two findings come from this run:

* The shift phase saw no miss at the ports, and added no port buffer.
  Reading the SDC again in shift mode made the clocks again but kept func
  mode's hold exceptions between the two clocks, which remove the paths
  from fabric-clocked chain ends to ``scan_out``. A probe that took those
  two exceptions back first showed the ports 5 to 20 ps short. The stage
  now takes them back before it reads shift mode (commit of this record).
* The hold misses are on scan hops from store-stream entry 5, whose gate
  did not move, into entry 1, whose gate moved: the capturing register is
  clocked 60 ps after the launching one at FF, while the stage had
  estimated at least 25 ps of slack there. Section 3 gives the cause.

2 top-grt-5
===========

The two RTL changes of doc/plan.rst, section 11.1 (copies of the store
stream's read index for each quarter of ``st_data``, and the load skid's
clock gate enabled by ``ld_ready``) were taken through the top's flow to
global route on 4 threads, on release-1's tile views. Synthesis kept all
12 flip-flops of the four index copies. After the clock tree setup was
met (0.0 ps) with hold at +3.2 ps; at global route, with no overflow,
setup was -11.2 ps (TNS -44.5 ps), against -49.9 ps for top-route-3. The
worst path now ends at an SRAM write-data pin (``u_feeder_3``), behind a
driver whose 52 fF wire reaches 295 ps of slew; no ``st_data`` output is
among the worst paths. The run was not routed further. The top's bench,
coverage, mutants, four-state simulation and the early checks passed on
the changed RTL.

3 Probes of the moved gates
===========================

A probe read top-route-3's routed database and SPEF as the ECO stage does,
moved the clock pin of ``u_st_stream.entries[1].u_gate.gate`` to
``clknet_1_0_0_core_clk_regs`` as top-eco-3 and top-eco-4 did, and read
the gate's arrivals (FF is the early arrival, SS the late):

=========================================================  ===========  ===========
State                                                      GCLK, FF     GCLK, SS
=========================================================  ===========  ===========
Before the move, routed SPEF                               205.5 ps     374.6 ps
Moved, routed SPEF as read (what the stage used)           183.1 ps     352.0 ps
Moved, placement estimate for the two nets, SPEF elsewhere 200.2 ps     376.0 ps
=========================================================  ===========  ===========

The routed SPEF has no node for the moved pin, so the timer put the gate
at its new driver's output with no wire, 17 to 24 ps earlier than it is.
With its wire counted the move gains 5 ps at FF and none at SS. The stage
therefore judged every move, and the hold of every register behind a
moved gate, on clock arrivals about 20 ps too early: that is the
under-correction that the second ECO round of top-eco-3 found, and the
hold misses of section 1.

A way round was tried in stage probes cut before legalization, and is not
in the committed stage. After each move the global router's incremental
run was ended and started again, so that its routes showed the moved pins;
its estimate for every net whose pins had changed was spliced into the
routed SPEF, which the timer read again; and a move that did not bring its
branch at least 2 ps nearer the band's mean was undone. Timed so, the
first three moves left their branches at -7.0, -11.4 and -2.2 ps from the
mean (17.8, 16.9 and 24.4 ps late before); two moves were undone, among
them entry 1's, which would have stayed 18.9 ps late; and the worst
branch was 29.0 ps from the mean after five moves. Every such probe then
stopped at the resizer's next command with EST-0104 (inconsistent
parasitics state). Single reads of the SPEF after one move passed when the
resizer had worked once before the move and failed when it had not; after
several moves and readings they failed either way. The stage keeps the
uncorrected moves until that is solved.

4 Shift-mode ports
==================

Section 1's finding was fixed in the committed stage: it now takes back
func's exceptions between the two clocks, the setup bound as well as the
hold exception, before it reads shift mode. With only the hold exception
taken back, a probe found the ``scan_out`` ports 5 to 30 ps short in shift
and left all of them alone, because func's setup bound of one core period
then applied with shift's output budget of 1,000 ps. A stage probe cut
before legalization, with both taken back:

* the func hold phase added 287 buffers, as in top-eco-4;
* the shift phase found the worst hold at -16.9 ps and added 52 buffers
  in four rounds, 23 of them between ``scan_out`` drivers and their ports;
* the 15 ``scan_out`` ports in the probe's report then had 25.4 to
  41.4 ps of hold in shift, on the estimate; ``scan_out[3]`` was not in
  that report, and was not looked at further.

That is the committed stage. It has not been run through legalization,
routing and sign-off.
