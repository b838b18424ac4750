.. ===========================================================================
.. top_finish_r5.rst   Chip run R5, clock balance, through finishing
.. ===========================================================================

==================================================
Run R5: ADC trees balanced, stopped before the ECO
==================================================

1. Result
=========

Run R5 rebuilt the chip from the floorplan, in a build folder of its own,
with the flow of commit 4a3d3b2: the clock stage judges the SRAM hang and
the lifts on the clock wire estimate, lifts twice, gives late falling-edge
sinks branch buffers (with an early branch beside the tree's root where
needed) and delays sinks that lead; the SRAM clock lead is 0.20 ns; and a
diode goes beside each driven input of the buffer macros (98 of them).
Placement was the same as R4's. Global routing ended with no overflow and
no antenna violation, and detailed routing with no violations.

The hold ECO then stopped before writing its database: in a new build
folder the ``objects`` folder did not yet exist, and the stage's copy of
the unrepaired database into it failed. Earlier runs had found the folder
left by older ones. The ECO stage now creates it (this would have stopped
``make signoff`` from a clean checkout too). R5 was not continued, since
the figures below called for one more change to the clock stage, which
run R6 carries.

2. Figures
==========

The clock trees from the finish stage's report on extracted parasitics,
against R4 at the same stage, slow corner:

========  ======================  ======================  ==========
Tree      R4 min / max, skew      R5 min / max, skew      Limit
========  ======================  ======================  ==========
core      3.219 / 4.026, 0.807    3.199 / 4.034, 0.835    5.9, 0.8
capture   1.718 / 2.771, 1.052    1.962 / 2.223, 0.260    3.5, 0.5
link      2.254 / 3.380, 1.125    2.543 / 2.880, 0.337    3.5, 0.5
========  ======================  ======================  ==========

At the typical and fast corners the capture tree's skew is 0.141 and
0.087 ns and the link tree's 0.206 and 0.131 ns. The core tree's minimum
is a buffer macro's write clock, 0.29 ns ahead of the core mean where
0.20 ns was asked (the clock stage's estimate had it on target), and its
maximum a lane clock pin with the lane's own insertion. R6 asks for a lead
of 0.10 ns and delays an SRAM clock pin that the stage finds more than
0.05 ns ahead of its target.

The report also counted two antenna diodes on clock nets as sinks
(``ANTENNA_51/A`` among the earliest core sinks, 2,716 sinks against
2,714). Diodes are no longer counted.
