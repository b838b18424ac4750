.. ===========================================================================
.. floorplan_lane.rst   Lane partition floorplan, clock tree and routing
.. ===========================================================================

7. Lane floorplan
=================

``das_lane`` is hardened as a block of 1,620.00 x 729.04 um. Its four SRAMs
stand in two columns, one pair of banks to a column, with two macros along
the north edge and two along the south edge. All their pins face a logic band
across the middle, which holds every standard cell. The ports enter on the
west edge at mid-height, the supply comes in on TopMetal1 straps from the top
level, and the scan flops form two chains that end in the lane's lockup
latches. The numbers below are set in ``flow/das_lane/settings.tcl`` and
measured on run F1 (section 7.8) up to placement and on runs L2 to L4
(section 7.12) from the clock tree to the GDS.

7.1 Outline
-----------

The width follows from two SRAM columns side by side. The height follows
from two SRAM rows, their halos and the 76 rows of the logic band, the
count that gives the standard cells of the frozen RTL 52% of the row area
(section 12). The following table derives both.

==========================  ===========  ==============================================
Item                        Value        Derivation
==========================  ===========  ==============================================
SRAM                        784.48 x     ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                            191.34 um
Width                       1,620.00 um  2 x 784.48 SRAM + 40.00 gap + 2 x 5.52 edge
Gap between columns         40.00 um     one 20 um halo on each side
Core, x                     5.28 to      11 sites of 0.48 um in from each edge
                            1,614.72 um
Core, y                     7.56 to      2 rows of 3.78 um in from the south edge,
                            718.20 um    188 rows in all
Logic band                  219.24 to    76 rows of 3.78 um between the halos
                            506.52 um
Height                      729.04 um    7.56 + 191.34 + 20.34 + 287.28 + 20.34 +
                                         191.34 + 10.84
==========================  ===========  ==============================================

The halo on each side of the band is 20 um plus what it takes to reach the
next row boundary (0.34 um).

7.2 Macros
----------

Address bit 0 selects the bank, so the two macros of a pair never serve the
same gate and share one data path through a bank multiplexer. Each pair is
therefore placed in one column across the band: the north macro in R0 and the
south macro in MX, so that bit k of both banks sits at the same x and the
multiplexer and the read register of that bit lie on a vertical line between
them. The coherency pair takes the west column, next to the ports, because
the samples enter the coherency update first. The vector and phase pair
takes the east column. The following table gives the placements, found by
master name and placed by instance name.

=============  ======  =======  =================  ===========  ============
Instance       Column  Edge     Lower left (um)    Orientation  Pins face
=============  ======  =======  =================  ===========  ============
``u_coh0``     west    north    5.52, 526.86       R0           south
``u_coh1``     west    south    5.52, 7.56         MX           north
``u_vec0``     east    north    830.00, 526.86     R0           south
``u_vec1``     east    south    830.00, 7.56       MX           north
=============  ======  =======  =================  ===========  ============

Every macro keeps a 20 um halo. Rows inside a halo are cut at the floorplan,
so no cell can be legalized there, and the 40 um gap between the columns
holds no rows at all.

7.3 Rows and density
--------------------

The density that the outline is held to is the standard-cell area over the
row area that remains after the macros and halos are cut out. The outline is
sized for 52% at placement, which leaves room for the clock tree and hold
repair. The following table gives the figures of run F1.

==========================  ===============  ==================================
Item                        Value            Derivation
==========================  ===============  ==================================
Core area                   1,143,732 um2    1,609.44 x 710.64 um
Row area                    462,360 um2      76 rows of 1,609.44 x 3.78 um
Macro area                  600,410 um2      four SRAMs
Cell area                   240,519 um2      run F1, at placement
Row density                 52.0%            target 52% +- 3 points
Cells and macros over core  73.5%            the floorplan check's utilization
==========================  ===============  ==================================

7.4 Pins
--------

All 111 signal pins are on the west edge, on Metal3, 2.52 um apart (six
tracks of 0.42 um). The clock pin sits at mid-height and the groups stack
outward from it with 10.08 um between groups, in name and bit order. The
following table gives the groups from south to north.

==============  =====  ====================  =====================================
Group           Pins   y (um)                Ports
==============  =====  ====================  =====================================
``scan_``       6      231.00 to 243.60      ``scan_en``, ``scan_in``,
                                             ``scan_mode``, ``scan_out``
