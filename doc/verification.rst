Verification
============

The block is verified at its ports by one self-checking testbench
(``tb/lodgepole_tb.sv``), written from the interface document and the
specification, and by a bit-exact reference model (``model/lodgepole_model.py``)
that follows the convolution loop nest and the three mappings of Kim et al.,
"Towards an efficient dataflow-flexible accelerator by finding optimal
dataflows of DNNs" (sections 2.1 and 3.5). ``tests/cases/generate.py``
writes each case's fill beats, ring bytes and expected drain beats from the
model, and ``tests/model_test.py`` holds the model to a second, direct
computation (matrix products and a straight 3 x 3 convolution).

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Every run also checks ring forwarding and hop rewriting byte
by byte, that a drain beat is held until taken, that ``done`` is a one-cycle
pulse, and that no handshake completes while its domain is in reset.

==============  ============================================================================
Run             What it checks
==============  ============================================================================
``ws``          WS pass of 256 vectors with transpose, ``ws_pass_cycles`` and the read
                latency stamp, then a second descriptor with drain stalls
``os``          OS chain with partial sums, and an OS pass with transpose
``is``          IS pass with transpose
``split``       split pass and split chain, word by word (DR5), the bypass latency stamp
``chain``       WS chain whose last pass transposes (SR2), then the 3 x 3 convolution (SR3)
``ports``       random fill gaps and drain stalls, fills to a bank that a pass reads (SR1),
                beats that write nothing
``queue``       four queued, a fifth dropped as full, starts ahead, during a run and before
                the descriptor crossed (SR5)
``handover``    queued drains of alternate banks with ``drain_ready`` low in 40 to 80% of
                cycles, so that the next bank is done while the one before still drains
``core_reset``  ``rst_n`` in mid-traffic between edges, flags low at once (DR2), queue empty
                after (DR1), a frame cut by the reset dropped (SR6), access in the first cycle
``ring_reset``  ``ring_rst_n`` in mid-frame while a chain runs (DR1, SR4, SR6), the cut frame
                not forwarded, a status frame one idle cycle later
``frames``      hop values, broadcast, status, clear, bad length, unknown command
``workload``    sustained workload loaded over the ring, MACs a cycle (DR4, DR6), and the
                activity for power
``random``      fifteen random descriptors, including a sweep of every edge position over all
                six banks and descriptors with 1,089 and 129 passes
==============  ============================================================================

Sign-off allows twelve runs, so ``handover`` runs after ``queue`` in the
same simulation (``+test=queue,handover``), each from its own reset. It
sends the queue case's five descriptors in sixteen batches of four or three,
each queued before its grants. Every beat is compared with the model as in
the other runs, and the run also checks that a bank is written again only
after its drain has ended. It fails unless at least six hand-overs are seen
in each direction (seed 1 gives 15 from O0 to O1 and 12 from O1 to O0).

Results
-------

From the full sign-off run of the release build (run R07, bench and RTL
at commit 944af3d), which also ran every bench run on the routed netlist
(``gatesim``, 24 items passed) and found the same figures:

==============================  ====================================
Figure                          Result
==============================  ====================================
``ws_pass_cycles``              289 (bound 300)
``read_latency_cycles``         4 (bound 4)
``bypass_latency_cycles``       1 (bound 1)
workload                        17.09 MACs a cycle over 7,010 cycles
lines, branches covered         99.75%, 99.68%
mutants caught                  29 of 30, and 20 of 20 in control
==============================  ====================================

Listed misses and weaknesses
----------------------------

* Mutant 9 of the default draw (``lp_drain_port.sv``, the bank compare of
  a drain read stuck at 1 for O0) survives, and no port can show it. While
  O1 drains, every drain read also reads O0 at the same address, and that
  word lands in the O0 read register at the same edge as the O1 word.
  Nothing uses the register then. No pass may start on O1 while O1 waits or
  drains, so in that time the array only writes O0 and reads no partial
  sums from it, and a write in the same cycle wins the request mux as
  before. The drain port reads the O0 register only for an O0 word in its
  read slot, and the spare register copies that word at every landing,
  whatever the bank of the landing word, so the word keeps its old value.
  Any later read of O0 loads the register again before it is used. The
  sign-off proof stops undecided after eight cycles. In a scratch
  comparison, not kept in the repository, we compared every port cycle by
  cycle with and without the mutant over the twelve runs, and over
  the queue and frames runs with the drain port stalled 40 to 80% of cycles
  (36 runs, 48 landings onto a waiting O0 word), and found no difference.
* Lines 55 and 56 of ``lp_latency_monitor.sv`` (the bypass count going past
  one) are never reached, because the bypass latency is one cycle.
* A reset pulse shorter than about 14 ns was seen, in a unit testbench, to
  hand the core a stale descriptor. The interface document therefore
  requires each reset pin to stay low for at least 32 ns, and the bench
  checks that its own resets do.
* The bench cannot see inside the block, so the two latency figures come
  from the block's own stamps (status bytes 3 and 4). The split run's
  word-by-word check confirms the bypass timing independently, since a
  longer bypass would shift the east lanes by a vector.
