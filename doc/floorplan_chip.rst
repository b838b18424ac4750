.. ===========================================================================
.. floorplan_chip.rst   Chip floorplan, pad ring and grid
.. ===========================================================================

8. Chip floorplan
=================

``orbit_das`` is a pad-limited die of 2,908.00 x 4,728.78 um. Its width is
set by the 28 pads of the south edge and its height by the column of the
four lanes, which stands against the east side of the core with lane 0 at
the south. A strip of standard cells about 560 um wide runs along the west
side of the core, between the lanes' ports and the ADC pads. The two
elastic-buffer macros sit in a band above lane 3, under the link pads, and
a 100 um band along the south edge takes the core clock from the southeast
pad. The numbers below are set in ``flow/orbit_das/plan.tcl`` and measured
on run T1 (section 8.6).

8.1 Die and core
----------------

Each pad is 80 um wide and 180 um deep, and a bond pad of 70 x 70 um and a
seal ring of 70 um lie outside it, so the pads' inner edge is 320 um from
the die edge. The core starts 40 um further in, which leaves room for the
core ring. The following table derives the die and the core.

=====================  ===============  ===================================================
Item                   Value            Derivation
=====================  ===============  ===================================================
Pad pitch              81 um            80 um pad + 1 um I/O filler
Pads, south edge       28               24 signal + 4 supply, every slot filled
Die width              2,908.00 um      2 x 320 + 28 x 81
Core, x                360.00 to        40 um in from the pads, 4,558 sites of 0.48 um
                       2,547.84 um
Core height            4,003.02 um      100 south band + 4 x 850 lanes + 3 x 40 channels
                                        + 40 + 219.77 macros + 120 framer band,
                                        up to 1,059 rows of 3.78 um
Core, y                362.88 to        360 up to the row grid
                       4,365.90 um
Die height             4,728.78 um      core height + 2 x 362.88
Top strip              557.84 um        core width - 1,620 lane - 10 halo
Slots, west and east   50               (4,728.78 - 640) / 81, 30 and 5 used
Slots, north           28               14 used
=====================  ===============  ===================================================

8.2 Pad ring
------------

Slot k of an edge starts 320.5 + 81 k um from the die corner, so that an
I/O filler of at least 1 um stands between any two pads. Some supply pads
of the kit break its rules where they abut another pad, and the filler
avoids that. Signal pads are found through the port's net on their ``pad``
pin, and supply pads by instance name (``u_pad_vdd_north`` and so on). A pad
of the netlist that has no slot stops the floorplan. The following table
gives the slots, south and north edges from west to east, west and east
edges from south to north.

======  ========  ============================================================
Edge    Slots     Pads
======  ========  ============================================================
South   0 to 27   ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                  IOVDD, ``rst_n``, ``scan_clk``, ``scan_en``,
                  ``scan_mode``, VDD, ``scan_in[0]`` to ``scan_in[7]``, VSS,
                  ``scan_out[0]`` to ``scan_out[7]``, IOVSS
West    0 to 24   ``adc_data[0]`` to ``adc_data[11]``, ``adc_clk``,
                  ``adc_data[12]`` to ``adc_data[23]``
West    26 to 28  IOVSS, ``pulse_trig``, IOVDD
West    37, 38    VDD, VSS
North   2 to 13   IOVDD, ``link_data[0]`` to ``link_data[3]``, ``link_clk``,
                  ``link_data[4]`` to ``link_data[7]``, ``link_frame``, IOVSS
North   19, 20    VDD, VSS
East    0 to 2    ``core_clk``, IOVDD, IOVSS
East    24, 25    VDD, VSS
======  ========  ============================================================

The ADC group fills the south half of the west edge with its clock in the
middle, and the link group fills the west half of the north edge with the
forwarded clock in the middle. Each output group has an IOVDD and IOVSS pad
beside it. The ring is closed by four ``sg13g2_Corner`` cells and 222 I/O
fillers, and the pads' supply rings are joined by abutment onto VDD, VSS,
IOVDD and IOVSS. Every pad carries a ``bondpad_70x70`` centred on its outer
edge, which also holds the block pin of its net.

