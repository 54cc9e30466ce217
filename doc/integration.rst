Lodgepole-SA integration notes
==============================

Lodgepole-SA is delivered as a flat hard macro of 178.416 x 248.400 um
(44,319 um2). Release 1.0 was built and signed off in run R12, whose
``make signoff`` also wrote the hand-off views below into
``build/flow/views`` and read them back. Every figure in these notes comes
from R12 unless it names another run.

Views
-----

=========================  ===============================================================================
File                       Contents
=========================  ===============================================================================
``lodgepole.gds``          layout, with empty cells in place of the SRAMs, which have no layout in the kit
``lodgepole.lef``          abstract: pins, M7 obstructed on the block's own tracks, other layers whole
``lodgepole_slow.lib``     timing model at SS (0.63 V, 100 C), functional mode
``lodgepole_fast.lib``     timing model at FF, functional mode
``lodgepole.v``            routed netlist, fill and tap cells left out
``lodgepole.spef``         extracted parasitics
``lodgepole.sdc``          the constraints that the flow closed the block with
=========================  ===============================================================================

Each Liberty file is written in a session with only its own corner loaded,
because a fast view written alongside the slow one takes the slow clock to
output and hides hold misses at the NPU level. The constraints that the
models are written from leave out the NPU's driving cell and output load.
The timing model would add the driving cell's delay to every input arc,
and each output table adds the load at the pin to an arrival that would
already carry the constraints' 10 fF. The models carry the block's clock
tree latency but neither its on-chip variation nor its clock uncertainty,
which the block's own sign-off covered. A cell derate at the NPU level
scales the models' clock-to-output arcs but not their setup and hold
checks. The SRAMs have typical timing views only, so every path through
them is an estimate.

Timing models read back
-----------------------

``make view-check`` places one instance of the abstract and each model in
an OpenROAD session at the model's corner and compares its port timing
with the routed netlist and SPEF timed flat at the same corner. Both sides
see clocks of 889 ps and 4 ns, propagated, inputs that switch instantly and
outputs with no load, then with 10 fF, and no derate or uncertainty. The
check also holds the abstract's pins to the database by name, layer, edge
and rectangle, and its size to the die. The figures below are for R12
(model minus flat, ps).

=================================  ================================  ================================
Figure                             SS                                FF
=================================  ================================  ================================
input setup and hold, 152 inputs   within 0.01                       within 0.01
clock to output, no load           within 0.01                       within 0.01
clock to output, 10 fF             -11.4 (``drain_data[5]``)         -15.6 (``drain_data[5]``)
early clock to output, 10 fF       +89.1 (``ring_out_frame``)        +48.8 (``fill_ready``)
=================================  ================================  ================================

Input checks and unloaded outputs must agree within 2 ps, which covers the
interpolation of the load tables. A model's output table adds the driver's
delay for the load to the unloaded arrival, so it leaves out the delay
that the load adds across the port wire inside the block. A loaded output
may therefore read early by up to that added wire delay, which the flat
runs measure port by port. The worst is ``drain_data[5]``, whose driver
sits 81 um from its pin, at 11.4 ps of an allowed 29.6 ps at SS and
15.6 ps at FF. The NPU should allow 16 ps more on the drain port's
outputs, or time the block flat.

Each model has one clock-to-output arc per edge, taken from late arrivals,
so its early figure is its late one. The real earliest change comes sooner,
by up to 48.8 ps at FF on ``fill_ready``, 45.4 ps on ``ring_out_frame``,
37.8 ps on ``done`` and 26.2 ps on ``drain_valid``, and by up to 10.4 ps
on ``drain_data``. The four flags are their register ANDed with the
domain's synchronized reset, and their two paths to the pin differ most.
The check reports these figures without judging them. Hold at the NPU's
registers behind these outputs must be checked with these allowances or
with the block timed flat.

Pins and layers
---------------

The fill port's 142 pins are on the south edge, in the channel between the
middle pair of input banks, the drain port's 131 on the north edge, and the clocks, resets, ring, start, done and scan pins (43) on
the west edge. Signals are routed on M2 to M7. The supply pins are 48 VDD
and 48 VSS straps on M9, and the top level must connect to all of them,
since the IR drop (2.00%, an estimate because the SRAMs' power comes from
their typical views) was computed with every strap fed.

