R17 Metal-only ECO rehearsal on the compact variant
===================================================

The compact variant's metal-only ECO stage was tried on R16's routed and
repaired database (``compact_eco/6_final.odb``, the scripted ECO's
result) with a patch that keeps the function, ``eco/rehearsal.tcl``. It
uses two spares 124 um apart, in two clusters:

- Hold: the least hold slack at FF in R16, +10.7 ps, ends at
  ``fill_port/g_entry[2].entry_register[112]``. Its ``D`` pin now takes
  ``fill_port/beat[112]`` through the spare buffer of cluster 24
  (``spare_c024_buf0``), 9.7 um from the register.
- Clone: the spare NAND2 of cluster 52 (``spare_c052_nand2``) takes the
  inputs of the PE gate ``array/column[0].row[2].pe/_1225_`` (a
  ``NAND2x1``, 6.5 um away) and drives the two of its six loads that lie
  nearest the spare.

The patch only connects and disconnects pins. A spare leaves its tie net
input by input, and the spares and tie nets stay ``dont_touch``.

The stage
---------

``make metal-eco VARIANT=compact PATCH=eco/rehearsal.tcl`` writes FLOW_VARIANT
``compact_metal`` in four sessions, then runs the flow's final report and
GDS steps:

1. ``metal_eco/patch.tcl`` copies the released database to ``start.odb``,
   records every cell and every pin's net, sources the patch, and stops if
   a cell was added, removed, moved or resized, if a supply net changed or
   if a changed net was routed above M4. It lists the changed nets (both
   ends of every moved pin, and new nets), removes their wires and writes
   the patched database and DEF.
2. ``metal_eco/route.tcl`` reads the patched DEF into a scratch session,
   makes every other net special with its shapes as special wires, and
   routes the changed nets on M2 to M4.
3. ``metal_eco/splice.tcl`` copies the changed nets' new wires into the
   patched database.
4. ``metal_eco/verify.tcl`` compares the result with ``start.odb``: every
   cell, blockage and port, every unchanged net's pins and shapes, and the
   changed nets' shapes with the scratch route.

Results
-------

============================================  ==========================================
Figure                                        Rehearsal
============================================  ==========================================
changed nets (``nets_rerouted``)              8: both new nets, the two tie nets, and the
                                              four nets that gained or lost a pin
cells added, removed, resized, moved          0, 0, 0, 0 (sign-off's ``frozen`` figures)
router violations                             0 (20 after the first pass)
routing of the changed nets                   151 s on 4 threads
whole stage, with final report and GDS        11 min 17 s
cells, blockages, unchanged nets compared     167,884 cells, 803 blockages, 74,992 nets
                                              with 1,662,418 shapes: all equal
layers left as they were                      V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
============================================  ==========================================

Slack at the edited pins, timed on each database with its own SPEF in
the flow's session (ps):

=================================================  ====================  ====================
Pin                                                before                after
=================================================  ====================  ====================
``entry_register[112]/D``, hold at FF              +10.7                 +33.7
``entry_register[112]/D``, setup at SS             +672.2                +625.7
``_1461_/B`` (moved to the clone), setup at SS     +194.9                +203.4
``_1378_/B`` (moved to the clone), setup at SS     +208.4                +217.1
``_1225_/A`` (the gate's input), setup at SS       +248.3                +251.3
worst hold at FF                                   +10.7                 +11.1
worst setup at SS                                  +52.7                 +52.7
=================================================  ====================  ====================

The spare buffer and its detour of about 20 um give the register 23.0 ps more
hold and take 46.5 ps of its setup. The clone relieves the gate of two
loads, so the moved loads gain 8.5 to 8.7 ps of setup and the gate's
inputs, which drive one more pin each, lose none that matters.

Sign-off
--------

The sign-off run of the result, as variant ``compact-metal``
(``make metal-signoff VARIANT=compact``), judged ``[frozen]`` with the
start database and passed it (18 of 18 items: ports, pins, pin order,
outline, placement, base layers, logic, clock tree, and every listed
layer unchanged). It failed ``routing`` on six corner-spacing errors
between changed and held nets:

    fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: array/column[0].row[2].pe/net8806 and net1292 at 144.349 94.671 um, net1292 and net5759 at 146.010 94.293 um
    fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: array/column[1].row[2].left_first and net1292 at 142.227 87.917 um, eco_hold_delayed and feed/_00785_ at 58.239 65.117 um, eco_hold_delayed and feed/net4347 at 61.083 65.550 um and 1 more

M2 and M3 have a corner-to-corner spacing rule of 0.020 um beside their
0.018 um spacing. The detailed router checks it between regular wires,
and the block's own routing is clean of it, but in the routing session
the held nets are special wires, and against those the router kept only
the spacing. So the rehearsal has not reached SIGNOFF PASS, and its
figures were not recorded:

    SIGNOFF FAIL lodgepole-compact-metal (not signed off): 28 passed; failed: routing, faults, record; not applicable: antenna, rebuilt, levels

``record`` failed because the variant has no rows yet, which only a run
with ``--record`` writes, and none was made for a result that fails.
``faults`` failed on the floorplan fault: its command runs ``make
check-floorplan VARIANT=compact-metal``, and the Makefile had no flow
configuration of that name. The Makefile now takes ``VARIANT=NAME-metal``
as variant ``NAME``, and ``faults`` alone then passed (``--only faults``,
3 of 3). Sign-off's figures of the result:
setup +52.2 ps at SS and hold +11.1 ps at FF (R16: +52.2 and +10.7 ps),
power 119.16 mW, 470,114 um of wire (R16: 470,069 um).

Two ways round were tried and dropped, each judged by the router's own
count in the routing session:

- a spacing rule of the session on the changed nets, twice the minimum
  on every layer and then 0.020 um on M2 and M3 and 0.048 um on M4: the
  router ended each of its passes with 75 to 230 violations at the cells'
  pins and did not converge;
- obstructions of the session 2 nm larger than the held M2 and M3 shapes
  near the changed nets: a held wire one track away then left no legal
  track beside it, and the router's first pass ended with 181 violations
  (102 of them spacing to those obstructions).

What is left for the stage: a way to hold the other nets that the router
checks by every rule, for example holding as special wires only the nets
beyond a margin around the changed nets' guides and letting the router
route the ones inside it, with the frozen-layer check of sign-off as the
judge of what moved.

The sign-off lines are in ``r17_signoff.txt``, and ``r17_rerouted.png``
shows the eight changed nets (green) on the routed block: the hold site
by the fill channel at about (57, 63) um and the clone at the east edge at
about (144, 93) um.
