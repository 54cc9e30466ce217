Lodgepole-SA specification
==========================

Lodgepole-SA is one compute core of the camera NPU: a ``ROWS`` x 8 array of
INT8 multiply-accumulate PEs (``ROWS`` = 3 in this build, chosen by the sizing rule) with its own
operand and result memories, built as a flat ASAP7 hard macro that closes at
889 ps at the slow corner. The NPU instantiates 16 of these cores. Data
enters on the south edge, flows north through six operand banks, the feed
network, the array and the drain path, and leaves from two output banks on
the north edge. Descriptors arrive on a slow daisy-chained ring from the
west. What is seen at the ports is in the interface document, which this
specification does not repeat.

Units
-----

==========================  =========================================================================
Module                      Function
==========================  =========================================================================
``lodgepole``               top level, reset synchronizers, port flag gating
``lp_operand_banks``        six 256x64 banks, fill-or-read arbitration, request and read registers
``lp_output_banks``         two 256x256 banks, request mux, request and read registers
``lp_feed``                 select pipeline, 48-lane byte crossbar, edge and skew registers
``lp_array``, ``lp_pe``     the PE array, bypass links and column clock gates
``lp_drain``                de-skew, partial-sum add, transposer, output writes, pass records
``lp_transposer``           8 x 8 transposer of 32-bit words, streaming
``lp_sequencer``            descriptor runs, pass timeline, start grants, bank states, ``done``
``lp_address_generator``    one a bank, nested counts and strides
``lp_latency_monitor``      the read and bypass latency stamps
``lp_descriptor_queue``     four descriptors, written on ``ring_clk``, read on ``clk``
``lp_ring``                 frame parser, hop byte, status bytes, error bits
``lp_fill_port``            fill input register and four-beat buffer
``lp_drain_port``           drain reads, beat buffer and output register
``lp_sram_256x64``          wrapper of ``fakeram_256x64``
``lp_sram_256x256``         wrapper of ``fakeram7_256x256``
``lp_clock_gate``           wrapper of the ICG cell
``lp_synchronizer``         two-flop synchronizer
``lp_reset_synchronizer``   asynchronous assertion, two-flop release
==========================  =========================================================================

SRAMs, clock gates and synchronizers are only instantiated through their
wrappers.

The PE
------

Each PE holds four registers and a few flag bits that travel with them:

============  ======  ==========================================================================
Register      Bits    Content
============  ======  ==========================================================================
operand       8 + 3   horizontal operand, with valid, first and last
column        32 + 5  vertical register: partial sum, streamed weight, preload byte or result,
                      with its kind (none, partial sum, load, stream, result), a row tag and
                      the drain token
stationary    32      preloaded byte (WS, IS, split) or the 32-bit accumulator (OS)
product       16 + 3  registered signed 8 x 8 product, with its flags
============  ======  ==========================================================================

The MAC has two stages: the multiply into ``product``, then a 32-bit
wrapping add into ``column`` (WS, IS, split) or ``stationary`` (OS). The PE
needs no mode signal. An operand that meets a streamed weight in its own
``column`` register is an OS step, and any other valid operand is
multiplied by the stationary byte and added to the partial sum from the row
above. Every row adds the same stage, so the skew between rows stays one
cycle.

A preload byte carries the row it is meant for, and the PE of that row takes
it from the ``column`` register above it (or from the north edge in row 0)
into ``stationary``. In OS the drain token follows the last weight down each
column. A PE that sees it strips it, passes on what comes from above for one
more cycle, then puts its accumulator into ``column`` with the token. The
token so moves down one row every two cycles, and the
south edge sees the rows' results in consecutive cycles, row 0 first.

Each PE also has a bypass lane: an 8-bit operand with its flags that passes
through a mux and no register. In split mode the east half's operand leaves
its edge register, crosses the bypass muxes of columns 0 to 3, and is taken
into column 4's ``operand`` register in the same cycle.

Pipeline
--------

Read path
~~~~~~~~~

The read path has exactly four register stages from the address to the
corner PE, row 0 and column 0:

