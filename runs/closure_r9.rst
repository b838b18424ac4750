.. ===========================================================================
.. closure_r9.rst   Closure round and release build
.. ===========================================================================

=======================================================
Runs X1, X2, L3 and R9: closure round and release build
=======================================================

1. Summary
==========

The closure round fixed the weaknesses found in the signed-off runs L2 and
R8, each at its cause, and judged the layout changes on two experimental
runs (X1, X2) before the release build. The release build is ``make
signoff`` of commit 236c0fb in a new checkout with an empty build folder
at 8 threads, in which the lane run is L3 and the chip run R9. The
following table lists the items with their commits and outcomes.

====  ==========================================  ========  ==================================================
Item  Subject                                     Commits   Outcome
====  ==========================================  ========  ==================================================
0     locked outlines as ``die_area_um2`` goals   cbcb25b   copied, lock check passes
1     proof of the func-mode multicycle paths     8704581   fixed: scan-enable proof, fault shown; every
                                                  ebf91a1   exception tabulated (specification 5.4)
2     antenna check of the nets into the lanes    4f80485   fixed: lane abstract carries antenna areas;
                                                  a63dee2   strict check at 200, and the lane's SRAM
                                                  5ab50b3   input nets it then failed are protected
3     restart after each reset                    ebf91a1   fixed: RTL fault found and mended, first
                                                            accepting cycles specified and tested
4     link output window                          4fc46e5   fixed in part: budget written, chain pattern
                                                  2ec33c7   kept (sum of margins 0.235 to 0.304 ns in X2)
5     chip floorplan held in CI                   3fc89c4   fixed: ``make top-floorplan-check`` in CI; the
                                                            pin table had ``adc_data`` on the wrong half
6     records and release build                   --        section 7
====  ==========================================  ========  ==================================================

2. Multicycle proof
===================

``scripts/scan_enable_proof.py`` propagates 0, 1 and X through the Liberty
functions of the final netlists with ``scan_en`` and ``scan_mode`` at 0 and
shows the SCE pin of every scan flop at 0: 1,470 flops in the lane and
3,927 at the top on the netlists of run C6, in about 1 s. It also follows
the data of each scan hop and finds that the tail registers load their
chain tail in functional mode and drive only their ``scan_out`` pads, so
the multicycle to ``scan_out[*]`` rests on the interface, which defines
those pins only while ``scan_en`` is high. With the SCE pin of one lane
scan flop tied to 1 the proof prints ``ERROR ... /SCE is 1`` and ``CHECK
FAIL scan_enable``.

3. Antennas
===========

The lane abstract now carries, for each pin, the gate area and diffusion
area of the cell pins on its net inside the lane (``lef_antenna.py``: 113
pins, 70 with gate area, 110 with diffusion area), so the chip's own
``check_antennas`` and its repair judge the nets into the lanes.

The strict project check now holds every marker to the deck's 200. Run on
the R8 GDS it failed: its 24 markers were six gate shapes in each lane,
the input latches of three SRAM pins, not receiver gates inside input pad
cells as the earlier record had taken them to be.

=============================  ==========  =======================  ==========================
SRAM pin in the lane           Net         Strict deck, R8          ``check_antennas``, R8
=============================  ==========  =======================  ==========================
``u_coh0.u_macro/A_ADDR[1]``   net5229     205.9                    165.9 (Metal4)
``u_coh1.u_macro/A_ADDR[1]``   net5229     206.1                    165.9
``u_vec1.u_macro/A_DIN[39]``   net6964     203.3                    139.9 (Metal4)
=============================  ==========  =======================  ==========================

The SRAM abstract gives each input its gate area but none of the metal
between the pin and the input latch, which the deck counts, so the
router's check read up to 63 less. ``repair_antennas -ratio_margin`` was
tried first (40%) and changed nothing, since the margin applies to the
partial ratios and the kit's rule is cumulative. The lane flow now puts a
diode on a free site beside the first SRAM pin of every SRAM input net
whose cumulative ratio passes 120, after global routing and again after
detailed routing. Run X2 placed 34 diodes after global routing and 18 in
the rounds after detailed routing. Two nets (net5228, net7029) took five
each, because the router's check still saw them unprotected on Metal4.
The strict deck then found no marker in the lane GDS, and the lane's
timing moved little (setup +0.517 ns, hold +0.112 ns at fast, against
+0.549 and +0.110 in L2). The pad cells give no marker on this kit, so
the named exception for the receiver gates of ``sg13g2_IOPadIn`` (pin
``pad``, up to 220) has not been needed in any run. A generated wire of
ratio 210 on an ``sg13g2_inv_1`` fails the check, and the same marker
moved onto the pad receiver gate passes it (``tests/faults``).

4. Restart after each reset
===========================

