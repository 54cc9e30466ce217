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