=====  ==============================================================================
Edge   Register that captures
=====  ==============================================================================
t      bank request register, from the address generator
t + 1  the SRAM's own input latch
t + 2  bank read register, 64 bits, with the crossbar selects
t + 3  edge register, after the full byte crossbar
t + 4  ``operand`` (west) or ``column`` (north) register of PE(0,0)
=====  ==============================================================================

Skew registers between the edge registers and the array delay west row r by
r cycles, east row r by r cycles and north column k by k cycles. So the
operand of stream step t is in PE(r,k) in cycle t + 4 + r + k, and a north
byte reaches PE(r,k)'s ``column`` register in the same cycle.

Each edge position has a 48:1 byte mux whose 6-bit select (bank and lane,
or zero) is computed by the sequencer with the address, in the cycle before
edge t, and registered at edges t, t + 1 and t + 2. The crossbar thus has
the whole of cycle t + 2 to itself.

Pass timeline (WS, IS, split)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass that starts issuing at edge ``Tw``:

=======================  ======================================================
Edge                     Event
=======================  ======================================================
Tw + c                   preload step c (0 to ``ROWS`` - 1) in the request
                         registers
T0 = Tw + ROWS           stream step 0 (WS, IS)
T0 = Tw + ROWS + 3       stream step 0 (split)
T0 + v                   stream step v (to N - 1)
T0 + N + 1               the next pass's ``Tw``, at the earliest
=======================  ======================================================

The preload byte for row c reaches PE(c,k) at edge Tw + 2c + 4 + k, which
is never later than the first operand, and never earlier than the last
operand of the pass before. The gap of one idle step between passes keeps
the new preload bytes clear of the old partial sums in the ``column``
registers. A WS pass so takes N + ``ROWS`` + 1 cycles, 260 at N = 256.

Split mode waits three more steps before it streams. Its east operands reach
column 4 + j in the same cycle as the west operands reach column j, but the
preload bytes of columns 4 to 7 pass four more skew registers than those of
columns 0 to 3. Without the wait, rows 1 and 2 of the east half would
multiply by the old stationary bytes, and the new preload bytes would meet
the east half's partial sums. A split pass takes N + ``ROWS`` + 4 cycles.

The partial sum of step v leaves row ``ROWS`` - 1 of column k in cycle
T0 + v + 5 + ``ROWS`` + k. The de-skew delays column k by 7 - k cycles, or
by 3 - (k mod 4) in split mode, whose east half enters the array four
columns late but in the same cycle as the west half.

Pass timeline (OS)
~~~~~~~~~~~~~~~~~~

OS streams both edges for N steps from T0, then sends the drain token on
the north edge at step N + 1, one idle step later, so that the last
accumulation has landed. Row r of column k puts its accumulator on the
column at edge T0 + N + 6 + k + 2r, and the south edge sees row r in cycle
T0 + N + ``ROWS`` + 5 + k + r. The next OS pass starts at T0 + N + ``ROWS``
+ 2, when its first weight can follow the last result down each column,
and never earlier than T0 + ``ROWS`` + 4. With N = 1 the next pass's first
partial-sum read would otherwise meet the last write of this pass on one
bank in the same cycle.

Drain path
~~~~~~~~~~

========  ==========================================================================
Stage     Action
========  ==========================================================================
D         de-skewed word of eight lanes
D + 1     sum register: word plus the partial sum, which was read two cycles ahead
D + 2     transposer input, or straight to the write stage
          transposer output (word j of block b eight cycles after row 0 of block b)
W         output bank request register, then the SRAM write at the next edge
========  ==========================================================================

The partial-sum read is issued from the first column's arrival, which leads
the de-skewed word by at least three cycles. A pass's writes go to one bank
and its partial-sum reads to the other, so no single-port bank sees a read
and a write in one cycle. The next pass reads the bank that the pass before
wrote, and its first read comes after that pass's last write. Only the last
pass of a chain transposes, so the transposer's extra latency never stands
between two passes that accumulate.

``lp_drain`` keeps a record for each pass that has started (mode, whether
it adds partial sums or transposes, ``out_base``, its write bank and whether
it ends its descriptor). The sequencer starts no pass while four records
are held, or while the record of a transposing pass is held, because the
one transposer cannot pad a short last block while the next transposing
pass fills it.

Bank enables
~~~~~~~~~~~~

