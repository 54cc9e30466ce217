R19 Release 1.0.2, the base variant with the bank clock branches padded
=========================================================================

Run R18 built the base variant with the read latency fix (8b3504a) and
missed one target: the output banks led their request registers by 45.6
ps (O0) and 36.6 ps (O1) at FF after extraction, against at least 40 ps
(specification, "Budgets"). This run rebuilds the base variant from the
clock tree stage with the tree step that the compact variant already
had, and signs it off.

Changes
-------

- The tree step (``flow/scripts/cts_post.tcl``) estimates clock wires at
  ``CLOCK_WIRE_C_SCALE`` (0.6, ``flow/config.mk``) of M5's capacitance
  once the tree is built, for both variants: the bank branches are built
  and padded, and the tree's timing repaired, against that estimate. The
  compact variant's own hook, which did the same, is folded into the
  shared step with its commands unchanged; the compact variant's global
  route gave R18's trial figures again (R20). 3885e6a.
- ``make bank-clock-lead`` (``scripts/bank_clock_lead.py``), in ``make
  checks``: the eight banks' leads at FF from the final report of the
  ECO's results, each at least 40 ps. On R18's report
  (``tests/cases/bank_clock_lead/r18_eco.rpt``) it fails::

      bank-clock-lead: FAIL 1 of 8 banks lead by less than 40 ps at FF (least 36.6 ps)

  2f9b70d.
- The metal-only ECO stage and its rehearsal patch moved out of the build
  into ``eco/metal`` (ea65ae4); no stage input changed.

Why 0.6
-------

The placement estimate gives a clock wire M5's capacitance (0.1716 fF/um).
On R18's extracted block, the register tree's 70 trunk nets (3,384 um
routed) extract at 0.75 of that per routed micron and its 1,337 leaf nets
(22,409 um) at 0.91, coupling included (SPEF totals against the DEF's
routed lengths, by a script outside the project that was not kept). The
factor of 0.6 comes from the compact variant's trunk wires in R15 and is
below both figures, so the tree step now reads the register tree faster
than it extracts rather than slower. With it, the leads after extraction
came out within 4.4 ps of the tree step's figures; with the full
capacitance (R18) they came out 21 and 22 ps below them at the output
banks:

=============================  ==============  ==============  ==============  ==============
Lead at FF (ps)                R18 tree step   R19 tree step   R19 global      R19 routed
                                                               route           (extracted)
=============================  ==============  ==============  ==============  ==============
operand banks, least           58.3 (I5)       53.5 (I5)       52.4 (I5)       51.4 (I5)
output bank O0                 66.4            60.1            82.6            60.1
output bank O1                 58.5            68.1            85.5            63.7
=============================  ==============  ==============  ==============  ==============

R18's routed leads were 45.5 (O0) and 36.5 ps (O1) on the block before
its ECO. Global route estimates the clock wires at the platform's layer
figures and so reads the output banks 20 ps earlier than they extract.
It ended with 2,511 hold buffers against R18's 2,286; where the added
ones went was not traced.

Build
-----

``make signoff CORES=8`` in the clean clone of R18, with ``build/`` linked
to a folder of its own, at 3885e6a.
Synthesis, floorplan and placement were not run again: their stage keys
at 3885e6a equal those of R18's build of 8b3504a in the same clone, and
their databases are that build's. The clock tree stage and every stage
after it ran. Detailed routing took 108 minutes on 8 threads (24,319
violations after the first pass, 0 after the last, 28.5 GB at peak).

The first ECO run was killed at the start of its reroute, when it and the
compact variant's detailed routing together left 2 GB of the machine's
memory free (the script that holds a second router back had missed the
ECO process). ``make signoff CORES=8`` was started again and ran the ECO
from its start.

Figures
-------

Flow reports (estimated parasitics up to global route, the extraction of
the block after it):

=====================================  ==========================  ==========================
Figure                                 R18                         R19
=====================================  ==========================  ==========================
tree step, setup / hold                +16.7 ps SS / +9.6 ps FF    +23.1 ps SS / +10.0 ps FF
global route, setup / hold             +13.9 ps SS / +15.0 ps FF   +12.5 ps SS / +14.8 ps FF
global route overflow                  0 (M2 24.4%, M3 27.6%)      0 (M2 24.4%, M3 27.7%)
hold buffers, tree / global route      1,489 / 2,286               1,380 / 2,511
routed, setup / hold                   +30.9 ps SS / -0.5 ps FF    +34.8 ps SS / -4.8 ps FF
ECO                                    4 hold buffers, reroute     4 hold buffers, reroute
ECO's extraction after repair          +32.0 ps SS / +5.6 ps FF    +39.0 ps SS / +5.5 ps FF
``clk`` port registers from the mean   37.4 ps (SS, sign-off)      26.0 ps (SS, flow report)
bank clock lead at FF, least           36.6 ps (O1)                51.3 ps (I5); O0 59.8, O1 63.5
cells (flow count)                     73,443                      73,671
=====================================  ==========================  ==========================

