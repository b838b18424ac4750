.. ===========================================================================
.. floorplan_chip.rst   Chip floorplan, pad ring and grid
.. ===========================================================================

8. Chip floorplan
=================

``orbit_das`` is a pad-limited die of 2,908.00 x 4,244.94 um. Its width is
set by the 28 pads of the south edge and its height by the column of four
lanes, which stands against the east side of the core with lane 0 at the
south. A strip of standard cells 557.36 um wide runs along the west side of
the core, between the lanes' ports and the ADC pads. The two elastic-buffer
macros sit in a band above lane 3, under the link pads, and a 100 um band
along the south edge takes the core clock from the southeast pad.

The numbers are set in ``flow/orbit_das/plan.tcl`` and
``flow/orbit_das/floorplan.tcl``. Every table in this section that gives
a measured figure names its run. Run R9 is the chip of the release build
(release 1.0), and its databases, reports and logs are the source of
every figure here.

8.1 Die and core
----------------

Each pad is 80 um wide and 180 um deep. A bond pad of 70 x 70 um and a
seal ring of 70 um lie outside it, so the pads' inner edge is 320 um from
the die edge. The core starts 40 um further in, which leaves room for the
core ring. The following table derives the die and the core. The figures
match the die area table of section 12 and were measured on
``6_final.odb`` of run R9.

=====================  ===============  ===================================================
Item                   Value            Derivation
=====================  ===============  ===================================================
Pad pitch              81 um            80 um pad + 1 um I/O filler
Pads, south edge       28               24 signal + 4 supply, every slot filled
Die width              2,908.00 um      2 x 320 + 28 x 81
Core, x                360.00 to        40 um in from the pads, 2,187.36 um wide
                       2,547.36 um      (4,557 sites of 0.48 um)
Core height            3,519.18 um      100 south band + 4 x 729.04 lanes + 3 x 40
                                        channels + 40 + 219.77 macros + 120 framer
                                        band = 3,515.93, up to 931 rows of 3.78 um
Core, y                362.88 to        360 up to the row grid
                       3,882.06 um
Die height             4,244.94 um      core height + 2 x 362.88
Die area               12,344,286 um2   2,908.00 x 4,244.94
Top strip              557.36 um        927.36 lane edge - 10 halo - 360.00
Slots, west and east   44               (4,244.94 - 640) / 81, 30 and 5 used
Slots, south, north    28               28 and 14 used
=====================  ===============  ===================================================

``floorplan.tcl`` rounds the core width down to a multiple of 1.44 um,
the width of ``sg13g2_inv_1``, which it reads as its site step. The core
therefore ends at x 2,547.36 um, 360.64 um from the die's east edge
against 360.00 um on the west, where 0.48 um steps would have left
360.16 um.

8.2 Pad ring
------------

Slot k of an edge starts at 321.0 + 81 k um from the die corner. The flow
asks for 320.5 + 81 k um, and each pad lands on the next 1 um I/O site, so
an I/O filler of at least 1 um stands between any two pads. Some supply
pads of the kit break its rules where they abut another pad, and the
filler avoids that. The last south pad abuts the southeast corner cell.
Signal pads are found through the port's net on their ``pad`` pin, and
supply pads by instance name (``u_pad_vdd_north`` and so on). A pad of the
netlist that has no slot stops the floorplan. The following table gives
the slots of run R9, south and north edges from west to east, west and
east edges from south to north.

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

The ADC group takes the 25 west slots nearest the southwest corner, with
``adc_clk`` in slot 12 (y 1,293 to 1,373 um). The middle of the west edge
lies at y 2,122.47 um, so the centres of ``adc_data[21]`` to
``adc_data[23]`` (y 2,143, 2,224 and 2,305 um) lie just north of it. The
link group fills the west half of the north edge with the forwarded clock
in its middle. Each output group has an IOVDD and an IOVSS pad beside it.

The ring is closed by four ``sg13g2_Corner`` cells and 203 I/O fillers,
and the pads' supply rings are joined by abutment onto VDD, VSS, IOVDD
and IOVSS. Every one of the 77 pads carries a ``bondpad_70x70`` centred on
its outer edge. The bond pad holds the terminal of its net, redrawn on
TopMetal1 for a signal so that every signal net stays within the top's
routing layers. Supply terminals stay on TopMetal2 with the grid.

