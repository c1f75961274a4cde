.. ==========================================================================
.. top_route_1.rst : global and detailed route of murrelet_pa
.. ==========================================================================

===========================
Run record: top-route-1
===========================

The top of run top-cts-4 was routed with ``make -C flow murrelet_pa-grt``,
then ``murrelet_pa-route`` and ``murrelet_pa-final``, each with
``NUM_CORES=4 PA_TILE_VIEWS=build/flow/pa_tile/results/asap7/pa_tile/cts``.
Signals route on M2 to M7, and M8 and M9 carry only the mesh. The tile's
views come from its clock tree and the SRAM has a typical view only, so
every figure is an estimate.

Global route
============

Global routing left no overflow. M6 is the busiest layer, at 23% of its
derated resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             746626        170549           22.84%             0 /  0 /  0
    Total          5811061        702360           12.09%             0 /  0 /  0

The repair on global-route parasitics inserted 65 buffers in 42 nets for
slew, fixed the long SRAM write-data nets (-141.2 ps before it) and added
227 hold buffers, 816 in all with the tree stage's 589. One path stayed
short, ``ld_valid`` into the enable of the load skid gate. The gate's clock
pin sits three tree levels (about 200 ps) ahead of its registers, while the
input's budget counts from the registers' mean arrival::

    Startpoint: ld_valid (input port clocked by core_clk)
    Endpoint: u_ld_stream.u_skid_gate.gate
              (rising clock gating-check end-point clocked by core_clk)
      1217.42 ^ u_ld_stream.u_skid_gate.gate/CLK (ICGx1_ASAP7_75t_R)
       -60.28 1129.14   library setup time
                -45.55   slack (VIOLATED)

Detailed route
==============

Detailed routing took 2 h 4 min on 4 threads, with other flows sharing
the machine, and ended clean after the seventh iteration. Most of the early
markers were end-of-line keep-outs and shorts on M2 beside the cells' pins::

    [INFO DRT-0199]   Number of violations = 6670.
    [INFO DRT-0199]   Number of violations = 733.
    [INFO DRT-0199]   Number of violations = 491.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 400361 um.
    Total number of vias = 202287.

No signal wire lies on M8 or M9, and the router found no antenna
violation.

Results
=======

The table gives the figures of each stage. The routed figures come from
OpenRCX parasitics of ``5_route.odb``, read in an STA session of the flow's
libraries at both corners. The final stage of this run did not complete
(see below), so they are not the flow's final report.

==============================  ==========  ==========  ==========  ==========
Figure                          placed      tree        global      detailed
                                                        route       route
==============================  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)            +0.8        0.0         -45.6       -51.6
Setup TNS at SS (ps)            0           0           -54.0       -1,286
Setup WNS at FF (ps)            -           -           -           +127.6
Hold WNS at FF (ps)             -21.0       +5.0        +4.7        -7.8
Hold WNS at SS (ps)             -           -           -           +1.5
Hold buffers, in all            -           589         816         816
Overflow, router violations     -           -           0           0
Standard-cell area (um2)        2,284       2,471       2,551       -
==============================  ==========  ==========  ==========  ==========

The placed figures use ideal clocks. The routed setup misses are the long
write-data nets from the load stream to buffer SRAM 7 at the band's east
end (``u_feeder_7.u_sram.u_macro/wd_in[21]``, -51.6 ps), which the repair
on global-route parasitics had closed, and the routed hold misses are load
stream inputs into the skid buffer at FF
(``u_ld_stream.skid_data[78]``, -7.8 ps), whose registers sit behind the
skid gate's three tree levels and later than the mean arrival that the
input budget counts from.

Final stage
===========

``rtl/top/murrelet_pa.sv`` changed during detailed routing in its pipeline
checks only, which synthesis drops, so the netlist did not change. The
flow's make then began again from synthesis and was stopped, and the
finish stage (metal fill, final report, GDS) was run from a copy of
``5_route.odb`` in the variant ``final``, now on the signed-off tile's
views (``pa_tile/views``, from run tile-eco-1, with the tile's GDS merged).
Its results were copied into the base variant, where sign-off reads them.
The flow's final report read WNS -51.6 ps and TNS -916.5 ps at SS. The
base variant's synthesis and floorplan are newer than its placement, so
``make`` would rebuild the top from there.

Not checked
===========

The picture ``murrelet_pa_routed.png`` was drawn from ``5_route.odb`` with
``make -C flow murrelet_pa-image-final ROUTED_DATABASE=...``. The routed
slack in the table rests on one extraction corner for both libraries.
Sign-off's run is in signoff_1.rst.