A bank is enabled only to write a word, or to read a word that its reader
uses. A read that nothing uses changes no port, but it costs a full macro
access, which the power figure counts.

An output bank has two readers: the partial-sum read of the drain path and
the drain port. Every word that a pass writes is read exactly once before it
is written again. If the pass is not the last of its chain, the next pass
reads the word to add it. Otherwise the drain port reads it, once for each
word from ``out_base`` to ``out_base + W' - 1`` (W' as the interface
document defines it), including the zero words that pad a short transposed
block. No output word is read before it has been written. A core reset can
leave words that were written and never read, and after it only words
written since the reset are read.

An operand bank is read once in each stream step of a pass whose generator
for that bank has the stream role, and once in each preload step (WS, IS and
split) if the generator has the preload role, at the generator's address. An
idle generator's bank is not read. Each operand bank is written once for
each accepted fill beat whose ``fill_half`` bit selects it, unless
``fill_pair`` is the reserved value 3. Passes read an operand word as often
as the loop nest names it, so the read-once rule of the output banks does
not apply here.

A 256-vector WS pass
~~~~~~~~~~~~~~~~~~~~

Counted from the edge at which ``start`` is sampled high, at ``ROWS`` = 3:

=============================================  ======  ========
Stage                                          Cycles  At cycle
=============================================  ======  ========
grant, descriptor taken, first request         4       4
preload issue, three rows                      3       7
stream issue, 256 vectors                      255     262
read path to PE(0,0)                           4       266
skew of row 2, and row 2 to column 7           9       275
two-stage MAC                                  2       277
de-skew and sum register                       1       278
last transposed block, eight words             8       286
request register and SRAM write                2       288
``done``                                       1       289
=============================================  ======  ========

The bench measures 289 cycles against the bound of 300 (``ws_pass_cycles``
in the ``ws`` run). No register stage may be added to the read, feed, array
or drain path without a new budget.

Control
-------

Descriptors and passes
~~~~~~~~~~~~~~~~~~~~~~

A descriptor describes a whole layer as a chain of passes. The sequencer
copies the descriptor out of the queue when it takes it, so a ring reset
can empty the queue while the descriptor runs. It walks the pass indices fx,
fy and g, and for each pass the vector indices x and y, and steps every
generator whose role is active in the current phase. Between passes it
swaps the output banks and sets the accumulate flag by itself, so one
descriptor keeps a core busy for many microseconds.

Address generator
~~~~~~~~~~~~~~~~~

Each generator keeps a running byte address for each level of the loop nest
and adds one stride a step, so no multiply is needed: at the end of a level
it returns to the running address of the level above and steps that one.
A stream step advances x, and y at the end of a row; a preload step adds
s0. The five strides cover a 3 x 3 convolution with several channel
groups, for example pixels two to a word (x stride 4 bytes), a row of 18
pixels (y stride 72), a kernel step of one pixel (fx stride 4) and a kernel
row (fy stride 72), with the channel group as a lane offset (g stride 4
within a word) or as another word range.

Bank states
~~~~~~~~~~~

Each output bank is free, being written by the array, waiting to drain, or
draining. A pass may start only when its write bank is free or already
written by the same descriptor. The drain port takes the waiting banks in
order. The first pass after a core reset writes O0.

Start grants and the queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

``start`` adds a grant, up to 15. The sequencer takes a descriptor when a
grant is held and the queue shows one, and takes the grant with it. The
queue has four entries written on ``ring_clk`` and read on ``clk``. Its
pointers are three-bit Gray counts passed through ``lp_synchronizer``. An
entry is written directly while its frame arrives, and the write pointer
moves only when the frame has ended well. Each entry has its own clock
gate, so an entry is clocked only while its frame arrives.

Ring
~~~~

``lp_ring`` takes the input byte and strobe into one register, which drives
the output. The first byte after the strobe rises is the hop byte. The
command byte and the byte count decide, byte by byte, whether to write the
queue entry or to overwrite the byte with status. The status bytes that come
from the core domain (busy, the start overflow bit and the latency stamps)
are read through synchronizers, or, for the stamps, only while the
synchronized busy bit is low. The stamps are measured during a pass but
published only at ``done``, while busy is still high, so a status frame
never sees one change.

