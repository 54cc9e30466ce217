R14 Compact floorplan, judged at global route
=============================================

The ``compact`` variant puts the same block (RTL, constraints, budgets and
bench unchanged) in a smaller outline. Its outline follows from the
content, as the specification's "Compact variant" section derives it:
the banks with their keep-outs (11,529 um2) and the routed cells, estimated
from synthesis by release 1.0.1's growth (11,055 um2), at 58% of the free
core. Two floorplans of that area were taken to global route side by side
from commit 81a1480: A at the specification's aspect of 1.4 (``make eco
VARIANT=compact CORES=12``, which went on into detailed routing once the
route stage's own gate passed) and B at 1.25 (``make cts VARIANT=compact
BUILD=build/compact_b CORES=3 ORFS_ARGS="CORE_ASPECT_RATIO=1.25"``, then
``make orfs-do-5_1_grt`` with the same settings). B was the alternative
for the narrow outer channels of A (6.8 um of rows): its wider, lower
core gives them 11.1 um at the same area.

Two faults of the first compact floorplan were fixed before these runs:

- ORFS's macro placer runs after the project's bank placement and first
  checks that the cells fit beside the banks. With a hard blockage over
  each bank and its halo it counted the banks twice and stopped
  (MPL-0065) at any target utilization. The compact variant now makes
  the blockages after that placer (``compact/keepouts.tcl``), and gives it
  the banks' halo of 2 um.
- The floorplan check found 249 VSS M7 shapes on or beside reserved tracks,
  all at x = 125.236 um. pdngen had added a 0.4 um M9 strap of its own in
  the W0/W1 channel, whose rows no regular VSS strap covered, and its
  stack sat between two tracks. B's first floorplan had VDD stacks at
  x = 128.69 um, where a strap only partly covered a channel's rows. The
  compact grid now gives pdngen M7 tracks only on the unreserved tracks
  while it runs, and every connection through M7 snaps to them; the
  channel strap's stack now lands on x = 125.264 um (track 3k + 1). The
  floorplan check then passed: no M7 via landing on a reserved track
  (10,110 VDD and 10,971 VSS landings).

Figures
-------

Setup at SS and hold at FF, as the flow's own stage reports give them
(scan flops, clock gates, 5% OCV and the SDC's uncertainty in, estimated
parasitics). Utilization is of the free core, by ``make utilization``.
R13's column is release 1.0.1's global route, from its build folder.

==================================  ====================  ====================  ====================
Figure                              R13 (base)            A, aspect 1.4         B, aspect 1.25
==================================  ====================  ====================  ====================
die                                 178.416 x 248.400 um  152.496 x 211.680 um  161.136 x 200.880 um
die area                            44,319 um2            32,280 um2            32,369 um2
core                                174.096 x 244.080 um  148.176 x 207.360 um  156.816 x 196.560 um
input channels (rows)               17.9, 17.9, 17.9 um   6.8, 13.7, 6.8 um     11.1, 13.7, 11.1 um
placed setup WNS / TNS              +31.5 / 0 ps          +102.7 / 0 ps         +97.0 / 0 ps
placed cells at the free core       33.5%                 54.1%                 53.8%
placed HPWL after legalization      335,579 um            361,979 um            349,763 um
global-routed setup WNS / TNS       +13.6 / 0 ps          +3.7 / 0 ps           +7.5 / 0 ps
global-routed hold WNS at FF        +14.9 ps              +15.0 ps              +14.9 ps
cells                               73,505                74,235                74,139
cell area                           11,053.3 um2          11,111.7 um2          11,101.5 um2
cells at the free core              35.7%                 57.9%                 57.5%
hold buffers                        2,443                 2,677                 2,818
SLVT share                          29.1%                 28.8%                 28.9%
global route wire                   569,965 um            598,941 um            589,510 um
overflow, every layer               0                     0                     0
==================================  ====================  ====================  ====================

Routing resource used, from the global router's final congestion report:

=======  ======  ======  ======
Layer    R13     A       B
=======  ======  ======  ======
M2       24.4%   39.5%   40.5%
M3       27.6%   45.2%   42.4%
M4       12.8%   18.9%   20.0%
M5       5.6%    11.9%   9.5%
M6       4.0%    6.1%    7.8%
M7       0.3%    0.7%    0.4%
=======  ======  ======  ======

Neither attempt overflowed a global route cell. The congestion pictures
(``r14_a_grt_congestion.png``, ``r14_b_grt_congestion.png``; usage against
capacity over all layers) show the same hot areas in both: the band just
above the input banks, where the crossbar's wires fan out to the three
channels, the fill channel, and the column of the central channel
between the output banks. B's wider outer channels carry more of the
crossbar's wires than A's.

Worst paths at global route
---------------------------

In both attempts the binding paths start at the ``drain_ready`` input,
which the port budget lets arrive 355 ps into the cycle:

