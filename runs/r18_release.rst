R18 Release 1.0.2, the base variant with the read latency fix
=============================================================

Status byte 3 read 1 instead of 4 after an OS pass that the sequencer took
right after a pass of one vector. Such an OS pass has no preload, so its
first stream step comes three cycles after the earlier pass's, while that
pass's first operand needs four cycles to reach PE(0,0). The latency
monitor restarted its count at the new pass's first step and stopped it at
the earlier pass's ``corner_first``, one cycle later. Commit 8b3504a keeps
a two-bit count of first steps issued whose operand has not yet reached
PE(0,0) (``read_pending``), and only the newest pass's own ``corner_first``
ends the count. The read path itself did not change. Every other figure of
the bench is unchanged.

The locked testbench's ``os`` run holds the test: its ``stamps`` case
queues a one-vector WS pass and an OS pass of eight vectors and grants
them with two start pulses in consecutive cycles. On the monitor before
8b3504a it fails::

    BENCH FAIL status byte 3 (read latency) is 1 cycles; the read path has exactly 4 stages (bound 4) (test os, case stamps, 2258.007 ns, clk cycle 2540)

and at 8b3504a it passes. A bench run of our own (``back_to_back``, five
pairs of passes taken back to back, among them IS and split passes of one
vector followed by OS passes) was written first and failed in the same
way on the old monitor, but it needed changes to the testbench and case
generator, which are locked, so it was withdrawn with them at ee53b43
and is not part of the bench.

Build
-----

``make signoff CORES=8`` was run in a clean clone at commit 8b3504a, with
``build/`` linked to an empty folder. Every stage ran from synthesis with
the flow of release 1.0.1; only the RTL differs. Before the sign-off runs
the clone was pulled to e7f3ab0 (documents), then to 6ba09ad (this
build's views), 3e6a935 (the pending row below) and, for the release run,
ee53b43 (the locked testbench), none of which changes a stage input (``make stage-keys`` gave the done stamps'
keys). Detailed routing took 94 minutes on 8 threads (23,408 violations
after the first pass, 0 after the last, 29 GB at peak), and the ECO's
full reroute about as long.

=====================================  ==========================  ==========================
Figure                                 R13 (1.0.1)                 R18 (1.0.2)
=====================================  ==========================  ==========================
placed, setup WNS at SS                n/a                         +22.6 ps
global route, setup / hold             n/a                         +13.9 ps SS / +15.0 ps FF
global route overflow                  0                           0 (M2 24.4%, M3 27.6%)
routed, flow report                    n/a                         +30.9 ps SS / -0.5 ps FF
ECO                                    1 buffer, full reroute      4 hold buffers, full reroute
ECO's extraction after repair          n/a                         +32.0 ps SS / +5.6 ps FF
setup WNS at SS (sign-off)             +55.9 ps                    +34.3 ps
hold WNS at FF (sign-off)              +5.5 ps                     +5.6 ps
``scan_en`` setup at SS                +4.57 ns                    +4.72 ns
``clk`` port registers from the mean   21.7 ps (SS)                37.4 ps (SS), limit 44.45
SRAM clock lead at FF, least           52.4 ps                     36.6 ps (O1), at least 40
cells (flow count)                     73,506                      73,443
cell area                              11,054 um2                  11,059 um2
hold buffers (flow report)             2,443                       2,286
routed wire                            441,340 um                  442,811 um
SLVT share                             29.09%                      29.05%
static IR drop, VSS / VDD              2.00% / 1.35% (estimate)    1.83% / 1.48% (estimate)
power over the workload                118.0 mW (estimate)         118.3 mW (estimate)
worst slew                             281 of 320 ps               249 of 320 ps
mutants caught                         30 of 30, 20 of 20          29 of 30, 20 of 20
=====================================  ==========================  ==========================

The worst setup path is now ``fill_valid -> fill_port/ready`` (+34.3 ps
at SS), a port path whose budget counts from the registers' mean clock
arrival: the ``clk`` port registers spread to 37.4 ps from their mean at
SS, the farthest being ``operand_banks/g_bank[5].read_register[6]``, so
the capturing register ``fill_port/ready`` sits early in a wider tree. We
did not trace why the tree spread. The surviving mutant is the
unobservable reset value listed in the verification document.

Miss: output bank clock lead
----------------------------

The flow report of the ECO's results gives the output banks' clock lead
over their request registers at FF as 45.6 ps (O0) and 36.6 ps (O1), both
least at ``output_banks/g_bank[1].request_data[134]``, against at least
40 ps in the specification ("Budgets"). At global route the same leads
were 71.4 and 61.5 ps, so extraction took about 25 ps, as it did in the
compact variant (traced in R16). The compact variant's tree step pads the
bank clock branches against the clock wires' extracted capacitance; the
base variant's does not, and in R13 its leads ended at 52.4 ps by
placement alone. Hold at the SRAM inputs, which the lead serves, is met
at sign-off (+5.6 ps at FF over the block). The miss stands in
``signoff/pending`` (``sram_clock_lead_base``), and the release is not
signed off until a rebuild with the compact variant's padding, or its
equal in the base tree step, meets it.

Sign-off
--------

The run with ``--record`` (``r18_signoff.txt``) passed every check but
``rebuilt``, whose committed views were still R13's when it started::

    SIGNOFF FAIL lodgepole-base (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

The run with the release bars, at ee53b43 with the locked testbench and
this build's views committed, passed every check::

    SIGNOFF PASS lodgepole-base: 30 passed; not applicable: lock, frozen, antenna, levels

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  faults       11 of 11 items passed, 811 s
    PASS  record       22 of 22 items passed, 0 s

``lock`` is not applicable in the clone, which has no locked copy beside
it; at ee53b43 in the project, ``signoff run --only
lock,design,bench,mutants,coverage`` passed its lock check (3 of 3) with
the same bench, coverage and mutant results. The command's pass does not
sign the build off, since the project's own clock lead figure misses its
target and stands in ``signoff/pending``.

The view check (worst 0.86 ps at SS, on an output slew, and 0.32 ps at
FF) and the abstract routing check passed (``r18_view_check.txt``).
The own checks and the floorplan check passed::

    FOUR-STATE PASS
    SCAN PASS
    reserved-tracks: PASS 0 of 32760 M7 shapes on a reserved track, 0 within spacing of one (database and GDS)
    reserved-tracks: PASS 0 of 930 reserved tracks obstructed (abstract)
    slvt-share: PASS 29.05% SLVT, limit 35%
    Floorplan check: passed

Pictures: ``r18_grt_congestion.png`` (global route congestion) and
``r18_routed.png`` (the routed block after the ECO).

Not run
-------

The compact variant was not built with the fix. A trial of its flow at
8b3504a (``make cts`` and ``make orfs-do-5_1_grt VARIANT=compact
CORES=8`` in a clean clone) reached global route with no overflow (M2
39.9%, M3 44.3%), +9.9 ps of setup at SS and +14.4 ps of hold at FF, and
its release build was stopped there so that two detailed routers would
not share the machine's memory.