8.3 Core regions
----------------

The lanes are placed R0, because their ports are all on their west edge and
face the strip. Their y positions are moved up by up to 0.38 um so that the
lane pins sit on the Metal3 tracks, which makes the channels 39.98 um. The
buffer macros are mirrored about x, so that the pins on their bottom edge
face north to the framer and the link pads. The following table gives the
regions of the core.

==============  ===============================  ===========================================
Region          Extent (um)                      Content
==============  ===============================  ===========================================
South band      y 362.88 to 463.26               core clock from the southeast pad, SPI
                                                 target, scan head and tail registers
Lane column     x 927.84 to 2,547.84,            ``u_lane0`` at y 463.26, ``u_lane1`` at
                y 463.26 to 3,983.20             1,353.24, ``u_lane2`` at 2,243.22,
                                                 ``u_lane3`` at 3,133.20, pitch 889.98
Top strip       x 360.00 to 917.84               ADC capture, FIFO and pulse timer to the
                                                 south, distributor, reorder queues and
                                                 gauge along the lane ports, buffer write
                                                 side to the north
North band      y 3,983.20 to 4,365.90           ``u_buf_hi`` at x 1,136.86 and ``u_buf_lo``
                                                 at x 1,862.35, both at y 4,022.88, 40 um
                                                 apart and flush with the east edge;
                                                 framer and buffer read side in the
                                                 123.25 um above them
==============  ===============================  ===========================================

The lane channels, the channel under the buffer macros and the gap between
the macros hold no cells: rows are cut 10 um around every macro and a
placement blockage covers the column from lane 0 up to the macros. No
placement region is used. A region that held the distributor, queues and
gauge at mid-height was tried and dropped, because global placement counted
the macros of the whole core against the region's area and did not converge.

8.4 Power grid
--------------

A core ring on TopMetal1 and TopMetal2 lies in the band between the pads
and the core and is joined to the supply rings of the pad cells all round.
The lanes bring their own TopMetal1 straps as supply pins, so over the lanes
the top has only TopMetal2 straps, with vias onto those pins (231 on VDD and
264 on VSS for each lane). The following table gives the grid.

=========  =====================  ========  ==========  ===========================
Layer      Use                    Width     Pitch       Offset
=========  =====================  ========  ==========  ===========================
TopMetal1  core ring, west, east  10 um     5 um space  4.5 um outside the core
TopMetal2  core ring, south,      10 um     5 um space  4.5 um outside the core
           north
Metal1     cell rails             0.44 um   3.78 um     row boundaries
TopMetal1  straps, upright        2.2 um    75.6 um     13.6 um, cut over the lanes
TopMetal2  straps, across         10 um     74.17 um    a quarter pitch off the lane
                                                        edges
Metal5     buffer macro straps    3 um      20 um       5 um, over the macros only
=========  =====================  ========  ==========  ===========================

The TopMetal2 pitch is the lane pitch divided by 12, so every lane meets the
straps at the same heights and none straddles a lane edge. The Metal5
straps cross the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4
and are joined up to TopMetal1. Signals route on Metal2 to TopMetal1 and
supplies reach TopMetal2. The tracks on Metal1 to Metal5 are 0.48 um apart
in x and 0.42 um in y.

8.5 Flow
--------

