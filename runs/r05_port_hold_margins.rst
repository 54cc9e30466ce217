R05 Port hold buffers and repair margins at global route
========================================================

R04's misses were carried back into global routing (commit c6f93a7): the
repair after global routing keeps 15% of the slew limit and 15 ps of hold
in hand, and every input port endpoint still below 30 ps of hold gets a
buffer of its own. The tree stage of R03 was reused, and the run was made
in ``build/route`` with 8 threads.

The margins did what they were for, at a price::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 17 nets.
    [INFO RSZ-0032] Inserted 3477 hold buffers.
    Input ports: 182 hold buffers

==============================  ============  ============
Figure                          R03 global    R05 global
                                route         route
==============================  ============  ============
setup WNS at SS                 +19.2 ps      +19.3 ps
hold WNS at SS / FF             +17.1 /       +17.1 /
                                +10.0 ps      +14.1 ps
cells                           77,112        80,360
hold buffers                    6,295         9,328
overflow                        0             0
==============================  ============  ============

Raising the hold margin from 10 to 15 ps added 3,477 hold buffers, so we
counted what the 9,328 hold buffers drive. Following each chain of hold
buffers to its end, 7,699 of them end on a scan flop's SI pin, 874 on a D
pin and the rest on logic. Grouping the shift paths by the leaf net of the
clock tree that clocks their two flops gave the cause::

    same-leaf pairs 4710 with 11 buffers; other-leaf pairs 8628 with 7998 buffers

The chains are stitched by location before the tree exists, so two flops
next to each other on a chain sit on different leaves about two times in
three. The leaves spread over 46 to 55 ps at FF, and a shift path has no
logic to absorb that skew, so nearly every such path needs a buffer. R06 reorders
the chains by leaf once the tree is built.

Detailed routing was started and stopped after its second pass (6,851
violations at 80% of it, 28 GB), to free the memory for the run with the
reordered chains. This run was not routed to the end, extracted or judged
by sign-off.
