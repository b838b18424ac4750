.. ===========================================================================
.. top_route_r6.rst   Chip routing run R6 and its sign-off
.. ===========================================================================

=======================================================
Run R6: ADC trees balanced, buffer macros' diodes, PASS
=======================================================

1. Result
=========

Run R6 rebuilt the chip from the floorplan with the flow of commit 61ce822:
R5's clock stage (lifts judged on the clock wire estimate and run twice,
branch buffers for late falling-edge sinks, delay cells for sinks that
lead), an SRAM clock lead of 0.10 ns with delay cells for a pin more than
0.05 ns early, a diode beside each driven input of the buffer macros, and
an ECO stage that makes its own ``objects`` folder. Synthesis, placement,
the grid (paired TopMetal2 straps) and the lane views (run L2) are those
of R4. Global routing ended with no overflow, detailed routing with no
violations, and the hold ECO added 53 cells with no router violation.
The open-net check then found the link tree's root net (``adc_link_clock``)
open, rerouted it, and found no open net on its second extraction.

A second build of the same commit from synthesis, in an empty build folder
(with the lane views of L2), produced the same final netlist and DEF, byte
for byte.

A whole sign-off run with ``--record`` (``-j 8``) gave the verdict
``SIGNOFF PASS orbit_das: 30 passed``. Its verdict lines are in
``orbit_das_signoff_r6.txt`` and its figures in ``signoff.csv``. With the
lane's run L2, both levels gave SIGNOFF PASS on R6, which replaces R4 as the
chip's run of record.

2. Figures
==========

The figures are from the recorded sign-off run unless noted.

===============================  ====================  ====================
Item                             R4                    R6
===============================  ====================  ====================
Link setup, slow                 +0.016 ns             +0.017 ns
Link hold, fast                  +0.222 ns             +0.217 ns
Setup, other paths, slow         +0.815 ns (ADC)       +1.162 ns
Hold, func, slow/typ/fast        +0.318/+0.178/+0.093  +0.301/+0.169/+0.091
Hold, shift, slow/typ/fast       +0.318/+0.178/+0.093  +0.301/+0.169/+0.091
Setup, shift, slow               +5.708 ns             +5.709 ns
IR drop, VDD and VSS             1.126%, 0.667%        1.141%, 0.673%
adc_clk port skew, slow          0.502 ns (limit 0.6)  0.194 ns
Clock slew, typical              111 ps (limit 150)    112 ps
DRC, LVS                         clean                 clean
Hold cells (all delay cells)     2.39%                 2.78% of 454,587 um2
===============================  ====================  ====================

The hold-cell share is from ``scripts/hold_buffers.tcl`` (774 cells, 207
of them the RTL's delay chains, 192 on the buffer macros' inputs, which
the smaller SRAM clock lead made longer to hold, and those of the clock
stage's trims). The clock trees, from the finish stage's report on
extracted parasitics:

========  ======  ======  ======  ======================  ==========
Tree      Min     Mean    Max     Skew slow / typ / fast  Limit
========  ======  ======  ======  ======================  ==========
core      3.205   3.515   4.109   0.903 / 0.679 / 0.563   5.9, 0.8
capture   1.948   2.027   2.215   0.267 / 0.188 / 0.142   3.5, 0.5
link      2.702   2.827   2.933   0.230 / 0.139 / 0.084   3.5, 0.5
========  ======  ======  ======  ======================  ==========

(minimum, mean and maximum in ns at the slow corner.) The capture and link
trees now meet their insertion and skew targets at every corner. The core
tree misses its 0.8 ns chip-wide skew at the slow corner: its latest sink
is the clock pin of lane 0 with the lane's own insertion (4.109 ns, the
other lanes at most 3.957 ns), its earliest a buffer macro's write clock
(3.205 ns).

The lane 0 clock net (``clknet_1_0_1_core_clock``, from a buffer at
x = 915 um, y = 1,461 um to the pins of lanes 0 and 1 on their west
edges) runs 847 um on Metal3 and 638 um on Metal2 in R6, against 790 um
almost all on Metal4 in R4, and its wire delay rose from 0.08 to 0.27 ns.
The global router does not hold clock nets to the planned Metal5 and
TopMetal1 (the net was on Metal3 and Metal4 in R4 too), and the channel
along the lanes' west edges carries every lane port. Rerouting that net
alone on the R6 database, in a scratch session, gave the same path. The
buffer macro pin came 0.31 ns ahead of the core mean, where the clock
stage's estimate had it 0.10 ns ahead.