``make top-synth`` runs ORFS synthesis with the lane read from its RTL as a
black box, the pads in ``DONT_USE_CELLS``, no buffers inserted at the ports,
and the supply pads kept. ``make top-floorplan`` builds the die, ring,
macros and grid in ``build/orbit_das/3_pdn.odb``, and ``make top-place``
takes it through scan replacement ahead of the grid, global placement, the
scan segments, tie cells, ``repair_design`` and detailed placement to
``4_place.odb``, ``4_place.v``, ``reports/scan_chains.txt`` and
``reports/place.png``. ``make top-cts`` builds the trees and repairs timing
(``5_cts.odb``), ``make top-route`` routes, fills and extracts
(``6_final.odb``, ``reports/final.png``), ``make top-gds`` streams the GDS
with seal ring and fill, and ``make top-corners`` times each corner in
a session of its own. ABC keeps its speed script,
which gave 13,100 cells and +0.80 ns on ``core_clk`` at placement, against
19,500 cells and -1.50 ns with the area script. ABC's buffers are removed
at the floorplan and placement buffers by distance. The placement stage stops
on any warning while the SDC is read, an unconstrained endpoint other than
a port that sources a clock, a ``check_setup`` warning, a supply pin on no
net, a grid that ``check_power_grid`` finds open, a ``check_placement``
violation, and a macro that leaves the core, leaves the 5 nm grid, overlaps
another or has another orientation than in 8.3. A name that matches
nothing in the SDC, a dropped output budget, macro supply pins taken off
their net and a lane moved onto its neighbour each stopped a copy of the
stage.

8.6 Placement results
---------------------

Run T1 is ``make top-ci`` on four threads, with the lane views of the
placed lane (``build/das_lane/views``). Timing is at the slow corner in
functional mode with the SDC's 5% derates and uncertainties, and clocks are
ideal. The following table gives its figures.

=================================  ===============
Item                               Value
=================================  ===============
Cells after synthesis              13,241, of which 1,582 buffers
Cells after placement              13,051, of which 1,536 buffers
Flip-flops                         3,986
Cell area                          323,778 um2
Worst slack, ``core_clk``          +0.802 ns
Worst slack, ``adc_clk``           +3.190 ns
Worst slack, ``spi_clk``           +6.925 ns
Worst slack, max-delay bounds      +3.399 ns
Worst slack, ``link_clk``          -5.108 ns
Setup TNS                          -45.969 ns, all on ``link_clk``
Hold WNS                           -1.684 ns
=================================  ===============

The nine ``link_clk`` endpoints fail because the forwarded clock is ideal
while its data path runs through the clock-selected DDR cells, the delay
chains and the output pads (10.5 ns). The figure means nothing until the
clock tree is built and clocks are propagated. The worst hold paths are the
clock-gating checks of the same DDR cells, also with ideal clocks. The
cells gather at the placement density of 0.60 in a band about 250 um wide
along the lanes' west edges, from the south band to the buffer macros, and
the western half of the strip stays empty. The following table gives the
run time of each stage.

=============  ======  ===========
Stage          Time    Peak memory
=============  ======  ===========
synthesis      16 s    0.2 GB
floorplan      1.0 s   0.1 GB
power grid     0.8 s   0.1 GB
placement      38 s    0.6 GB
picture        0.4 s   0.1 GB
=============  ======  ===========

8.7 Scan segments
-----------------

Scan flops replace the top's flops ahead of the power grid, since
``scan_replace`` fails once the cells' supply pins are on a net. The chain
ends (``u_scan_ends``), the 34 falling-edge registers and the nine low
halves of the DDR output cells stay plain flops. A falling-edge register
passes its bit within the shift cycle, which the chain check does not count,
and the DDR halves must drive nothing but their mux, because the
constraints move every check from them by a cycle. The following table
gives the registers.

==================================  =======
Registers                           Count
==================================  =======
Scan flops at the top               3,927
Chain heads and tails               16
Falling-edge registers              34
DDR low halves                      9
Lockup latches                      9
Tail selects (``sg13g2_mux2_1``)    8
==================================  =======

