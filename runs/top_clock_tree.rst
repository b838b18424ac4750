.. ===========================================================================
.. top_clock_tree.rst   Chip clock trees, shift balance and chain heads
.. ===========================================================================

=================================================
Chip clock trees: shift balance and chain heads
=================================================

1. Result
=========

Sign-off of run R2 left three clock faults: 163 shift-mode hold misses
between trees (-2.438 ns at the slow corner), the chain heads up to 0.99 ns
behind the core mean (port skew limit 0.5 ns in func, 1.2 ns in shift), and
two buffer macro inputs up to 0.015 ns short of hold at the fast corner. Trial
C3 reran the clock stage on the R2 placement with the R2 netlist and lane
views. On its placement estimate every tree's shift-mode mean lies within
0.27 ns of the core mean, the 163 endpoints hold with +0.105 ns or more,
and the chain heads sit within 0.06 ns of the core mean at the slow and
typical corners. Every figure of trial C3 below is a placement estimate,
with clock wires on Metal4 and Metal5 as in the flow. It was not routed.

2. Shift-mode balance
=====================

In the shift mode every root mux passes ``scan_clk``. The spi and adc trees
are short, while the core mux stands beside the southeast ``core_clk`` pad
and feeds the whole core trunk. Sign-off's worst path shows both ends:

.. code-block:: text

   1.0410 ^ u_clock_reset.u_spi_clock_mux.u_mux/X (sg13g2_mux2_2)
   1.3548 ^ u_spi_target.write_toggle$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1.2077 ^ u_clock_reset.u_core_clock_mux.u_mux/X (sg13g2_mux2_2)
   2.4726 ^ core_trunk_88680/X (sg13g2_buf_16)
   4.4762 ^ u_reg_file.u_write_sync.stage1$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -2.4376   slack (VIOLATED)

Each mux now takes ``scan_clk`` through a branch of its own, a chain of
``sg13g2_buf_16`` from the pad, and delay cells in front of the spi and adc
muxes' scan inputs are added until the shift-mode register mean of those
trees reaches the core mean at the slow corner. The capture and link trees
share the adc mux, so their average is matched. The clock stage logs the
result:

.. code-block:: text

   shift mode, spi: 6 delay cells take the mean from 2.097 to 4.543 ns against the core mean 4.521 ns
   shift mode, adc: 4 delay cells take the mean from 3.498 to 4.527 ns against the core mean 4.521 ns

The functional constraints cut the paths between trees, so the flow never
repaired them. A second hold pass now runs with ``scan_mode`` held high and
``scan_clk`` as a 40 ns clock, kept apart from the functional clocks so
that their port budgets do not time the functional inputs into the shift
clock. In trial C3 it found 131 endpoints within the 0.10 ns margin and
added 125 hold buffers. The same pass follows the functional one on the
global-route estimate.

Measuring needed two corrections. Before legalization the tree's buffers
read the core mean 0.37 ns late. The platform's clock wire put the core
mean of run R2 0.71 ns above extraction at the slow corner, against
0.14 ns for wires on Metal4 and Metal5, so the flow estimates clock wires
on those layers from the tree to the end of the stage.

3. Chain heads
==============

The eight falling-edge heads sit in the south band beside the ``scan_in``
pads, 1,800 um below the core root. The lift of late inverters moved their
inverters to branch nets within 1,000 um, which left them 0.60 to 0.99 ns
behind the core mean once extracted. Their inverters now come off the tree.
Two ``sg13g2_inv_4``, one for every four heads, hang on the core trunk
buffer in the band nearest to them through six delay cells (two
``sg13g2_dlygate4sd3_1``, one ``sd2`` and three ``sg13g2_buf_2``). Each
inverter drives its heads with 80 ps of clock slew at the typical corner,
and no net added has more than four loads.

4. Buffer macro hold at the fast corner
=======================================

The global-route repair did use the 0.10 ns margin, and ``A_DIN[27]``,
``[29]`` and ``[26]`` of ``u_buf_lo`` stood at +0.132, +0.115 and +0.113 ns
after it. Extraction took up to 0.22 ns from the
macros' inputs. The global-route estimate gave the ``A_DIN`` nets of
``u_buf_lo`` twice their extracted load (0.108 pF against 0.054 pF on
``A_DIN[27]``), and the slower data edge lowered the macro's hold
requirement:

.. code-block:: text

   0.295    1.706   library hold time     (global route, fall, 0.139 ns data slew)
   0.384    1.826   library hold time     (extracted, rise, 0.067 ns data slew)

The clocks were hung as planned at the slow corner (``u_buf_lo`` 0.33 ns
ahead of the mean, ``u_buf_hi`` 0.17 ns) and 0.08 to 0.12 ns ahead at the
fast one. The macros' clock pins now carry a hold uncertainty of 0.25 ns
during every hold pass. Repeated in a scratch session on the global route
of run R2, the pass took ``A_DIN[27]``, ``[29]`` and ``[26]`` to +0.362,
+0.347 and +0.350 ns.

5. Figures
==========

The following table gives the register mean of each tree in the shift mode,
from the pad in ns, for run R2 (extracted) and trial C3.

=======  ==========  ==========  ==========  ==========
Tree     R2 slow     C3 slow     R2 fast     C3 fast
=======  ==========  ==========  ==========  ==========
core     4.091       4.507       1.823       2.011
capture  2.775       4.302       1.188       1.888
link     3.270       4.773       1.456       2.098
spi      1.445       4.556       0.646       1.999
=======  ==========  ==========  ==========  ==========

The following table gives the worst hold slack of the 163 endpoints and the
chain heads' arrival less the core mean in the functional mode, both in ns.

=======================  ===============  ==============
Figure                   Run R2           Trial C3
=======================  ===============  ==============
Shift hold, slow         -2.438           +0.440
Shift hold, typical      -1.542           +0.206
Shift hold, fast         -1.055           +0.105
Chain heads, slow        +0.99            +0.06
Chain heads, typical     +0.66            0.00
Chain heads, fast        +0.44            -0.05
=======================  ===============  ==============

The functional trees kept their means. The core maximum at the slow corner
fell from 4.820 to 4.140 ns, since the heads no longer set it, and the
capture, link and spi figures moved by 3 ps at most. Setup slack per clock
group at the end of the stage stayed within 7 ps of the unchanged flow's,
except for the link outputs, whose mixed-corner figure the stage does not
judge. The R2 hold figures are sign-off's, the heads' are extracted.

6. Open
=======

The trial was not routed, so no extracted figure of the change exists. On
the platform's clock wire estimate the same database still shows shift hold
misses of up to 0.53 ns at the fast corner, because that estimate puts the
core trunk late. The global-route hold pass in both modes is meant to take
whatever extraction leaves. The capture and link spreads still exceed
0.5 ns at the slow corner, and on the placement estimate the buffer macros'
clock pins reach 0.57 ns of slew at the typical corner and
``u_gauge_subtract.diff_start`` 0.21 ns, as in run R2.