Clocks and resets
-----------------

``clk`` is 889 ps, with 27 ps of setup and 8 ps of hold uncertainty and 5%
OCV. ``ring_clk`` is 4 ns and asynchronous to ``clk``. In the scan mode both
clocks run at 10 ns and ``scan_en`` is left free, so shift paths, capture
paths and ``scan_en`` itself (4 ns outside the block, 40% of the period)
are all timed. The functional mode holds ``scan_en`` low. The flow closes
both at once: it uses the functional clocks with ``scan_en`` free, and
bounds the setup of ``scan_en`` by the 10 ns test period, since against
889 ps its 13,600 scan enable pins would swamp placement and repair.

Each reset is asserted asynchronously and released by
``lp_reset_synchronizer`` after two edges of its own clock. All other
registers reset synchronously or not at all, since no ASAP7 scan flop has an
asynchronous reset. Data registers have no reset. Valid, kind and token
bits, counters, pointers and state do.

Each domain also needs to know of the other's reset. The copy that its
running logic uses goes through a plain ``lp_synchronizer`` on both edges,
so that it never changes between that domain's edges. Both queue pointers
are held at zero while either reset, or its copy, is asserted. The
synchronized pointer that the other domain reads passes one more register
than the reset copy, so that the copy is always seen first, in the same
cycle at the latest. While the copy is asserted the ring drops descriptor
frames and sets ``frame_dropped``, and the sequencer takes no new
descriptor.

``fill_ready``, ``drain_valid``, ``done`` and ``ring_out_frame`` are their
register ANDed with the inverse of the domain's reset synchronizer output,
so they fall as soon as the reset pin falls.

Clock gates (``lp_clock_gate`` on ``ICGx1_ASAP7_75t_R``) stop each PE
column, the transposer, the read register group of each of the eight banks,
each fill buffer entry, the drain port's holding registers and each queue
entry when idle. Each gate's enable is ORed with its domain's
synchronized reset, so gated registers take their synchronous reset. The
queue entries are the exception. They hold only data, and each entry is a
shift register, so opening its gate during a ring reset would shift a
descriptor that the core may be copying in that cycle. Their gates ignore
the reset. The test enable of every gate is ``scan_en``.

Scan
----

Flip-flops are swapped to ``SDFHx*`` after synthesis and stitched by
location after global placement into nine chains: eight on ``clk`` and one
on ``ring_clk``. Once the clock tree is built, each chain is reordered to
visit its flops leaf by leaf of the tree, because a shift path between two
leaves usually needs a hold buffer at FF and one within a leaf almost never
does. From one leaf the chain moves to the nearest leaf left, where a leaf
that the clock reaches later counts as 25 um further away, since a move to
a later leaf loses hold by the difference in arrival.
No chain ends on a synchronizer's first stage, and the reset synchronizers
are left off the chains. ``SDFHx1`` has only the QN output, so a chain
inverts at every stage, and the shift check accounts for that.

Floorplan
---------

The core is portrait, with its height 1.4 times its width, so the data flow
runs along the long axis. The outline is sized from the measured synthesis
area at 46% utilization, counting cells and macros over the core. At
``ROWS`` = 3 synthesis gives 9,672 um2 of cells and the eight SRAMs take
9,799 um2, so 42,329 um2 of core are needed. That gives a width of
sqrt(42,329 / 1.4) = 173.9 um, rounded up to 174.096 um (a multiple of the
0.432 um placement step), and a height of 244.080 um (a multiple of 2.16 um,
eight rows, which keeps the SRAM pins on M4 tracks). The core is 42,493 um2
at 45.8%, and the die adds a 2.16 um margin on each side (run R02).

=================  ==========================================================================
Region             Contents
=================  ==========================================================================
south edge         the six 256x64 banks in three mirrored pairs, pins facing a channel in
                   each pair, flush with the south edge; the fill port pins in the channel of
                   the middle pair (A2/A3)
above the banks    the fill buffer, the bank registers and the crossbar
middle             the array; the sequencer and the queue at its west side, beside the feed
above the array    de-skew and adders
north edge         the two 256x256 banks mirrored with their pins facing a central channel
                   that holds the transposer, the output registers and the drain port; drain
                   port pins above that channel
