# Lodgepole-SA

Lodgepole-SA is one compute core of a camera NPU: a 3 x 8 array of INT8
multiply-accumulate PEs that runs weight-stationary, output-stationary,
input-stationary or split into two 3 x 4 halves, with six 256x64 operand
banks, two 256x256 result banks, a byte crossbar that feeds the array's
edges, a drain path that de-skews, accumulates and transposes, and a
descriptor queue loaded over a daisy-chained configuration ring. It is a
flat ASAP7 hard macro for a core clock of 1.125 GHz (889 ps at SS, 0.63 V,
100 C).

![Routed compact block with its spare clusters: operand banks along the south edge, output banks along the north edge, the cells between them and 111 spare clusters marked in yellow](runs/r16_routed_spares.png)

The compact block of release 1.2's development build, 152.5 x 211.7 um,
routed, with its 111 spare clusters marked (run R16). Release 1.1's block
is `runs/r15_routed.png` and the base variant's 1.0.2 build, 178.4 x
248.4 um, `runs/r18_routed.png`.

## Variants and releases

The block comes in two variants of one design: the same RTL, constraints,
budgets, modes, memories and bench. Each variant has its own flow
settings, build folder, committed views and sign-off name. The RTL was
frozen at ca3216d, and one defect has been fixed since, at 8b3504a: status
byte 3 read 1 instead of 4 after an OS pass taken right after a pass of
one vector (run R18). Every release before 1.0.2 carries that defect.

| Variant | Release | Commit | Run | Die | Views |
| --- | --- | --- | --- | --- | --- |
| `base` | 1.0.1 | dbdffd2 | R13 | 178.416 x 248.400 um, 44,319 um2 | `views/` at dbdffd2 |
| `base` | 1.0.2, built, sign-off runs not finished | stages from the clock tree on built at 3885e6a | R19 (R18: first build) | 178.416 x 248.400 um, 44,319 um2 | `views/` (R18's) |
| `compact` | 1.1 | b0b6aa8 (stages built at cbc7153) | R15 | 152.496 x 211.680 um, 32,280 um2 | `views/compact/` at b0b6aa8 |
| `compact` | 1.2, not yet released | development build R16 of 191efa9's stage inputs, before the fix; not built at this commit's RTL | R16, R17 | 152.496 x 211.680 um, 32,280 um2 | `views/compact/` (R16) |

`make signoff` builds the base variant and `make signoff VARIANT=compact`
the compact one. Release 1.1 is rebuilt by checking out b0b6aa8; from
release 1.2 on, the compact variant carries spare cells. The compact outline follows from what the
block holds: the banks with their keep-outs and the routed cells at 58% of the free
core, at the specification's aspect of 1.4 (specification, "Compact
variant"). Its die is 72.8% of the base's, under its own goal of 33,239
um2, so sixteen compact cores give back about 193,000 um2 of the NPU.

## Targets and results

Every figure comes from the release build named in its column and its
sign-off runs unless the row says otherwise. The SRAMs have typical timing
views only, so every figure that rests on them is an estimate and is
marked so.

| Target | Specification | base, 1.0.2's first build (R18) | compact, 1.1 (R15) | compact, 1.2 build (R16) | Source |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 27 ps uncertainty, 5% OCV | +34.3 ps WNS | +22.2 ps WNS | +52.2 ps WNS | sign-off |
| hold at every corner | met; compact from 1.2 at least +8 ps at FF | +5.6 ps WNS (FF) | +3.5 ps WNS (FF) | +10.7 ps WNS (FF) | sign-off |
| scan mode, 10 ns, `scan_en` timed | met | `scan_en` setup +4.72 ns, hold +62.5 ps (flow report) | `scan_en` setup +4.85 ns, hold +23.8 ps | `scan_en` setup +4.84 ns, hold +20.6 ps | sign-off |
| slew, capacitance | Liberty and sign-off limits | met, worst slew 249 of 320 ps | met, worst slew 285 of 320 ps | met, worst slew 276 of 320 ps | sign-off |
| SRAM clock lead at FF | at least 40 ps | missed: 36.6 ps at output bank O1 (45.6 at O0, 50.0 or more at the input banks) | 42.1 ps, least of the eight banks | 57.4 ps, least of the eight banks | flow report |
| port register clock arrivals | within 5% (44 ps) of their mean | 37.4 ps at SS | 28.8 ps (FF), 27.1 ps (SS) | 25.7 ps (FF), 25.2 ps (SS) | sign-off |
| WS pass of 256 vectors | at most 300 cycles | 289 cycles | 289 cycles | 289 cycles | bench `ws` |
| bank read address to PE(0,0) | at most 4 cycles | 4 | 4 | 4 | bench `ws` |
| bypass across four PEs | 1 cycle | 1 | 1 | 1 | bench `split` |
| MACs a cycle | 8 a row, ROWS = 3: 24 peak | 17.09 sustained | 17.09 sustained | 17.09 sustained | bench `workload` |
| die outline | at most 44,319 um2; compact at most 33,239 um2 | 44,319 um2 | 32,280 um2 | 32,280 um2 | sign-off `goals` |
| cells, cell area | | 73,449, 11,059 um2 | 74,241, 11,112 um2 | 76,299 (1,443 of them spares and ties), 11,319 um2 | sign-off |
| cells over the free core | | 35.7% | 57.9% | 59.0% | `make utilization` |
| hold buffers | | 2,286, and 4 in the ECO | 2,677 | 3,167, and 45 in the ECO | flow report |
| routed wire | | 442,811 um | 470,199 um | 470,069 um | sign-off |
| SLVT share | at most 35% | 29.05% | 28.79% | 29.53% | `make checks` |
| spare cells, largest distance to a cell | at most 20 um for each kind | no spares | no spares | 17.5 to 19.4 um by kind | `make spare-cells` |
| static IR drop | at most 3% per rail | 1.83% VSS, 1.48% VDD (estimate) | 1.80% VSS, 1.91% VDD (estimate) | 1.39% VSS, 1.67% VDD (estimate) | sign-off |
| reserved M7 tracks | no shape of the block, open in the abstract | none on or near one; all 930 open in the abstract | none on or near one; all 795 open in the abstract | none on or near one; all 795 open in the abstract | `make checks` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | pass | sign-off |
| line and branch coverage | 90% | 99.75%, 99.68% | 99.75%, 99.68% | 99.75%, 99.68% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor cannot be caught, see `doc/verification.rst`) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| power over the workload | estimate | 118.3 mW (estimate) | 119.0 mW (estimate) | 119.2 mW, of it 0.012 mW the spares' leakage (estimate) | sign-off |
| timing models against flat timing | 2 ps, transitions 5 to 80 ps, loads 0 to 48 fF | within 0.86 ps (SS), 0.32 ps (FF) | within 0.77 ps (SS), 0.50 ps (FF) | within 0.85 ps (SS), 0.47 ps (FF) | `make view-check` |

