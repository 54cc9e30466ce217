# Lodgepole-SA

Lodgepole-SA is one compute core of a camera NPU: a 3 x 8 array of INT8
multiply-accumulate PEs that runs weight-stationary, output-stationary,
input-stationary or split into two 3 x 4 halves, with six 256x64 operand
banks, two 256x256 result banks, a byte crossbar that feeds the array's
edges, a drain path that de-skews, accumulates and transposes, and a
descriptor queue loaded over a daisy-chained configuration ring. It is a
flat ASAP7 hard macro for a core clock of 1.125 GHz (889 ps at SS, 0.63 V,
100 C).

![Routed compact block: operand banks along the south edge, output banks along the north edge, the logic and its wires between them](runs/r15_routed.png)

The routed block of release 1.1 (variant `compact`), 152.5 x 211.7 um, in
the flow's own picture of the routing (run R15). Release 1.0.1's block,
178.4 x 248.4 um, is `runs/r11_routed.png`.

## Variants and releases

The block comes in two variants of one design: the same RTL (frozen at
ca3216d), constraints, budgets, modes, memories and bench. Each variant
has its own flow settings, build folder, committed views and sign-off
name.

| Variant | Release | Commit | Run | Die | Views |
| --- | --- | --- | --- | --- | --- |
| `base` | 1.0.1 | dbdffd2 | R13 | 178.416 x 248.400 um, 44,319 um2 | `views/` |
| `compact` | 1.1 | b0b6aa8 (stages built at cbc7153) | R15 | 152.496 x 211.680 um, 32,280 um2 | `views/compact/` |

`make signoff` builds the base variant and `make signoff VARIANT=compact`
the compact one. The compact outline follows from what the block holds:
the banks with their keep-outs and the routed cells at 58% of the free
core, at the specification's aspect of 1.4 (specification, "Compact
variant"). Its die is 72.8% of the base's, under its own goal of 33,239
um2, so sixteen compact cores give back about 193,000 um2 of the NPU.

## Targets and results

Every figure comes from the release build named in its column and its
sign-off runs unless the row says otherwise. The SRAMs have typical timing
views only, so every figure that rests on them is an estimate and is
marked so.

| Target | Specification | base, 1.0.1 (R13) | compact, 1.1 (R15) | Source |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 27 ps uncertainty, 5% OCV | +55.9 ps WNS | +22.2 ps WNS | sign-off |
| hold at every corner | met | +5.5 ps WNS (FF) | +3.5 ps WNS (FF) | sign-off |
| scan mode, 10 ns, `scan_en` timed | met | `scan_en` setup +4.57 ns, hold +36.4 ps | `scan_en` setup +4.85 ns, hold +23.8 ps | sign-off |
| slew, capacitance | Liberty and sign-off limits | met, worst slew 281 of 320 ps | met, worst slew 285 of 320 ps | sign-off |
| SRAM clock lead at FF | at least 40 ps | 52.4 ps, least of the eight banks | 42.1 ps, least of the eight banks | flow report |
| port register clock arrivals | within 5% (44 ps) of their mean | 21.7 ps at SS | 28.8 ps (FF), 27.1 ps (SS) | sign-off |
| WS pass of 256 vectors | at most 300 cycles | 289 cycles | 289 cycles | bench `ws` |
| bank read address to PE(0,0) | at most 4 cycles | 4 | 4 | bench `ws` |
| bypass across four PEs | 1 cycle | 1 | 1 | bench `split` |
| MACs a cycle | 8 a row, ROWS = 3: 24 peak | 17.09 sustained | 17.09 sustained | bench `workload` |
| die outline | at most 44,319 um2; compact at most 33,239 um2 | 44,319 um2 | 32,280 um2 | sign-off `goals` |
| cells, cell area | | 73,512, 11,054 um2 | 74,241, 11,112 um2 | sign-off |
| cells over the free core | | 35.7% | 57.9% | `make utilization` |
| hold buffers | | 2,443 | 2,677 | flow report |
| routed wire | | 441,340 um | 470,199 um | sign-off |
| SLVT share | at most 35% | 29.09% | 28.79% | `make checks` |
| static IR drop | at most 3% per rail | 2.00% VSS, 1.35% VDD (estimate) | 1.80% VSS, 1.91% VDD (estimate) | sign-off |
| reserved M7 tracks | no shape of the block, open in the abstract | none on or near one; all 930 open in the abstract | none on or near one; all 795 open in the abstract | `make checks` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off |
| line and branch coverage | 90% | 99.75%, 99.68% | 99.75%, 99.68% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| power over the workload | estimate | 118.0 mW (estimate) | 119.0 mW (estimate) | sign-off |
| timing models against flat timing | 2 ps, transitions 5 to 80 ps, loads 0 to 48 fF | within 0.80 ps (SS), 0.66 ps (FF) | within 0.77 ps (SS), 0.50 ps (FF) | `make view-check` |

## Status

