Lodgepole-SA interface
======================

Lodgepole-SA is one compute core of the camera NPU. It has two clock domains:
the core clock ``clk`` (889 ps) runs the array, the memories, the fill and
drain ports, ``start`` and ``done``, and the ring clock ``ring_clk`` (4 ns)
runs the configuration ring. The clocks are asynchronous to each other.
Either clock may run slower, as long as the period of ``clk`` stays shorter
than that of ``ring_clk``.
Everything below is seen at the ports, and is enough to verify the block
from. Register-level detail is in the specification.

A cycle is one period of the named clock. A transfer on a valid/ready port
happens at a rising edge at which both signals are high. Every input is
sampled by a register at the rising edge, and every output comes from a
register, so no input reaches an output in the same cycle.

Ports
-----

==================  =====  =====  ==========  ===========================================================
Port                Dir    Width  Clock       Function
==================  =====  =====  ==========  ===========================================================
``clk``             in     1                  core clock
``rst_n``           in     1                  core reset, active low, asynchronous assertion
``ring_clk``        in     1                  ring clock
``ring_rst_n``      in     1                  ring reset, active low, asynchronous assertion
``ring_in_data``    in     8      ring_clk    ring byte from the previous core
``ring_in_frame``   in     1      ring_clk    high for every byte of a frame
``ring_out_data``   out    8      ring_clk    ring byte to the next core
``ring_out_frame``  out    1      ring_clk    high for every byte of a frame
``start``           in     1      clk         each cycle that it is high grants one descriptor
``done``            out    1      clk         one-cycle pulse when a descriptor has written its last word
``fill_valid``      in     1      clk         fill beat offered
``fill_ready``      out    1      clk         fill beat accepted when both are high
``fill_pair``       in     2      clk         bank pair: 0 activation 0/1, 1 activation 2/3, 2 weight 0/1
``fill_half``       in     2      clk         bit 0 writes the even bank, bit 1 the odd bank
``fill_addr``       in     8      clk         word address in both banks of the pair
``fill_data``       in     128    clk         bits 63:0 to the even bank, bits 127:64 to the odd bank
``drain_valid``     out    1      clk         drain beat offered
``drain_ready``     in     1      clk         drain beat taken when both are high
``drain_last``      out    1      clk         last beat of a drained output bank
``drain_data``      out    128    clk         half of one output word, low half first
``scan_en``         in     1                  scan shift enable, 0 in functional mode
``scan_in``         in     9                  scan chain inputs (eight on clk, one on ring_clk)
``scan_out``        out    9                  scan chain outputs
==================  =====  =====  ==========  ===========================================================

``fill_pair`` = 3 is reserved, and a beat with it is accepted and discarded.
A beat with ``fill_half`` = 0 is accepted and writes nothing.

Memories
--------

The block holds eight single-port banks. Bytes are numbered from the least
significant end of a word, so byte 0 of a 64-bit word is bits 7:0, and lane
0 of a 256-bit output word is bits 31:0.

============  ======================  ========================================
Bank          Size                    Use
============  ======================  ========================================
A0 to A3      256 words of 64 bits    operands, filled through the fill port
W0, W1        256 words of 64 bits    operands, filled through the fill port
O0, O1        256 words of 256 bits   results, eight 32-bit lanes, drained
============  ======================  ========================================

An operand bank is addressed by an 11-bit byte address, the word address in
bits 10:3 and the byte lane in bits 2:0. All arithmetic on byte addresses
wraps modulo 2048, and arithmetic on output word addresses wraps modulo 256.

Computation
-----------