8.3 Core regions
----------------

The lanes are placed R0, because their ports are all on their west edge
(Metal3) and face the strip. ``place_macro`` lifts each lane by 0.32 to
0.38 um onto the track grid of its pins, which makes the channels
39.98 um. The buffer macros are mirrored about x, so that the pins on
their bottom edge face north to the framer and the link pads. The
following table gives the regions as measured on ``6_final.odb`` of run
R9.

==============  ===============================  ===========================================
Region          Extent (um)                      Content
==============  ===============================  ===========================================
South band      y 362.88 to 463.26               core clock from the southeast pad, SPI
                                                 target, scan head and tail registers
Lane column     x 927.36 to 2,547.36,            ``u_lane0`` at y 463.26, ``u_lane1`` at
                y 463.26 to 3,499.36             1,232.28, ``u_lane2`` at 2,001.30,
                                                 ``u_lane3`` at 2,770.32, pitch 769.02
Top strip       x 360.00 to 917.36               ADC capture, FIFO and pulse timer to the
                                                 south, distributor, reorder queues and
                                                 gauge along the lane ports, buffer write
                                                 side to the north
North band      y 3,499.36 to 3,882.06           ``u_buf_hi`` at x 1,136.38 and ``u_buf_lo``
                                                 at x 1,861.87, both at y 3,539.04, 40 um
                                                 apart and flush with the core's east
                                                 edge; framer and buffer read side in the
                                                 123.25 um above them
==============  ===============================  ===========================================

The lane channels, the channel under the buffer macros and the gap between
the macros hold no cells. Rows are cut 10 um around every macro, one
placement blockage covers x 917.36 to 2,547.36 um from y 452.88 um up to
the macros, and a second one covers the 40 um gap between them. No
placement region is used. A region that held the distributor, queues and
gauge at mid-height was tried and dropped, because global placement
counted the macros of the whole core against the region's area and did
not converge.

8.4 Power grid
--------------

A core ring on TopMetal1 and TopMetal2 lies in the band between the pads
and the core and is joined to the supply rings of the pad cells all round.
The lanes bring their own TopMetal1 straps as supply pins, so over the
lanes the top has only TopMetal2 straps, with vias onto those pins. The
following table gives the grid.

=========  =====================  ========  ==========  ===================================
Layer      Use                    Width     Pitch       Placement
=========  =====================  ========  ==========  ===================================
TopMetal1  core ring, west, east  10 um     5 um space  VSS 4.5 um outside the core, VDD
                                                        outside it
TopMetal2  core ring, south,      10 um     5 um space  as TopMetal1
           north
Metal1     cell rails             0.44 um   3.78 um     row boundaries
TopMetal1  straps, upright        2.2 um    75.6 um     VSS from x 373.6, VDD 37.8 um east
                                            per net     of it, cut over the lanes and macros
TopMetal2  straps, across, in     10 um     76.90 um    VDD 10 um below VSS, one pair
           pairs                            per pair    centred in each lane channel
Metal5     buffer macro straps    3 um      20 um       5 um, over the macros only
=========  =====================  ========  ==========  ===================================

The TopMetal2 pitch is the lane pitch (769.02 um) divided by 10, so every
lane meets the straps at the same heights and no strap straddles a lane
edge. Each channel's rails then find both supplies on TopMetal2, which
keeps ``pdngen`` from adding a narrowed stripe of its own there. Such a
stripe broke the TopMetal2 spacing to a wide line (TM2.bR) in run R3. The
Metal5 straps cross the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
on Metal4 and are joined up to TopMetal1. Signals route on Metal2 to
TopMetal1 and supplies reach TopMetal2. The tracks on Metal1 to Metal5 are
0.48 um apart in x and 0.42 um in y.

8.5 Flow
--------

``make top-synth`` runs ORFS synthesis with the lane read from its RTL as
a black box, the pads in ``DONT_USE_CELLS``, no buffers inserted at the
ports, and the supply pads kept. ABC runs its speed script. ``make
top-floorplan`` builds the die, ring, macros and grid in
``build/orbit_das/3_pdn.odb``. ABC's buffers are removed at the floorplan
and placement buffers by distance. ``make top-floorplan-check`` reads that
database and holds the pad edges to the chip pin table of the interface
specification (section 2) and the lane column, buffer macros, halos and
blockages to this plan. CI runs it.

