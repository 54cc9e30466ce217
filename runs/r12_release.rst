R12 Release 1.0
===============

``make signoff CORES=12`` was run in a clean clone at commit b359b16, with
``build/`` linked to an empty folder. The flow is R11's, unchanged, and
R12 gave the same routed netlist, DEF and SPEF as R11, byte for byte
apart from the SPEF's date line. What is new is the end of the target: a
sign-off run that records the figures, a second one with the release bars,
and the hand-off views with their checks. From synthesis to the routed GDS
took 54 minutes (detailed routing 28 minutes, 0 violations at the end),
the ECO 36 minutes more, and the whole target 1 hour 59 minutes. No
stage input changed after the run started. Before R12 finished, the same
target was run at b359b16 in the clone that had built R11's inputs again
at 47850a6, after a pull: it reran no stage, since their input hashes were
unchanged, and gave the same verdicts. That run is not the release.

Sign-off
--------

The recording run and the release run both passed (``r12_signoff.txt``
holds the release run's report)::

    SIGNOFF PASS lodgepole: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lodgepole: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recording run wrote ``runs/signoff.csv`` with the same content as
R11's, and every figure of the release run lies within its record bar. The die area goal of the specification's limits
(at most 44,319 um2) is met at 44,319 um2, and ``signoff/pending`` holds no
row.

==============================  ==========================  ==========================
Figure                          R11                         R12
==============================  ==========================  ==========================
setup WNS at SS                 +55.9 ps                    +55.9 ps
hold WNS at FF                  +5.5 ps                     +5.5 ps
cells (flow count)              73,506                      73,506
cell area                       11,054 um2                  11,054 um2
wire                            441,340 um                  441,340 um
static IR drop, VSS / VDD       2.00% / 1.35%               2.00% / 1.35% (estimate)
power over the workload         118.0 mW                    118.0 mW (estimate)
==============================  ==========================  ==========================

Paths to and from the SRAMs rest on their typical-only views and are
estimates. The least slacks among them, from sign-off's tables::

    SS setup into an SRAM     391.6 ps  output_banks/g_bank[1].request_data[105] -> output_banks/g_bank[0] wd_in[105]
    SS setup from an SRAM     597.4 ps  operand_banks/g_bank[0] rd_out[7] -> operand_banks/g_bank[0].read_register[7]
    FF hold into an SRAM       30.8 ps  operand_banks/g_bank[2].request_enable -> operand_banks/g_bank[2] ce_in
    FF hold from an SRAM       95.5 ps  output_banks/g_bank[1] rd_out[235] -> output_banks/g_bank[1].read_register[235]

The abstract
------------

``write_abstract_lef -bloat_occupied_layers`` obstructs the whole of every
layer that holds a shape, so R11's abstract covered all of M7 and closed
the 930 reserved tracks to the NPU. The views now replace its M7
obstruction by a rectangle of wire width on each of the block's own tracks
(1,858, full height) and by the M7 shapes of 21 VDD via stacks that sit
7 nm off the grid (63 rectangles). Each reserved track is then open with
0.032 um to the obstruction on both sides, the minimum M7 spacing for two
wires of minimum width.

The reserved-track check now also reads an abstract with the database it
came from. It failed on R11's abstract, and on a first version of the new
one that left out the off-grid stacks::

    reserved-tracks: FAIL 930 of 930 reserved tracks obstructed, 0 of 32675 M7 shapes of .../6_final.odb outside the obstruction, in .../views/lodgepole.lef
    reserved-tracks: FAIL 0 of 930 reserved tracks obstructed, 63 of 32675 M7 shapes of .../6_final.odb outside the obstruction, in lodgepole.lef

and on R12's abstract it passed::

    reserved-tracks: PASS 0 of 930 reserved tracks obstructed, 0 of 32675 M7 shapes of .../eco/6_final.odb outside the obstruction, in .../views/lodgepole.lef

An abstract is only useful if a router takes the openings. Eight streams
were routed across one instance of it in a die 10 um taller than the block,
four of them with pins on reserved tracks and four on the block's own
tracks. OpenROAD's global router found no M7 capacity over the block and
stopped with overflow::

    M7               44608          3616            8.11%             0 /  1 / 3488
    [ERROR GRT-0116] Global routing finished with congestion.

It widens every obstruction of a block by the layer's largest spacing,
0.072 um on M7, which covers the neighbouring reserved track. With a guide
for each stream in place of global routing, the detailed router took every
stream across on a reserved track, the four from own tracks jogging on M6
outside the block, with no violation. ``make abstract-routing`` repeats
this. With the M7 obstruction taken out of the abstract it failed, as the
streams from own tracks then crossed on them::

    abstract-routing: FAIL 4 of 8 streams cross the block on a reserved track, 4 M7 wires over it off them, 0 routing violations
    abstract-routing: PASS 8 of 8 streams cross the block on a reserved track, 0 M7 wires over it off them, 0 routing violations

On R11's abstract, with M7 closed, the detailed router was stopped after
eight minutes in pin access at 21 GB, so no verdict was reached there.

The timing models
-----------------

R11's models were written from constraints that kept ``set_load 10`` on
the outputs. ``write_timing_model`` takes the arrival at each output with
that load and then adds the driver's delay for whatever load the NPU puts
on the pin, from the driver's own table, so the load counted twice. Read
back against flat timing, R11's clock to output was 10.2 to 28.7 ps late at
SS and 4.7 to 13.2 ps at FF. The views now leave the load out, as they
already left out the driving cell.

``make view-check`` reads the views back. The pins and size of the
abstract are compared with the database, and at each corner the model,
wrapped in one instance, is timed against the routed netlist with its SPEF.
Both sides use the same clocks and port constraints with no derate or
uncertainty, because the model carries neither: a model written without
the derates was identical to one written with them, and adding the 27 ps
and 8 ps of uncertainty on the flat side moved setup and hold by exactly
those amounts. The outputs are timed twice, with no load and with 10 fF,
since OpenSTA keeps a port net's reduced parasitics when its load changes
after the first timing update. R12's results (``r12_view_check.txt``
holds the worst rows)::

    View check pins: 318 LEF pins against 318 database pins, SIZE 178.416 x 248.4 um, 0 mismatches
    View check slow: 727 figures on 293 ports, worst model - flat in ps: setup +0.00 (fill_addr[0]), hold +0.00 (fill_addr[5]), late 0 fF -0.00 (drain_last), late 10 fF -11.38 (drain_data[5]), early 10 fF +89.10 (ring_out_frame) (early not judged), 0 problems: PASS
    View check fast: 727 figures on 293 ports, worst model - flat in ps: setup -0.00 (fill_addr[1]), hold -0.00 (fill_data[89]), late 0 fF -0.00 (drain_data[8]), late 10 fF -15.56 (drain_data[5]), early 10 fF +48.81 (fill_ready) (early not judged), 0 problems: PASS

