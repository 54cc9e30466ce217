R20 Release 1.2, the compact variant with the read latency fix
==============================================================

Release 1.2 of the compact variant carries the read latency fix
(8b3504a), the 111 spare clusters, the hold margin inside the block and
the padded bank clock branches of R16. This run is its release build:
``make signoff VARIANT=compact CORES=8`` in the clean clone of R18's
compact trial, with ``build/`` linked to a folder of its own. Every stage
input is that of 3885e6a; the clone was pulled to b99ab11 before the
last start, and no commit after 3885e6a changes a stage input.

Changes
-------

None in the compact variant's own files since R16 but the RTL fix. The
tree step of 3885e6a folds the compact variant's former tree hook into
the step that both variants share, with its commands unchanged (run R19,
"Changes").

Build
-----

Synthesis, floorplan and placement were not run again: their stage keys
at 3885e6a equal those of the trial's build of 8b3504a in the same clone,
and their databases are that build's. The tree stage and every stage
after it ran at 3885e6a, and the tree and global route came out with the
trial's figures again.

The machine holds one detailed router at a time (each takes 25 to 30 GB
of its 47 GB at peak). The build was started three times. The first two
starts, in the session of run R19, reached detailed routing and were
killed so that the base variant's ECO and sign-off could use the machine:
at 03:30 in the second pass, and at 06:02 at 70% of the first pass. The
third start ran the route stage from global routing to the end: global
route 33 minutes, detailed routing 102 minutes on 8 threads (24,368
violations after the first pass, 0 after the sixth, 25.3 GB at peak),
the final report 11 minutes.

Figures
-------

Flow reports (estimated parasitics up to global route, the extraction of
the block after it):

=====================================  ==========================  ==========================
Figure                                 R16 (before the fix)        R20
=====================================  ==========================  ==========================
tree step, setup / hold                not recorded                +22.2 ps SS / +10.0 ps FF
global route, setup / hold             +6.6 ps SS / +14.3 ps FF    +9.9 ps SS / +14.4 ps FF
global route overflow                  0 (M2 39.6%, M3 45.1%)      0 (M2 39.9%, M3 44.3%)
hold buffers, tree / global route      not recorded / 3,167        1,529 / 3,119
routed, setup / hold                   +49.7 ps SS / +7.8 ps FF    +42.4 ps SS / +3.3 ps FF
ECO                                    45 hold buffers, reroute    42 hold buffers, reroute
ECO's extraction after repair          +53.9 ps SS / +10.7 ps FF   +30.5 ps SS / +10.4 ps FF
bank clock lead at FF, least           57.4 ps (O1)                55.9 ps (O0)
=====================================  ==========================  ==========================

The worst setup path at global route is ``drain_ready ->
drain_port/high_gate/gate/ENA`` (+9.9 ps), a port path; after routing it
is ``drain_ready -> sequencer/bank_state[1][0]`` (+42.4 ps). The ECO read
+30.0 ps of setup and +3.3 ps of hold on its extraction of the routed
block, with no slew or capacitance miss but one slew that its electrical
repair buffered. Hold at FF was below its 10 ps trigger, so 42 of the 54
endpoints below its 12 ps margin got a hold buffer, and the whole block
was routed again (74,880 nets).

The routed block's final report reads +42.4 ps of setup at SS; the ECO
reads the constraints again after extraction, so that the port budgets
count from the routed registers' mean clock arrival as in sign-off, and so
reads +30.0 ps. The ECO's reroute took 91 minutes (28.0 GB at peak).

Sign-off
--------

