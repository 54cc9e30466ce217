# Lodgepole-SA

Lodgepole-SA is one compute core of a camera NPU: a 3 x 8 array of INT8
multiply-accumulate PEs that runs weight-stationary, output-stationary,
input-stationary or split into two 3 x 4 halves, with six 256x64 operand
banks, two 256x256 result banks, a byte crossbar that feeds the array's
edges, a drain path that de-skews, accumulates and transposes, and a
descriptor queue loaded over a daisy-chained configuration ring. It is a
flat ASAP7 hard macro for a core clock of 1.125 GHz (889 ps at SS, 0.63 V,
100 C).

![Placed block: operand banks along the south edge, output banks along the north edge, the logic between them](runs/r02_placed.png)

The placed block (run R02), 178.4 x 248.4 um.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 27 ps uncertainty, 5% OCV | +19.2 ps WNS after the clock tree and global route, estimated parasitics (+92.0 ps after placement) | R03, c1ca894 (R02) |
| hold at FF | met | +10.0 ps after global route, with 6,295 hold buffers | R03, c1ca894 |
| SRAM clock lead at FF | at least 40 ps | 56.2 ps, least of the eight banks | R03, c1ca894 |
| port register clock arrivals | within 5% (44 ps) of their mean | 25.9 ps at SS | R03, c1ca894 |
| WS pass of 256 vectors | at most 300 cycles | 289 cycles | bench `ws`, 3437e9d |
| bank read address to PE(0,0) | at most 4 cycles | 4 | bench `ws`, 3437e9d |
| bypass across four PEs | 1 cycle | 1 | bench `split`, 3437e9d |
| MACs a cycle | 8 a row, ROWS = 3: 24 peak | 17.09 sustained over the workload's chains | bench `workload`, 3437e9d |
| starting utilization, aspect | 46%, about 1.4:1 | 45.8%, 1.402 (core 174.1 x 244.1 um) | R02, 33c3a59 |
| SLVT share | at most 35% | 27.8% of cells after global route | R03, c1ca894 |
| static IR drop | at most 3% per rail | flow estimate 2.2% (VDD); sign-off not run | R02, 33c3a59 |
| reserved M7 tracks | no routed shape | blocked before global route; the check waits for the routed database | |
| line and branch coverage | 90% | 99.75%, 99.68% | signoff, 3437e9d |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff, 3437e9d |

## Status

The design is not signed off. The RTL, the reference model, the testbench
and the flow through global placement are complete at full size, and CI
holds them there: `signoff run --only lock,design,bench,mutants` passes,
`signoff run --early` on the placed database gives SIGNOFF PARTIAL with no
failure, and the floorplan check passes. The trial synthesis chose
`ROWS` = 3 (run R01). RTL is not frozen yet.

The nine scan chains, the clock trees with the SRAM clock lead and global
routing (no overflow) are in place (run R03). Open: detailed routing, GDS,
the full sign-off run and the project's own checks on the routed block, and
two weak points that the next runs must fix: the 6,000 hold buffers that
the tree's skew and the location-ordered chains call for (R03), and the
weight banks' registers, which the placer leaves away from their pins
(R02).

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
| `make signoff` | every stage to GDS, the ECO, the full sign-off run on the ECO's results and the project's own checks (`make checks`) |
| `make checks` | four-state run, scan shift through every chain, reserved M7 tracks, SLVT share |

`build/` holds every result. Stages rerun when the content of their inputs
changes.

## Documents

- `doc/specification.rst`: the design, its pipeline, floorplan and clocking
- `doc/interface.rst`: ports, memories, descriptor, ring and reset behaviour
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `runs/`: the table of runs and a record of each run that decided something