Release 1.1 is the compact variant, signed off by run R15. `make signoff
VARIANT=compact` in a clean clone at cbc7153 built every stage from
synthesis to the ECO and the views, and its first sign-off run failed
only on the committed SDC view: write_sdc had put the SRAMs' repeated
derates in another order. Commit b0b6aa8 fixed that order in `make views`
and changed no stage input, and `make signoff VARIANT=compact` in the same
clone at b0b6aa8 reran no stage, wrote the views again, and passed its
sign-off run with `--record`, its release run, the own checks and the
floorplan check (record `runs/r15_release.rst`). A build of every stage
from synthesis at b0b6aa8 itself was not run. Release 1.0.1, the base variant,
stays as R13 built it: every stage input of the base variant has the
content key that R13's build recorded at dbdffd2 (`make stage-keys`), and
a sign-off run of R13's build at 81a1480 passed with the same figures
under the base variant's new sign-off name, `lodgepole-base` (record
`runs/r14_compact_floorplan.rst` and `runs/r15_release.rst`).
`signoff/pending` holds no row. The `signoff` command is needed to judge
the block, and only its SIGNOFF PASS counts as sign-off.

RTL freeze is declared at commit ca3216d: the RTL has not changed since.

Known weak points:

- The binding paths are the `drain_ready` port paths: +55.9 ps at SS in
  the base variant and +22.2 ps in the compact one, where the budget's
  reference register is clocked later, the capturing register earlier and
  the drain port's gate drives the sequencer without a buffer (R14).
- Hold inside the block is met with 5.5 ps (base) and 3.5 ps (compact) at
  FF. Flat timing at the NPU level can read a block's internal hold a few
  ps worse.
- The compact variant's output banks lead their registers by 42.1 ps at
  FF, 2.1 ps above the 40 ps that their hold needs.
- The timing models cover the functional mode. The arcs of the resets and
  the scan ports are `write_timing_model`'s, from instant edges, and were
  not read back.
- OpenROAD's global router closes the reserved M7 tracks over the abstract,
  since it widens a block's obstructions by the largest M7 spacing. The
  NPU's streams need route guides there.
- 2,443 (base) and 2,677 (compact) hold buffers remain, many where a scan
  chain moves from one clock leaf to the next (R11).
- The ECO's electrical repair judges nets by wire load models, so its slew
  fixes rest on the extraction after the new route (R11); in both releases
  it found nothing to repair.
- The base variant's north-west strip and a band east of its array stay
  sparsely filled (R09); the compact variant fills its free core to 58%,
  with part of the array in the north-west strip and 6.5% more wire.
- The operand banks' enables are not checked by the bench. The testbench's
  listed misses are in `doc/verification.rst`.
- CI builds and checks the base variant only; the compact variant's
  placement is checked by its release build.

## Building

The tools are those of the ASAP7 flow on this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the `signoff` command, which is the project's
sign-off and is needed for `make bench`, `make early`, `make ci` and
`make signoff`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: design, bench, mutant and coverage checks, the flow through global placement, the early sign-off run and the floorplan check |
| `make bench` | `signoff run signoff/lodgepole.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make final` | every stage to the routed database and its GDS |
| `make eco` | the ECO stage on the routed database (FLOW_VARIANT `eco`) |
| `make signoff` | every stage to GDS, the ECO, `make views`, a sign-off run that records the figures and one with the release bars on the ECO's results, `make checks`, the floorplan check, and the sha256 of the layout files and views |
| `make checks` | four-state run, scan shift through every chain, reserved M7 tracks in the database, the GDS and the abstract (`reserved-tracks-database`, `-gds`, `-abstract`), SLVT share |
| `make views` | hand-off views in `build/flow/views` (late and early Liberty at the slow and fast corners from flat timing, abstract LEF, GDS, netlist, SPEF and SDC), then `make view-check` and `make abstract-routing` |
| `make view-check` | `view-pins`: the abstract's pins and size against the database; `view-timing`: each corner's two models around one instance against the netlist and SPEF timed flat, at 0, 10 and 48 fF and 5, 30 and 80 ps |
| `make abstract-routing` | eight NPU streams routed across the abstract with guides, every M7 wire over it on a reserved track |
| `make stage-keys` | the content key of every stage, from its inputs: a stage reruns exactly when its key changes |
| `make utilization` | standard-cell utilization of the free core (core less banks and keep-outs) in a database, `UTILIZATION_STAGE=3_place` by default |
| `make picture` | picture of a database, `PICTURE_STAGE=5_1_grt PICTURE_CONGESTION=1` for the global-route congestion |

Every target takes `VARIANT=base` (the default, release 1.0.1's outline,
built in `build/flow`) or `VARIANT=compact` (built in `build/compact`,
with `flow/compact.mk` over the base configuration). The two variants
share no build file. Sign-off runs take the variant as
`signoff run signoff/lodgepole.toml -D variant=compact`, and name the
variants `lodgepole-base` and `lodgepole-compact`.

`build/` holds every result. Stages rerun when the content of their inputs
changes. `views/` holds the committed copies of the base variant's text
views and `views/compact/` the compact variant's, which `make views`
writes again.

## Documents

- `doc/specification.rst`: the design, its pipeline, floorplan and clocking
- `doc/interface.rst`: ports, memories, descriptor, ring and reset behaviour
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/verification.rst`: the testbench's runs, results and listed misses
- `doc/integration.rst`: hand-off views and how to read the timing models, pins, supplies, clock latency, scan and reset for the NPU level
- `runs/`: the table of runs and a record of each run that decided something