The new boundary tests found a fault in the RTL. An adc or core soft
reset cleared the write side's published Gray pointer at once, while the
read side still saw itself open for a cycle: a core reset with the link
idle sent a stale valid word (``valid link word 0000 after the last gate
of pulse 15``), and an adc reset just after a gate window cut a pulse
(``cut after 21 of 24 gates by a gate-0 word``). The published pointers
now clear only at the edge that drops the flush request, once the other
side has acknowledged it. Specification 5.2 gives the first accepting
cycle per reset and port and the first pulse that must arrive whole, and
the benches test each at the boundary and one edge before it in place of
the 500 ns exemption. The chip bench passed all 12 runs, coverage reached
98.99% of lines and 97.64% of branches, and 30 of 30 mutants were caught.
The same jump in the other direction, a read-side soft reset that can let
the writer see a full buffer for one cycle and count a spurious drop, was
neither fixed nor tested.

5. Link window
==============

Specification 9.1 gives the budget of R8 per corner. Its largest loss
that a layout can reach was the mismatch between pins: the chains were
spread over 132 to 486 um of wire, their delays over 0.25 ns at the slow
corner, and the slowest chain set setup while the fastest set hold. The
select tree's extra level on the register side, the other candidate,
delays both corners in the same ratio as the chain, so removing it would
only have moved the window, not widened it.

Run X1 placed every pin's XOR, chain and driver in one pattern below its
pad (placement gave every chain 210 to 216 um of stage-to-stage
wire). It stopped in global routing with DPL-0036 on two repair buffers
on lane 3's scan inputs, which ``repair_design`` had put inside the lane
column's hard blockage. The flow now moves such buffers to the nearest
clear side of the blockage before legalization (9 in X2).

Run X2 routed the chip with the pattern, the lane of section 3 and the
RTL of section 4. The following table compares the worst link margins of
the sign-off timing of X2 with R8.

========  =================  =================
Corner    R8 setup, hold     X2 setup, hold
========  =================  =================
slow      +0.017, +2.000     +0.043, +2.413
typical   +2.000, +0.886     +1.915, +1.091
fast      +3.031, +0.218     +2.946, +0.261
========  =================  =================

The sum of the two binding margins grew from 0.235 to 0.304 ns, and
neither fell, so the pattern is kept. The chains still differ by 0.145 ns
at the slow corner (4.37 to 4.51 ns), since the router gives equal
patterns different wires, which leaves the pins between +0.043 and
+0.208 ns of setup. Holding the chain wires to one layer would take more
of the mismatch and was not tried.

6. Chip floorplan in CI
=======================

``make top-floorplan-check`` reads the chip's grid stage and holds 41
items: the pads against the interface pin table, the ``core_clk`` corner,
lanes, channels, buffer macros, halos and routing layers. Its first run
failed on the pin table itself, which put ``adc_data`` on the south half
of the west edge, while at the die height fixed at freeze the three
highest ADC pads lie just north of the middle. The table now gives the
west edge and the slots in a sentence. With ``link_clk`` moved to the
east half of the north edge the check fails (``CHECK FAIL
floorplan_top``). It adds about 3 s to CI.

7. Release build
================

The release build is ``make signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8
SIGNOFF_FLAGS=--record`` of commit 236c0fb in a new checkout with an empty
build folder. It took 132 minutes and gave SIGNOFF PASS for the lane (L3)
and the chip (R9), and every project check passed: scan shift of both
levels, the scan-enable proof, four-state simulation, flat timing in both
modes at three corners, the chip's trees and hold cells, and the strict
antenna check with no marker. The recorded figures went into
``runs/signoff.csv`` as commit 9db25d3. In the same checkout, pulled to
9db25d3, ``signoff run --release`` then gave SIGNOFF PASS at both levels
(``das_lane_signoff_l3.txt``, ``orbit_das_signoff_r9.txt``), and ``make
handoff`` wrote the views (section 8). The lane's netlist and DEF equal
those of X2, and so does the chip's DEF. The lock check had nothing to
compare in the release checkout, whose excerpts leave that line out;
``signoff lock`` passed in the working checkout at the same commit.

The following table gives the stage times at 8 threads.

===================  =========  =========
Stage                Lane (s)   Chip (s)
===================  =========  =========
Clock tree           123        596
Global route         314        476
Detailed route       890        629
Clock trim           --         171
Hold repair          --         117
Fill                 --         204
===================  =========  =========

The lane's routing stages take longer than in L2 (95 and 499 s), because
each SRAM input net is judged with ``check_antennas`` and the rounds after
detailed routing route again. The following table gives the figures
against the runs of record before the release.

