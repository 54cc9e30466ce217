R16 Spare cells and hold margin in the compact variant
======================================================

Release 1.2 of the ``compact`` variant adds spare cell clusters, repairs
hold on the extracted block to keep 8 ps at FF, and pads the bank clock
branches against the clock wires as they extract. The outline, pins, RTL,
constraints and budgets are release 1.1's. This run is the development
build of those changes, of the stage inputs of commit 191efa9:
``make eco VARIANT=compact CORES=8``, judged at global route first and
then taken through detailed routing, the ECO and sign-off. Synthesis was
reused from release 1.1 (same stage key).

Changes
-------

- ``compact/spares.tcl`` (POST_GLOBAL_PLACE_TCL) cuts the free core into
  six rectangles between the keep-outs and places 111 clusters of 13 cells
  on a 14 um grid in them, fixed, with the gates and ties ``dont_touch``
  (specification, "Spare cells").
- ``compact/cts_post.tcl`` pads the bank clock branches with the clock
  wire capacitance at 0.6 of the platform's M5 figure, then runs the base
  variant's tree step (below, "Bank clock lead").
- The ECO repairs hold when it is below 10 ps at either corner, to 12 ps
  (ECO_HOLD_TRIGGER and ECO_HOLD_MARGIN in ``flow/compact.mk``).
- The placement check of the compact variant (``compact/place_check.tcl``)
  runs the base check with the spare flops taken out of check_setup's
  unclocked pins. Their clocks are tied low, so check_setup lists all 111,
  and the first placement of this run stopped on them. Sign-off's
  ``constrained`` check passed on the same placement (an early run with
  ``--early``). With one functional flop's clock tied to a spare tie net,
  the check failed again on 112 unclocked pins, as it should.
- ``make stage-keys`` for the base variant gives R13's keys for every stage
  (listed below), so release 1.0.1 is unchanged.

Figures at global route
-----------------------

Setup at SS and hold at FF as the flow's stage reports give them
(estimated parasitics), utilization of the free core by ``make
utilization``. R14 A is release 1.1's floorplan at global route.

==================================  ====================  ====================
Figure                              R14 A (release 1.1)   R16
==================================  ====================  ====================
placed setup WNS / TNS              +102.7 / 0 ps         +103.4 / 0 ps
placed cells at the free core       54.1%                 54.9%
placed HPWL after legalization      361,979 um            363,146 um
global-routed setup WNS / TNS       +3.7 / 0 ps           +6.6 / 0 ps
global-routed hold WNS at FF        +15.0 ps              +14.3 ps
cells (stage report)                74,235                76,025
cells at the free core              57.9%                 58.9%
hold buffers                        2,677                 3,167
SLVT share                          28.8%                 29.6%
output banks' lead at FF            67.2, 63.3 ps         83.0, 78.1 ps
global route wire                   598,941 um            597,649 um
overflow, every layer               0                     0
==================================  ====================  ====================

=======  ======  ======
Layer    R14 A   R16
=======  ======  ======
M2       39.5%   39.6%
M3       45.2%   45.1%
M4       18.9%   18.7%
M5       11.9%   11.6%
M6       6.1%    6.5%
M7       0.7%    0.6%
=======  ======  ======

The spares' 162 um2 raise the free core's utilization by about a point
and change neither the congestion (``r16_grt_congestion.png``) nor the
wire. Of the 490 more hold buffers, 420 sit ahead of the output banks'
read registers (65 in R14 A, 485 here, grouped by the register that each
chain of hold buffers feeds). That is the bank clock fix's cost: global
route still estimates the clock wires at the platform's capacitance, so
it sees the output banks 78 to 83 ps ahead of their registers and repairs
the read registers' hold for that lead.

Bank clock lead
---------------

In release 1.1 the output banks led their launching registers by 67.2
and 63.3 ps at FF at global route and by 42.1 and 44.2 ps once extracted.
Their clock branches were traced stage by stage at 4_cts, 5_1_grt and
6_final of R15's build (the stage reports' figures were reproduced to
0.1 ps). The bank branch and the register tree share the ``clk`` port net
and one buffer, which cancel, and split at ``net6436``. For output bank 0
from global route to extraction:

==============================  ===========  ===============  ==============
Part after the split            bank branch  register branch  lead
==============================  ===========  ===============  ==============
wire delays                     -2.5 ps      -16.4 ps         -13.9 ps
cell delays                     -2.5 ps      -13.8 ps         -11.3 ps
total                           -5.0 ps      -30.2 ps         -25.2 ps
==============================  ===========  ===============  ==============