Flat timing across both levels (``make check-flat-timing`` on the sign-off
netlists and SPEFs of L2 and R6) passes all six sessions: setup +0.017 ns
(func, slow) and hold +0.246, +0.161 and +0.083 ns at slow, typical and
fast in both modes. Hold reads 55, 8 and 8 ps below the chip's sign-off
there, since the lanes' inside is timed flat too (the lane's own
sign-off, L2, read +0.272 ns at slow). The project's other checks on R6 pass: ``make check-scan-top`` flushes all eight
chains (9,807 flops, 1,483 shift cycles), ``make check-four-state-top``
leaves no watched output unknown (37 core cycles to settle), and
``make check-antenna-top`` finds no ratio over its allowance: the worst,
206.1, is a receiver gate inside an input pad cell, and the buffer macro
input at 252 in R3 and R4 now has its diode.

The worst path of each slack item of the sign-off run, by mode and corner
(excerpt of its report):

.. code-block:: text

   setup/func/slow_1p08V_125C               1.1624 ns, u_gate_distributor.ready_seen[3]$_DFF_PN0_/Q to u_gate_distributor.pulse_gates[2]$_DFFE_PN0P_/D
   output_setup/func/slow_1p08V_125C        0.01728 ns, u_link_framer.g_pin[0].u_ddr.fall_state$_DFF_NN0_/Q to link_data[0]
   hold/func/slow_1p08V_125C                0.3014 ns, u_reorder_merge.g_queue[1].entry[4][1]$_DFFE_PP_/Q to u_reorder_merge.g_queue[1].entry[6][1]$_DFFE_PP_/SCD
   output_hold/func/slow_1p08V_125C         1.9993 ns, u_link_framer.g_pin[2].u_ddr.fall_state$_DFF_NN0_/Q to link_data[2]
   setup/func/typ_1p20V_25C                 2.6164 ns, adc_data[1] to u_adc_capture.y_rise[1]$_DFF_P_/D
   output_setup/func/typ_1p20V_25C          2.0001 ns, u_link_framer.g_pin[0].u_ddr.fall_state$_DFF_NN0_/Q to link_data[0]
   hold/func/typ_1p20V_25C                  0.16918 ns, u_reorder_merge.g_queue[1].entry[4][1]$_DFFE_PP_/Q to u_reorder_merge.g_queue[1].entry[6][1]$_DFFE_PP_/SCD
   output_hold/func/typ_1p20V_25C           0.88615 ns, u_link_framer.g_pin[2].u_ddr.fall_state$_DFF_NN0_/Q to link_data[2]
   setup/func/fast_1p32V_m40C               3.0027 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/func/fast_1p32V_m40C        3.0315 ns, u_link_framer.g_pin[1].u_ddr.rise_state$_DFF_PN0_/Q to link_data[1]
   hold/func/fast_1p32V_m40C                0.090555 ns, u_reorder_merge.g_queue[1].entry[4][1]$_DFFE_PP_/Q to u_reorder_merge.g_queue[1].entry[6][1]$_DFFE_PP_/SCD
   output_hold/func/fast_1p32V_m40C         0.21694 ns, u_link_framer.g_pin[8].u_ddr.rise_state$_DFF_PN0_/Q to link_frame
   setup/shift/slow_1p08V_125C              5.7085 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/shift/slow_1p08V_125C       11.228 ns, u_scan_ends.scan_out[7]$_DFF_P_/Q to scan_out[7]
   hold/shift/slow_1p08V_125C               0.30148 ns, u_reorder_merge.g_queue[1].entry[4][1]$_DFFE_PP_/Q to u_reorder_merge.g_queue[1].entry[6][1]$_DFFE_PP_/SCD
   output_hold/shift/slow_1p08V_125C        8.3986 ns, u_scan_ends.scan_out[2]$_DFF_P_/Q to scan_out[2]
   setup/shift/typ_1p20V_25C                4.6438 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/shift/typ_1p20V_25C         15.657 ns, u_scan_ends.scan_out[7]$_DFF_P_/Q to scan_out[7]
   hold/shift/typ_1p20V_25C                 0.16914 ns, u_reorder_merge.g_queue[1].entry[4][1]$_DFFE_PP_/Q to u_reorder_merge.g_queue[1].entry[6][1]$_DFFE_PP_/SCD
   output_hold/shift/typ_1p20V_25C          4.9789 ns, u_scan_ends.scan_out[2]$_DFF_P_/Q to scan_out[2]
   setup/shift/fast_1p32V_m40C              4.0407 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/shift/fast_1p32V_m40C       17.965 ns, u_scan_ends.scan_out[7]$_DFF_P_/Q to scan_out[7]
   hold/shift/fast_1p32V_m40C               0.090554 ns, u_reorder_merge.g_queue[1].entry[4][1]$_DFFE_PP_/Q to u_reorder_merge.g_queue[1].entry[6][1]$_DFFE_PP_/SCD
   output_hold/shift/fast_1p32V_m40C        3.2907 ns, u_scan_ends.scan_out[2]$_DFF_P_/Q to scan_out[2]

3. Open
=======

The core tree's skew, 0.903 ns at the slow corner against the project's
0.8 ns (sign-off's own clock checks pass). A fix needs the lane clock nets
held to the upper layers or buffered along the lanes' edge; neither was
tried in a run.
