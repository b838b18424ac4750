.. ===========================================================================
.. top_route_r2.rst   Chip routing run R2 and its sign-off
.. ===========================================================================

=============================================
Run R2: chip routed with the R1 misses mended
=============================================

1. Result
=========

Run R2 rebuilt the chip from placement with the lane views of the routed
lane (trial outline, insertion 1.41 ns at the slow corner). The detailed
router ended with no violations and no antenna violations. Of the R1
misses, the tied byte-mask pins, the ``scan_clk`` pad load, the link root's
fanout, the latch clock slew, the latch-to-tail crossings, the tail
registers' equivalence and the buffer macros' input hold are mended.
Figures below are from the whole sign-off run on R2 unless noted.

2. Causes and fixes
===================

Synthesis tied every reset-less flop and the buffer macros' byte masks to
one ``sg13g2_tiehi``, which drove 3,320 pins at 130 ns of slew:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3688 pins over; worst u_elastic_buffer.u_buf_lo.u_macro/A_BM[31] 129.9 ns

Placement now gives each pin a tie cell of its own (``repair_tie_fanout``,
3,334 high and 390 low).

A segment that ended in the adc domain reached its plain tail register
through an adc-clocked lockup latch, a crossing without a synchronizer, and
the tail's next state differed from the synthesised netlist's. Segments now
visit core last, and each tail keeps the lane's output on ``D`` through a
select that ``scan_en`` switches to the segment's end. ``equiv`` and
``rtl`` pass with ``scan_en`` held low, and ``make check-scan-top`` flushes
all eight chains (1,226 and 1,227 cycles on the lane's placement netlist).

The trees hold every clock net through repair, which had also held the
``scan_clk`` pad's net (602 fF). Only the roots' outputs are held now, and
``scan_mode``, whose pad drove 2.3 ns of slew, is freed from its case
analysis around ``repair_design``, which skips a constant net. Slew and
capacitance are repaired again on the global route, where the lane diodes
had left 26 placement buffers up to 376 fF. The
DDR selects go through two buffers, so the link root drives 8 and not 11.
The buffer macros' clock pins hang 0.30 ns ahead of the register mean, and
hold is repaired once more on the global route, with the trunk rule taken
off for the repair (ODB-0445 otherwise).

The first GDS of R2 had the kit's seal ring turned by a quarter: its cell
takes ``w`` as the extent in y and ``l`` in x, and the ring's upper edge
ran across the die at mid-height. LVS saw every layer of it as wires and
devices of the top cell:

.. code-block:: text

   fail devices: 6 devices or device layers are drawn outside the netlist's cells:
        diffusion or poly over a cell at (230.00, 2873.70), ...
   fail macro/das_lane: 702 faults at the macro's edge: a wire touches its inner
        Metal2 at (2538.24, 2873.70), ...

The parameters are swapped now, and ``seal_ring.py`` stops if the ring
leaves the die.

3. Figures
==========

The following table compares the sign-off figures of R1 and R2.

===============================  ====================  ====================
Item                             R1                    R2
===============================  ====================  ====================
Setup, func, slow                -0.851 ns (link)      -0.903 ns (link)
Setup, ``core_clk``, slow        n/a                   +2.061 ns
Hold, func, fast                 -0.027 ns (SRAM)      -0.015 ns (SRAM)
Hold, shift, slow                -2.700 ns             -2.438 ns
Slew misses, func, slow          3,688 pins            none
Capacitance misses, func, slow   4 pins                none
Clock slew, typical              219.6 ps              within 150 ps
Crossings without an entry       6                     0
Equivalence, registers           8 differ              all equal
Hold cells                       n/a                   0.83% of cell area
===============================  ====================  ====================

With the ring turned, LVS of the chip GDS passes on opens, shorts, ports
and devices, and only lacks evidence that the lane's GDS is clean, which
the lane's own sign-off on that GDS gives. The density deck finds Activ and
Metal2 below their global minimum and 4 to 17 windows of 800 um on each of
Metal1 to Metal4 below 25%, most of them over the strip:

.. code-block:: text

   AFil.g  ratio_percent : 31.428   limit_percent : 35.000 (min)
   M2.j    ratio_percent : 34.185   limit_percent : 35.000 (min)

4. Open
=======

The link outputs still miss setup at the slow corner, because the seven
delay stages cannot place the data inside the window at both corners
(``floorplan_chip.rst``, 8.9). Shift-mode hold fails on functional ``D``
inputs between clock domains, which the flop's Liberty times in shift as
well, and the flow repairs hold in ``func`` only. The chain heads trail
the core mean by 0.99 ns at the slow corner (port skew limit 0.5 ns).
Activ and GatPoly are not filled, and the rows of the empty west half of
the strip hold filler cells that no Activ fill may cover.