``make top-place`` takes the floorplan through scan replacement ahead of
the grid, global placement, the scan segments, tie cells,
``repair_design`` and detailed placement to ``4_place.odb``,
``4_place.v``, ``reports/scan_chains.txt`` and ``reports/place.png``.
``make top-cts`` builds the trees and repairs timing (``5_cts.odb``).
``make top-route`` routes, trims the core tree on the routed chip
(``5_3_clock.odb``), fills and extracts (``6_final.odb``,
``reports/final.png``). ``make top-gds`` streams the GDS with seal ring
and fill, and ``make top-corners`` times each corner in a session of its
own.

The placement stage stops on any of the following:

- a warning while the SDC is read,
- an unconstrained endpoint other than a port that sources a clock,
- a ``check_setup`` warning,
- a supply pin on no net, or a grid that ``check_power_grid`` finds open,
- a ``check_placement`` violation,
- a macro that leaves the core, leaves the 5 nm grid, overlaps another or
  has another orientation than in 8.3.

A name that matches nothing in the SDC, a dropped output budget, macro
supply pins taken off their net and a lane moved onto its neighbour each
stopped a copy of the stage.

8.6 Placement results
---------------------

Timing at placement is at the slow corner in functional mode with the
SDC's 5% derates and uncertainties, and clocks are ideal. The following
table gives the figures of ``reports/place_summary.rpt`` of run R9.

=================================  ===============
Item                               Value
=================================  ===============
Standard cells                     16,934, of which 1,707 buffers
Cell area                          413,371 um2
Worst slack, ``core_clk``          +0.803 ns
Worst slack, ``spi_clk``           +6.910 ns
Worst slack, ``adc_clk``           -0.918 ns
Worst slack, ``link_clk``          -4.007 ns
Worst slack, max-delay bounds      +2.914 ns
Worst slack, reset recovery        +3.840 ns
Setup TNS                          -59.984 ns
Global placement                   0.5 min
=================================  ===============

Both misses are artefacts of ideal clocks. Each ``adc_data`` input passes
a delay chain sized for the capture tree's insertion, which is not yet
built. The link outputs are timed against an ideal forwarded clock while
their launch registers, delay chains and 8 pF pads carry the full delay.
Both are judged after the clock tree, where they pass (section 8.9).

8.7 Scan segments
-----------------

Scan flops replace the top's flops ahead of the power grid, since
``scan_replace`` fails once the cells' supply pins are on a net. The chain
ends (``u_scan_ends``), every falling-edge register and the four registers
of each DDR output cell stay plain flops. A falling-edge register passes
its bit within the shift cycle, which the chain check does not count. The
DDR cells' launch registers drive their pin's XOR and nothing else, so
that data and forwarded clock see the same load. The following table gives
the registers of run R9.

====================================  =======
Registers                             Count
====================================  =======
Scan flops at the top                 3,930
Chain heads and tails                 16
DDR output cell registers, 9 pins     36
Other falling-edge registers          25
Lockup latches (``sg13g2_dllrq_1``)   9
Tail selects (``sg13g2_mux2_1``)      8
====================================  =======

After global placement the scan flops are sorted by height and dealt into
eight segments of 491 or 492 flops, the southernmost to chain 0, so that
each segment lies beside its lane. Within a segment the flops of each
clock domain (adc capture, adc link, spi, then core) are walked in stripes
30 um high from north to south. A lockup latch clocked by the launching
domain sits at every change of domain, with ``RESET_B`` on its own tie
cell, and the lane's own latch covers the change at the lane's output.
Core comes last, so that only core registers reach a tail. A
synchronizer's first stage is never the last flop before a latch or a
tail. Each tail register keeps the lane's output on its ``D`` pin through
a select that ``scan_en`` switches to the segment's end, so the chip
equals the synthesized netlist while ``scan_en`` is low. The chains are
listed in ``build/orbit_das/reports/scan_chains.txt`` and flushed by
``make check-scan-top``.

8.8 Clock trees
---------------

