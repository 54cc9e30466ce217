Design review
=============

The plan was reviewed against the requirements alone, twice: once before
any design work (DR1 to DR8) and once more by reading the plan and the
requirements (SR1 to SR6). The changes of run R09 were reviewed later
(TR1 to TR5), and the plan for release 1.2 against the flow, its run
records and sign-off's help (S1 to S5). Each row gives the failing case, its severity, the fix now
in the specification or the integration notes, and the test or run that
covers it. The
bench runs are named by their ``+test`` plusarg.

First review
------------

=====  ====================================================================  ========  ==================================================================  ==============================
ID     Failing case                                                          Severity  Fix                                                                 Covered by
=====  ====================================================================  ========  ==================================================================  ==============================
DR1    Six descriptors written and five taken, then a core reset alone:      serious   Each reset reaches the other domain through a synchronizer, and     bench ``core_reset``,
       the read pointer returns to 0 and the core sees six entries in a                both queue pointers are held at zero while either reset or its      ``ring_reset``
       four-entry queue. A ring reset alone shows three stale entries.                 copy is asserted. The ring drops frames during a core reset, and
                                                                                       the sequencer takes no descriptor during a ring reset.
DR2    ``rst_n`` falls 100 ps after an edge with ``fill_valid`` and          serious   ``fill_ready``, ``drain_valid``, ``done`` and ``ring_out_frame``    bench ``core_reset``,
       ``fill_ready`` high. A synchronously reset ``fill_ready`` lets the              are their register ANDed with the inverse of the domain's reset     ``ring_reset``
       buffer count a beat that the block then drops.                                  synchronizer output, which follows the pin at once.
DR3    PE column gates are shut during reset, so the valid bits behind       serious   Every clock gate's enable is ORed with its domain's synchronized    signoff ``gatesim`` from
       them keep their power-up value, and PE(2,5) sends a result ahead of             reset.                                                              random starts and all ones,
       vector 0.                                                                                                                                           four-state simulation
DR4    A 26-byte descriptor a pass on a ring shared by 16 cores keeps each   serious   A descriptor describes a layer as a chain of passes with a base     bench ``workload``
       array 15% busy.                                                                 step for each generator. A broadcast hop value loads all 16
                                                                                       queues at once, and ``done`` pulses once a descriptor.
DR5    A fixed de-skew of 7 - k brings the east half of a split pass four    minor     The de-skew is 3 - (k mod 4) in split mode.                         bench ``split``
       cycles early, so the partial-sum add mixes the two halves.
DR6    A chain of two 256-vector passes waits about 225 cycles for the       minor     None in the hardware: two single-port banks and a 128-bit drain     bench ``workload``, which
       drain port between chains, about 20.5 MACs a cycle.                             port against 256 bits a cycle of results bound the rate. The        reports the rate
                                                                                       specification gives the sustained rate for each chain length.
DR7    The transposer cannot send a block before its eighth row, so a        minor     The drain path is budgeted at 12 cycles, about 291 cycles in all.   bench ``ws``
       transposing 256-vector pass ends near cycle 292, not 287.                       No register stage may be added without a new budget.                (``ws_pass_cycles``)
