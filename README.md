# Lodgepole-SA

Lodgepole-SA is one compute core of a camera NPU: a 3 x 8 array of INT8
multiply-accumulate PEs that runs weight-stationary, output-stationary,
input-stationary or split into two 3 x 4 halves, with six 256x64 operand
banks, two 256x256 result banks, a byte crossbar that feeds the array's
edges, a drain path that de-skews, accumulates and transposes, and a
descriptor queue loaded over a daisy-chained configuration ring. It is a
flat ASAP7 hard macro for a core clock of 1.125 GHz (889 ps at SS, 0.63 V,
100 C).

![Routed block: operand banks along the south edge, output banks along the north edge, the logic and its wires between them](runs/r11_routed.png)

The routed block of releases 1.0 and 1.0.1, 178.4 x 248.4 um, in the
flow's own picture of the routing. Runs R11, R12 and R13 made the same
layout and the same picture, byte for byte.

## Targets and results

Release 1.0.1 is commit dbdffd2. Every figure below comes from its
release build R13 (`make signoff` in a clean clone) and its sign-off runs
unless the row says otherwise. The SRAMs have typical timing views only, so every
figure that rests on them is an estimate and is marked so.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 27 ps uncertainty, 5% OCV | +55.9 ps WNS, extracted; paths to and from the SRAMs at least +391.6 ps (estimate) | sign-off |
| hold at every corner | met | +5.5 ps WNS (FF); paths to and from the SRAMs at least +30.8 ps (estimate) | sign-off |
| scan mode, 10 ns, `scan_en` timed | met | `scan_en` setup +4.57 ns, hold +36.4 ps | sign-off |
| slew, capacitance | Liberty and sign-off limits | met in both modes at every corner, worst slew 281 of 320 ps | sign-off |
| SRAM clock lead at FF | at least 40 ps | 52.4 ps, least of the eight banks | flow report |
| port register clock arrivals | within 5% (44 ps) of their mean | 21.7 ps at SS | sign-off |
| WS pass of 256 vectors | at most 300 cycles | 289 cycles | bench `ws` |
| bank read address to PE(0,0) | at most 4 cycles | 4 | bench `ws` |
| bypass across four PEs | 1 cycle | 1 | bench `split` |
| MACs a cycle | 8 a row, ROWS = 3: 24 peak | 17.09 sustained over the workload's chains | bench `workload` |
| starting utilization, aspect | 46%, about 1.4:1 | 45.8%, 1.402 (core 174.1 x 244.1 um) | R02, 33c3a59 |
| die outline | at most 44,319 um2 (178.416 x 248.400 um) | 178.416 x 248.400 um, 44,319 um2 | sign-off `goals` |
| SLVT share | at most 35% | 29.09% of 73,512 cells | `make checks` |
| static IR drop | at most 3% per rail | 2.00% VSS, 1.35% VDD (estimate: SRAM power from their Liberty and stated figures) | sign-off |
| reserved M7 tracks | no shape of the block, open in the abstract | none of 32,675 M7 shapes on or near one in the database or the GDS; all 930 open in the abstract, every M7 shape inside its obstruction | `make checks` |
| DRC, LVS | no class of error beyond a stock block's | pass: no marker outside the 19 rules that stock blocks also break, on 90 of 450 windows; GDS metal traced to every pin | sign-off |
| line and branch coverage | 90% | 99.75%, 99.68% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off |
| power over the workload | estimate | 118.0 mW (estimate: SRAMs from their Liberty and stated figures) | sign-off |
| timing models against flat timing | 2 ps, transitions 5 to 80 ps, loads 0 to 48 fF | setup, hold, late and early clock to output and output slews within 0.80 ps at SS and 0.66 ps at FF | `make view-check` |

## Status

Release 1.0.1 is signed off. `make signoff` in a clean clone at dbdffd2
(run R13) gave `SIGNOFF PASS lodgepole: 31 passed; not applicable:
frozen, antenna, levels` with the release bars, the committed views and
eleven planted faults included, after a first sign-off run that wrote
`runs/signoff.csv`. The hand-off views and their checks, the project's own
checks and the floorplan check passed, and `signoff/pending` holds no row.
The `signoff` command is needed to judge the block, and only its SIGNOFF
PASS counts as sign-off.

RTL freeze is declared at commit ca3216d: the RTL has not changed since.
The die outline fixed with it, 178.416 x 248.400 um (44,319 um2) with a
core of 174.096 x 244.080 um, is a goal of the specification's limits and
is met.

Release 1.0.1 keeps release 1.0's layout: R13 rebuilt it from synthesis
and gave the same routed netlist and DEF as a rebuild of 1.0's stage
inputs, and the same GDS and SPEF but for their dates
(`runs/r13_release.rst`, with the sha256 of each). What changed since 1.0:

- Timing models. Each corner has a late model for setup and an early one
  for hold, with every table taken from the routed block timed flat, by
  clock and data transition and by load. `make view-check` judges them at
  three loads and three transitions within 2 ps. Release 1.0's models fail
  it by up to 88 ps (early clock to output).
- Views committed. The abstract, the four models and the SDC are in
  `views/`, and sign-off's `rebuilt` check holds them to the release
  build's.
- Planted faults. Each own check that a planted change can reach is a
  `[[fault]]`, so every release run damages a copy and sees the check
  fail (eleven faults).
- Bench. The specification now says when each bank is enabled, and our
  model of the 256x256 macro fails a run when an output word is read twice
  after one write or before it is written. Mutant 9 (a wasted O0 read in
  every O1 drain read) is now caught.

Known weak points:

- The binding paths are the `drain_ready` port paths (+55.9 ps at SS).
- Hold inside the block is met with 5.5 ps at FF. Flat timing at the NPU
  level can read a block's internal hold a few ps worse.
- The timing models cover the functional mode. The arcs of the resets and
  the scan ports are `write_timing_model`'s, from instant edges, and were
  not read back.
- OpenROAD's global router closes the reserved M7 tracks over the abstract,
  since it widens a block's obstructions by the largest M7 spacing. The
  NPU's streams need route guides there.
- 2,443 hold buffers remain, 1,157 of them where a scan chain moves from
  one clock leaf to the next (R11).
- The ECO's electrical repair judges nets by wire load models, so its slew
  fixes rest on the extraction after the new route (R11).
- The north-west strip and a band east of the array stay sparsely filled,
  since the cells take about 26% of the fixed core (R09).
- The operand banks' enables are not checked by the bench. The testbench's
  listed misses are in `doc/verification.rst`.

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