Reserved M7 tracks
------------------

Every third M7 track over the block, at x = 0.016 + 0.192k um from its
origin (930 tracks), is left free for the NPU's streams over the full
height, and no shape of the block lies on one or within the M7 spacing of
one. The abstract obstructs M7 only on the block's own tracks, with a
rectangle of wire width on each, and on the M7 shapes of 21 supply via
stacks that sit 7 nm off the grid, so a stream on a reserved track keeps
the minimum spacing (0.032 um) on both sides. Every other layer is
obstructed over the whole block, so the streams must stay on M7 there and
change layer outside the block.

OpenROAD's global router widens a block's obstructions by the layer's
largest spacing (0.072 um on M7), which closes the reserved tracks to it.
The NPU should therefore give the streams route guides along the reserved
tracks, or route them in advance as fixed wires, rather than leave them
to global routing. With guides, OpenROAD's detailed router took eight
streams across the abstract, four of them starting on the block's own
tracks, with every M7 wire over the block on a reserved track and no
violation (``make abstract-routing``).

Clocks
------

The clock tree latency that the timing models carry for a rising edge is
listed below (ps). The earliest sinks are the SRAM clock pins, which lead
their registers on purpose (DR8).

============  ============================  ============================
Clock         SS, earliest / latest sink    FF, earliest / latest sink
============  ============================  ============================
``clk``       223 / 383                     139 / 236
``ring_clk``  214 / 240                     130 / 149
============  ============================  ============================

The registers behind the ports are within 21.7 ps of their mean arrival
at SS (361 ps for ``clk``, 277 ps for ``ring_clk``). The port budgets below
are the time each signal may take outside the block, counted from that
mean, with no minimum delay. ``scan_en`` is held low in the functional mode.

==================================================  ============  ===============  =========
Ports                                               Clock         Functional mode  Scan mode
==================================================  ============  ===============  =========
``fill_valid``, ``fill_pair``, ``fill_half``,       ``clk``       445 ps           4 ns
``fill_addr``, ``fill_data``, ``fill_ready``
``drain_valid``, ``drain_last``, ``drain_data``,    ``clk``       355 ps           4 ns
``drain_ready``
``start``, ``done``                                 ``clk``       400 ps           4 ns
``ring_in_*``, ``ring_out_*``                       ``ring_clk``  1.6 ns           4 ns
``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_en``  ``clk``       355.6 ps         4 ns
``scan_in[8]``, ``scan_out[8]``                     ``ring_clk``  1.6 ns           4 ns
==================================================  ============  ===============  =========

Test and reset
--------------

``scan_en`` must be held low in functional operation. In the scan mode
both clocks run at 10 ns, and every port, ``scan_en`` among them, has 40%
of the period outside the block: an input may change from the mean clock
arrival at the block's registers (the latencies above) up to 4 ns after
it, and an output settles at most 6 ns after it. ``scan_en`` is
timed against ``clk``, whose registers are clocked after those of
``ring_clk``, so the same window serves both chains and covers the change
from shift to capture and back. A capture cycle must pulse only one of the
two clocks, or the patterns must mask the registers that the other domain
feeds, because the paths between the domains keep only their functional
bounds and are not timed for hold. Nine chains run from ``scan_in[k]`` to
``scan_out[k]``: eight of 1,317 or 1,318 flops on ``clk`` and one of 3,051
flops on ``ring_clk``.
Every stage inverts, since the scan flop has only an inverted output, so a
pattern shifted through ``n`` flops arrives with every other bit flipped.
The order of the flops on each chain is that of the routed netlist.

Each reset pin must stay asserted for at least eight ``ring_clk`` cycles
(32 ns) with both clocks running, so that each domain's copy of the other's
reset is seen before either queue pointer moves again (interface
document, "Resets"). A pulse shorter than about 14 ns handed the core a
stale descriptor in a unit testbench. The release may come at any time
relative to the clocks, because each domain's synchronizer releases the
logic two or three cycles of its own clock later.

Hold inside the block was met with 5.5 ps at FF. Flat timing at the NPU
level can read hold inside a block a few ps worse than the block alone, so
the NPU's flat run should check the block's internal hold paths as well.
