.. ===========================================================================
.. README.rst   Run table of both levels
.. ===========================================================================

========
Run log
========

1. Run table
============

The table below lists every run that decided something, one row per run
and stage, with the slow-corner figures in func mode unless noted. Setup and
hold are in ns, area is standard-cell area in um2, overflow is global-route
overflow and DRC is the detailed router's count. A dash means the stage did
not produce the figure.

=====  ==========  ==========  ========  ========  ============  ========  =====  ========  ===================================
Run    Level       Stage       WNS       TNS       Hold WNS      Overflow  DRC    Area      Note
=====  ==========  ==========  ========  ========  ============  ========  =====  ========  ===================================
P1     das_lane    placement   -0.074    -0.134    -0.427 ideal  --        --     342,345   25,135 cells, row density 52.1%
T1     orbit_das   placement   -5.108    -45.969   -1.684 ideal  --        --     323,778   link_clk with an ideal forwarded
                                                                                            clock; core_clk +0.802
P2     das_lane    placement   +0.429    0         -0.493 ideal  --        --     240,867   frozen RTL, 18,494 cells, row
                                                                                            density 36.7% in the trial outline
L1     das_lane    routed      +0.569    0         +0.058 fast   0         0      278,287   SIGNOFF PASS (trial outline); hold
                                                                                            +0.229 slow, +0.129 typical; hold
                                                                                            cells 2.70%; skew 0.322 ns
F1     das_lane    placement   +0.768    0         -0.540 ideal  --        --     240,519   fixed outline 1,620 x 729.04 um,
                                                                                            row density 52.0%, floorplan check
                                                                                            36 of 36
L2     das_lane    routed      +0.549    0         +0.110 fast   0         0      278,614   SIGNOFF PASS in the fixed outline;
                                                                                            hold +0.272 slow, +0.187 typical;
                                                                                            hold cells 2.97%; skew 0.302 ns
R1     orbit_das   routed      -0.851    -5.639    -2.700 shift  --        0      414,960   sign-off on R1 without DRC and LVS:
                                                                                            link outputs miss setup and hold,
                                                                                            shift hold unrepaired
R2     orbit_das   routed      -0.903    -5.972    -2.438 shift  0         0      410,281   sign-off on R2 without DRC: link
                                                                                            outputs miss setup at slow, shift
                                                                                            hold and chain-head port skew open;
                                                                                            area at placement
R3     orbit_das   routed      +0.032    0         +0.087 shift  0         0      413,386   on the fixed lane (L2); every
                                                                                            timing item met in both modes;
                                                                                            hold cells 2.54%; area at placement
R4     orbit_das   routed      +0.016    0         +0.093 fast   0         0      452,081   SIGNOFF PASS; TopMetal2 straps in
                                                                                            pairs, DRC clean; hold cells 2.39%;
                                                                                            core skew 0.807 ns, capture 1.052,
                                                                                            link 1.125 (targets 0.8 and 0.5);
                                                                                            area at sign-off
R5     orbit_das   finished    --        --        --            0         0      --        clock stage of 4a3d3b2: capture skew
                                                                                            0.260 ns, link 0.337, core 0.835;
                                                                                            stopped at the ECO (missing folder)
R6     orbit_das   routed      +0.017    0         +0.091 fast   0         0      454,587   SIGNOFF PASS; capture skew 0.267 ns,
                                                                                            link 0.230, core 0.903; hold cells
                                                                                            2.78%; strict antenna check passes;
                                                                                            area at sign-off
C1     das_lane    routed      +0.549    0         +0.110 fast   0         0      278,614   make signoff of f775f03 in a new
                                                                                            checkout and empty build folder:
                                                                                            netlist and DEF equal to L2's;
                                                                                            SIGNOFF PASS
C1     orbit_das   routed      +0.016    0         +0.091 fast   0         0      454,609   same make signoff: routing differs
                                                                                            from R6's from track assignment on;
                                                                                            SIGNOFF PASS, every project check
                                                                                            passes; core skew 0.906 ns
C2     das_lane    routed      +0.549    0         +0.110 fast   0         0      278,614   make signoff of 5e89956 in the C1
                                                                                            checkout: lane as C1, SIGNOFF PASS
C2     orbit_das   routed      +0.016    0         +0.080 fast   0         0      454,687   C1's route with the clock ECO stage:
                                                                                            core skew 0.692 ns; SIGNOFF PASS,
                                                                                            every project check passes
R7     orbit_das   routed      +0.017    0         +0.088 fast   0         0      454,665   SIGNOFF PASS; R6 with the clock ECO
                                                                                            stage: core skew 0.690 ns, capture
                                                                                            0.267, link 0.231; hold cells 2.79%;
                                                                                            area at sign-off
R8     orbit_das   routed      +0.017    0         +0.089 fast   0         0      454,698   SIGNOFF PASS; make signoff of
                                                                                            1060ea9, clock stage repeatable:
                                                                                            core skew 0.699 ns, capture 0.266,
                                                                                            link 0.231; hold cells 2.79%
