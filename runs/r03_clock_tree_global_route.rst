R03 Scan chains, clock trees and global route
=============================================

The placed block of R02 was taken on in ``build/route`` with the chains
stitched after global placement, the clock trees built by the project's
hooks, and global routing with the reserved M7 tracks blocked (``make cts``
and ``make route`` at commit c1ca894). Detailed routing was still running
when this record was written.

Scan chains
-----------

Nine chains are stitched by location: eight on ``clk`` of 1,317 or 1,318
flops and one on ``ring_clk`` of 3,051 flops (the queue entries). The four
reset synchronizer flops have no scan twin and stay off the chains, and no
chain ends on a synchronizer's first stage. ``make scan-shift`` shifted a
pattern through all nine chains of the stitched placement and passed.

Clock trees
-----------

The SRAM clock pins are taken off the tree before it is built and hung
higher up afterwards, so that each bank leads its launching registers, as
the design review's finding DR8 asks (at least 40 ps at FF)::

    bank operand_banks/g_bank[2]  clock ahead of its launching registers by fast 56.2 ps, slow 98.7 ps
    bank output_banks/g_bank[1]   clock ahead of its launching registers by fast 59.7 ps, slow 98.2 ps
    bank output_banks/g_bank[0]   output hold slack fast 90.2 ps, slow 27.4 ps

The least lead over all eight banks is 56.2 ps at FF, and hold is met at
FF on every path, the SRAM inputs included. Timing is repaired after the tree with the
constraints read again with propagated clocks, so that the port budgets
count from the registers' mean arrival.

=========================================  =========  ===============
Figure                                     After CTS  After global
                                                      route
=========================================  =========  ===============
setup WNS at SS                            +30.0 ps   +19.2 ps
hold WNS at SS / FF                        +13.7 /    +17.1 /
                                           +9.9 ps    +10.0 ps
``clk`` insertion at SS, mean              437.3 ps   452.3 ps
``clk`` skew at SS / FF                    86.4 /     89.5 /
                                           46.0 ps    54.9 ps
port registers from their mean, SS         23.7 ps    25.9 ps
cells                                      76,675     77,112
hold buffers                               6,007      6,295
LVT / RVT / SLVT                           28.1 /     27.9 /
                                           44.0 /     44.3 /
                                           28.0%      27.8%
global route overflow                      n/a        0
=========================================  =========  ===============

The port registers stay within 26 ps of their mean arrival, against the
44 ps (5% of the period) that the specification allows.

The 6,000 hold buffers are the run's weak point. The ``clk`` tree spreads
its registers over 86 ps at SS, mostly between gated and free branches, and
the shift paths from one flop's QN to the next flop's SI have almost no
logic. The chains are ordered by location only, so neighbours on a chain
often sit on different branches of the tree. Ordering each chain within a
clock gate's group, and balancing the gated branches more tightly, are the
fixes planned for the next run.

Detailed routing was still running when this record was written, on 8
threads and about 28 GB of memory. The router's own counts so far::

    [INFO DRT-0199]   Number of violations = 23693.      (iteration 0, 15 minutes)
        Completing 70% with 12424 violations.           (iteration 1, 16 minutes)

These are the first two passes of the router and no verdict on the route.
Whether it converges, and where the last violations sit, is the next
record's to say.

Not checked in this run: the routed result, extraction, GDS and the
sign-off run, which follow.
