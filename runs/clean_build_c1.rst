.. ===========================================================================
.. clean_build_c1.rst   make signoff from a new checkout
.. ===========================================================================

==========================================================================
Runs C1, C2, C4, C5, C6 and C8: make signoff from an empty build folder
==========================================================================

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
was not found in this run. Run R8 found it in the clock stage, which
ordered two steps by memory address (``top_route_r8.rst``). An earlier build of commit 61ce822 in a new folder of the
first checkout had given R6's netlist and DEF byte for byte.

C1 missed the core skew target as R6 did, since the clock ECO stage came
after f775f03.

2. Run C2
=========

Run C2 is ``make signoff`` with the same settings in the same checkout,
updated to commit 5e89956. Make redid the lane's sign-off and, for the
chip, the stages whose scripts had changed: the clock ECO stage on C1's
routed chip, fill, the hold ECO, the open-net check, GDS, the whole
sign-off, ``make top-trees`` and the project's checks. Every step passed,
in about 2 hours 30 minutes.

The following table compares C2 with R7, which applied the same stages to
R6's routed chip.

=========================  ==========================  ==========================
Item                       C2                          R7
=========================  ==========================  ==========================
Lane sign-off              SIGNOFF PASS                SIGNOFF PASS (L2)
Chip sign-off              SIGNOFF PASS                SIGNOFF PASS
Clock ECO                  2 lane drivers, 1 delay     2 lane drivers, 1 delay
                           cell (3.205 to 3.406 ns)    cell (3.205 to 3.407 ns)
Core skew, slow/typ/fast   0.692/0.483/0.384 ns        0.690/0.482/0.384 ns
Chip setup, slow           +0.016 ns (link_data[0])    +0.017 ns
Chip hold, slow/typ/fast   +0.200/+0.124/+0.080 ns     +0.224/+0.137/+0.088 ns
Chip IR drop, VDD and VSS  1.133%, 0.670%              1.133%, 0.670%
Chip hold cells            2.79% of 454,687 um2        2.79% of 454,665 um2
Flat timing, hold, func    +0.200/+0.124/+0.080 ns     +0.224/+0.137/+0.088 ns
Strict antenna ratio       206.1                       206.1
=========================  ==========================  ==========================

The hold ECO routed the same three trunk nets afresh as in R7 and added 54
cells. The worst hold path of both is the lower buffer macro's write data,
whose clock the clock ECO delays.

3. Run C4
=========

Run C4 is ``make signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8`` in a new
clone of commit 2eb72c1, in another folder, with an empty build folder.
It built both levels from synthesis to GDS, ran the whole sign-off of
each, lane first, and the project's checks, in 6,676 s (1 hour 51
minutes). Both levels gave SIGNOFF PASS. The sign-off item ``lock`` reads
N/A in a checkout outside the work area, as in C3 and in CI; runs L2 and
R8 compared the locked limits and passed it.

The following table compares C4 with the runs of record.

=========================  ==========================  ==========================
Item                       C4                          L2 and R8
=========================  ==========================  ==========================
Lane sign-off              SIGNOFF PASS                SIGNOFF PASS
Lane netlist and DEF       equal, byte for byte        reference
Lane GDS                   equal but for the time      reference
                           stamps of the library and
                           its 207 structures
Chip sign-off              SIGNOFF PASS                SIGNOFF PASS
Chip netlist and DEF       equal, byte for byte        reference
Chip GDS                   equal but for the time      reference
                           stamps of the library and
                           its 398 structures
Flat setup, func, slow     +0.017 ns                   +0.017 ns
Flat hold, slow/typ/fast   +0.225/+0.138/+0.089 ns     +0.225/+0.138/+0.089 ns
Scan chains                8 of 8, 9,807 flops         8 of 8, 9,807 flops
Strict antenna ratio       206.1                       206.1
Project checks             all pass                    all pass
=========================  ==========================  ==========================

The GDS files were compared record by record: they have the same records,
and the only records that differ are BGNLIB and BGNSTR, which carry the
time of writing. Commit 2eb72c1 differs from 1060ea9, the commit of R8,
in documents, run records, a layout picture and two comment lines only, so the figures of R8
stand for the last commit.

4. Run C5
=========

Run C5 is ``make signoff LANE_CORES=4 TOP_CORES=4 NUM_CORES=4`` in a new
clone of commit ae9f3d3, in another folder, with an empty build folder:
the same build as C4 at four threads instead of eight. Commit ae9f3d3
differs from 2eb72c1 in run records and the README only. It took 7,944 s
(2 hours 12 minutes) and gave SIGNOFF PASS at both levels.

Every result of C5 equals C4's. Compared byte for byte: every database,
netlist and DEF of the chip's build folder, and of the lane's but one, is
equal, and the SPEF files differ only in their DATE line. The lane's
global-route database ``5_1_grt.odb`` differs in its binary between any
two of L2, C4 and C5, while the DEF and the route guides written from it
are equal, and so is the routed database made from it; what the binary
difference holds was not found. The GDS files differ only in their BGNLIB
and BGNSTR time stamps, and every figure that sign-off and the project's
checks print is the same as in C4. On this design the detailed
router's result did not change between four and eight threads. No other
thread count was run.

5. Run C6
=========

