R08 The ECO's repair path on R04's routed block
================================================

The release build needed no ECO, so the repair path of
``flow/scripts/eco.tcl`` (commit 944af3d) was run on R04's routed block,
whose sign-off run had missed hold and slew. The script ran in a build
folder of its own with 4 threads, from R04's ``6_final.odb``, followed by
the flow's report and GDS steps for FLOW_VARIANT ``eco``.

The extraction at the start read R04's misses as sign-off had::

    ECO: routed block, setup 42.1 ps, hold -7.3 ps, 41 slew and 0 capacitance misses
    [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
    [INFO RSZ-0046] Found 41 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 40 hold buffers.
    ECO: 53 cells more, 76924 nets routed again

An earlier version routed only the 52 edited nets on top of the routed
block, and the router stood at 925,639 violations at 30% of its first
pass, so it was stopped. The block is now routed again in full from the
guides that the incremental global route updated.

The router took 1 hour 36 minutes on 4 threads (28.9 GB at its peak) and
ended with no violation, and the extraction at the end read::

    [INFO DRT-0199]   Number of violations = 0.
    ECO: after the repair, setup 57.6 ps, hold 3.6 ps, 0 slew and 0 capacitance misses

=================================  ==================  ==================
Figure                             R04                 R04 after the ECO
=================================  ==================  ==================
setup WNS at SS (flow extraction)  +42.1 ps            +57.6 ps
hold WNS at FF (flow extraction)   -7.3 ps             +3.6 ps
slew misses                        41                  0
cells (flow count)                 77,112              77,165
hold buffers                       6,295               6,332
=================================  ==================  ==================

The full sign-off run on the result passed every check that judges the
block, slack and electrical among them (hold +3.6 ps at FF, worst slew
291 ps), DRC, LVS and routing too::

    SIGNOFF FAIL lodgepole (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
        fail cell_area_um2: 11326, recorded as 11096 (within 222)
        fail setup_slack_ns: 0.057627, recorded as 0.019029 (within 0.0178)

The record check compares a run with the figures committed in
``runs/signoff.csv``, which are the release build's (R07). This block is
R04's with an ECO and not the release, so its figures differ, and that
is the only failure. The result shows that the ECO stage mends hold and
slew misses on a routed block. The full re-route costs as much as the
route stage, 1 hour 36 minutes here on 4 threads.