C3     orbit_das   routed      +0.017    0         +0.089 fast   0         0      454,698   same make signoff in the C1
                                                                                            checkout: databases from the tree
                                                                                            to 6_final.odb equal to R8's;
                                                                                            SIGNOFF PASS at both levels
C4     das_lane    routed      +0.549    0         +0.110 fast   0         0      278,614   make signoff of 2eb72c1 in a new
                                                                                            checkout and empty build folder:
                                                                                            netlist and DEF equal to L2's;
                                                                                            SIGNOFF PASS
C4     orbit_das   routed      +0.017    0         +0.089 fast   0         0      454,698   same make signoff: netlist and DEF
                                                                                            equal to R8's, GDS equal but for
                                                                                            time stamps; SIGNOFF PASS
C5     das_lane    routed      +0.549    0         +0.110 fast   0         0      278,614   make signoff of ae9f3d3 at 4 threads
                                                                                            in a new checkout: equal to C4;
                                                                                            SIGNOFF PASS
C5     orbit_das   routed      +0.017    0         +0.089 fast   0         0      454,698   same make signoff: equal to C4 and
                                                                                            R8 at 4 threads; SIGNOFF PASS
C6     das_lane    routed      +0.549    0         +0.110 fast   0         0      278,614   make signoff of 79fcbd8 on a
                                                                                            replaced machine: figures equal to
                                                                                            L2's; SIGNOFF PASS
C6     orbit_das   routed      +0.017    0         +0.089 fast   0         0      454,698   same make signoff: figures equal to
                                                                                            R8's; SIGNOFF PASS
X1     orbit_das   global      --        --        --            --        --     --        link chains in one pattern per pad;
                   route                                                                    stopped with DPL-0036 on two repair
                                                                                            buffers over lane 3
X2     das_lane    routed      +0.517    0         +0.112 fast   0         0      278,886   diodes on 52 SRAM input nets; strict
                                                                                            antenna deck finds no marker;
                                                                                            SIGNOFF PASS
X2     orbit_das   routed      +0.043    0         +0.078 fast   0         0      452,500   link pattern, restart RTL fix: link
                                                                                            setup +0.043, hold +0.261; sign-off
                                                                                            timing only; strict antenna clean
L3     das_lane    routed      +0.517    0         +0.112 fast   0         0      278,886   release build, make signoff of
                                                                                            236c0fb: equal to X2; SIGNOFF PASS,
                                                                                            and with --release
R9     orbit_das   routed      +0.043    0         +0.078 fast   0         0      452,500   release build: DEF equal to X2;
                                                                                            SIGNOFF PASS, and with --release;
                                                                                            hold cells 2.48%; core skew 0.715
X3     orbit_das   ECO         +0.027    0         +0.098 fast   --        0      --        ECO 1 on a copy of the R9 build:
                                                                                            505 cells added; electrical and
                                                                                            clock slew misses (eco1_e1.rst)
X4     orbit_das   ECO         +0.034    0         +0.098 fast   --        0      456,543   ECO 1 with repair: 551 cells added;
                                                                                            every check passed but record
L4     das_lane    routed      +0.517    0         +0.112 fast   0         0      278,886   release 1.1 build, make signoff of
                                                                                            c809279: figures equal to L3;
                                                                                            SIGNOFF PASS, and with --release
R10    orbit_das   routed      +0.043    0         +0.078 fast   0         0      452,500   same build, release 1.0 chip: DEF
                                                                                            equal to R9's; SIGNOFF PASS
E1     orbit_das   ECO         +0.034    0         +0.098 fast   --        0      456,543   same build, ECO 1: DEF equal to
                                                                                            X4's; SIGNOFF PASS, and with
                                                                                            --release (eco1_e1.rst)
X5     orbit_das   ECO         --        --        --            --        0      --        ECO 2 on a copy of the rebuilt
                                                                                            ECO 1: clock slew 368 ps at a new
                                                                                            register (eco2_e2.rst)
X6     orbit_das   ECO         --        --        --            --        0      --        ECO 2, new registers on their
                                                                                            neighbour's leaf: fanout 9
X7     orbit_das   ECO         +0.038    0         +0.081 fast   --        0      458,265   ECO 2: frozen, electrical, slack
                                                                                            and clocks passed
L5     das_lane    routed      +0.517    0         +0.112 fast   0         0      278,886   release 1.2 build of dd5f53b:
                                                                                            figures equal to L3; SIGNOFF PASS
R11    orbit_das   routed      --        --        --            --        --     --        same build, release 1.0 chip and
                                                                                            ECO 1 rebuilt, not signed off;
                                                                                            ECO 1 netlist equal to E1's
E2     orbit_das   ECO         +0.038    0         +0.081 fast   --        0      458,265   same build, ECO 2: DEF equal to
                                                                                            X7's; SIGNOFF PASS (eco2_e2.rst)
=====  ==========  ==========  ========  ========  ============  ========  =====  ========  ===================================

2. Runs of record and rebuilds
==============================