The array has ``ROWS`` rows (3 in this build) and 8 columns. A descriptor
describes one layer as a chain of passes that accumulate into the output
banks. Every product is an exact signed 8 x 8 product, and every sum wraps
at 32 bits (two's complement), so results match the reference model bit for
bit.

Edge positions
~~~~~~~~~~~~~~

Each cycle of a pass the feed network picks one byte for each of
2 x ``ROWS`` + 8 edge positions:

* positions 0 to ``ROWS`` - 1: west row r (rows of the west half in split mode);
* positions ``ROWS`` to 2 x ``ROWS`` - 1: east row r, used only in split mode;
* positions 2 x ``ROWS`` to 2 x ``ROWS`` + 7: north column k.

The descriptor's edge map gives each position a source bank and a lane
offset. In a step where bank b is read at byte address ``a``, the position
takes byte ``(a[2:0] + lane_offset) mod 8`` of word ``a[10:3]`` of bank b. A
position whose source is 6 or 7 (no bank) takes the byte 0. A position whose
bank is not read in that step by the phase that uses the position (see
below) also takes 0.

Address generators
~~~~~~~~~~~~~~~~~~

Each operand bank has a generator with a role (idle, preload or stream), a
base and five strides s0 to s4. The descriptor's counts are ``nx``, ``ny``
(the vectors of one pass, ``N = nx * ny``, at most 256) and ``nfx``,
``nfy``, ``ng`` (the passes, ``P = nfx * nfy * ng``). Pass ``p`` has the
indices ``fx = p mod nfx``, ``fy = (p / nfx) mod nfy`` and
``g = p / (nfx * nfy)``, and vector ``v`` of a pass has ``x = v mod nx`` and
``y = v / nx``. For a 3 x 3 convolution, for example, x and y walk the
output pixels, fx and fy the kernel positions and g the channel groups.

* stream: step v of pass p reads byte address ``base + fx*s2 + fy*s3 + g*s4 + x*s0 + y*s1``;
* preload: step c (0 to ``ROWS`` - 1) of pass p reads ``base + fx*s2 + fy*s3 + g*s4 + c*s0``;
* idle: the bank is not read by the pass.

Modes
~~~~~

Let ``west(r, v)``, ``east(r, v)`` and ``north(k, v)`` be the signed bytes
of the edge positions in stream step v, and ``pre(k, c)`` the byte of north
column k in preload step c.

=====  =====  ====================================================================  =========
Code   Mode   Result of one pass                                                    Words W
=====  =====  ====================================================================  =========
0      WS     ``R[v][k] = sum over r of pre(k, r) * west(r, v)``                    N
1      OS     ``R[r][k] = sum over v of west(r, v) * north(k, v)``                  ``ROWS``
2      IS     as WS                                                                 N
3      split  as WS for k < 4; for k >= 4 with ``east(r, v)`` in place of west      N
=====  =====  ====================================================================  =========

WS and IS differ only in the banks that the edge map names: in WS the west
edge streams activations and the north edge preloads weights, and in IS the
west edge streams weights and the north edge preloads input bytes of eight
pixels. The hardware treats the two codes alike. In OS the north edge
streams and nothing is preloaded, so a generator with the preload role
reads nothing.

Output words and the chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w of pass p (w from 0 to W - 1) has lane k equal to ``R[w][k]`` (WS,
IS, split) or the accumulator of row w, column k (OS). Pass 0 writes the
word as it is. Every later pass adds, lane by lane, the word at the same
address that the pass before wrote. The passes write O0 and O1 alternately:
the first pass after a core reset writes O0, and every pass writes the bank
that the pass before it did not, across descriptors too. A pass reads its
partial sums from the other bank.

Every pass but the last writes word w to output address ``out_base + w``.
The last pass of the chain (p = P - 1) writes the same way when transpose is
off. With transpose on, the last pass groups its words in blocks of eight
(words 8b to 8b + 7, words past W - 1 being zero) and writes word j of block
b, at ``out_base + 8b + j``, with lane i equal to lane j of word 8b + i. It
then writes ``W' = 8 * ceil(W / 8)`` words. Transposing only the last pass
keeps every partial sum in the order that the next pass adds it in.

When the last pass has written its last word, ``done`` pulses for one cycle
and the bank becomes ready to drain.

Drain port
~~~~~~~~~~

Banks are drained in the order in which their descriptors finished. A bank
drains words ``out_base`` to ``out_base + W' - 1`` (W' = W without
transpose) as two beats each: lanes 0 to 3 (bits 127:0) first, then lanes 4
to 7. ``drain_last`` is high on the last beat of the bank. The port holds
``drain_valid``, ``drain_data`` and ``drain_last`` until the beat is taken,
and can offer a beat every cycle while ``drain_ready`` is high.

