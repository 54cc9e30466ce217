R02 Placement at 889 ps
=======================

The full design at ``ROWS`` = 3 was taken through synthesis, the floorplan,
the scan swap and timing-driven global placement with the slow and fast
corners (``make place``, flow settings of commit 33c3a59). Placed timing is
read by ``flow/scripts/place_check.tcl`` with the SDC's 5% derates, the
10% derate on the SRAMs and 27 ps of setup uncertainty, on estimated
placement parasitics.

.. image:: r02_placed.png

The first placement missed setup by 89 ps, with 69.8 ns of total negative
slack. Every one of the worst 400 endpoints was a scan enable pin::

    drain/transposer/matrix_row[0].matrix_column[0].next_row_word[28]$_DFF_P_/SE  796.29  885.24  -88.96 (VIOLATED)
    output_banks/g_bank[1].request_data[17]$_DFF_P_/SE                          796.31  885.09  -88.80 (VIOLATED)
    drain_port/beat_data[60]$_DFFE_PP_/SE                                       ...            -67.90 (VIOLATED)

The flow leaves ``scan_en`` free, so that the shift paths get hold repair,
and its input delay was timed against the 889 ps clock at all 13,600 scan
flops. ``scan_en`` only switches with the test clocks at 10 ns, and sign-off
holds it constant in each mode, so the flow's constraint mode now cuts its
setup paths. With that cut, the worst functional path had been +21 ps
(``fill_ready`` against its 445 ps output budget), and the worst register
path +102 ps (``drain/sum_data``, the partial-sum add).

=====================================  ===============  =================
Figure                                 First placement    With the cut
=====================================  ===============  =================
setup WNS at SS                        -89.0 ps         +92.0 ps
setup TNS at SS                        -69,776 ps       0
hold WNS at FF (ideal clocks)          -19.3 ps         -19.3 ps
cells placed (taps apart)              67,809           67,649
taps                                   4,865            4,865
LVT / RVT / SLVT                       29.0/40.3/30.8%    28.8/40.4/30.8%
utilization (cells, taps, macros)      47.8%            47.8%
=====================================  ===============  =================

The core is 174.1 x 244.1 um (42,493 um2) from 9,672 um2 of cells and
9,799 um2 of SRAMs at 46%. Hold is not judged before the clock tree, but
the -19 ps already shows on the SRAM address pins, as the design review's
finding DR8 expects: the SRAM clock advance comes with the tree.

The picture shows what the next floorplan pass must fix. The placer pulls
the logic into a compact block over the array and leaves the weight banks'
channel and the north-west strip almost empty, so the weight banks' request
and read registers sit well away from their pins, and the sequencer, queue
and ring sit in the middle rather than next to the west pins. Timing holds
at placement, but the plan's register-at-the-pins rule is not met for W0
and W1. Region constraints for the bank registers and the control units,
and a lower placement density, are the planned fix.

Not checked in this run: anything after placement, and IR drop beyond the
flow's own estimate (15.6 mV on VDD, 2.2%).
