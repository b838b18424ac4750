.. ===========================================================================
.. lane_route_l2.rst   Lane routing and sign-off run L2
.. ===========================================================================

====================================================
Run L2: lane routed in the fixed outline, signed off
====================================================

1. Result
=========

Run L2 took the frozen lane RTL through the lane flow in the outline fixed
at RTL freeze (1,620 x 729.04 um, placed as run F1), on 8 threads in 14
minutes, 9 of them in detailed routing. The router ended with no
violations. A whole sign-off run with ``--record`` gave SIGNOFF PASS on all
29 applicable checks, DRC and LVS included, and rewrote the lane's row of
``runs/signoff.csv``. The run's verdict lines are in
``das_lane_signoff_l2.txt``.

2. Figures
==========

The following table compares the sign-off figures of L1 (trial outline,
1,620 x 850 um) and L2.

==============================  ====================  ====================
Figure                          L1                    L2
==============================  ====================  ====================
Die area                        1,377,000 um2         1,181,045 um2
Row density at placement        36.7%                 52.0%
Placed and routed cells         20,440                20,481
Standard-cell area              278,287 um2           278,614 um2
Setup WNS, func, slow           +0.569 ns             +0.549 ns
Setup WNS, func, typical        +0.938 ns             +0.990 ns
Setup WNS, func, fast           +1.122 ns             +1.157 ns
Setup WNS, shift, slow          +5.953 ns             +6.037 ns
Hold WNS, slow                  +0.229 ns             +0.272 ns
Hold WNS, typical               +0.129 ns             +0.187 ns
Hold WNS, fast                  +0.058 ns             +0.110 ns
Hold cells                      2.70% of cell area    2.97% of cell area
Clock insertion, slow           1.525 ns              1.604 ns
Skew, SRAM pins counted, slow   0.322 ns              0.302 ns
SRAM lead on registers, slow    0.116 ns              0.189 ns
IR drop                         0.083%                0.102%
Wire length                     1.006 m               0.954 m
Power                           16.2 mW               16.4 mW
==============================  ====================  ====================

Hold is the same in ``func`` and ``shift``. The skew and lead figures come
from ``scripts/clock_report.tcl`` on extracted parasitics, the hold-cell
share from ``scripts/hold_buffers.tcl``; the rest are sign-off's.

3. Open
=======

No sign-off item is open at the lane. The mutant run passes with four
survivors (23, 30, 90 and 102), which the testbench notes list as known
weaknesses of the lane bench.