A pass whose write bank is still waiting to be drained, or is being drained,
waits at its start until the drain of that bank has finished. The drain port
never waits for the array.

Fill port
~~~~~~~~~

A fill beat writes ``fill_data[63:0]`` to word ``fill_addr`` of the even
bank of ``fill_pair`` when ``fill_half[0]`` is set, and
``fill_data[127:64]`` to the same word of the odd bank when
``fill_half[1]`` is set. Beats are written in the order in which they were
accepted, and a later beat to a word overwrites an earlier one.

A read by the array has priority over a fill write to the same bank. An
accepted beat waits in a buffer of four beats until the banks that it writes
are free, and ``fill_ready`` falls while the buffer cannot take another
beat. No accepted beat is lost, except at a core reset. A beat that waits
holds back the beats behind it, including beats to other banks. An accepted
beat is written at the latest five cycles after it is accepted, plus every
cycle in which a pass reads an operand bank.

Where a fill beat and a pass meet on one word, the order is free: the pass
reads either the old or the new word. Software must not fill a word that a
running pass reads.

Descriptor
----------

A descriptor is ``D = 8 + E + 72`` bytes, with ``E = 2 * ROWS + 8`` edge map
bytes, so 94 bytes in this build. Multi-byte fields are little-endian, and
reserved bits must be written 0.

==================  ====================================================================
Bytes               Field
==================  ====================================================================
0                   bits 1:0 mode (0 WS, 1 OS, 2 IS, 3 split), bit 2 transpose
1 to 5              ``nx - 1``, ``ny - 1``, ``nfx - 1``, ``nfy - 1``, ``ng - 1``
6                   ``out_base``, output word address
7                   reserved
8 to 8 + E - 1      edge map, one byte a position: bits 2:0 lane offset, bits 5:3 source
                    (0 to 3 A0 to A3, 4 W0, 5 W1, 6 and 7 none)
8 + E + 12g         generator g (0 to 3 A0 to A3, 4 W0, 5 W1), six 16-bit fields:
                    base (bits 10:0, role in bits 13:12: 0 idle, 1 preload, 2 stream),
                    then s0, s1, s2, s3, s4 (bits 10:0 each)
==================  ====================================================================

A chain runs ``P`` passes of ``N`` vectors each. ``N`` greater than 256 is
not supported: the hardware runs it, and the output addresses wrap.

Start and done
--------------

The core keeps a count of start grants, from 0 to 15. Each cycle in which
``start`` is high adds one grant, and a start at a count of 15 is dropped
and sets the sticky error bit ``start_overflow``. The sequencer takes the
next queued descriptor when the count is not zero, the previous descriptor
has issued its last pass, and the descriptor has crossed into the core
domain, and then takes one grant. So a start may come before its descriptor
arrives, or while the core is busy, and is kept until it is used.

``done`` pulses once for each descriptor, in the cycle after its last word
is written, so the NPU can count free queue entries. Descriptors run and
finish in the order in which they were queued.

Configuration ring
------------------

Every byte passes through one register of each core, so a core adds one
``ring_clk`` cycle. ``ring_in_frame`` is high for every byte of a frame and
low for at least one cycle between frames. A frame begins only where
``ring_in_frame`` rises: a core that leaves reset while a frame passes
ignores the rest of that frame and does not forward it.

Byte 0 of a frame is the hop byte:

==============  ==================================================================
Hop byte        Action of the core
==============  ==================================================================
0x00            takes the frame, and forwards it with the hop byte 0x80
0x01 to 0x7F    forwards it with the hop byte less one
0x80 to 0xFE    forwards it unchanged (the frame has been taken)
0xFF            broadcast: takes the frame and forwards it unchanged
==============  ==================================================================

Byte 1 is the command, and the bytes after it are the payload. A core that
takes a frame acts on it as follows. The other bytes are forwarded
unchanged. A frame with no command byte does nothing.