Inputs and unloaded outputs agree to 0.01 ps. At 10 fF a model leaves out
the delay that the load adds across the port wire inside the block, so
each loaded output is allowed that added delay, measured in the two flat
runs, on top of the 2 ps tolerance. ``drain_data[5]``, driven from 81 um
away, reads 11.4 ps early at SS against 29.6 ps allowed. The early clock
to output is not judged, since the model has one arc an edge from late
arrivals. It is up to 48.8 ps later than the flat earliest change at FF
(``fill_ready``), and the integration notes give it as an allowance for
the NPU's hold checks.

The check failed on a wrong model, the fast Liberty at the slow corner::

    View check slow: 727 figures on 293 ports, worst model - flat in ps: setup +68.48 (fill_addr[4]), hold -85.84 (drain_ready), late 0 fF -273.03 (drain_valid), late 10 fF -285.45 (drain_valid), early 10 fF -229.48 (drain_valid) (early not judged), 586 problems: FAIL

and the pin check on an abstract with its size widened by 64 nm, ``done``
removed and ``clk`` moved by 48 nm::

    View check pins: 317 LEF pins against 318 database pins, SIZE 178.416 x 248.4 um, 3 mismatches

Own checks
----------

The own checks passed: the four-state run (311 core and 70 ring cycles
after reset), scan shift through all nine chains, 0 of 32,675 M7 shapes on
or within spacing of a reserved track in the database and the GDS, the
abstract's reserved tracks as above, and SLVT 29.09% of 73,512 cells. The
floorplan check passed.

Not checked
-----------

The abstract was not tried in a global router other than OpenROAD's, and
the streams' routing was tried with eight streams, not with the NPU's
full set. The timing models were read back at 0 and 10 fF only. The early
clock to output has no model, only the allowances that the flat runs
give.