The core clock mux stands beside the ``core_clk`` pad, and the adc clock
mux and both branch buffers beside the ``adc_clk`` pad. Each trunk is a
chain of ``sg13g2_buf_16`` about 400 um apart. Its nets carry the rule
``clock_trunk`` (twice the spacing on every layer, twice the width up to
Metal5), and clock nets that drive no register route on Metal5 and
TopMetal1. The following table gives the trunks as planned, with the
buffers as placed in ``6_final.odb`` of run R9.

=======  =======  ===========================================  ==================
Trunk    Buffers  Path (um)                                    Root net
=======  =======  ===========================================  ==================
core     9        (2,125, 386) west to (880, 386), north to    ``core_clock``
                  (905, 2,124) between lane 1 and lane 2
link     10       (372, 1,746) north to (372, 3,878), east to  ``adc_link_clock``
                  (1,338, 3,829) under the link pads
=======  =======  ===========================================  ==================

Below each root the tree builder makes the branches, with clusters of at
most eight sinks within 100 um, buffers 250 um apart, and
``sg13g2_buf_2`` to ``sg13g2_buf_8``. It balances the lanes' clock pins by
the insertion that their views give. The following steps come before or
after it. The counts are those of the clock stage log of run R9.

- The falling-edge registers hang on one inverter per RTL block. Each is
  split into ``sg13g2_inv_4`` copies of at most eight registers within
  100 um (56 copies), which the tree builder balances as sinks.
- The input pads pass a falling edge about 0.6 ns slower than a rising one
  at the slow corner. Each inverter copy and lockup latch more than 0.15 ns
  behind its tree's mean is moved up its branch, below the root and within
  200 um for a latch and 1,000 um for an inverter, to the net that arrives
  early by that excess (27 moved).
- Falling-edge sinks that no move brings within 0.15 ns share a branch
  buffer (``sg13g2_buf_4``) of their own, fed from a net further up the
  branch or from a buffer on the root's input (9 buffers). Sinks that then
  lead the mean by more than 0.15 ns get delay cells.