- A: ``drain_ready`` to ``sequencer/bank_state[1][0]`` +3.7 ps, to
  ``bank_state[1][1]`` +18.7 ps and ``[0][0]`` +20.9 ps, to the drain
  port's clock gate +25.2 ps and its ``beat_data`` registers from
  +29.9 ps; then the core reset synchronizer to ``array/column[5]``'s
  clock gate, +22.8 ps. The pin sits at (78.6, 211.6) um and
  ``bank_state[1][0]`` at (36.9, 152.8) um, about 100 um apart.
- B: ``drain_ready`` to the drain port's clock gate +7.5 ps, then its
  ``beat_data`` registers from +36.1 ps.
- R13 at global route: the same gate +13.6 ps, and
  ``bank_state[1][0]`` +31.1 ps, 173 um from the pin.

Placement timing was better than the base's in both (+102.7 and +97.0 ps
against +31.5 ps), and the repair after the tree and at global route took
most of it back. The compact placements have 4% and 8% more wire than the
base's (HPWL after legalization): at 35% of its free core the base's
placer kept the logic in one cluster at its target density, while at 54%
the cells fill the whole free core, and part of the array moves into the
north-west strip (``r14_a_placed_units.png``, units coloured).

Choice
------

A and B are within 4 ps of each other at global route, with no overflow,
and A has 141 fewer hold buffers and the smaller die (32,280 against
32,369 um2). B does not close at a smaller area, so the compact variant
keeps the specification's aspect of 1.4: floorplan A. Its run continued
into detailed routing (below).

Floorplan A routed
------------------

Detailed routing of A took 36 minutes on 12 threads (peak 27.5 GB) and
ended with 0 violations, from 23,952 in its first pass (R13: 23,223). The
final report, with each corner's extracted parasitics, read +18.0 ps of
setup at SS and +3.5 ps of hold at FF. The ECO's own extraction read
+22.3 ps and +3.5 ps with no slew or capacitance miss, so it found nothing
to repair and kept the routed block. ``make views VARIANT=compact`` then
wrote the views that are committed in ``views/compact`` (view check: worst
0.77 ps at SS and 0.50 ps at FF over 15,624 figures a corner, both on an
output slew). Its abstract
routing check first stopped (DRT-1231): the check's streams sat on fixed
tracks up to 2402, beyond the compact die. The streams are now spread
over the block's width, and the check passes on both variants' abstracts;
with M7 left open in the compact abstract it fails (4 of 8 streams off
the reserved tracks).

A sign-off run of this build without ``--record``
(``signoff run signoff/lodgepole.toml -D variant=compact -D
results=build/compact/results/asap7/lodgepole/compact_eco -j 3``) passed
30 checks and failed only ``record``, since ``runs/signoff.csv`` had no
figures of ``lodgepole-compact`` yet. Its figures are release 1.1's: the
release build R15 made the same databases from the same stage inputs.

Why setup falls from +55.9 to +22.2 ps
--------------------------------------

Sign-off's worst path in both variants starts at ``drain_ready``. The
same path, ``drain_ready`` to ``sequencer/bank_state[1][0]``, timed with
OpenSTA from each variant's routed netlist, SDC and SPEF at SS (the flow's
constraints, so the figures sit 4 to 31 ps from sign-off's):

==========================================  ============  ============
Part of the path                            R13 (base)    compact
==========================================  ============  ============
clock at the register the budget counts     379.1 ps      390.9 ps
from
input pin and its buffer                    74.7 ps       95.0 ps
``drain_port/_3826_`` (AND3x1), load        65.3 ps,      124.2 ps,
                                            10.7 fF       12.2 fF
buffer after it                             59.2 ps       none
sequencer logic to the D pin                153.9 ps      182.0 ps
clock at ``bank_state[1][0]``               333.1 ps      323.5 ps
slack                                       +86.6 ps      +18.0 ps
==========================================  ============  ============

The input's budget counts from the clock at a register near the mean
arrival, which is 11.8 ps later in the compact tree, and the capturing
register sits on a leaf 9.6 ps earlier: 21.4 ps of the loss is skew
against the path. In the compact block the drain port's AND3x1 (RVT)
drives its three sequencer loads itself, with a 193 ps slew, which slows
the AO21 after it by 29 ps; the base placement had split that net with a
buffer and the gate was SLVT. The repair after the tree and at global
route works until its margin is met and leaves paths that pass, and this
one passed there (+3.7 ps at global route). The data path is 48.1 ps longer
in all.

Hold and hold buffers
---------------------

Hold at FF is +3.5 ps by sign-off (R13: +5.5 ps), on a shift path from
``array/column[6].row[2].pe/column_data[18]`` into the drain's delay line,
the same kind of path as the base's worst. The compact block has 2,677
hold buffers against 2,443: the hold repair at global route found 1,430
endpoints below its margin. A likely cause, not traced path by path: the
flops lie closer together at 58% of the free core, so fewer hold paths
get their delay from wire. ``scan_en``
keeps +23.8 ps of hold at FF (R13: +36.4 ps).
