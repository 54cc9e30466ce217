R07 Release build from a clean checkout
=======================================

``make signoff CORES=8`` was run in a fresh clone at commit 7b81ef3, with
``build/`` linked to an empty folder under ``/var/cache``. It carries R05's
margins and R06's chain reorder, and ran every stage from synthesis to GDS
and the ECO stage in 1 hour 34 minutes. Later commits that touched only the
bench, the documents and the ECO script were pulled into the clone before
the ECO stage ran.

The stages up to global routing gave the same figures as R06, which was
built on 4 threads. Detailed routing took 49 minutes on 8 threads (29.5 GB
at its peak) and converged in five passes::

    [INFO DRT-0199]   Number of violations = 23629.
    [INFO DRT-0199]   Number of violations = 3319.
    [INFO DRT-0199]   Number of violations = 2139.
    [INFO DRT-0199]   Number of violations = 116.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage extracted the routed block and found nothing to repair::

    ECO: routed block, setup 19.0 ps, hold 6.1 ps, 0 slew and 0 capacitance misses
    ECO: nothing to repair, the routed block is kept as it is

The ECO database lost its patches
---------------------------------

The first sign-off run on the ECO's results failed in ``lvs``, ``drc`` and
``routing``, although timing and the electrical checks passed::

    fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 26533 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rules/Corner_Spacing/M3: 4447 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO script had written the block after extracting it, and extraction
drops the router's patch shapes from the wires it reads. The routed
block's own GDS passed ``lvs`` when checked alone. Since commit 944af3d the
ECO copies an unchanged block, and writes an edited one before extracting
it again. The stamps of the stages before the ECO were keyed again for the
new key of synthesis (which now leaves the bench's runs out), their inputs
being unchanged, and ``make signoff`` then ran the ECO and the sign-off run
again.

Results
-------

The sign-off run then passed every check (``runs/r07_signoff.txt``)::

    SIGNOFF PASS lodgepole: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================  ==========================
Figure                                 R04 (sign-off)              R07 (sign-off)
=====================================  ==========================  ==========================
setup WNS at SS                        +42.1 ps                    +19.0 ps
hold WNS                               -7.5 ps (FF, 6 endpoints)   +6.1 ps (FF)
slew                                   41 pins over, worst 339 ps  none over, worst 303 ps
``clk`` port registers from the mean   within 26 ps (R03)          within 11.4 ps (SS)
SRAM clock lead at FF, least           56.2 ps (R03)               49.1 ps (flow report)
hold buffers                           6,295                       2,830
cells (flow count)                     77,112                      74,025
cell area                              11,320 um2                  11,096 um2
wire                                   438,050 um                  439,735 um
static IR drop, VSS / VDD              2.03% / 1.62%               1.92% / 1.82%
power over the workload                118.3 mW                    118.2 mW
DRC, LVS                               pass                        pass
=====================================  ==========================  ==========================

Setup fell from +42 to +19 ps on the same worst path, from
``drain/transposer/vertical`` to a ``next_row_word`` register of the
transposer. In the flow's picture of R07's worst path its net makes a long
detour between the output banks. The placement is R03's in both runs, so
the loss comes from the tree stage's repair or from routing, and we have
not traced it further, since the path is met.

The sign-off DRC deck runs on 90 of the die's 450 windows. A second draw
(``--only drc --seed 2``) on the same GDS also passed, with 35,104 markers
in 19 rules that stock blocks break too. The two draws may share windows.

The hand-off views were written from these results with ``make views``
(Liberty at SS and FF, each from a session with only that corner loaded,
and the abstract LEF), in 2 minutes 43 seconds. They were read back only
to see that the fast view's clock tree delay (143 ps) is not the slow one
(223 ps). No NPU-level timing was run with them.

Own checks (``make checks`` on the ECO's results): the four-state run
checked 311 core and 70 ring cycles after reset with no unknown control
output, the scan shift passed through all nine chains (1,317 to 3,051
flops), no routed or GDS shape of the 33,059 on M7 lies on or within
spacing of a reserved track, and SLVT is 28.96% of 74,031 standard cells.

``r07_routed.png`` is the routing picture that the flow's final report
writes (``final_routing`` in its reports folder), and
``r07_final_check.txt`` the head of the final stage report
(``flow/scripts/stage_report.tcl``).