Run C6 is ``make signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8`` in a new
clone of commit 79fcbd8, with an empty build folder, on a replaced machine
whose build folders of the earlier runs were gone. Commit 79fcbd8 differs
from 1060ea9 in run records and the README only. It took 7,196 s (2 hours)
and gave SIGNOFF PASS at both levels. The CI command, ``.ci/run`` with an
empty HOME at four threads, passed on the same commit and machine before
it.

With no earlier build folder on the machine, the netlists and DEFs could
not be compared byte for byte. Every figure that sign-off writes into
``signoff.csv`` equals the recorded one (setup, hold, areas, power, wire
length, cell and endpoint counts, bench figures), and so do the per-corner
setup and hold slacks, the clock-tree table of ``make top-trees`` (core
skew 0.699/0.491/0.384 ns, capture 0.266, link 0.231 at slow), the hold-cell
share (2.79%), the scan figures (1,470 lane flops on 2 chains, 9,807 chip
flops on 8) and the strict antenna figure (206.1). The SHA-256 digests of
C6's outputs, first 16 digits, are kept here for later comparison:

=========================  ==================
File                       SHA-256 (first 16)
=========================  ==================
das_lane/1_synth.v         cd68498c0d9940b5
das_lane/6_final.v         adc24feb6607163e
das_lane/6_final.def       a1b8de86fdf32271
orbit_das/1_synth.v        0de8a2941de5b6c0
orbit_das/6_final.v        0471fd1a4f19d39f
orbit_das/6_final.def      1445417faf81fc2b
=========================  ==================

6. Run C8
=========

Run C8 is ``make -j2 signoff``, with no other setting, in a new clone of
commit 7cd4800 with an empty build folder, so at the default thread
counts of 8 for ``NUM_CORES``, ``LANE_CORES`` and ``TOP_CORES``. It built
the lane, the chip of release 1.0, ECO 1 and ECO 2, ran the ``signoff``
command on all four levels, lane first and one at a time, and ran the
project's checks on the lane and on the chip with ECO 2, in 4 hours 21
minutes (15,675 s, with CI beside it for the first 38 minutes). It
exited with 0. Each synthesis ran once.

The following table gives its results against the builds of record. The
digests are the first 16 hex digits of the SHA-256 of each netlist,
compared with the hand-off manifests of the releases. The sign-off item
``lock`` reads N/A in a checkout outside the work area, as in C4 and in
CI.

==========================  ===================================  ======================================
Item                        C8                                   Build of record
==========================  ===================================  ======================================
``das_lane``                SIGNOFF PASS, 29 passed, ``record``  L5: SIGNOFF PASS
                            16 of 16
``orbit_das``               SIGNOFF PASS, 30 passed, ``record``  R9 and R10: SIGNOFF PASS
                            19 of 19
``orbit_das_eco1``          SIGNOFF PASS, 32 passed, ``record``  E1: SIGNOFF PASS
                            19 of 19, fault caught
``orbit_das_eco2``          SIGNOFF PASS, 32 passed, ``record``  E2: SIGNOFF PASS
                            19 of 19, fault caught
Lane netlist                ``f5c52a0fb7b8f01f``                 equal (releases 1.1 and 1.2)
Lane LEF, slow and fast     ``5a915633be677200``,                equal (release 1.1)
Liberty                     ``f67db49390dbe8d5``,
                            ``5d20be87b3771872``
Chip netlist, release 1.0   ``e0ee44c8429e907b``                 equal (release 1.0)
Chip netlist, ECO 1         ``2afb0e9dffa6f8cb``                 equal (release 1.1)
Chip netlist, ECO 2         ``5b8febdca28e133f``                 equal (release 1.2)
==========================  ===================================  ======================================

Every figure that the four runs wrote into their ``report.json`` equals
its row in ``runs/signoff.csv`` at the six significant digits that the
file keeps (14 rows of ``das_lane`` and 17 of each chip). The project's
checks passed: scan shift of the routed lane (2 chains, 1,470 flops),
four-state simulation of the lane, ``make eco2-fifo-enable``, and on the
chip with ECO 2 the scan-enable proof, scan shift (8 chains, 9,810
flops), four-state simulation, flat timing in both modes at three corners
(func setup +0.038 ns at slow, hold +0.267, +0.149 and +0.081 ns at slow,
typical and fast), the strict antenna check with no marker and the hold
cells (2.47%), all equal to E2. The tree check passed with its listed
miss, the link tree at 4.265 ns insertion and 1.596 ns skew at slow, as
in E2. The chip floorplan check is not part of ``make signoff``; CI ran it
and it passed with its listed miss.

The verdict lines of the four sign-off runs and of the project's checks
are in ``clean_build_c8.txt``.

On the C8 build, the checks of ``make signoff-release-1.0`` were run
afterwards with ``make -j2`` as one command, without the target's
sign-off, which C8 had run: scan shift of the lane and of the chip of
release 1.0, the scan-enable proof, four-state simulation of both levels,
flat timing in both modes at three corners, the strict antenna check, the
trees and the hold cells. Nothing was rebuilt, and all passed in 895 s,
the tree check with its listed miss (link tree 4.261 ns and 1.614 ns at
slow), with the figures of R9: flat setup +0.043 ns in func mode at slow,
hold +0.078 ns in shift mode at fast, hold cells 2.48%, no antenna
marker. ``make signoff-release-1.1`` as a whole was not run. CI (``.ci/run``, empty HOME, 4 threads)
passed on 7cd4800 in 37 minutes 52 seconds, run beside C8.

