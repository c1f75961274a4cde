.. ==========================================================================
.. tile_grt_52.rst : tile on the 52% outline, to global route
.. ==========================================================================

===========================
Run record: tile-grt-52
===========================

The tile was taken through global routing on the outline of plan 11.1
(core 84.078 x 84.24 um, die 86.238 x 86.40 um) to judge whether it routes
and closes at 52%. The run used the committed flow with ``DIE_AREA`` and
``CORE_AREA`` given on make's command line, in a build folder of its own,
on 4 threads instead of the flow's 8 and beside other runs, so its figures
show the trend and would not repeat exactly at 8 threads.

The following table compares it with run tile-route-2 on the first outline
(core 88.344 x 88.29 um).

=============================  ==============  ==============
Figure at global route         tile-route-2    tile-grt-52
=============================  ==============  ==============
Core area (um2)                7,799.9         7,082.7
Standard-cell area (um2)       3,680           3,681.5
Utilization                    47.2%           52.0%
Overflow                       0               0
M2 and M3 usage                -               54.4%, 55.0%
Setup WNS at SS (ps)           0.0             -24.3
Setup TNS at SS (ps)           0               -114.6
Hold WNS (ps)                  +7.3            +7.5
=============================  ==============  ==============

Placement met timing after repair (WNS 0.0 ps at 47.4%), and global
routing left no overflow on any layer::

    M2              122602         66656           54.37%             0 /  0 /  0
    M3              195683        107709           55.04%             0 /  0 /  0

The outline routes globally at 52%, with 24 ps of setup to recover. On the
first outline the same stage was at 0.0 ps and the routed tile then needed
an ECO of 8 to 9 threshold swaps, so a larger ECO or more repair at this
stage is to be expected. Detailed routing, the ECO, the views and the top
on the smaller die were not run.

A detailed route on this outline was then started from the same global
route, on 8 threads beside other runs. Its first pass ended with 9,477
violations, against 9,466 for the first outline in release-1 and
release-2, and it was stopped during its second pass to free the machine.
No routed figure of the 52% outline exists yet.

