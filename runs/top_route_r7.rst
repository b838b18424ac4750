.. ===========================================================================
.. top_route_r7.rst   Chip run R7, core tree trimmed after routing
.. ===========================================================================

=====================================================
Run R7: core tree trimmed on the routed chip, PASS
=====================================================

1. Cause
========

Run R6 missed the core tree's 0.8 ns chip-wide skew at the slow corner
(0.903 ns). Two sinks set it. The net that clocks lanes 0 and 1
(``clknet_1_0_1_core_clock``) drives only lane clock pins, which the timer
takes as register clock pins, so the global router treats it as a leaf net
and does not hold it to the clock layers (Metal5 to TopMetal1). It ran
847 um on Metal3 and 638 um on Metal2 along the lanes' port edge. The
lower buffer macro's write clock was hung by the clock stage on a tree
buffer 1,100 um away, on placement estimates, and came 0.31 ns ahead of
the core mean once extracted.

Measured on the extraction of R6's routed database at the slow corner
(clock ECO stage, first lines of its log):

.. code-block:: text

   u_lane2 clock net clknet_1_1_1_core_clock: 0.034 ns after its driver
   u_lane3 clock net clknet_1_1_1_core_clock: 0.076 ns after its driver
   u_lane0 clock net clknet_1_0_1_core_clock: 0.268 ns after its driver
   u_lane1 clock net clknet_1_0_1_core_clock: 0.078 ns after its driver
   before: core mean 3.514, min 3.205, max 4.109, skew 0.903 ns at slow

2. Fix
======

A new stage, ``5_3_clock`` (``flow/orbit_das/clock_eco.tcl``), runs
between detailed routing and fill. One session extracts the routed chip,
and a second one reads that extraction and trims the core tree:

- Every lane pin on a lane clock net that arrives more than 0.15 ns after
  its driver gets an ``sg13g2_buf_8`` of its own beside the pin. The long
  net then drives only buffers, counts as a branch net and is routed again
  on the clock layers. Here lanes 0 and 1 got a driver each.
- A buffer macro clock pin of the core tree that leads the register mean by
  more than 0.15 ns gets delay cells until it lands within 0.10 ns of it.
  Here the lower macro's write clock got one ``sg13g2_dlygate4sd3_1``
  (3.205 ns, 3.407 ns against a target of 3.414 ns).

The stage added three cells and one antenna diode, rerouted five nets, and
ended with no router violation. R7 was built from R6's routed database by
``make top-route`` with the flow of commit 5e89956 (TOP_CORES = 8), so
synthesis, placement, the tree and the first routing are R6's.

The hold ECO after it stopped twice on the link trunk's last net
(``adc_link_clock``, ``[ERROR DRT-0206] checkConnectivity error``), with
no new cell within 50 um of its route guides. In R6 the same net had been
found open after the ECO and was routed again by the open-net check. The
ECO now routes each trunk's last net afresh, and every trunk net whose
guides pass within 50 um of a new cell. In R7 that was ``core_clock``,
``adc_link_clock`` and ``link_trunk_net_38579``. The ECO added 54 hold
cells and ended with no router violation, and the open-net check found no
open net.

3. Figures
==========

Sign-off ran whole with ``--record`` (``-j 8``) on R7 and gave
``SIGNOFF PASS orbit_das: 30 passed`` (``orbit_das_signoff_r7.txt``,
figures in ``signoff.csv``). The clock trees are from ``make top-trees`` on
the final database and its extraction (``reports/6_eco.clock_trees.rpt``).

===============================  ====================  ====================
Item                             R6                    R7
===============================  ====================  ====================
Core skew, slow / typ / fast     0.903/0.679/0.563     0.690/0.482/0.384
Core insertion, slow             4.109 ns              4.000 ns
Earliest core sink, slow         3.205 ns (macro)      3.310 ns (register)
Link setup, slow                 +0.017 ns             +0.017 ns
Link hold, fast                  +0.217 ns             +0.217 ns
Setup, other paths, slow         +1.162 ns             +1.166 ns
Hold, func, slow/typ/fast        +0.301/+0.169/+0.091  +0.224/+0.137/+0.088
Hold, shift, slow/typ/fast       +0.301/+0.169/+0.091  +0.224/+0.137/+0.088
IR drop, VDD and VSS             1.141%, 0.673%        1.133%, 0.670%
adc_clk port skew, slow          0.194 ns              0.194 ns
DRC, LVS                         clean                 clean
Hold cells (all delay cells)     2.78%                 2.79% of 454,665 um2
===============================  ====================  ====================

The worst hold path moved to the lower buffer macro's write data
(``u_elastic_buffer.word_data[29]`` to ``u_buf_lo.u_macro/A_DIN[29]``),
whose clock is now 0.2 ns later. The capture and link trees keep their
skew (0.267 and 0.231 ns at slow), the link tree 0.018 ns later than in R6
since its root net was routed again. The trees of R7 follow, with the
minimum, mean and maximum arrival in ns at the slow corner.