## Status

Release 1.0.2 is the base variant with the fix of status byte 3 (commit
8b3504a). Its first build (R18) missed the output banks' clock lead at FF
(36.6 ps at O1 against 40 ps). The tree step now builds and pads the bank
clock branches against clock wires at 0.6 of M5's capacitance in both
variants (3885e6a), and `make bank-clock-lead` checks each bank's lead on
the extracted block. Run R19 rebuilt the base variant from the clock tree
stage in R18's clean clone: its ECO's extracted block leads by 51.3 ps or
more at every bank, with setup +39.0 ps at SS and hold +5.5 ps at FF (flow
report), and `signoff/pending` holds no row. Its views and sign-off runs
had not finished when this was written; the figures in the table above
are R18's (record `runs/r19_release.rst`). The compact variant's release
build with the fix (R20) reached global route with no overflow and is in
detailed routing (record `runs/r20_compact_build.rst`).

Release 1.2 of the compact variant is built but not released. It adds
111 spare cell clusters (specification, "Spare cells"), repairs hold on
the extracted block to keep at least 8 ps at FF (a goal of the compact
variant's sign-off), and pads the bank clock branches against the clock
wires as they extract, which raised the output banks' lead from 42.1 to
57.4 ps at FF. Run R16 is its development build: `make eco VARIANT=compact
CORES=8` from the floorplan on (synthesis came from an earlier build with
the same stage key), then `make signoff VARIANT=compact CORES=8`.
Its sign-off run with `--record` failed only `rebuilt`, since the
committed views were still 1.1's; with this build's views committed, its
run with the release bars gave `SIGNOFF PASS lodgepole-compact: 31
passed` (record `runs/r16_spare_cells.rst`), and the own checks, the spare
cell check and the floorplan check passed. The release build, every stage
from synthesis in a clean clone at one commit, has not been run. The metal-only ECO stage was
rehearsed on R16's database (run R17, `eco/metal/rehearsal.tcl`, at b027e85), and its
sign-off run under `lodgepole-compact-metal` passed `[frozen]` (no cell
moved, V4 to M9 unchanged) but failed `routing` on six corner-spacing
errors between the rerouted and the held nets, so the stage is not yet
proven and its figures are not recorded (record `runs/r17_metal_eco_rehearsal.rst`).

Release 1.1 is the compact variant, signed off by run R15. `make signoff
VARIANT=compact` in a clean clone at cbc7153 built every stage from
synthesis to the ECO and the views, and its first sign-off run failed
only on the committed SDC view: write_sdc had put the SRAMs' repeated
derates in another order. Commit b0b6aa8 fixed that order in `make views`
and changed no stage input, and `make signoff VARIANT=compact` in the same
clone at b0b6aa8 reran no stage, wrote the views again, and passed its
sign-off run with `--record`, its release run, the own checks and the
floorplan check (record `runs/r15_release.rst`). A build of every stage
from synthesis at b0b6aa8 itself was not run. Release 1.0.1, the base variant
before the fix, is rebuilt by checking out dbdffd2 (run R13).
`signoff/pending` holds no row. The `signoff` command is needed to judge
the block, and only its SIGNOFF PASS counts as sign-off.

RTL freeze was declared at commit ca3216d. The RTL has changed once
since, in the latency monitor at 8b3504a.

Known weak points:

- The compact variant has not been built with the read latency fix. Its
  views and R16's figures are of the RTL before 8b3504a.
- The binding paths are port paths. In the base variant's 1.0.2 build
  `fill_valid` binds at +34.3 ps at SS, with the `clk` port registers
  spread to 37.4 ps from their mean (R18). The `drain_ready` paths had
  +55.9 ps in 1.0.1 and +22.2 ps in compact 1.1, where the budget's
  reference register is clocked later, the capturing register earlier and
  the drain port's gate drives the sequencer without a buffer (R14). In
  R16 the same path keeps +71.2 ps and `fill_valid` binds at +52.2 ps.
- Hold inside the block is met with 5.6 ps (base 1.0.2) and 3.5 ps (compact 1.1)
  at FF. Flat timing at the NPU level can read a block's internal hold 4
  to 6 ps worse. Compact 1.2 keeps 10.7 ps (R16).
- The bank clock fix of compact 1.2 reaches the tree step only: global
  route still estimates clock wires at the platform's capacitance, sees
  the output banks about 20 ps earlier than they extract, and adds about
  420 hold buffers to their read registers that extraction shows to be
  surplus (R16). The factor of 0.6 on the clock wires' capacitance comes
  from this block's own extraction.
- The metal-only ECO stage does not yet give a result that passes
  sign-off: the router keeps only the spacing, not the M2 and M3 corner
  spacing rule, against the nets it holds as special wires (six errors in
  R17). It also reroutes a changed net whole on M2 to M4, so a net routed
  above M4 cannot be changed.
- The timing models cover the functional mode. The arcs of the resets and
  the scan ports are `write_timing_model`'s, from instant edges, and were
  not read back.
- OpenROAD's global router closes the reserved M7 tracks over the abstract,
  since it widens a block's obstructions by the largest M7 spacing. The
  NPU's streams need route guides there.
- 2,290 (base 1.0.2), 2,677 (compact 1.1) and 3,212 (compact 1.2) hold buffers
  remain, many where a scan chain moves from one clock leaf to the next
  (R11).
- A spare flop taken into use is not on a scan chain, and the spares'
  own pins are untestable (specification, "Spare cells").
- The ECO's electrical repair judges nets by wire load models, so its slew
  fixes rest on the extraction after the new route (R11); in both releases
  it found nothing to repair.
- The base variant's north-west strip and a band east of its array stay
  sparsely filled (R09); the compact variant fills its free core to 58%,
  with part of the array in the north-west strip and 6.5% more wire.
- The operand banks' enables are not checked by the bench. The testbench's
  listed misses are in `doc/verification.rst`.
- CI builds and checks the base variant only; the compact variant's
  placement is checked by its release build, and `make spare-cells` runs
  only in the compact variant's checks.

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
| `make checks` | four-state run, scan shift through every chain, reserved M7 tracks in the database, the GDS and the abstract (`reserved-tracks-database`, `-gds`, `-abstract`), SLVT share, bank clock lead, and for the compact variant `spare-cells` |
| `make bank-clock-lead` | each bank's clock lead over its launching registers at FF, from the final report of the extracted block, failing below 40 ps |
| `make spare-cells VARIANT=compact` | each spare kind's count, unused count and largest distance from a standard cell to an unused spare, failing beyond 20 um |
| `make views` | hand-off views in `build/flow/views` (late and early Liberty at the slow and fast corners from flat timing, abstract LEF, GDS, netlist, SPEF and SDC), then `make view-check` and `make abstract-routing` |
| `make view-check` | `view-pins`: the abstract's pins and size against the database; `view-timing`: each corner's two models around one instance against the netlist and SPEF timed flat, at 0, 10 and 48 fF and 5, 30 and 80 ps |
| `make abstract-routing` | eight NPU streams routed across the abstract with guides, every M7 wire over it on a reserved track |
| `make stage-keys` | the content key of every stage, from its inputs: a stage reruns exactly when its key changes |
| `make utilization` | standard-cell utilization of the free core (core less banks and keep-outs) in a database, `UTILIZATION_STAGE=3_place` by default |
| `make picture` | picture of a database, `PICTURE_STAGE=5_1_grt PICTURE_CONGESTION=1` for the global-route congestion, `PICTURE_SPARES=1` to mark the spare clusters |

Every target takes `VARIANT=base` (the default, release 1.0.1's outline,
built in `build/flow`) or `VARIANT=compact` (built in `build/compact`,
with `flow/compact.mk` over the base configuration). The two variants
share no build file. Sign-off runs take the variant as
`signoff run signoff/lodgepole.toml -D variant=compact`, and name the
variants `lodgepole-base` and `lodgepole-compact`.

`eco/metal/` holds a metal-only ECO stage for the compact variant and its
rehearsal patch on run R16's database. They are outside the build and CI
and run at commit b027e85, where `make metal-eco VARIANT=compact
PATCH=eco/rehearsal.tcl` and `make metal-signoff VARIANT=compact` call
them (run R17).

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
