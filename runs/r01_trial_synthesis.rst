R01 Trial synthesis and the choice of ROWS
==========================================

The first full-size synthesis ran the complete RTL through the flow's Yosys
step (``make synth``, slang front end, WC corner, LVT/RVT/SLVT, the flow's
own ABC pass with an empty adder map, hierarchy kept) once for each allowed
``ROWS``. The sizing rule is to pick the ``ROWS`` within 3 to 5 whose placed
cell count lies nearest 50,000, without padding or cutting function.

Cells after synthesis, by unit (Yosys ``stat``, buffers and ties included):

==========================  ======  ======  ======
Unit                        ROWS=3  ROWS=4  ROWS=5
==========================  ======  ======  ======
``array``                   29,789  39,441  49,927
``drain``                   13,895  14,070  13,955
``feed``                     6,982   7,933   8,933
``sequencer``                6,044   6,253   6,433
``queue``                    5,778   5,898   6,020
``drain_port``               2,485   2,485   2,485
``fill_port``                2,300   2,300   2,300
``output_banks``             1,630   1,630   1,630
``operand_banks``            1,297   1,297   1,297
``ring``                       284     274     288
``latency_monitor``            269     269     269
reset synchronizers, top        15      15      15
total                       70,768  81,865  93,552
area with SRAMs, um2        19,257  20,610  22,034
==========================  ======  ======  ======

Every count is above the 50,000 that the plan estimated, so placement, which
only adds buffers, taps and tree cells, cannot bring any of them nearer.
``ROWS`` = 3 is the nearest, and is the build's setting from here on. It
gives 24 MACs a cycle, which the requirements accept (3 to 5 rows at 8 MACs
a row).

The plan's budget was low in three places:

* A PE maps to about 1,220 cells against the plan's 750. The 8 x 8
  multiplier and the 32-bit adder are built from XOR/XNOR trees by the
  speed script, and each PE carries about 100 flip-flops.
* The descriptor grew from about 40 bytes to 94 (``ROWS`` = 3), when the
  second review's 3 x 3 convolution case called for five nested strides for
  each generator. Four queue entries and the sequencer's copy hold about
  3,400 flip-flops.
* The drain path holds the de-skew registers (28 words of 32 bits), the
  sum register and the 64-word transposer, about 3,400 flip-flops.

Not checked in this run: timing (the synthesis target only), and placed
counts, which follow in R02.