north-west         the west-edge pins for ``ring_*``, ``start``, ``done``, the clocks, the
                   resets and ``scan_*``, and the ring below them
=================  ==========================================================================

The fill buffer writes one bank of each pair, so its pins and registers
sit in the middle pair's channel, about one pair's width from each of the
three channels. In the first floorplan all 142 fill pins lay in the A0/A1
channel, 118 um from the weight banks' pins.

Placement is timing driven and has no regions. The plan first put the
sequencer, queue and ring in the strip west of the output banks and each
bank's registers at its pins (run R09). OpenROAD's placement regions
could not hold the control units there, since global placement stops on
them in this version (GPL-0304). The sequencer drives the input banks'
address generators and the feed's selects, and the queue is read by the
sequencer, so the placer keeps both at the west of the middle, and moving
the west pins down beside them lost 9 ps. Holding the bank registers at
their pins during global placement cost 9 ps of setup and 363 hold
buffers at global route, since the wire then lies between the read
registers and the crossbar, and moving the output banks into the corners
to widen the central channel cost 12 ps and 6% more wire. From each
bank to its read register at least 609 ps of setup slack remain at SS
(R09, global route), so a read register up to 75 um from its pins costs no
margin that binds. The outline is fixed by the 46%
starting utilization, while the cells take about 26% of the core, so at
the placer's density of 60% about 40% of the free rows stay empty, mainly
in the north-west strip and east of the array. A density of 50% spread
them but lost 14 ps at placement.

Macros keep orientation N, FN, S or FS, since their pins and supply stripes
are on M4. Signals route on M1 to M7, with the router starting at M2. Every
third M7 track over the block is reserved for the NPU: counting the block's
M7 tracks from x = 0.016 um at a 0.064 um pitch, track i is reserved when
i mod 3 = 0. In the block's database, each reserved track carries an M7
routing blockage of wire width over the die's full height, which the flow
places before routing. In the LEF abstract, M7 is obstructed only over the
block's own tracks, by a rectangle of wire width on each over the full
height, and by the M7 shapes of 21 VDD via stacks at x = 21.065 um, which
sit 7 nm off the grid between two own tracks. Each reserved track
is therefore open with the minimum M7 spacing (0.032 um) to the
obstruction on either side. Every other layer of the abstract is
obstructed whole.

The grid has M1 and M2 rails and vertical M9 straps, 1.6 um wide, VDD and
VSS alternating every 5.376 um, each centred on an M7 track whose number
is 3k + 1. The rails reach M9 through single-column via stacks, so every
M7 landing sits on an unreserved track. The block's supply pins are its M9
straps.

Each SRAM has its own M5 and M6 straps over it, joined to its M4 stripes
and to M8 straps above them, and from there to M9 through stacks of five
cuts a level. A single stack from one M4 stripe dropped 42 mV (6%) in the
flow's estimate, because it took a whole bank's current through one node.
M8 straps run only over the banks: over the cell rows an M8 strap would cut
the rails of the other net beneath it off from every stack.

Compact variant
~~~~~~~~~~~~~~~

