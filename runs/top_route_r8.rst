.. ===========================================================================
.. top_route_r8.rst   Chip run R8 and run C3, repeatable clock stage
.. ===========================================================================

===========================================================
Runs R8 and C3: the chip rebuilds equal in any build folder
===========================================================

1. Cause
========

Run C1 (``clean_build_c1.rst``) built commit f775f03 in a second checkout
and gave a chip that routed differently from R6, although both wrote the
same DEF and route guides after global routing. The databases themselves
differ from the clock stage (``5_cts.odb``) on, while ``4_place.odb`` is
equal byte for byte. A dump of every cell and net of both clock-stage
databases showed the same names, masters and connections, with different
object ids from cell 1,890 on:

.. code-block:: text

   R6:  I 1890 chain_head_delay_1 sg13g2_dlygate4sd3_1
   C1:  I 1890 chain_head_delay_0 sg13g2_dlygate4sd3_1
   R6:  I 17510 scan_branch_core8590 sg13g2_buf_16   (C1: id 17505)

The detailed router takes nets and pins in id order, so its track
assignment followed the ids. Two steps of the clock stage
(``flow/orbit_das/cts.tcl``) depended on memory addresses:

- The chain-head section destroyed the old chain-head inverters in the
  order of ``lsort -unique`` on their object handles, which sort by
  address. The order of destruction decides which freed ids the new delay
  cells and branch buffers take.
- ``optimize_mirroring`` after the last legalization flipped four cells
  beside the gauge subtractor's history registers (MX against R180) in
  one folder and not in the other. Cells were already mirrored at
  placement, where the result is equal in every folder.

2. Test and fix
===============

The clock stage was run from R6's ``4_place.odb`` with 4 threads in two
build folders whose paths differ in length, first with the flow of commit
5e89956, then with each change in turn. The following table gives the
result.

=====================================  ======================================
Clock stage                            Two build folders
=====================================  ======================================
Flow of 5e89956                        databases differ (848 bytes), ids as
                                       between R6 and C1
Inverters destroyed in name order      databases differ (15 bytes), the
                                       orientation of five cells
Also no ``optimize_mirroring``         equal, byte for byte
=====================================  ======================================

Commit 1060ea9 makes both changes.

3. Runs R8 and C3
=================

R8 is ``make signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8`` at commit
1060ea9 in the first checkout, and C3 the same command in the C1 checkout,
both started together. The lane's files in the first checkout were dated
after a change to pad wrappers that the lane does not use, so they were
marked current with ``make -t`` (C1 had rebuilt the lane from those files
and got L2 byte for byte). R8 then redid the chip from placement, C3 from
the clock stage. Each ran the chip stages, the whole sign-off of both
levels and every project check.

=====================================  ======================================
Result                                 R8 against C3
=====================================  ======================================
``4_place.odb`` (R8 only)              equal to R6's and C1's
``5_cts.odb`` to ``6_final.odb``       equal, byte for byte
``6_final.def``, ``6_final.v``         equal
``6_final.spef``                       equal but for its date line
``6_final.gds``                        equal geometry (KLayout layout
                                       compare); cell dates differ
Sign-off                               SIGNOFF PASS at both levels in both
Sign-off figures                       equal but for run times
Clock tree report, flat timing         equal
=====================================  ======================================

The following table gives R8's figures against R7, which had the same
stages after the tree but R6's tree and routing.

=========================  ==========================  ==========================
Item                       R8                          R7
=========================  ==========================  ==========================
Chip sign-off              SIGNOFF PASS                SIGNOFF PASS
Setup, slow, func          +0.017 ns (link_data[0])    +0.017 ns
Setup, slow, shift         +5.709 ns                   +5.709 ns
Hold, slow/typ/fast        +0.225/+0.138/+0.089 ns     +0.224/+0.137/+0.088 ns
Core skew, slow/typ/fast   0.699/0.491/0.384 ns        0.690/0.482/0.384 ns
Core insertion, slow       4.009 ns                    4.000 ns
Capture, link skew, slow   0.266, 0.231 ns             0.267, 0.231 ns
Hold cells                 2.79% of 454,698 um2        2.79% of 454,665 um2
IR drop, VDD and VSS       1.133%, 0.670%              1.133%, 0.670%
Router violations          0                           0
Strict antenna ratio       206.1                       206.1
=========================  ==========================  ==========================

The clock ECO stage again gave lanes 0 and 1 a driver each and the lower
buffer macro's write clock one delay cell (3.205 to 3.407 ns against
3.412 ns), and the hold ECO added 54 cells and rerouted 111 nets. Chip
stage times at 8 threads: tree 627 s, global route 454 s, detailed route
486 s, fill 181 s.

4. Not checked
==============

Repeatability was shown for two folders on this machine with 8 threads
for the chip stages and 4 for the clock-stage test. Another thread count
gives another route, as before. The lane stages were not changed and were
not run again here.