DR8    A 50 ps SRAM clock advance at SS is about 29 ps at FF, which misses   minor     The advance is specified at FF, at least 40 ps there.               signoff ``slack`` (hold at
       the macros' 50 ps hold by about 4 ps after derate.                                                                                                  FF), runs R03 and R07
=====  ====================================================================  ========  ==================================================================  ==============================

Second review
-------------

=====  ====================================================================  ========  ====================================================================  ==============================
ID     Failing case                                                          Severity  Fix                                                                   Covered by
=====  ====================================================================  ========  ====================================================================  ==============================
SR1    A pass reads activation bank 0 while a fill beat for the same bank    serious   Array reads have priority. An accepted beat waits in a four-beat      bench ``ports``
       is accepted, so the single-port bank sees a read and a write in one             buffer until its banks are free, and ``fill_ready`` falls while
       cycle and one is lost.                                                          the buffer is full. The order of a fill and a read of one word is
                                                                                       free, and the interface document says so.
SR2    A transposing chain of two passes adds ``P1[k][v]`` to ``P2[v][k]``.  serious   Only the last pass of a chain transposes. Earlier passes write        bench ``chain``
                                                                                       straight through, in the order that the next pass adds them.
SR3    A 3 x 3 convolution needs pixel offsets 0, 1, 2, 18, 19, 20, ...      serious   Each operand generator has five nested levels (x, y, fx, fy, g)       bench ``chain`` (3 x 3 case),
       between passes and a jump every 16 pixels within a pass, which one              with a stride each on byte addresses, so a lane offset is a           reference model self-test
       base step and one stride cannot give.                                           stride too.
SR4    ``ring_rst_n`` falls just before a ``clk`` edge, and its copy in the  serious   The copy that the other domain's running logic uses passes a          bench ``ring_reset``,
       core domain changes between edges inside the running sequencer.                 synchronizer on both edges, and the synchronized pointer passes       ``core_reset``
                                                                                       one register more, so the copy is seen first.
SR5    D2 crosses the queue just after D1 finishes, and the NPU's second     serious   ``start`` grants are counted, up to 15. A grant waits for a           bench ``queue``
       ``start`` came while D1 ran. If it is dropped, D2 never runs.                   descriptor, and a descriptor waits for a grant.
SR6    A descriptor frame for this core is half received when ``rst_n``      serious   A frame begins only where the strobe rises. A descriptor is           bench ``core_reset``,
       rises, and its second half is queued with a stale first half.                   queued only if its whole frame arrived with both resets inactive,     ``ring_reset``
                                                                                       and is otherwise dropped with ``frame_dropped`` set.
=====  ====================================================================  ========  ====================================================================  ==============================

Third review
------------

The changes of run R09 were reviewed in the same way: ``scan_en``
timed in the scan mode, the fill pins in the middle channel and placement
without regions. No fault was found in the fill pin move.

=====  ====================================================================  ========  ====================================================================  ==============================
ID     Failing case                                                          Severity  Fix                                                                   Covered by
=====  ====================================================================  ========  ====================================================================  ==============================
TR1    ``scan_en`` was said to change "at most 4 ns after the clock edge".   serious   The integration notes give every port's window in the scan mode,      sign-off ``slack``, scan mode,
       A tester that changes it with the capture edge at the pin meets the             from the mean clock arrival at the registers (with the latencies) to  run R11
       scan enables up to 125 ps before the clock reaches the registers at             4 ns after it.
       FF, and the last shift edge takes D.
TR2    The flow cut ``scan_en``'s paths across the domains, which the scan   minor     ``scan_en`` is timed against ``clk`` alone in every mode, whose       sign-off ``slack``, scan mode,
       mode times. Referenced to ``ring_clk``, its earliest arrival reaches            registers are clocked after ``ring_clk``'s, and the two false paths   run R11
       the ``clk`` scan enables about 96 ps sooner at SS than the flow                 are gone, so the flow repairs what sign-off times.
       repaired for.
TR3    A capture that pulses both test clocks is a synchronous transfer      minor     The integration notes require a capture to pulse one clock, or the    none in the block; a rule for
       across the domains, but the crossing exceptions cut hold there, so a            patterns to mask the registers that the other domain feeds.           the test program
       queue entry can reach the sequencer's copy before its edge.
TR4    The integration notes described R07, whose pins and scan timing       serious   The notes were written again from R11, which has both.                run R11, ``make views``
       predate both changes.
TR5    The read path table still put the bank registers at the macro pins,   minor     Table and comments corrected. The specification gives the placer's    run R09
       script comments kept the control units in the north-west strip, and             stop (GPL-0304) as the reason, and the runs that tried the pins and
       the control units' placement by region was called unsuitable where              the floorplan instead.
       the placer had stopped instead.
=====  ====================================================================  ========  ====================================================================  ==============================

Release 1.2 plan
----------------

The plan for the compact variant's spare cells, its metal-only ECO stage
and its hold margin was read against the flow scripts, the run records and
sign-off's help on logic, timing and closing before any of it was built.
The metal-only ECO stage and its rehearsal are now kept in ``eco/metal``,
outside the build; they run at b027e85. The tree step's clock wire factor,
once the compact variant's own (S5), is shared by both variants since
3885e6a (``CLOCK_WIRE_C_SCALE``).

=====  ====================================================================  ========  ====================================================================  ==============================
ID     Failing case                                                          Severity  Fix                                                                   Covered by
=====  ====================================================================  ========  ====================================================================  ==============================
S1     The spares were to be listed under ``[[allow]]`` as constant          serious   No ``[[allow]]`` entry for the spares.                                the compact variant's first
       outputs and unread inputs. The structure items judge the block's                                                                                      sign-off run with spares,
       ports only, so no finding matches, and an entry that matches                                                                                          run R16
       nothing fails every sign-off run.
S2     After the scan swap every flop is a scan flop but the reset           serious   Spare flops are ``DFFASRHQNx1``, which the scan steps and checks      placement, ``scan-shift`` and
       synchronizers' kind. A spare scan flop with a tied clock stops the              leave out. Spare gates are ``dont_touch`` and the flop is not, and    the floorplan check, run R16
       stitching, one kept off the chains fails the scan shift check, a                ``make spare-cells`` checks that every spare keeps its master and
       plain flop fails the floorplan check, and a ``dont_touch`` flop                 place.
       stops the clock tree builder (ODB-0370).
S3     ``[frozen]`` ``layers`` was to list the layers that may change, so    serious   ``layers`` lists the masks that stay, V7 to M9 at least. The stage    the rehearsal's sign-off run
       every rerouted wire would fail. Nor does the detailed router route              routes the changed nets in a scratch session from the DEF, with       with ``[frozen]`` judged,
       only the touched nets: it moves neighbours and clock trunks, and                every other net held as special wires, and splices their wiring       run R17 (``[frozen]`` passed;
       the ECO route of R08 reached 925,639 violations in its first pass.              into the patched database.                                            ``routing`` failed on six corner
                                                                                                                                                             spacings against held wires)
S4     A configuration that includes the block's inherits its name, so the   minor     The rehearsal is a variant of its own, ``compact-metal``, with its    the rehearsal's sign-off run
       rehearsal's figures would be held to the release's rows or                      own name, so that its rows in ``runs/signoff.csv`` are its own.       under its own name, run R17
       overwrite them with ``--record``.                                                                                                                     (not recorded, since it failed)
S5     The flow's hold margins sit in the base configuration, and the        serious   Every setting, script, check and fault of the release is in the       ``make stage-keys`` for base
       faults and own checks are shared. A spare check there fails the                 compact variant's own files, and the base stage keys are compared     in runs R16 and R17
       base variant, which has no spares, and a margin changed there                   with R13's before each landing.
       rebuilds release 1.0.1 differently.
=====  ====================================================================  ========  ====================================================================  ==============================
