.. ===========================================================================
.. top_clock_tree.rst   Chip clock trees, late edges and roots
.. ===========================================================================

=======================================
Chip clock trees: late edges and roots
=======================================

1. Result
=========

The trees of run R2 meet every insertion limit and the fast-corner skew
limits, and miss the skew limits at the slow corner by 0.4 to 0.6 ns. Four
causes were found and mended on the way. The figures below are sink
arrivals from the pad at the slow corner, with the lanes' own insertion
added, from ``reports/*.clock_trees.rpt``.

2. Causes and fixes
===================

The first tree clocked the falling-edge registers 1.2 ns behind the rest.
Their RTL blocks each hang them on one ``sg13g2_inv_1``, and the tree
builder took the inverter for a sink and left it driving 24 flops.
Splitting it into ``sg13g2_inv_4`` copies of at most eight registers within
100 um took the capture tree from 1.278 ns to 0.828 ns of skew, but the
falling-edge registers and the lockup latches still trailed by about
0.7 ns. The adc pad passes a falling edge much slower than a rising one:

.. code-block:: text

   0.044    0.135 ^ u_pad_adc_clk.u_io/p2c (sg13g2_IOPadIn)      fast, rise
   0.121    0.419 ^ u_pad_adc_clk.u_io/p2c (sg13g2_IOPadIn)      slow, rise
   0.696   10.887 v u_pad_adc_clk.u_io/p2c (sg13g2_IOPadIn)      slow, fall

Each inverter copy and latch is now moved up its branch by that excess.
Moving every late register the same way made the core skew worse (0.891 ns
to 1.048 ns), because the moved pins loaded the upper nets, so only the
falling-edge sinks move. A latch moved far from its new driver broke the
150 ps clock slew limit at the typical corner (220 ps), so a move now stays
within 200 um of the driver, and the trunks are never climbed.

The tree builder put the buffer macros' clock pins on a macro tree with the
lanes and balanced them as if they had the lanes' 1.4 ns of internal
insertion, 0.5 ns ahead of the registers. They are hung on the register
tree afterwards, 0.30 ns ahead of its mean. Hung at the mean, their input
hold of 0.7 to 1.0 ns missed by 0.370 ns at the slow corner once routed.

Timing repair after the tree put an ``sg13g2_buf_1`` between the adc mux
and the branch buffers, where the link clock is also the data of the DDR
outputs:

.. code-block:: text

   0.511   11.680 v rebuffer5712/X (sg13g2_buf_1)
   0.370   12.049 v u_clock_reset.u_adc_capture_buffer.u_buffer/X (sg13g2_buf_8)

Every clock net, the DDR muxes and the delay chains are now held through
repair, and the pad-to-mux nets are left free so that the ``scan_clk`` pad
gets its buffer (it drove 602 fF against 512 fF).

3. Figures
==========

The following table gives the skew at the slow corner, on placement
estimates for the first two columns and extracted for run R2.

============  =============  =============  =============
Tree          First tree     All fixes,     Run R2,
                             placement      extracted
============  =============  =============  =============
core          2.040 ns       1.068 ns       1.318 ns
adc capture   1.278 ns       0.646 ns       0.968 ns
link          1.405 ns       0.737 ns       1.101 ns
============  =============  =============  =============

4. Open
=======

The skews grew from placement to extraction, and the moves were chosen on
placement estimates. The core figure is set by the buffer macros' pins and
the chain heads in the south band, the link figure by the DDR half
registers, which must trail their selects. A second round of moves on
extracted arrivals was not tried. Hold in the shift mode is not repaired by
the flow.