``out_``        37     253.68 to 344.40      ``out_addr`` to ``out_valid``
``rst_n``       1      354.48
``clk``         1      364.56                mid-height, on the 0.42 um grid
``in_``         63     374.64 to 530.88      ``in_addr`` to ``in_yq``,
                                             ``in_ready`` included
``cfg_``        3      540.96 to 546.00      ``cfg_alpha``
==============  =====  ====================  =====================================

The top 13 pins, from 508.20 um up, lie north of the band, beside
``u_coh0`` and its halo.

7.5 Power grid
--------------

The lane's supply pins are its TopMetal1 straps, which run from the south to
the north die edge so that the top can join them from TopMetal2 anywhere
along their length. The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) run upright on Metal4 and are crossed by Metal5 straps in a macro
grid, which carry them up to TopMetal1. The following table gives the grid.

=========  ===================  ========  ========  ======================  ================
Layer      Use                  Width     Pitch     Offset                  Nets
=========  ===================  ========  ========  ======================  ================
Metal1     cell rails           0.44 um   3.78 um   row boundaries          VDD, VSS in turn
Metal5     SRAM straps          2.00 um   15.0 um   3.0 um from the macro   VDD, VSS,
                                                    edge, 2.0 um spacing    over SRAMs only
TopMetal1  straps and pins      2.20 um   75.6 um   13.6 um from the core   21 VDD, 22 VSS
=========  ===================  ========  ========  ======================  ================

Vias join Metal1 to TopMetal1 wherever a rail crosses a strap, Metal4 to
Metal5 over every SRAM supply pin, and Metal5 to TopMetal1 over the macros.
Lane signals use Metal1 to Metal5, with global routing on Metal2 to Metal5.
Tracks on Metal1 to Metal5 are 0.48 um apart in x and 0.42 um in y, from
the die origin.

7.6 Scan
--------

Synthesis gates clocks with ``sg13g2_slgcp_1``, whose test enable ``SCE``
is tied to ``scan_en``, so every gated register sees the clock in shift
mode. Before the grid is built, every flop is swapped for its scan twin
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``). After global placement the
flops are sorted by height into two chains of equal length, chain 0 in the
southern half and chain 1 in the northern half. Each chain is cut into six
stripes of equal count, walked alternately east and west from the stripe
nearest the ports, so that it ends on the west side near its latch. The
following table gives the chains of the frozen RTL, whose 1,470 scan flops
split evenly.

=======  ==============  =====  ==============  ==============
Chain    Input           Flops  Ends in         Output
=======  ==============  =====  ==============  ==============
0        ``scan_in[0]``  735    ``u_lockup0``   ``scan_out[0]``
1        ``scan_in[1]``  735    ``u_lockup1``   ``scan_out[1]``
=======  ==============  =====  ==============  ==============

The order is written to ``reports/scan_chains.txt``. No clock tree exists
when the chains are stitched, so they are stitched again by clock leaf
cluster once the tree is built (section 7.10).

7.7 Checks
----------

``scripts/floorplan_check.tcl`` reads the placed lane and the flow settings
and fails on any target below. A macro turned to R180 in place fails it on
orientation and on pin direction.

=====================  =================================================================
Check                  Target
=====================  =================================================================
Outline                1,620.00 x 729.04 um, as set
Density                cell area over row area 0.52 +- 0.03
Macros                 four, fixed, inside the die and on the 5 nm grid, no overlap,
                       column and edge as in 7.2, R0 on the north edge, MX on the
                       south edge, pins toward the band
Halos                  no row and no cell within 20 um of a macro
Pins                   every signal pin on the west edge, clock within one pin pitch of
                       mid-height, groups contiguous, signals at most on Metal5,
                       supplies on TopMetal1 only
Scan                   two chains from ``scan_in[c]`` through flops to the latch
                       driving ``scan_out[c]``, every flop in exactly one, lengths
                       within one, every ``SCE`` on ``scan_en``
Settings               halo, chain count, signal and supply layers against the limits
=====================  =================================================================

The flow stages themselves stop on a constraint that names nothing, a
``check_setup`` warning, an SRAM outside the die or on another, a port in no
pin group, a flop without a scan twin, an unconnected supply pin, a grid
shape that does not connect, and any ``check_placement`` violation.

7.8 Placement results
---------------------