Both estimates charge clock wires with the platform's full capacitance
(M5's, 0.172 fF/um, at the tree step). The tree's trunk wires on M4 and
M5 extracted at 0.53 to 0.62 of it on these paths (``net6436``: 9.68 fF
for 17.69 estimated), with a median of 0.68 over the 138 clock nets of
20 um or more that run on M4 to M6, while signal nets on the same layers
extracted at 0.96 and clock leaf nets on M2 and M3 at 0.99. Resistance
matched. The register side after the split is mostly wire (ten buffers,
eight nets of 13 to 97 um), so it sped up by 30 ps. About 86 ps of the
output bank's 182 ps arrival is six padding buffers stacked beside its
clock pin, which extraction cannot move. There was no detour, and no
clock cell was added, removed or resized between the tree and the final
database. The input banks lost 6 to 13 ps, because their branches have
two to four long hops that speed up with the tree.

The padding loop already pads each branch to 50 to 70 ps ahead at FF; it
was reading a tree that extraction later made faster. The compact
variant's tree step now pads with the clock wire capacitance at 0.6 of
M5's (``compact/cts_post.tcl``), which on R15's tree read the output
banks at 43.3 and 40.1 ps against 42.1 and 44.2 ps extracted. The fix
cannot reach global route, whose estimate takes each layer's capacitance
for every net, so that step still sees the output banks early and adds
the read-register hold buffers above.

Routed, ECO and sign-off
------------------------

Detailed routing ended with 0 violations (24,368 after its first pass).
The final report read +49.7 ps of setup at SS and +7.8 ps of hold at FF.
The ECO's extraction read +54.0 ps and +7.8 ps with no slew or
capacitance miss, so the ECO repaired hold: 45 endpoints below its 12 ps
margin got a hold buffer each, repair_design added one buffer, and the
whole block was routed again (74,902 nets, 0 violations after the fifth
pass). Its second extraction read +53.9 ps and +10.7 ps. On 8 threads
the ECO took 48 minutes, 41 of them in detailed routing, and its final
report and GDS 5 more. Detailed routing, the final stage and the ECO took
111 minutes in all.

``make signoff VARIANT=compact CORES=8`` then wrote the views and ran
sign-off with ``--record`` (``r16_signoff.txt``): every check passed but
``rebuilt``, since the committed views were still release 1.1's, and so did
its run with the release bars. The views of this build are committed with
this record, and the run with ``--release`` was then repeated on the same
build (``signoff run signoff/lodgepole.toml -D variant=compact -j 8 -D
results=.../compact_eco --release``, 21 minutes):
``SIGNOFF PASS lodgepole-compact: 31 passed; not applicable: frozen,
antenna, levels``, with ``rebuilt`` 7 of 7 (the spare list included),
``faults`` 12 of 12 and ``record`` 22 of 22 (``r16_signoff.txt``). The
project's own checks are listed below.

=====================================  ====================  ====================
Figure                                 R15 (release 1.1)     R16
=====================================  ====================  ====================
setup WNS at SS                        +22.2 ps              +52.2 ps
hold WNS at FF                         +3.5 ps               +10.7 ps
hold WNS at SS                         not recorded          +27.9 ps
``scan_en`` setup / hold (flow)        +4.85 ns / +23.8 ps   +4.84 ns / +20.6 ps
worst slew                             285 of 320 ps         276 of 320 ps
port registers from their mean         28.8 ps FF, 27.1 SS   25.7 ps FF, 25.2 SS
output banks' lead at FF (flow)        42.1, 44.2 ps         60.0, 57.4 ps
input banks' lead at FF (flow)         53.5 to 63.5 ps       63.6 to 69.0 ps
cells (placed, sign-off)               74,241                76,299
of them spares and their ties          0                     1,221 and 222
cell area                              11,111.7 um2          11,319.3 um2
cells at the free core                 57.9%                 59.0%
hold buffers (flow report)             2,677                 3,167, and 45 in the ECO
SLVT share                             28.79%                29.53%
static IR drop, VSS / VDD              1.80% / 1.91%         1.39% / 1.67%
power over the workload                119.0 mW              119.2 mW
leakage, of it the spares'             not recorded          1.311 mW, 0.012 mW
routed wire                            470,199 um            470,069 um
spares' largest reach                  no spares             19.41 um (inverters)
=====================================  ====================  ====================

IR drop, power and every figure that rests on the SRAMs are estimates,
since the SRAMs' views are typical only. Power and leakage are sign-off's,
at TT; the spares' share is the sum of their rows in the power check's
instance table (1,443 cells, 12.2 uW, all of it leakage).

The drain port paths, which bound release 1.1, gained from placement:
``drain_ready`` to ``sequencer/bank_state[1][0]`` keeps +71.2 ps at SS
against R15's +22.2 ps (both timed on the ECO's database and SPEF in the
flow's own session). The drain port's ``AND3x1`` now drives 8.4 fF instead
of 12.2 fF, so its delay fell from 124 to 100 ps and its slew from 193 to
134 ps, and the stages behind it gained 16 ps. The input net is lighter
as well (6.6 against 10.4 fF). Why the placer put that gate nearer its
loads this time was not traced.

Own checks
----------

``make checks``, the floorplan check and the views' checks, run by ``make
signoff``:

- four-state: pass. Scan shift: pass, nine chains (eight of 1,317 or 1,318
  flops and one of 3,051).
- reserved tracks: 0 of 21,551 M7 shapes on or within spacing of a
  reserved track in the database and the GDS, and all 795 open in the
  abstract.
- SLVT share: 29.53% (22,530 of 76,299 cells), limit 35%.
- floorplan check: passed, with 13,592 scan flops and 115 flops without a
  scan twin (the four reset synchronizer flops and the 111 spares).
- spare cells (``make spare-cells``), limit 20 um:

=========  =====  ======  ===============
Kind       Count  Unused  Largest reach
=========  =====  ======  ===============
inverter   222    222     19.41 um
buffer     222    222     18.90 um
nand2      111    111     18.60 um
nor2       111    111     18.28 um
aoi21      111    111     17.90 um
oai21      111    111     17.47 um
aoi22      111    111     17.52 um
xnor2      111    111     18.12 um
flop       111    111     19.14 um
=========  =====  ======  ===============

The worst cells lie at the bottom of the fill channel (82.5, 2.3 um and
69.6, 2.3 um), below its 10 um pin band. With every spare XNOR2 west of the
die's middle removed (the planted fault ``spare_xnor_removed``), the check
failed as it should: a cell 94.1 um from the nearest XNOR2 on the
prototype placement, and the fault passed in the release run's ``faults``.

- views: the view check passed with the worst model against flat timing
  0.85 ps at SS and 0.47 ps at FF over 15,624 figures a corner, and the
  abstract routing check passed (8 of 8 streams on reserved tracks,
  ``r16_view_check.txt``).

Sign-off's ``structure`` and ``constrained`` passed with the spares and no
``[[allow]]`` entry for them, and ``equiv``, ``rtl``, ``gatesim`` and
``crossings`` passed with the 111 extra flops.

How the run went
----------------

- The first placement stopped in the placement check on the spare flops'
  tied clocks (above). The compact placement check was added and placement
  ran again.
- A clock tree and global route of the spares without the bank clock fix
  had started when the fix came in: its tree step read +30.7 ps of setup
  (R15: +35.9 ps), and its global route was stopped. It had written its
  log into the same file as the next run's global route, so the figures of
  the next run's global route above come from its stage report and from a
  second global route of the same 4_cts.odb on a copy, with the same
  settings and thread count. That second run gave the same stage report
  and overflow table (0 on every layer). The route stage then stopped on
  the log's rename, and its remaining ORFS steps (``do-5_2_route`` to
  ``do-5_route.sdc``) were run by hand with the stamp set from its key.