Both levels gave SIGNOFF PASS in runs L2 (lane, outline of 1,620 x
729.04 um fixed at freeze) and R8 (chip, die of 2,908 x 4,244.94 um),
records ``das_lane_signoff_l2.txt``, ``orbit_das_signoff_r8.txt`` and
``top_route_r8.rst``. R8 is ``make signoff`` of commit 1060ea9. Chip runs
R4, R6 and R7 passed sign-off as well, and ``signoff/pending`` was empty
at R8. The items that each run closed are the following:

- R6 closed the ADC capture and link trees (skew 0.267 and 0.230 ns at
  slow, against 1.052 and 1.125 ns in R4) and the project's strict
  antenna check (``make check-antenna-top``, the kit's antenna deck with
  diode cells as the only protection, which sign-off does not run). That
  check had found a buffer macro input at a cumulative ratio of 252 in R3
  and R4.
- R7 closed the core tree's chip-wide skew, 0.903 ns at slow in R6 against
  0.8 ns. A clock ECO stage on the routed chip gives the lane pins of a
  slow lane clock net their own buffers, so that the long net is routed on
  the clock layers, and delays buffer macro clock pins that lead the core
  mean (``top_route_r7.rst``). R8 holds it at 0.699 ns, and ``make
  top-trees`` holds the final chip's trees to their targets.
- R8 left two thin figures, within the limits then in force. The strict
  antenna check read ratios of 203 to 206, under its allowance of 220
  against the deck's 200. They were taken for receiver gates inside input
  pad cells, but are the input latches of three SRAM pins in each lane
  (``closure_r9.rst``). The setup slack of ``link_data[0]`` at slow is
  +0.017 ns, the smallest margin of the chip.
- The release build of commit 236c0fb (L3 and R9, ``closure_r9.rst``)
  replaces L2 and R8 as the runs of record for release 1.0.
- The release build of commit c809279 (L4, R10 and E1, ``eco1_e1.rst``)
  is the build of record for release 1.1. L4 and R10 equal L3 and R9.
- The build of commit dd5f53b (L5, R11 and E2, ``eco2_e2.rst``, section
  7) is the build of record for release 1.2. L5 equals L3, the rebuilt
  ECO 1 equals E1, and E2 is the chip with ECO 2, whose figures the README
  gives.

The following table gives the rebuilds that showed the runs of record to
repeat. Each is ``make signoff`` in a checkout with an empty build folder
unless noted, and each gave SIGNOFF PASS at every level that it signed
off.

=====  =======  =======  ============  ===================================================
Run    Commit   Threads  Time          Result
=====  =======  =======  ============  ===================================================
C1     f775f03  8        1 h 50 min    lane equal to L2 byte for byte; chip routed
                                       differently from R6 (``clean_build_c1.rst``)
C3     1060ea9  8        --            started together with R8 in a second checkout,
                                       from the clock stage; databases from the tree to
                                       ``6_final.odb``, netlist, DEF and GDS geometry
                                       equal to R8's, with equal figures
C4     2eb72c1  8        1 h 51 min    netlists and DEFs of both levels equal to L2's and
                                       R8's byte for byte, GDS files differ only in their
                                       time stamps
C5     ae9f3d3  4        2 h 12 min    every netlist, DEF, routed database and figure
                                       equal to C4's
C6     79fcbd8  8        2 h           on a replaced machine; every recorded figure
                                       equal to L2's and R8's; ``.ci/run`` passed there
                                       too
C7     453b822  8        2 h 31 min    after release 1.0; every figure equal to L3's and
                                       R9's; the sign-off's DRC ran 862 rules against 590
                                       at R9, clean both times
C8     7cd4800  8        4 h 21 min    ``make -j2 signoff`` with no other setting; SIGNOFF
                                       PASS for all four levels (``das_lane``,
                                       ``orbit_das``, ``orbit_das_eco1``,
                                       ``orbit_das_eco2``), every recorded figure equal,
                                       netlists equal to the releases'
                                       (``clean_build_c1.rst``)
=====  =======  =======  ============  ===================================================

C1 routed differently from R6 because the clock stage ordered two steps by
memory address before commit 1060ea9 (``top_route_r8.rst``). R8 and C3
then showed that the chip rebuilds equal in any build folder. Commits
2eb72c1, ae9f3d3 and 79fcbd8 differ from 1060ea9 in documents, run
records, a layout picture and comments only, so their builds stand for
R8. Builds at 4 and 8 threads gave equal results, and no other thread
count was run.

3. Records
==========

Each run that decided something has a short record in this folder, named
after its level and stage. The pictures ``das_lane_place.png`` and
``orbit_das_place.png`` show runs P1 and T1, and ``das_lane_final.png`` and
``orbit_das_final.png`` runs L2 and R8. ``orbit_das_eco1_final.png`` shows
run E1, and ``orbit_das_eco1_cells.png`` the same layout with the cells of
ECO 1 highlighted (``make eco1-image``, drawn on the E1 build).
``orbit_das_eco2_final.png`` and ``orbit_das_eco2_cells.png`` show run E2
and the cells of ECO 2 (``make eco2-image``, drawn on the E2 build).
