.. ===========================================================================
.. top_route_r3.rst   Chip routing run R3 and its sign-off
.. ===========================================================================

=====================================================
Run R3: chip on the fixed lane, link and shift closed
=====================================================

1. Result
=========

Run R3 rebuilt the chip from synthesis on the views of lane run L2 (outline
1,620 x 729.04 um), with the register-launched link pins, the shift-mode
clock balance, the chain-head branch, the hold-repair ECO stage and the
chip's own fill. The die is 2,908 x 4,244.94 um. Global routing ended with
no overflow and detailed routing with no violations. The stages through
finishing ran with the flow of commit 79ba72f, and the ECO, the open-net
check and the GDS with that of commit 5b66a4c, whose only other change is
the clock stage's lift fix below. A whole sign-off run with ``--record``
followed. Every timing
item passes in both modes at all three corners, and so do LVS, routing,
clocks, crossings, structure, equivalence, power and IR (1.038% on VDD,
0.661% on VSS). DRC, which took 35 minutes with the chip's own fill, finds
one marker. The verdict is SIGNOFF FAIL, with six items failing only on
pending rows that no longer matched a miss. The figures below are from
that run unless noted, and its verdict lines are in
``orbit_das_signoff_r3.txt``.

2. Causes and fixes
===================

The link outputs had missed setup at the slow corner in R2 because each pin
came from a mux selected by the clock, so the shared path from the
``adc_clk`` pad to the selects earned no reconvergence credit, and because
the last delay stage drove its pad. Each pin is now launched by a register
pair and an XOR on a trimmed select clock, and every link pad has a
``buf_8`` driver (specification section 9).

Timing-driven placement removed all 207 delay cells of the link and ADC
chains once the link pins were register-launched, because they sat on data
paths. The DDR cells, chains, trims and pad drivers are now held from
placement on. The ADC chains had already been removed in R2, where hold
repair had put buffers in their place.

The first ECO of R3 left a core trunk net open, with no router violation.
Sign-off's parasitics, routing and LVS checks all named it:

.. code-block:: text

   fail opens: 1 of 19502 signal nets open: core_trunk_net_88575
   fail opens: 1 opens: core_trunk_net_88575 is in 2 pieces

The ECO had restored the trunk's non-default rule between its antenna
repair and the detailed route. Restored, the rule made the router leave the
net open. Rerouting that net alone opened three more trunk nets. The ECO
now takes every rule off before its incremental routes and leaves it off,
and a new stage extracts the routed top and fails on any open net. The
final ECO of R3 added 20 hold buffers (1 in ``func``, 19 in ``shift``) and
one diode, and the check found no open net.

3. Figures
==========

The following table compares the sign-off figures of R2 and R3.

===============================  ====================  ====================
Item                             R2                    R3
===============================  ====================  ====================
Link setup, slow                 -0.903 ns             +0.032 ns
Link setup, typical              +1.441 ns             +2.010 ns
Link setup, fast                 +2.746 ns             +3.050 ns
Link hold, slow                  +2.026 ns             +1.973 ns
Link hold, typical               +0.698 ns             +0.875 ns
Link hold, fast                  +0.009 ns             +0.233 ns
Setup, other paths, slow         +2.061 ns             +0.977 ns (ADC)
Hold, func, slow/typ/fast        -0.015 ns at fast     +0.301/+0.171/+0.093
Hold, shift, slow/typ/fast       -2.438 ns at slow     +0.283/+0.160/+0.087
Setup, shift, slow               n/a                   +5.709 ns
Chain heads to core mean, slow   +0.99 ns              within the limit
Hold cells (all delay cells)     1.09% (R2 after ECO)  2.54% of 452,847 um2
Global-route overflow            0                     0
Router violations                0                     0
===============================  ====================  ====================

The hold-cell share counts every delay cell, the 207 of the RTL's delay
chains included (``make top-hold``). The clock trees, from the clock stage's
report on extracted parasitics at the slow corner, are given in the
following table.

========  ===========  ===========  ===========  ===========  ==========
Tree      Min (ns)     Mean (ns)    Max (ns)     Skew (ns)    Limit
========  ===========  ===========  ===========  ===========  ==========
core      3.239        3.529        4.004        0.765        5.9, 0.8
capture   1.715        2.075        2.773        1.058        3.5, 0.5
link      2.255        2.760        3.382        1.127        3.5, 0.5
select    4.100        4.133        4.205        0.105        offset
========  ===========  ===========  ===========  ===========  ==========

The project checks on the routed netlists pass: ``make check-scan-top``
flushes all eight chains (1,226 and 1,227 flops, 9,807 in all) and
``make check-four-state`` leaves none of 36 watched outputs unknown.
Flat timing (``make check-flat-timing``, with the chip's SPEFs from a
sign-off run of the parasitics check alone, since a whole run leaves its
parasitics folder empty) passes all six sessions with no unannotated
driver: setup +0.032, +2.010 and +3.003 ns and hold +0.275, +0.171 and
+0.093 ns in ``func`` at slow, typical and fast, and hold +0.275, +0.160
and +0.087 ns in ``shift``.

4. Open
=======

The capture and link trees miss the 0.5 ns skew limit at the slow and
typical corners (1.058 and 1.127 ns at slow), although no timing item
fails. DRC reports one marker:

.. code-block:: text

   fail rule/TM2.bR: 1 of 'Min. space of TopMetal2 lines if, at least one line
        is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
        at (1696.60, 1974.76)

A 5 um VSS stripe on TopMetal2 at y = 1,970 um runs 4.53 um from the 10 um
VDD core strap at y = 1,982.03 um over 1,590 um. It is one of three such
stripes, one in each lane channel and as long as a lane, which the grid
generator adds there and ``pdn.tcl`` does not ask for. Only this one lies
next to a core strap. The grid has not been mended, and no run has yet
checked a change to it. The 876 pad
markers where a bond pad meets its I/O cell lie inside the kit's cells and
are not counted. The
clock stage's fix that keeps a late-edge lift below the tree's root (flow
commit 5b66a4c) was made after this run's tree was built and has not been
through a routed run, so a rebuild from that commit gives a different
capture tree.