=========  ============  ==================================================================
Command    Name          Action
=========  ============  ==================================================================
0x01       descriptor    the payload is one descriptor of exactly D bytes, queued at the
                         end of the frame
0x02       status        the core replaces payload byte i with status byte i (0 past the
                         last status byte); ignored when broadcast
0x03       clear         clears the ring-domain error bits
other                    sets ``bad_command``
=========  ============  ==================================================================

A descriptor frame is queued only if the queue had room when the frame
began, its payload was exactly D bytes, and neither reset was asserted at
any time during the frame. A frame that fails the first test sets
``queue_full`` and one that fails the others sets ``frame_dropped``, and
neither changes the queue.

Status bytes:

=====  ==================================================================================
Byte   Content
=====  ==================================================================================
0      bits 2:0 queue occupancy (0 to 4) as seen by the ring, bit 4 busy
1      bit 0 ``queue_full``, bit 1 ``frame_dropped``, bit 2 ``bad_command``,
       bit 3 ``start_overflow``
2      ``ROWS``
3      read latency of the last pass, in ``clk`` cycles (0 before the first)
4      bypass latency of the last split pass, in ``clk`` cycles (0 before the first)
=====  ==================================================================================

Other bits are 0. Busy is high while a descriptor runs, an output bank waits
to be drained or is being drained, or a start grant is pending. Bytes 3 and
4 are stable only while the core is not busy. ``queue_full``,
``frame_dropped`` and ``bad_command`` are cleared by the clear command and
by a ring reset. ``start_overflow`` is cleared only by a core reset.

Resets
------

Each reset is asserted asynchronously and released two cycles of its own
clock after its pin rises. A reset pin must stay low for at least eight
``ring_clk`` cycles (32 ns), so that each domain's copy of the other's
reset is seen before either pointer moves again. While a domain is in reset, no port of that
domain accepts a transfer: ``fill_ready``, ``drain_valid``, ``done`` and
``ring_out_frame`` fall as soon as their domain's reset pin falls, not at
the next edge, and ``start`` and ring frames are ignored.

A core reset alone:

* abandons the running descriptor and any pending drain, with no ``done``;
* empties the descriptor queue, clears the start grants and
  ``start_overflow``, and sets the next write bank to O0;
* leaves the contents of all eight banks as they are, except words that a
  pass or fill was writing in that cycle;
* discards the accepted fill beats that wait in the buffer;
* lets the ring keep forwarding. A descriptor frame that overlaps the core
  reset is dropped and sets ``frame_dropped``, and so may one that begins
  in the three ``ring_clk`` cycles after ``rst_n`` rises. One that ends in
  the ``ring_clk`` cycle in which ``rst_n`` falls may instead be queued, and
  is then emptied with the queue without ``frame_dropped``.

A ring reset alone:

* empties the descriptor queue and clears the ring-domain error bits;
* lets the core finish the descriptor that it is running, and issue its
  pending drains, but take no new descriptor;
* stops the ring: ``ring_out_frame`` is low until the reset ends.

In the first cycle after a reset ends the block may already accept a
transfer of the other domain's ports. Its own ports accept one two cycles
after the pin rises, at the earliest.

Figures
-------

The bench measures three figures:

=========================  =====  =========================================================
Figure                     Bound  Definition
=========================  =====  =========================================================
``ws_pass_cycles``         300    cycles from the edge at which ``start`` is sampled high
                                  to the edge at which ``done`` is sampled high, for one
                                  WS pass of 256 vectors with transpose, queued and granted
                                  while the core is idle and the drain port is empty
``read_latency_cycles``    4      status byte 3: cycles from the edge at which a bank's
                                  request register takes the first stream address of a
                                  pass (from the first stream step where no bank streams)
                                  to the edge at which PE(0,0) takes the first operand
``bypass_latency_cycles``  1      status byte 4: cycles from the edge at which the east
                                  row 0 edge register takes the first east operand of a
                                  split pass to the edge at which PE(0,4) takes it
=========================  =====  =========================================================

A chain of passes that waits for the drain port runs below 32 MACs a cycle.
The specification gives the sustained rate for each chain length.
