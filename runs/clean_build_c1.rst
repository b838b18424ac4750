.. ===========================================================================
.. clean_build_c1.rst   make signoff from a new checkout
.. ===========================================================================

=====================================================
Runs C1 and C2: make signoff from an empty build folder
=====================================================

1. Run C1
=========

Run C1 is ``make signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8`` in a new
clone of commit f775f03, in another folder, with an empty build folder.
It synthesized and built both levels to GDS, ran the whole sign-off of
each, lane first, and the project's checks, in about 1 hour 50 minutes.

The following table gives its results against the runs of record at that
commit.

=========================  ==========================  ==========================
Item                       C1                          L2 and R6
=========================  ==========================  ==========================
Lane sign-off              SIGNOFF PASS                SIGNOFF PASS
Lane netlist and DEF       equal, byte for byte        reference
Chip sign-off              SIGNOFF PASS                SIGNOFF PASS
Chip setup, slow           +0.016 ns (link_data[0])    +0.017 ns
Chip hold, slow/typ/fast   +0.302/+0.169/+0.091 ns     +0.301/+0.169/+0.091 ns
Chip IR drop, VDD and VSS  1.141%, 0.673%              1.141%, 0.673%
Chip hold cells            2.78% of 454,609 um2        2.78% of 454,587 um2
Core skew, slow            0.906 ns                    0.903 ns
Project checks             all pass                    all pass
=========================  ==========================  ==========================

The chip is not R6 again. Its netlist and DEF are equal to R6's through
global routing: the databases of both after the tree and after global
routing write the same DEF and the same route guides. The detailed
router's track assignment then differs (12,828 and 9,933 wires against
12,803 and 9,907), and every later stage follows. Routing C1's global-route
database again in the first checkout gave C1's track assignment, so the
difference is held in the database beyond its DEF and guides. Its cause
was not found. An earlier build of commit 61ce822 in a new folder of the
first checkout had given R6's netlist and DEF byte for byte.

C1 missed the core skew target as R6 did, since the clock ECO stage came
after f775f03.