Run F1 is ``make lane-place`` on the frozen RTL, which synthesizes to 15,809
cells (1,470 scan flops, 15 clock gates, four SRAMs), timed at the slow
corner in functional mode with 5% derates and 0.261 ns setup uncertainty
from the SDC. Clocks are ideal. The following table gives its figures.

================================  ===============
Item                              Value
================================  ===============
Setup WNS at placement            +0.768 ns
Setup TNS at placement            0
Hold WNS, ideal clocks            -0.540 ns
Standard-cell area                240,519 um2
Row density                       52.0%
Floorplan check                   36 of 36 items
================================  ===============

Hold is repaired only after the clock tree (section 7.9).

7.9 Clock tree
--------------

The clock enters at ``clk`` and is buffered by the OpenROAD tree builder
with ``sg13g2_buf_16`` cells. Sinks are clustered in groups of at most eight
within 100 um, and tree buffers stand at most 250 um apart. Eight is the
fanout limit of the kit's Liberty, which binds clock nets as well. Where the
branches of a small gated tree are too short to take buffers, the tree
builder drives all leaves of that tree from one net, so every clock net
with more than eight loads is split afterwards among buffers of its
driver's kind. Each of the 15 clock gates (``sg13g2_slgcp_1``) heads a
subtree of its own.

The SRAM clock pins are taken off before the tree is built, because the tree
builder would balance them to the registers on a macro tree of their own,
which also spreads the registers further. Once the tree stands, each SRAM
clock pin gets an ``sg13g2_buf_8`` in the first row of the band in front of
it. That buffer is fed from the net of the ungated trunk that brings the
pin 0.15 ns ahead of the registers' mean arrival at the slow corner. The
eight best trunk nets by estimate are each timed and the closest is kept,
so no clock gate lies between ``clk`` and an SRAM.

The early SRAM clock covers part of the SRAM input hold of 0.85 to 0.97 ns,
and hold repair covers the rest with ``sg13g2_dlygate4sd3_1`` cells. The
following table gives the targets and the scripts that judge them.

=============================  ===================  ==============================
Target                         Limit                Judged by
=============================  ===================  ==============================
Lane skew, SRAM pins counted   0.50 ns, any corner  ``scripts/clock_report.tcl``
SRAM pins ahead of the         0.40 ns, any corner  ``scripts/clock_report.tcl``
register mean
Hold cells                     10% of cell area     ``scripts/hold_buffers.tcl``
=============================  ===================  ==============================

Each sink's latency is taken midway between its early and late arrival, and
the skew is the spread over every register, lockup latch and SRAM clock pin.
Every cell named ``hold*`` and every delay cell counts as a hold cell, and
the report gives those on SRAM inputs apart. Fill and decap cells stay out
of the cell area. Both scripts fail on a missed target. No insertion limit
is set for the lane alone, so its insertion is only reported, and counts
against the chip's 5.9 ns from the pad.

After the tree the functional SDC is read again with ``::clock_tree_built``
set, so that the port budgets count from the registers' mean arrival. Timing
is then repaired with the slow and fast corners loaded, in this order:

* electrical repair with the scan enable free and data slews held to 0.60 ns,
* setup repair with a margin of 0.10 ns, then removal of rebuffer chains,
* hold repair with a margin of 0.10 ns.

The slew limit and the setup margin cover sign-off's slow corner, which is
extracted with 12% more capacitance than the flow's nominal rules. For hold
repair the SRAM clock pins carry 0.15 ns of hold uncertainty in place of the
SDC's 0.05 ns, because their clock branches come out slower in extraction
than estimated. These settings live in the flow sessions only. The scan data
inputs are timed in functional mode too, so shift paths get their hold
repair along with the rest.

7.10 Scan order after the tree
------------------------------

Both chains are traced back from their lockup latches and stitched again.
The flops are grouped by the clock net that drives them, a leaf cluster of at
most eight. The clusters are shared between the chains by height, as at
placement, and each chain visits its clusters from the latest to the
earliest clock arrival at the slow corner, so that every shift hop is
captured no later than it is launched. Clusters within 25 ps of each other
count as one step, and within a step the chain goes to the nearest cluster
next. Inside a cluster it goes to the nearest flop. The new order is
written to ``reports/scan_chains_cts.txt``.

7.11 Routing and finish
-----------------------