- The eight chain heads in the south band lie too far below the core root
  for such a move. Their inverters are replaced by two ``sg13g2_inv_4``,
  one for every four heads, fed from the core trunk buffer at x 1,325 um
  through delay cells, largest first, until the heads reach the core
  register mean at the slow corner. Five cells were added (3.660 ns
  against a mean of 3.640 ns on the clock stage's estimate).
- The buffer macros' clock pins are taken off before the tree and hung on
  the tree buffer that lands them 0.10 ns ahead of their tree's register
  mean at the slow corner, as hold margin for the macros' input hold.
- The select trim hangs on the link tree like a register, and the select
  net behind it gets a tree of its own (36 sinks), which clocks the DDR
  cells' registers and the forwarded clock's mux.
- Timing repair leaves every clock net, the DDR cells, the delay chains
  and the trims as built, because repair had rebuffered the adc root
  where a clock is the data.

The tree's buffers are legalized before the heads and the shift-mode
branches are measured, since unlegalized they read the core mean 0.37 ns
late. From then to the end of the stage clock wires are estimated on
Metal4 and Metal5, which came within 0.15 ns of extraction on the trees
of run R2, where the platform's clock wire read 0.7 ns late.

In the shift mode each root mux passes ``scan_clk``. Each mux takes it
from the pad through a branch of its own, and delay cells in front of the
spi and adc muxes' scan inputs bring those trees' shift-mode register mean
onto the core tree's at the slow corner. The capture and link trees share
the adc mux, so the average of their two means is matched. The
functional clocks never pass these cells. The following table gives the
branches in ``6_final.odb`` of run R9, chains of ``sg13g2_buf_16`` along
the top of the south band and up the west side of the strip, with the
delay cells counted in the clock stage log.

======  =======  ==========================================  ==========================
Branch  Buffers  Path (um)                                   Delay cells
======  =======  ==========================================  ==========================
core    4        (1,247, 438) east to (2,525, 438)           none
adc     4        (400, 438) north to (400, 1,338), west to   four
                 the adc mux
spi     6        (400, 435) north to (400, 2,139), east to   five
                 the spi mux
======  =======  ==========================================  ==========================

Hold is repaired in both modes. The functional constraints cut the paths
between the trees, so a second pass times them with ``scan_mode`` held
high and ``scan_clk`` defined as a 40 ns clock kept apart from the
functional clocks. During every hold pass the buffer macros' clock pins
carry a hold uncertainty of 0.25 ns in place of the constraints' 0.05 ns,
because their inputs lost up to 0.22 ns of hold slack between the
global-route estimate and extraction in run R2.

After detailed routing the core tree is trimmed once more on an
extraction of the routed chip (specification, section 9). In run R9 no
lane needed a driver of its own, and the write clocks of ``u_buf_lo``
(3.297 to 3.393 ns) and ``u_buf_hi`` (3.349 to 3.461 ns) got one delay
cell each against a target of 3.421 ns. The following table gives the
sinks' arrival from the pad on the final chip, from ``make top-trees`` in
run R9.

=======  ======  =====  ========  =========  ========  =========
Tree     Corner  Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=======  ======  =====  ========  =========  ========  =========
core     slow    2,716  3.347     3.523      4.061     0.715
core     typ     2,716  2.143     2.250      2.664     0.521
core     fast    2,716  1.461     1.530      1.887     0.426
capture  slow    1,107  1.856     1.948      2.035     0.179
capture  typ     1,107  1.177     1.228      1.301     0.124
capture  fast    1,107  0.774     0.803      0.869     0.095
link     slow    114    2.646     2.752      2.888     0.241
link     typ     114    1.694     1.758      1.856     0.162
link     fast    114    1.148     1.190      1.242     0.094
=======  ======  =====  ========  =========  ========  =========

The targets are 5.9 ns insertion and 0.8 ns skew for the core tree, and
3.5 ns and 0.5 ns for the capture and link trees (section 9). The latest
core sinks are the lanes' clock pins. The link rows leave out the 36 DDR
cell registers and the forwarded clock's mux, which the link tree counts
(section 9), and with them the tree misses both targets.

8.9 Routing and finishing
-------------------------

Before global routing an ``sg13g2_antennanp`` is placed beside every lane
input pin and beside every gate that a lane output drives (408 diodes in
run R9), since the lane's abstract carries no antenna figures. A diode
also goes beside every buffer macro input that a cell other than a tie
cell drives (98 diodes). Global routing uses Metal2 to TopMetal1 with
adjustments of 0.65, 0.50 and 0.15 on Metal2, Metal3 and above. Slew,
capacitance and hold are repaired once more on the routed estimates, with
the trunk rule taken off for the repair because ``repair_timing`` stops on
a net that carries one (ODB-0445). Antenna repair follows, and detailed
routing repeats while ``check_antennas`` finds a violation. The rows are
filled with ``sg13g2_fill_*`` cells only, since the kit's decap cells can
break M1.b.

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
5 x 10 um, 3 um from drawn metal. All fill stays 4.9 um inside the seal
ring and lies in the top cell as plain shapes. Sign-off DRC of run R9,
density included, is clean.

The following table gives the results of the routed chip of run R9. The
area, wire length, router violations and IR drop are the recorded
sign-off figures of R9. The timing was read from the sign-off timing of
run X2, whose chip layout is equal to R9's. The counts and stage times
were read from ``6_final.odb``, the hold-cell report and the stage logs.

================================  ==========================================
Item                              Value
================================  ==========================================
Cell area                         452,500 um2
Hold cells                        688, 2.48% of cell area
Antenna diodes                    558
Global-route overflow             0
Wire length                       1,445,301 um (routed)
Router violations                 0
Setup WNS, func, slow             +0.043 ns (``link_frame``)
Setup WNS, shift, slow            +5.715 ns
Hold WNS, func, slow, typ, fast   +0.342, +0.193, +0.105 ns
Hold WNS, shift, fast             +0.078 ns
Link outputs, setup               +0.043 slow, +1.915 typical, +2.946 fast
Link outputs, hold                +2.413 slow, +1.090 typical, +0.261 fast
IR drop, VDD and VSS              1.136%, 0.661%
Stage times, 8 threads            tree 596 s, global route 476 s, detailed
                                  route 629 s, fill 204 s
================================  ==========================================

The link outputs are timed with one corner in a session, since a
generated clock's latency mixes the corners of a session. The flow's own
multi-corner summary (``reports/6_final.summary.rpt``) therefore shows
the link outputs failing and is not a sign-off figure. Each link pin is
launched by a register pair and an XOR on the select net, passes seven
delay stages and an ``sg13g2_buf_8`` into its pad, and the select and
forwarded clock pass the edge trims of section 9.