The ``compact`` variant (``make VARIANT=compact``) is the same block, with
the same RTL, constraints and budgets, in an outline of about three
quarters of the base's. The base outline comes from the 46% starting
utilization, and its cells took 35.7% of the free core (the core less the
banks and their keep-outs, measured by ``make utilization`` on release
1.0.1's routed database). The compact outline follows from what the block
holds instead (``flow/scripts/compact/floorplan.tcl``):

=====================================  ==================================================
Quantity                               Value
=====================================  ==================================================
banks                                  9,799 um2; with their 2 um halos, flush with
                                       the south or north edge, 11,529 um2 of keep-out
routed cells                           synthesis (9,672 um2) times the growth that
                                       release 1.0.1 measured to its routed netlist
                                       (11,054 um2, a factor of 1.143): 11,055 um2
free core                              the routed cells at 58% utilization: 19,060 um2
core                                   30,589 um2 at the aspect of 1.4: 147.8 um wide,
                                       rounded to 148.176 x 207.360 um (0.432 and
                                       2.16 um steps)
die                                    152.496 x 211.680 um = 32,280 um2, 72.8% of the
                                       base die, under the variant's goal of 33,239 um2
=====================================  ==================================================

58% is the least utilization of the free core at which the die meets
33,239 um2 with about 3% to spare; 56% would give 32,887 um2 and 55%
33,406 um2. The crossbar's wires are not given area of their own: at 58%
the global router used at most 45% of a layer's resource (M3), with no
overflow, and the band above the input banks where the crossbar fans out
to the channels is the most crowded (run R14). The south edge then sets
the channels. Six 256x64 banks take 100.32 um, and two
halos separate the pairs. The fill pins need one M5 track in two, 142
pins at 0.096 um, so the middle pair's channel is 13.632 um of rows plus
its halos, rounded to 17.712 um. The outer two channels share the rest,
10.800 um each with 6.800 um of rows. A channel must turn two banks' 139
signal pins each from M4 onto the vertical layers, 278 wires on M3 and M5
at 0.036 and 0.048 um pitch, which takes 5.7 um, so the outline script
stops below 6 um of rows.

The arrangement is the base's, for the base's reasons: the fill data
enters the middle channel and the feed crossbar lies directly above the
input banks, the array fills the middle, and the drain and transposer
lie in the central channel between the output banks, below the drain
pins. The strip west of the output banks is 40.6 um wide, as is the
central channel. At this utilization the placer fills the north-west
strip with part of the array, the sequencer and queue lie at the west
edge below it (x 5 to 50 um, y 50 to 140 um), and the band east of the
array is filled too (run R14's placement picture). Pins keep their edges and order: fill in the middle channel,
drain above the central channel, ring, control, clocks, resets and scan
on the west edge beside the strip.

The power grid is the base's pattern. In this outline the M9 straps meet
the input channels' rows at other places, and pdngen put stacks where a
strap only partly covers a channel's rows and added straps of its own in
channels without one. Such stacks landed on reserved M7 tracks (249 M7
shapes at x = 125.236 um in the first floorplan). The compact grid
therefore gives pdngen M7 tracks only on the unreserved tracks 3k + 1
while it runs, so that every connection through M7 snaps to them, and
puts the routing tracks back afterwards (``compact/pdn.tcl`` and
``pdn_post.tcl``).

Measured standard-cell utilization of the free core (19,197 um2), by
``make utilization``: 54.1% after placement and 57.9% after global
routing (run R14).

Spare cells
~~~~~~~~~~~

From release 1.2 the compact variant carries spare cells, so that a fix
found after the base layers are made is a change of metal and vias only.
The flow adds them (``flow/scripts/compact/spares.tcl``) once global
placement has spread the cells, as fixed clusters of one row each:

==================  =====  ==============================  =========================================
Cell                Count  Master                          Use
==================  =====  ==============================  =========================================
inverter            2      ``INVx2`` SLVT                  inversion, polarity fixes, delay pairs
buffer              2      ``BUFx2`` SLVT                  rebuffering a long net, hold delay
NAND2, NOR2         1 + 1  ``NAND2x1``, ``NOR2x1`` SLVT    gating and decode fixes
AOI21, OAI21        1 + 1  ``AOI21x1``, ``OAI21x1`` SLVT   and-or and or-and fixes, enables
AOI22               1      ``AOI22x1`` SLVT                a two-input mux with an inverter (the
                                                           library has no mux cell)
XNOR2               1      ``XNOR2x1`` SLVT                compare and parity fixes
flip-flop           1      ``DFFASRHQNx1`` LVT             a retimed or added state bit
tie low, tie high   1 + 1  ``TIELOx1``, ``TIEHIx1`` LVT    the cluster's own ties
==================  =====  ==============================  =========================================

The gates are SLVT because a late fix in this block most likely repairs
setup at SS, where the port paths bind, and they count in the SLVT share.
A hold fix takes a spare buffer or an inverter pair: in run R17 a spare
``BUFx2`` 9.7 um from its register raised that register's hold at FF by
23.0 ps and took 46.5 ps of its setup at SS. The flip-flop is the reset
synchronizers' kind,
which has no scan twin: the scan swap, the chains and the floorplan
check's scan rule already leave ``DFFASRHQN`` out, while a spare scan
flop with its clock tied would stop the stitching and one left off the
chains would fail the scan checks. A flop taken into use is therefore
not scannable, and a fix that needs a scanned register must use one of
the block's own.

Every input is tied, a gate's low and the flop's ``CLK`` and ``D`` low,
its ``RESETN`` and ``SETN`` high, through the cluster's own tie cells, and
every output is left open. Instances are named ``spare_cNNN_KIND`` and
their tie nets ``spare_cNNN_low`` and ``spare_cNNN_high``. The spare gates,
ties and tie nets are ``dont_touch``, so that no repair step resizes,
buffers or removes them. The flop is not, because the clock tree builder
stops on a ``dont_touch`` flop (ODB-0370). It has no clock and no timing
path, so no repair step reaches it, and all spares are placed fixed, so
that no legalization moves them. ``make spare-cells`` checks on the final
database that every spare has its planned master, is fixed, and that the
gates are still ``dont_touch``.

A fix reaches a spare over at most twice the distance from the cells it
changes to the spare. We allow at most 20 um from any standard cell to the
nearest unused spare of each kind (Manhattan, between cell centres), so a
fix adds at most 40 um of wire, about 6 fF and 1.5 kOhm on M3 by the
platform's wire figures. That is the load of about six gate inputs and a
few ps at SS, well inside one gate's delay. The free core is cut into
rectangles between the banks' keep-outs, and each rectangle gets a grid of
clusters at a pitch of about 14 um. A 14 um grid leaves every point within
14 um of a cluster centre in the open, and the cells near the keep-outs
and pin bands reach somewhat further. Clusters stay out of a 10 um band
along the fill pins and along the drain pins, where the port wires enter
and the port registers sit, and move to the band's edge instead. A pitch
of 16 um left cells by the drain pins 21.5 um from a spare flop on release
1.1's placement, and 14 um left 19.3 um.

The grid gives 111 clusters, 1,221 spares and 222 tie cells, about 1.9%
of the block's instances. They take 162 um2, 0.8% of the free core. Each
outer input channel, 6.8 um of rows and 44 um deep, holds three clusters
of 5.4 um, 1.5% of its rows. The spares' pins give about 8,200 stuck-at
faults that no pattern can test, since their outputs are unobserved and
their inputs tied. An ATPG tool classes them as unused or tied faults, so
test coverage, which leaves those out, does not change, and fault
coverage, which counts them, falls by about 1.5 points.

Budgets
-------

============================  =======================================================================
Quantity                      Derivation
============================  =======================================================================
setup, SS 0.63 V 100 C        889 ps less 27 ps uncertainty, 5% derate (about 40 ps), clock-to-output
                              and setup (about 70 ps) and skew (about 20 ps) leave about 730 ps of
                              logic a stage
hold, FF                      8 ps uncertainty. The SRAM inputs need 50 ps of hold, met by clocking
                              the SRAMs at least 40 ps early at FF (about 70 ps at SS) rather than by
                              buffers on 984 SRAM input pins. The SRAM input paths keep about 670 ps
                              at SS
port registers                clock arrivals within 5% of the period (44 ps) of their mean
SLVT                          at most 35% of cells. LVT for flip-flops and clock buffers
IR drop                       at most 3% of 0.7 V (21 mV) per rail, with 6 mW for each 256x64 bank
                              and 12 mW for each 256x256 bank (60 mW in all) and about 40 mW of logic
============================  =======================================================================

Sustained rate
--------------

The drain port takes 128 bits a cycle, while the array writes 256, so a
chain's last bank takes 2W cycles to drain, 512 for 256 words. The second
pass of the next chain writes that bank and waits for it. With P passes of
256 WS vectors (260 cycles each at ``ROWS`` = 3), one descriptor takes about
``max(260 P, 512 + 260 (P - 1))`` cycles in the steady state, for
``6144 P`` MACs:

=====  ==============
P      MACs a cycle
=====  ==============
1      12.0
2      15.9
4      19.0
9      21.3
large  23.6
=====  ==============

These figures leave out the pipeline of each chain's last pass. Its bank
starts to drain only at its ``done``, about 22 cycles after its last vector
issues at ``ROWS`` = 3, and the next chain's second pass waits for that
drain, so the pipeline adds to every descriptor of two or more passes.