``make bank-clock-lead`` on the ECO's final report::

    bank-clock-lead: PASS every bank leads by 40 ps or more at FF (least 51.3 ps)

The worst setup path after the ECO is ``fill_valid -> fill_port/ready``
(+39.0 ps at SS), as in R18. Four endpoints missed hold at FF after
routing, the worst at ``drain/delay_line[6].stage[24]`` (-4.8 ps), which
was R18's worst too (-0.5 ps); global route had read every hold endpoint
at +14.8 ps or more. Why extraction takes 20 ps of hold from that shift
register stage was not traced. The ECO's
reroute took 101 minutes (30.2 GB at peak).

Sign-off
--------

``make views`` wrote the views and passed the view check (worst 0.71 ps
at SS, on an output slew, and 0.38 ps at FF) and the abstract routing
check (``r19_view_check.txt``). The views were committed at d94e332 and
the clone pulled to it before its release run; no commit after 3885e6a
changes a stage input.

The run with ``--record`` (``r19_signoff.txt``) passed every check but
``rebuilt``, whose committed views were still R18's when it started::

    SIGNOFF FAIL lodgepole-base (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

The run with the release bars at d94e332 gave::

    SIGNOFF PASS lodgepole-base: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` is not applicable in the clone, which has no locked copy beside
it; it passes in the project at the same commit.

=====================================  ==========================  ==========================
Sign-off figure                        R18                         R19
=====================================  ==========================  ==========================
setup WNS at SS                        +34.3 ps                    +38.9 ps (``fill_valid``)
hold WNS at FF                         +5.6 ps                     +5.5 ps
``clk`` port registers from the mean   37.4 ps (SS)                26.0 ps (SS), limit 44.45
worst slew                             249 of 320 ps               253 of 320 ps
cells, cell area                       73,449, 11,059 um2          73,677, 11,074 um2
routed wire                            442,811 um                  442,321 um
static IR drop, VSS / VDD              1.83% / 1.48% (estimate)    2.33% / 1.41% (estimate)
power over the workload                118.3 mW (estimate)         118.3 mW (estimate)
coverage, lines / branches             99.75% / 99.68%            99.75% / 99.68%
mutants caught                         29 of 30, 20 of 20          29 of 30, 20 of 20
=====================================  ==========================  ==========================

The worst VSS drop lies at ``bank_clock_buffer_6_5`` (91.8, 245.7 um),
among the buffers of output bank O0's clock branch by the north edge:
seven of the branch's nine BUFx12 stand within about 1 um of each other
beside the bank's clock pin. It is within the specification's 3%.

The own checks (``make checks`` on the ECO's results) and the floorplan
check, run in the clone at d94e332 while the release run went on, passed::

    FOUR-STATE PASS
    SCAN PASS
    reserved-tracks: PASS 0 of 32709 M7 shapes on a reserved track, 0 within spacing of one (database and GDS)
    reserved-tracks: PASS 0 of 930 reserved tracks obstructed (abstract)
    slvt-share: PASS 28.96% SLVT, limit 35%
    bank-clock-lead: PASS every bank leads by 40 ps or more at FF (least 51.3 ps)
    Floorplan check: passed

``make signoff`` itself exited with an error, as it does whenever one of
its runs fails, here the run with ``--record`` on ``rebuilt``. The
layout files of the release (sha256, written by ``make signoff``)::

    5e293503b25adf3eab78a0103e1e0b8fd92fa3457d0b170cbf2bfc4cc396749f  eco/6_final.gds
    0e56498a4043b5dcbde08b02fa94d930832c12b598a1d930609e5b1ef48490be  eco/6_final.v
    a33b48a9e5711824ecff119d259f3fb393fa4bd7814b5c578d7b3d6d6fab37b5  eco/6_final.spef
    d6685bcd8392237d53689bb04800c82daf06cbc3fa0dec87213c2833b100d92b  eco/6_final.def

Pictures: ``r19_grt_congestion.png`` (global route congestion) and
``r19_routed.png`` (the block after the ECO).