========  ======  ======  ======  ======================  ==========
Tree      Min     Mean    Max     Skew slow / typ / fast  Limit
========  ======  ======  ======  ======================  ==========
core      3.310   3.520   4.000   0.690 / 0.482 / 0.384   5.9, 0.8
capture   1.948   2.027   2.215   0.267 / 0.188 / 0.142   3.5, 0.5
link      2.720   2.845   2.951   0.231 / 0.140 / 0.084   3.5, 0.5
========  ======  ======  ======  ======================  ==========

The project's other checks on R7 pass: ``make check-scan-top`` (9,807
flops, 1,483 shift cycles), ``make check-four-state-top`` (37 core cycles
to settle), ``make top-hold`` (2.79%), ``make check-flat-timing`` on the
sign-off netlists and SPEFs of L2 and R7 (setup +0.017 ns func slow, hold
+0.224, +0.137 and +0.088 ns at slow, typical and fast in both modes) and
``make check-antenna-top``. ``make top-trees`` on R6's database fails, as
it should (``[ERROR FLW-0095] 1 clock tree targets missed``, core skew
0.904 ns at slow).

The worst path of each slack item of the sign-off run, by mode and corner
(excerpt of its report):

.. code-block:: text

   setup/func/slow_1p08V_125C               1.1658 ns, u_gate_distributor.ready_seen[3]$_DFF_PN0_/Q to u_gate_distributor.pulse_gates[2]$_DFFE_PN0P_/D
   output_setup/func/slow_1p08V_125C        0.017193 ns, u_link_framer.g_pin[0].u_ddr.fall_state$_DFF_NN0_/Q to link_data[0]
   hold/func/slow_1p08V_125C                0.22382 ns, u_elastic_buffer.word_data[29]$_DFF_P_/Q to u_elastic_buffer.u_buf_lo.u_macro/A_DIN[29]
   output_hold/func/slow_1p08V_125C         1.9993 ns, u_link_framer.g_pin[2].u_ddr.fall_state$_DFF_NN0_/Q to link_data[2]
   setup/func/typ_1p20V_25C                 2.6163 ns, adc_data[1] to u_adc_capture.y_rise[1]$_DFF_P_/D
   output_setup/func/typ_1p20V_25C          2.0001 ns, u_link_framer.g_pin[0].u_ddr.fall_state$_DFF_NN0_/Q to link_data[0]
   hold/func/typ_1p20V_25C                  0.13744 ns, u_elastic_buffer.word_data[29]$_DFF_P_/Q to u_elastic_buffer.u_buf_lo.u_macro/A_DIN[29]
   output_hold/func/typ_1p20V_25C           0.88615 ns, u_link_framer.g_pin[2].u_ddr.fall_state$_DFF_NN0_/Q to link_data[2]
   setup/func/fast_1p32V_m40C               3.0027 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/func/fast_1p32V_m40C        3.0315 ns, u_link_framer.g_pin[1].u_ddr.rise_state$_DFF_PN0_/Q to link_data[1]
   hold/func/fast_1p32V_m40C                0.088269 ns, u_elastic_buffer.word_data[29]$_DFF_P_/Q to u_elastic_buffer.u_buf_lo.u_macro/A_DIN[29]
   output_hold/func/fast_1p32V_m40C         0.21694 ns, u_link_framer.g_pin[8].u_ddr.rise_state$_DFF_PN0_/Q to link_frame
   setup/shift/slow_1p08V_125C              5.7085 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/shift/slow_1p08V_125C       11.227 ns, u_scan_ends.scan_out[7]$_DFF_P_/Q to scan_out[7]
   hold/shift/slow_1p08V_125C               0.2238 ns, u_elastic_buffer.word_data[29]$_DFF_P_/Q to u_elastic_buffer.u_buf_lo.u_macro/A_DIN[29]
   output_hold/shift/slow_1p08V_125C        8.4002 ns, u_scan_ends.scan_out[2]$_DFF_P_/Q to scan_out[2]
   setup/shift/typ_1p20V_25C                4.6438 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/shift/typ_1p20V_25C         15.656 ns, u_scan_ends.scan_out[7]$_DFF_P_/Q to scan_out[7]
   hold/shift/typ_1p20V_25C                 0.13741 ns, u_elastic_buffer.word_data[29]$_DFF_P_/Q to u_elastic_buffer.u_buf_lo.u_macro/A_DIN[29]
   output_hold/shift/typ_1p20V_25C          4.98 ns, u_scan_ends.scan_out[2]$_DFF_P_/Q to scan_out[2]
   setup/shift/fast_1p32V_m40C              4.0407 ns, scan_in[7] to u_scan_ends.chain_head[7]$_DFF_N_/D
   output_setup/shift/fast_1p32V_m40C       17.965 ns, u_scan_ends.scan_out[7]$_DFF_P_/Q to scan_out[7]
   hold/shift/fast_1p32V_m40C               0.088292 ns, u_elastic_buffer.word_data[29]$_DFF_P_/Q to u_elastic_buffer.u_buf_lo.u_macro/A_DIN[29]
   output_hold/shift/fast_1p32V_m40C        3.2913 ns, u_scan_ends.scan_out[2]$_DFF_P_/Q to scan_out[2]

4. Not done
===========

R7 starts from R6's routed database. The same stages ran on the chip of a
build from an empty folder in run C2 (``clean_build_c1.rst``), whose
routing differs from R6's, and gave a core skew of 0.692 ns and SIGNOFF
PASS.