After global placement the scan flops are sorted by height and dealt into
eight equal segments, the southernmost to chain 0, so that each segment lies
beside its lane. Within a segment the flops of each clock domain (adc
capture, adc link, spi, then core) are walked in stripes 30 um high from
north to south. A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` on its own
tie cell) clocked by the launching domain sits at every change of domain,
and the lane's own latch covers the change at the lane's output. Core comes
last, so that only core registers reach a tail. A synchronizer's first
stage is never the last flop before a latch or a tail. Each tail register
keeps the lane's output on its ``D`` pin through a select that
``scan_en`` switches to the segment's end, so the chip equals the
synthesised netlist while ``scan_en`` is low. The chains are listed in
``build/orbit_das/reports/scan_chains.txt`` and flushed by
``make check-scan-top``.

8.8 Clock trees
---------------

The core clock mux stands beside the ``core_clk`` pad, and the adc clock
mux and both branch buffers beside the ``adc_clk`` pad. Each trunk is a
chain of ``sg13g2_buf_16`` about 400 um apart. Its nets carry the rule
``clock_trunk`` (twice the spacing on every layer, twice the width up to
Metal5), and clock nets that drive no register route on Metal5 and
TopMetal1. The following table gives the trunks.

=======  =======  ===========================================  ==================
Trunk    Buffers  Path (um)                                    Root net
=======  =======  ===========================================  ==================
core     9        (2,525, 385) west to (880, 385), north to    ``core_clock``
                  (880, 2,223) between lane 1 and lane 2
link     10       (372, 1,345) north to (372, 4,300), east to  ``adc_link_clock``
                  (1,180, 4,300) under the link pads
=======  =======  ===========================================  ==================

Below each root the tree builder makes the branches, with clusters of at
most eight sinks within 100 um, buffers 250 um apart, and
``sg13g2_buf_2`` to ``sg13g2_buf_8``. It balances the lanes' clock pins by
the insertion that their views give. The following steps come before or
after it.

- The falling-edge registers hang on one inverter per RTL block. Each is
  split into ``sg13g2_inv_4`` copies of at most eight registers within
  100 um (38 copies), which the tree builder balances as sinks.
- The input pads pass a falling edge about 0.6 ns slower than a rising one
  at the slow corner. Each inverter copy and lockup latch more than 0.15 ns
  behind its tree's mean is moved up its branch, below the root and within
  200 um for a latch and 1,000 um for an inverter, to the net that arrives
  early by that excess (30 moved).
- The eight chain heads in the south band lie too far below the core root
  for such a move. Their inverters are taken off the tree and replaced by
  two ``sg13g2_inv_4``, one for every four heads, fed from the core trunk
  buffer nearest to them (at x 1,325 um) through delay cells. The cells
  are added largest first (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1``,
  then ``sg13g2_buf_2``) until the heads reach the core register mean at
  the slow corner.
- The buffer macros' clock pins are taken off before the tree and hung on
  the tree buffer that lands them 0.30 ns ahead of the register mean at the
  slow corner, as hold margin for the macros' 0.7 to 1.0 ns input hold.
- The ten DDR mux selects are taken off the link branch and hung on two
  ``sg13g2_buf_8`` fed from the link root, so that the selects switch ahead
  of the half registers at the leaves.
- Timing repair leaves every clock net, the cells added above and below,
  the DDR muxes and the delay chains as built. Repair after the tree had
  put an ``sg13g2_buf_1`` between the adc mux and the branch buffers,
  0.5 ns of clock delay.

The tree's buffers are legalized before the heads and the shift-mode
branches are measured, since unlegalized they read the core mean 0.37 ns
late. From then to the end of the stage clock wires are estimated on
Metal4 and Metal5. On the trees of run R2 the platform's clock wire put the
core register mean 0.71 ns above extraction at the slow corner, and these
layers 0.14 ns. They gave the chain heads' offset from that mean within
0.04 ns of extraction at every corner.

In the shift mode each root mux passes ``scan_clk``. The core tree gets it
through the core mux beside the southeast pad and the whole core trunk,
and in run R2 it arrived up to 2.7 ns after the spi tree. Each mux now
takes ``scan_clk`` from the pad through a branch of its own, and delay
cells in front of the spi and adc muxes' scan inputs bring those trees'
shift-mode register mean onto the core tree's at the slow corner. The capture and link trees share the adc mux, so the average of
their two means is matched. The functional clocks never pass these cells.
The following table gives the branches, which are chains of
``sg13g2_buf_16`` 400 um apart, as built in trial C3 on the R2 placement.

======  =======  ==========================================  ==========================
Branch  Buffers  Path (um)                                   Delay cells
======  =======  ==========================================  ==========================
core    5        (847, 440) east to the core mux             none
adc     5        (847, 440) west to (400, 440), north to     ``sd3``, ``sd2``, two
                 the adc mux                                 ``sg13g2_buf_2``
spi     8        (847, 440) west to (400, 440), north and    four ``sd3``, two
                 east to the spi mux                         ``sg13g2_buf_2``
======  =======  ==========================================  ==========================

Hold is repaired in both modes. The functional constraints cut the paths
between the trees, so a second pass times them with ``scan_mode`` held
high and ``scan_clk`` defined as a 40 ns clock kept apart from the
functional clocks. The pass runs in the clock stage on the estimate above
and again on the global-route estimate. During every hold pass the buffer
macros' clock pins carry a hold uncertainty of 0.25 ns in place of the
constraints' 0.05 ns. In run R2 their inputs lost up to 0.22 ns of hold
slack between the global-route estimate and extraction, because the
estimate gave their data nets twice the extracted load, and the slower data
edge lowered the macros' hold requirement by up to 0.09 ns. Two inputs of
``u_buf_lo`` then missed by up to 0.015 ns at the fast corner.

The following table gives the sinks' arrival from the pad in trial C3, with
registers and latches counted and the lanes and macros left out. The
figures are placement estimates on Metal4 and Metal5 after timing repair.

=======  ======  ======  ========  =========  ========  ===========
Tree     Mode    Corner  Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
=======  ======  ======  ========  =========  ========  ===========
core     func    slow    3.740     3.799      4.140     0.400
core     func    fast    1.627     1.675      1.877     0.251
capture  func    slow    1.982     2.521      3.044     1.062
capture  func    fast    0.868     1.089      1.340     0.472
link     func    slow    2.897     2.985      3.671     0.774
link     func    fast    1.267     1.297      1.605     0.338
spi      func    slow    1.981     2.024      2.687     0.706
spi      func    fast    1.103     1.122      1.405     0.301
core     shift   slow    4.448     4.507      4.848     0.400
core     shift   fast    1.981     2.011      2.213     0.231
capture  shift   slow    3.877     4.302      4.939     1.062
capture  shift   fast    1.706     1.888      2.178     0.472
link     shift   slow    4.676     4.773      5.566     0.890
link     shift   fast    2.065     2.098      2.443     0.378
spi      shift   slow    4.501     4.556      5.403     0.902
spi      shift   fast    1.977     1.999      2.328     0.351
=======  ======  ======  ========  =========  ========  ===========

Below the roots the functional trees are those of run R2, except that the
chain heads no longer set the core maximum. The capture and link spreads
still exceed the 0.5 ns skew limit at the slow corner, through the
falling-edge registers and the DDR half registers. In the shift mode every
tree's mean lies within 0.27 ns of the core mean at every corner, and the
hold slack between trees is at least +0.10 ns on this estimate. The
following table gives the chain heads' arrival less the core register mean.

=======  =================  =================  =================
Corner   Run R2, extracted  Trial C3, func     Trial C3, shift
=======  =================  =================  =================
slow     +0.60 to +0.99     +0.06              +0.10
typical  +0.41 to +0.66     0.00               +0.03
fast     +0.26 to +0.44     -0.05              -0.03
=======  =================  =================  =================

8.9 Routing and finishing
-------------------------

Before global routing an ``sg13g2_antennanp`` is placed beside every lane
input pin and beside every gate that a lane output drives (400 diodes),
since the lane's abstract carries no antenna figures. Global routing uses
Metal2 to TopMetal1 with adjustments of 0.65, 0.50 and 0.15 on Metal2,
Metal3 and above. Slew, capacitance and hold are repaired once more on the
routed estimates, with the trunk rule taken off for the repair because
``repair_timing`` stops on a net that carries one (ODB-0445). Antenna
repair follows, and detailed routing repeats while ``check_antennas`` finds
a violation. The rows are filled with ``sg13g2_fill_*`` cells only.

The GDS merges the kit's cells, pads, bond pads and buffer macros with the
lane's GDS (``make top-gds``). The kit's seal ring is copied into the top
cell as trapezoids, so that no ring reaches the GDS as a polygon with a cut
line. Fill is then drawn by ``fill.py`` in place of the kit's filler, whose
Activ and GatPoly step did not finish on this die and whose Metal2 fill
stayed under the global minimum. Activ:filler squares of 4.6 um, each with
two GatPoly:filler bars of 0.8 um in its gutter, are placed on a 6.4 um
pitch outside every cell outline and 1.5 um clear of it, so that no device
layer lies over a cell, a filler row or a pad. Metal1 to Metal5 are filled
over the lanes and the standard cells as well, but not over the pads or the
SRAMs, whose bit-cell array is completed by the foundry. Squares of 4 um
(4.4 um on Metal2) come first, then squares of 2 um and 1 um in what is
left, 0.42 um from drawn metal. TopMetal1 and TopMetal2 get plates of
5 x 10 um, 3 um from drawn metal. All fill stays 4.9 um inside the seal ring
and lies in the top cell as plain shapes. On the R2 layout the step took
under 4 minutes and 1.8 GB, Activ rose from 31.4% to 37.3% and Metal2 from
34.2% (kit filler) to 39.5% of the die, and ``make top-density`` found the
kit's density deck and fill rules clean. The following table gives the
results of run R2.

================================  ================================
Item                              Value
================================  ================================
Standard cells after placement    17,019, of which 1,707 buffers
Cell area after placement         410,281 um2
Hold cells                        226, 0.83% of cell area
Global-route overflow             0
Wire length                       2,095,819 um (global route)
Router violations                 0
Antenna violations                0
Setup WNS, ``core_clk``           +2.061 ns slow, +2.716 ns fast
Hold WNS, ``core_clk``            +0.014 ns slow, -0.005 ns fast
Link outputs, setup               -0.851 ns slow
Link outputs, hold                +0.009 ns fast
================================  ================================

The link outputs are timed with one corner in a session, since a generated
clock's latency mixes the corners of a session. In run R2 each pin came
from a mux whose select was the link clock, so the clock was the data. The
path from the ``adc_clk`` port to the selects, which the forwarded clock
shares, was then derated late on one side and early on the other with no
reconvergence credit, and the last of seven delay stages drove its pad at
0.55 ns of slew. Every link pad is now driven by an ``sg13g2_buf_8``, each
pin is launched by a register pair and an XOR on the select net, and the
select and forwarded clock pass the edge trims of specification section 9.
The following table compares the worst link slack of run R2 with ECO
estimates on the R2 layout from the same one-corner analysis: the drivers
alone with six or seven stages, and the present arrangement.

========  ===============  ===============  ===============  ===============
Corner    R2               Drivers, 6       Drivers, 7       Present
========  ===============  ===============  ===============  ===============
slow      -0.903 / +2.026  -0.091 / +1.510  -0.715 / n/a     +0.604 / +2.064
typical   +1.441 / +0.698  +1.959 / +0.397  n/a              +2.256 / +0.886
fast      +2.746 / +0.014  +3.089 / -0.200  n/a / +0.040     +3.152 / +0.142
========  ===============  ===============  ===============  ===============

Each entry gives setup and hold slack in ns. The ECO inserts the cells
beside the old ones, keeps the routed parasitics of the other nets and gives
the new nets a lumped wire load of 0.5 to 5 fF, over which the present
arrangement stays above +0.36 ns setup and +0.12 ns hold. The credit for
the shared path is 0.42 ns of slow setup and 0.18 ns of fast hold. The
clock tree that the flow builds below the select buffer takes back part of
it, so these figures are estimates until a routed run confirms them.
