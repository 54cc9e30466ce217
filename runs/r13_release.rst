R13 Release 1.0.1
=================

``make signoff CORES=12`` was run in a clean clone at commit dbdffd2, with
``build/`` linked to an empty folder. The flow up to the ECO is release
1.0's, unchanged. What is new is the hand-off views (late and early timing
models from flat timing, committed in ``views/``), the view check that
judges them, the planted faults of the own checks, and the bench's model
of the output banks. ``make signoff`` now builds and checks the views
before the two sign-off runs, so that the release run can compare the
committed views with the new ones. The whole target took 2 hours 24
minutes: synthesis to the routed GDS 66 minutes (detailed routing 44), the
ECO 41, the views and their checks 12, the two sign-off runs 35, and the
own checks and the floorplan check 2. It exited with 0.

Same layout as release 1.0
--------------------------

R12's build folder was lost with its machine, so R13 is compared with a
rebuild of release 1.0's stage inputs made earlier in this session
(commit 0177c29, ``make eco CORES=12``). Every stage input of R13 equals
1.0's, so no other result was expected. The ECO's results, sha256:

================  ================================================================  =========================
File              R13                                                               rebuild of 1.0
================  ================================================================  =========================
``6_final.v``     c87716bd95c208aad7048ff5712cd5d8a15f9f732e1c9b046312096ac19456aa  equal
``6_final.def``   d7c112ad7d902a4a8a93c9885a2c1a5761347f9a52122e06c227fdb962e2ce9a  equal
``6_final.gds``   868b5a9ed8d026ed0772c61a9e67cb9483c4f8c3ebbf265f73c99eec602383d7  equal but for dates
``6_final.spef``  040bf054496a7e388992b23c5739780507fd755b10632e86e407047c07b6e109  equal but for ``*DATE``
================  ================================================================  =========================

The GDS differs only in the date fields of its library and structure
records, and the SPEF only in its date line, which we compared with those
left out. Every sign-off figure equals R12's to its rounding (table below).

Sign-off
--------

The recording run and the release run both passed (``r13_signoff.txt``
holds the release run's report)::

    SIGNOFF PASS lodgepole: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS lodgepole: 31 passed; not applicable: frozen, antenna, levels

Against R12, ``rebuilt`` and ``faults`` now apply::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  faults       11 of 11 items passed, 254 s
    PASS  record       22 of 22 items passed, 0 s

The view check, the abstract routing check, the own checks and the
floorplan check passed. The die area goal (at most 44,319 um2) is met at
44,319 um2, and ``signoff/pending`` holds no row.

==============================  ==========================  ==========================
Figure                          R12                         R13
==============================  ==========================  ==========================
setup WNS at SS                 +55.9 ps                    +55.9 ps
hold WNS at FF                  +5.5 ps                     +5.5 ps
cell area                       11,054 um2                  11,054 um2
static IR drop, VSS / VDD       2.00% / 1.35% (estimate)    2.00% / 1.35% (estimate)
power over the workload         118.0 mW (estimate)         118.0 mW (estimate)
mutants caught                  29 of 30, 20 of 20          30 of 30, 20 of 20
faults planted                  none                        11, each caught
committed views compared        none                        6, equal
==============================  ==========================  ==========================

``runs/signoff.csv`` now reads 118.013 mW where R12 wrote 118.012. The
run's figure is 118.0125 mW, so the two lie within 0.001 mW, at the
rounding. We did not trace the difference. The one input of the power run
that changed is the output banks' simulation model.

Timing models
-------------

Release 1.0's models came from ``write_timing_model`` alone: one clock to
output arc an edge, from late arrivals, with the output driver's own load
table, and input checks that are single values taken with instant edges.
Each corner now has a late model (``read_liberty -max``) and an early one
(``-min``), whose tables ``timing_model.py`` takes from the routed netlist
and SPEF timed flat at every grid point: clock and data transitions of 5,
10, 20, 40 and 80 ps and loads of 0, 3, 6, 12, 24 and 48 fF. One file
with two arcs between the same pins was tried first, but OpenSTA keeps
only the first arc (a two-arc test library gave the late figure for both
analyses). The output pins carry no capacitance, since OpenSTA adds an
output pin's capacitance to its load and the flat figures already hold
the port wire. In a first trial on the database before the ECO, with
``write_timing_model``'s pin capacitances kept, ``drain_data[28]`` (20.7 fF
of port wire) read 65 ps late at 0 fF.

``make view-check`` judges setup, hold, late and early clock to output and
output slews at 0, 10 and 48 fF and at clock and data transitions of 5,
30 and 80 ps, within 2 ps. R13's models pass with 15,624 figures a corner
(``r13_view_check.txt``):

==========================  ============================  ============================
Worst, model minus flat     SS                            FF
==========================  ============================  ============================
setup                       -0.38 ps                      -0.40 ps
hold                        +0.36 ps                      +0.36 ps
late clock to output        -0.48 ps (10 fF)              -0.22 ps (10 fF)
early clock to output       -0.47 ps (10 fF)              -0.24 ps (10 fF)
output slew                 -0.80 ps (10 fF)              -0.66 ps (10 fF)
==========================  ============================  ============================

The same check on the models that ``write_timing_model`` wrote in this
build, which are written as release 1.0's were, fails with 12,987
problems at SS and 12,374 at FF::

    View check slow: ... early +88.19 (ring_out_frame, fall, 0 fF, clock 5 ps); early_slew -291.31 (drain_data[53], fall, 48 fF, clock 5 ps); late -64.34 (drain_data[5], fall, 48 fF, clock 80 ps); ... hold +25.06 (fill_data[99], fall, 0 fF, clock 5 ps, data 80 ps); setup -24.97 (fill_data[49], fall, 0 fF, clock 5 ps, data 80 ps); 12987 problems: FAIL
      done early fall at 0 fF, clock 5 ps differs by +55.23 ps
    View check fast: ... early -71.19 (drain_data[5], fall, 48 fF, clock 80 ps); early_slew -325.67 (drain_data[53], fall, 48 fF, clock 5 ps); late -81.03 (drain_data[5], fall, 48 fF, clock 80 ps); ... hold +18.12 (fill_data[99], fall, 0 fF, clock 5 ps, data 80 ps); 12374 problems: FAIL
      done early fall at 0 fF, clock 5 ps differs by +33.43 ps

Planted faults
--------------

The release run planted all eleven faults in copies of the project
(``faults``, 11 of 11, 254 s). The three that need no routed build also run in every full
sign-off run. Before R13 the faults check was run on the working tree's
ECO results with the release flags dropped from a scratch copy of the
configuration (11 of 11 caught, 305 s).

Not checked
-----------

The arcs of the resets and the scan ports are ``write_timing_model``'s
and are not read back. The models were read back in OpenROAD's timer
only. The abstract was routed across with eight streams and OpenROAD's
routers only.
