R04 Detailed route, GDS and the first full sign-off run
=======================================================

The global route of R03 (commit c1ca894) was routed in detail, filled and
streamed to GDS with ``make route`` and ``make final``, and the whole
sign-off run was made on the result (``signoff run signoff/lodgepole.toml``,
6 cores, with ``results`` pointed at this build).

Route
-----

The router converged in five passes, 57 minutes on 8 threads and 28.8 GB
at its peak::

    [INFO DRT-0199]   Number of violations = 23693.    (pass 0)
    [INFO DRT-0199]   Number of violations = 3293.     (pass 1)
    [INFO DRT-0199]   Number of violations = 2332.     (pass 2)
    [INFO DRT-0199]   Number of violations = 125.      (pass 3)
    [INFO DRT-0199]   Number of violations = 6.        (pass 4)
    [INFO DRT-0199]   Number of violations = 0.

The wire is 438,050 um with 780,591 vias, almost all of it on M2 to M4.
M7 carries 1,275 um. ``make reserved-tracks`` found none of the 33,021 M7
shapes on a reserved track or within spacing of one, in the database and
in the GDS.

Sign-off
--------

Twenty-six checks passed, DRC and LVS among them, and three failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 41 pins over; worst feed/_08220_/B2 0.3392 ns (at most 0.32)
    FAIL  slack        36 of 42 items passed
            fail hold/func/FF: -0.007528 ns (at least 0), scan_in[6] to
            sequencer/g_generator[4].generator/stride[31]$_DFFE_PP_/SI; 6 of 28179 endpoints miss
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lodgepole

The hold misses are six paths from input ports, four of them from
``scan_in``. Their wires run from the pins to flops deep in the block, and
they lost up to 25 ps of hold between the global route's estimate and
extraction. The slew misses are 41 inputs of the byte crossbar in ``feed``,
up to 19 ps over the 320 ps limit, on nets that global routing's repair
had left within the limit on estimated wires. The record error only asks
for a run with ``--record``, which is kept for the release run.

====================================  ===============================
Figure                                R04 (sign-off)
====================================  ===============================
setup WNS at SS                       +42.1 ps
hold WNS at FF                        -7.5 ps (6 endpoints)
slew                                  41 pins over, worst 339 ps
DRC                                   pass (90 of 450 windows)
LVS                                   pass (metal traced to pins)
cell area                             11,320 um2
power over the workload               118.3 mW (SRAMs estimated)
static IR drop, VSS / VDD             2.03% / 1.62% (at most 3%)
====================================  ===============================

Fixes for the next run: global routing keeps 15% of the slew limit and
15 ps of hold in hand, and endpoints of input port paths get their own hold
buffer below 30 ps (R05).

Not judged: the DRC deck ran on 90 of the die's 450 windows, and 31,984
markers in 17 rules that stock blocks break too are not judged. The SRAMs'
timing views are typical only, so paths through them are estimates, and
the LVS traced metal to pins without device extraction.
