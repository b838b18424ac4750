.. ===========================================================================
.. top_route_r4.rst   Chip routing run R4 and its sign-off
.. ===========================================================================

==========================================
Run R4: chip grid mended, SIGNOFF PASS
==========================================

1. Result
=========

Run R4 rebuilt the chip from the floorplan with the flow of commit 4d62979,
whose only change from R3 is the top's TopMetal2 grid: the straps now run
in VDD and VSS pairs, one pair centred in each lane channel (specification,
section 11). Synthesis, the lane views (run L2) and every other stage are
those of R3. Global routing ended with no overflow, detailed routing with
no violations, and the hold ECO added 125 cells with no router violation.

A first whole sign-off run found every check passing but DRC, which failed
only because the pending row of R3's TM2.bR marker no longer matched a
miss:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1970 s
         fail pending/*: nothing fails under the pending row orbit_das:drc: remove the row

With the row removed, a second whole run with ``--record`` (``-j 6``)
gave the verdict ``SIGNOFF PASS orbit_das: 30 passed``. Its verdict lines
are in ``orbit_das_signoff_r4.txt`` and its figures in ``signoff.csv``. The
lane's whole run of L2 passes too, so both levels gave SIGNOFF PASS.

2. Figures
==========

The figures are from the recorded sign-off run unless noted.

===============================  ====================  ====================
Item                             R3                    R4
===============================  ====================  ====================
Link setup, slow                 +0.032 ns             +0.016 ns
Link hold, fast                  +0.233 ns             +0.222 ns
Setup, other paths, slow         +0.977 ns (ADC)       +0.815 ns (ADC)
Hold, func, slow/typ/fast        +0.301/+0.171/+0.093  +0.318/+0.178/+0.093
Hold, shift, slow/typ/fast       +0.283/+0.160/+0.087  +0.318/+0.178/+0.093
Setup, shift, slow               +5.709 ns             +5.708 ns
IR drop, VDD and VSS             1.038%, 0.661%        1.126%, 0.667%
adc_clk port skew, slow          passed                0.502 ns (limit 0.6)
DRC                              1 marker (TM2.bR)     clean
Hold cells (all delay cells)     2.54%                 2.39% of 452,081 um2
===============================  ====================  ====================

The hold-cell share is from ``scripts/hold_buffers.tcl`` on the final
database (662 cells, 207 of them the RTL's delay chains). The clock trees,
from the finish stage's report on extracted parasitics, are given in the
following table (slow corner; typical in brackets where it fails).

========  ===========  ===========  ===========  ==================  ==========
Tree      Min (ns)     Mean (ns)    Max (ns)     Skew (ns)           Limit
========  ===========  ===========  ===========  ==================  ==========
core      3.219        3.483        4.026        0.807               5.9, 0.8
capture   1.718        2.058        2.771        1.052 (0.654)       3.5, 0.5
link      2.254        2.758        3.380        1.125 (0.721)       3.5, 0.5
========  ===========  ===========  ===========  ==================  ==========

The core tree's skew, 0.765 ns in R3, is now 0.007 ns over its 0.8 ns
target: its earliest sinks are the buffer macros' write clocks (3.219 ns)
and its latest the lane clock pins with the lanes' own insertion
(4.026 ns). The capture and link trees still miss their 0.5 ns target on
the falling-edge capture registers and the lockup latches. These trees are
the project's targets; sign-off's own clock checks (slew, port skew) pass.

``make check-scan-top`` flushes all eight chains of the routed netlist and
``make check-four-state-top`` leaves none of the watched outputs unknown
(37 core cycles to settle).

3. Open
=======

The three clock-tree skews above. The clock stage of commit 4a3d3b2 takes
them on and runs as R5.