``make views`` wrote the views and passed the view check and the abstract
routing check. The views were committed at ecb6b72 and the clone pulled
to it before its release run. The run with ``--record`` (``r20_signoff.txt``) failed
``rebuilt`` (the committed views were still R16's when it started) and
``clocks``::

    SIGNOFF FAIL lodgepole-compact (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, record

The run with the release bars gave::

    SIGNOFF FAIL lodgepole-compact (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, antenna, levels

with ``rebuilt`` 7 of 7, ``faults`` 12 of 12 and ``record`` 22 of 22.
``clocks`` passed 14 of 16 items. The two that failed are the clock slew
at TT in the functional and the scan mode, the same nine pins::

    slew/func/TT 65.985 ps (at most 60), operand_banks/g_bank[4].read_register[38]$_DFF_P_/CLK; 9 of 13598 pins over

The nine are read registers of operand bank I4 (``read_register[14]``,
``[26]``, ``[38]``: 64.7 to 66.0 ps) and of operand bank I0 (``[12]``,
``[13]``, ``[17]``, ``[18]``, ``[26]``, ``[33]``: 61.9 to 63.0 ps). The
base variant's worst clock pin at TT is 29.5 ps (R19), and R16 passed the
same check. Both leaves were read on the ECO's database with its SPEF at
SS, in an OpenROAD session outside the project:

- Operand bank I4's read clock leaf
  (``clknet_3_0__leaf_operand_banks/g_bank[4].read_clk``), a ``BUFx12`` at
  (125, 42) um, drives one load inverter and seven read registers in two
  groups 44 um apart: four at x = 125 um, and ``[14]``, ``[26]`` and
  ``[38]`` at x = 81 um, y = 8 to 19 um. Its wire is 15.9 fF; the far
  registers see 71.9 ps at SS.
- Operand bank I0's read clock leaf
  (``clknet_3_3_0_operand_banks/g_bank[0].read_clk``), a ``BUFx12`` at
  (64, 57) um, drives thirteen read registers 36 to 52 um south of it
  (y = 5 to 21 um). Its wire is 11.7 fF; the farthest see 66.8 ps at SS.
- For comparison, operand bank I2's read clock leaf has 1.5 fF of wire
  and 17.1 ps at its registers.

So the two leaves are long nets from a buffer placed far from some or all
of its registers, not overloaded drivers. Why the tree put those buffers
there, and whether the tree step's clock wire estimate (0.6 of M5's
capacitance) let its repair pass them, was not traced.

=====================================  ==========================  ==========================
Sign-off figure                        R16 (before the fix)        R20
=====================================  ==========================  ==========================
setup WNS at SS                        +52.2 ps                    +30.2 ps (``drain_ready``)
hold WNS at FF                         +10.7 ps                    +10.4 ps
``clk`` port registers from the mean   25.2 ps (SS)                38.8 ps (SS), limit 44.45
clock slew at TT                       passed                      66.0 ps, limit 60 (fails)
cells (placed), cell area              76,299, 11,319 um2          76,254, 11,316 um2
routed wire                            470,069 um                  470,930 um
static IR drop, worst                  1.67% (estimate)            1.95% (estimate)
power over the workload                119.2 mW (estimate)         119.0 mW (estimate)
coverage, lines / branches             99.75% / 99.68%             99.75% / 99.68%
mutants caught                         30 of 30, 20 of 20          29 of 30, 20 of 20
=====================================  ==========================  ==========================

The own checks on the ECO's results passed: four-state, scan shift, the
reserved tracks (0 of 21,666 M7 shapes on or within spacing of one in the
database and the GDS, 0 of 795 obstructed in the abstract), SLVT share
29.38%, bank clock lead (least 55.9 ps, output bank O0; operand banks
62.6 to 68.2 ps) and spare cells (1,221 spares, largest reach 19.47 um,
limit 20 um). ``make signoff`` took 325 minutes from global route.

Not done
--------

Release 1.2 is not signed off. The next step is to find why the tree
placed the two leaf buffers away from their registers and why its repair
left them, mend that in the flow (the tree step, or a clock slew repair
in the ECO judged against sign-off's 60 ps at TT), and rebuild from the
stage that it changes.

Pictures: ``r20_grt_congestion.png`` (global route congestion) and
``r20_routed_spares.png`` (the ECO's routed block, spare clusters
marked).