===============================  ==========================  ==========================
Figure                           L2 and R8                   L3 and R9
===============================  ==========================  ==========================
Chip setup, slow, func           +0.017 ns (link_data[0])    +0.043 ns (link_frame)
Chip setup, slow, shift          +5.709 ns                   +5.715 ns
Chip hold, slow/typ/fast, func   +0.225/+0.138/+0.089 ns     +0.342/+0.193/+0.105 ns
Chip hold, fast, shift           +0.089 ns                   +0.078 ns
Link hold, fast                  +0.218 ns                   +0.261 ns
Chip hold cells                  2.79% of 454,698 um2        2.48% of 452,500 um2
Core insertion, skew, slow       4.009 ns, 0.699 ns          4.061 ns, 0.715 ns
Capture, link skew, slow         0.266, 0.231 ns             0.179, 0.241 ns
IR drop, VDD and VSS             1.133%, 0.670%              1.136%, 0.661%
Power                            124.54 mW                   124.46 mW
Strict antenna, worst            206.1 (allowance 220)       no marker (limit 200)
Scan flops                       9,807                       9,810
Coverage, lines and branches     98.98%, 97.55%              98.99%, 97.64%
Lane setup, slow                 +0.549 ns                   +0.517 ns
Lane hold, slow/typ/fast         +0.272/+0.187/+0.110 ns     +0.271/+0.189/+0.112 ns
Lane clock skew, SRAM lead       0.302, 0.189 ns             0.305, 0.190 ns
===============================  ==========================  ==========================

The chip's hold at the fast corner in shift mode fell by 0.011 ns, on a
path inside the DDR output cells, and stays met. CI (``.ci/run`` with an empty HOME at 4
threads) passed on 236c0fb in 14 minutes 28 seconds, on the release
commit 9db25d3 in 17 minutes 13 seconds and on a89f1f2, which adds only
documents and records, in 16 minutes 30 seconds. The
release run of the chip took 41 minutes and that of the lane 5.

8. Hand-off
===========

``make handoff HANDOFF_THREADS=4`` ran on the release build after both
release runs, in 30 s. Every hand-off SDC read back without a warning in
a plain ``sta`` session (``CHECK PASS handoff_sdc`` for both modes of both
levels), the pad list holds 77 pads, and the hold reports give a worst
slack of +0.112 ns (lane) and +0.078 ns (chip, shift mode at the fast
corner). The following table is the manifest that it wrote, with the
first 16 digits of each SHA-256.

=========================================  ===========  ================
File                                       Bytes        SHA-256
=========================================  ===========  ================
README.txt                                 4,892        a26365218735691d
das_lane/das_lane.func.sdc                 53,228       b97c89c0d927287c
das_lane/das_lane.gds                      20,236,004   7b61378762a0aa72
das_lane/das_lane.hold.rpt                 1,017        b53512251e507b8b
das_lane/das_lane.lef                      27,486       5a915633be677200
das_lane/das_lane.shift.sdc                53,337       f00277299b56f74b
das_lane/das_lane.v                        2,165,361    f5c52a0fb7b8f01f
das_lane/das_lane_fast.lib                 82,793       5d20be87b3771872
das_lane/das_lane_fast_1p32V_m40C.spef     17,198,952   71ac07c667ec47df
das_lane/das_lane_slow.lib                 82,791       f67db49390dbe8d5
das_lane/das_lane_slow_1p08V_125C.spef     17,198,952   1b62496fb4212db9
das_lane/das_lane_typ.lib                  82,791       f56185d139ecc72e
das_lane/das_lane_typ_1p20V_25C.spef       17,198,949   9c15d65127d3e347
orbit_das/das_lane.v                       2,165,361    f5c52a0fb7b8f01f
orbit_das/orbit_das.func.sdc               27,823       52e3f1b1eca18911
orbit_das/orbit_das.gds                    282,349,486  a48ff72e54c7e976
orbit_das/orbit_das.hold.rpt               1,057        66122d1490952bbf
orbit_das/orbit_das.pads.txt               8,216        b475c725a2fd1069
orbit_das/orbit_das.shift.sdc              15,690       169d829f558b40e8
orbit_das/orbit_das.v                      2,963,318    e0ee44c8429e907b
orbit_das/orbit_das_fast_1p32V_m40C.spef   23,030,123   36ad5a671e558696
orbit_das/orbit_das_slow_1p08V_125C.spef   23,030,123   727e214c73e30d63
orbit_das/orbit_das_typ_1p20V_25C.spef     23,030,120   40b7bb797f0c5835
=========================================  ===========  ================

The chip's SDC check accepts one unconstrained endpoint in ``func``, the
``link_clk`` output that carries the forwarded clock, and in ``shift`` the
registers fed only from the functional inputs that the shift constraints
cut (E8 in specification 5.4).

9. Not run or not checked
=========================

Only 8 threads were used for X2 and the release build. The strict
antenna check judged only the GDS of X2's lane, X2's chip and R9, and the
exception for the pad receiver gates was shown only on a crafted report.
The read-side soft reset that can count a spurious drop was not tested.