- ``make stage-keys`` after the run gives every compact stage the key of
  its done stamp, and every base stage R13's key::

      base synth     312bebe6b453cae3d123f0b92fee525dc8f7ebffbdd38d9ebd33b80f4b303d4d
      base floorplan 36f064e6ba32e69722d21c93a3a35ae4ec1e1a438d4fedfb4e9b5b354eae9d76
      base place     b0b2c2e8222b076bc2b2870e27a7c9f0bf19ac0418817327f5a0deecf0edd651
      base cts       eda94ee3ff6e85a4a16e9c6e30e5b075ae56dec391c2368959dc83a51537b9de
      base route     ed4966cc5336197b32c6f9795a05bb65e726114e9f2a91c04ba5bbb5205b805a
      base final     8955a04d6ca39bf1fb896fa11b38e52ff0636188f2228d4ce235bc68a7796a38
      base eco       279426d9db713e30a1ba7c64a363dd5dd2eed34755651dd2a1835b7886e23609


Not done
--------

- This is a development build: synthesis, floorplan and placement came
  from earlier runs of the same stage keys, and the route stage was
  finished by hand (above). The release build of 1.2, every stage from
  synthesis in a clean clone at one commit, has not been run.
- The extra hold buffers that global route adds for the output banks'
  read registers were not removed, and no way to correct global route's
  clock estimate within the compact variant's own files was found.
- The 0.6 factor on the clock wires' capacitance was measured on release
  1.1's tree only; R16's extracted output bank leads (60.0 and 57.4 ps)
  agree with the prediction from it (about 57.5 and 58.8 ps).

Pictures: ``r16_placed_spares.png`` (placement, spare clusters marked),
``r16_grt_congestion.png`` (global-route congestion over all layers) and
``r16_routed_spares.png`` (the ECO's routed database, spare clusters
marked).
