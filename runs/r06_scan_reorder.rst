R06 Scan chains reordered by clock leaf
=======================================

R05 traced 7,699 of its 9,328 hold buffers to shift paths between flops on
different leaves of the clock tree. Since commit 740ee6d the tree stage
reorders every chain once the tree is built and before timing is repaired
(``flow/scripts/scan_reorder.tcl``). A chain keeps its flops, its ports and
its length, but takes them leaf by leaf, the nearest flop of the current
leaf next and then the leaf whose centre is nearest. The rule that no chain
ends on a synchronizer's first stage is applied again. The run started from
R03's placement in ``build/run4`` and was taken to global route on 4
threads::

    Scan reorder: chain 0, 1317 flops on 122 leaves, 658 leaf changes before and 121 after, 2276 um between flops before and 2295 after
    Scan reorder: chain 8, 3051 flops on 351 leaves, 2733 leaf changes before and 350 after, 4343 um between flops before and 7072 after
    Scan reorder: 8812 leaf changes before, 1518 after

The chains' wire fell from 33,000 to 29,100 um in all, although the
``ring_clk`` chain grew, since its queue entries are spread thinly over
many leaves.

==============================  ============  ============  ============  ============
Figure                          R03 after     R06 after     R05 global    R06 global
                                CTS           CTS           route         route
==============================  ============  ============  ============  ============
setup WNS at SS                 +30.0 ps      +30.0 ps      +19.3 ps      +21.6 ps
hold WNS at SS / FF             +13.7 /       +13.7 /       +17.1 /       +15.2 /
                                +9.9 ps       +9.6 ps       +14.1 ps      +14.5 ps
cells                           76,675        72,388        80,360        74,025
hold buffers                    6,007         1,608         9,328         2,830
utilization                     50.0%         49.2%         50.6%         49.5%
SLVT share                      28.0%         29.6%         26.7%         29.0%
global route wire               n/a           n/a           569,847 um    567,690 um
overflow                        n/a           n/a           0             0
==============================  ============  ============  ============  ============

Hold buffers fell by 6,500 at the same margins, and the cells by 6,300.
The SLVT share rose by two points only because there are fewer cells, and
the count of SLVT cells is unchanged. Clock skew is unchanged (86 ps at SS,
46 to 52 ps at FF). Counted again as in R05, the shift paths now need
almost nothing within a leaf::

    hold buffers 2830: 1470 end on SI, 840 on D, 520 on logic and port buffers
    same-leaf pairs 12065 with 14 buffers; other-leaf pairs 1518 with 1473 buffers

The reordered chains were not routed in this build. The release build
(R07) runs the same flow from a clean checkout, and its shift simulation
checks the new order.