Before global routing, an ``sg13g2_antennanp`` diode is put at each input
pin that drives a gate, 70 in all, to protect the gates behind the lane's
inputs from the top's long wires. The abstract also carries, for each pin,
the gate and diffusion area of the cell pins on its net, so that the chip's
own antenna check and repair judge the nets into the lane.

The SRAM abstract gives each input its gate area but none of the macro's
metal between the pin and its input latch, which the kit's antenna deck
counts. On the nets of run L2 the deck read 203 to 206 where
``check_antennas`` read 140 to 166. After global routing, and again after
detailed routing, every SRAM input net whose cumulative ratio passes 120
therefore gets a diode on a free site beside its first SRAM pin, outside
the halo.

Global routing uses Metal2 to Metal5 with the layer adjustments below,
which keep Metal2 lightly loaded because a crowded Metal2 slows detailed
routing most. Metal1 is left to pin access and the grid, and TopMetal1 to
the supply straps. The following table gives the adjustments.

=======  ==========
Layer    Adjustment
=======  ==========
Metal2   0.65
Metal3   0.50
Metal4   0.15
Metal5   0.15
=======  ==========

The global router stops on any overflow, so detailed routing never starts
from a congested route. Timing is repaired again on the global-route
parasitics, with the same margins as after the tree, and antennas are
repaired in up to five rounds, both after global and after detailed
routing. The rows are then filled with ``sg13g2_fill_8`` down to
``sg13g2_fill_1`` only, because the kit's decap cells can break M1.b.

The finish stage writes ``6_final.odb``, the DEF and the netlist before any
extraction, since extraction drops the router's patches from the database.
KLayout streams ``6_final.gds`` from the DEF with the kit's layer map
(``sg13g2.map``), merging the standard-cell and SRAM GDS, as ORFS does for
the platform. KLayout finds the LEF files relative to the DEF, so its
technology file is generated for the build folder. The lane's abstract LEF
and its Liberty at the slow, typical and fast corners are written from the
final database, one corner to a session, with extracted parasitics and
propagated clocks, from an SDC without ``set_driving_cell``.

7.12 Routed results
-------------------

Run L2 took the frozen RTL through the lane flow in the fixed outline on
eight threads. Runs L3 and L4 are the lane runs of the release builds of
releases 1.0 and 1.1 (``make signoff`` at eight threads), with the SRAM
input diodes of section 7.11, and their netlists, DEFs and figures are
equal. Each of the three gave SIGNOFF PASS on all 29 applicable checks, DRC
and LVS included, and ended with no global-route overflow and no router
violation. The following table gives the sign-off figures. Skew and SRAM
lead come from ``scripts/clock_report.tcl`` on extracted parasitics and the
hold-cell share from ``scripts/hold_buffers.tcl``. A dash marks a figure
that was not recorded.

==============================  ===================  ===================
Figure                          L2                   L3 and L4
==============================  ===================  ===================
Placed and routed cells         20,481               --
Standard-cell area              278,614 um2          278,886 um2
SRAM input diodes               none                 52
Setup WNS, func, slow           +0.549 ns            +0.517 ns
Setup WNS, func, typical        +0.990 ns            --
Setup WNS, func, fast           +1.157 ns            --
Setup WNS, shift, slow          +6.037 ns            +6.041 ns
Hold WNS, slow                  +0.272 ns            +0.271 ns
Hold WNS, typical               +0.187 ns            +0.189 ns
Hold WNS, fast                  +0.110 ns            +0.112 ns
Hold cells                      2.97% of cell area   2.97% of cell area
Clock insertion, slow           1.604 ns             --
Skew, SRAM pins counted, slow   0.302 ns             0.305 ns
SRAM lead on registers, slow    0.189 ns             0.190 ns
IR drop                         0.102%               0.102%
Wire length                     0.954 m              0.954 m
Power                           16.4 mW              16.4 mW
==============================  ===================  ===================

Hold is the same in ``func`` and ``shift``. Of the 52 SRAM input diodes,
which run X2 placed and L3 repeated, 34 were placed after global routing
and 18 in the rounds after detailed routing. The following table gives the
run time of each routing stage at eight threads.

===============  ========  ========
Stage            L2        L3
===============  ========  ========
clock tree       --        123 s
global route     95 s      314 s
detailed route   499 s     890 s
===============  ========  ========

The routing stages of L3 take longer because each SRAM input net is judged
with ``check_antennas``, and the rounds after detailed routing route again.
