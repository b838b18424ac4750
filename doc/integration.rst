.. ===========================================================================
.. integration.rst   Notes for chip integration and test
.. ===========================================================================

=================
Integration notes
=================

Orbit-DAS is a full chip in IHP SG13G2 with its own pad ring. The die is
2,908.00 x 4,244.94 um and holds 77 pads, four hardened lanes
(``das_lane``) and two elastic-buffer SRAMs. The pins and registers are
given in the Orbit-DAS interface, and the design in the Orbit-DAS
specification. Every figure below names the run that made it.

Release 1.2 is commit a753f48: release 1.1 with ECO 2, a functional change of the routed
chip of ECO 1: the adc and link soft resets take hold and are released
only at their domain's clock edge, and an ``rst_n`` pulse after the first
``spi_sclk`` edge of a frame disarms it (section 3). Its build of record,
of commit dd5f53b, holds the lane run L5 and the chip with ECO 2 (E2),
built on the chip of release 1.0 and ECO 1 rebuilt; L5 equals L3, and the
rebuilt ECO 1 netlist equals that of E1. The pins, pads, lane and
floorplan are those of release 1.0. Figures named E2 were read from the
sign-off of E2. The pin tables of sections 4.1, 4.3, 4.4 and 5 give run R9
and were not read again on E1 or E2. ECO 2 changed no pad or port, but it
moved the reset of the link's DDR output cells to a new synchronizer and
routed some nets near the link and SPI logic again, so those margins are
not shown to be equal in E2; the sign-off of E2 met every one of them.

Release 1.1 is commit 8b0833a: release 1.0 with ECO 1, which stops a
read-side soft reset from counting drops. Its build, of commit c809279,
holds the lane run L4 and the chips R10 (release 1.0 rebuilt) and E1.

Release 1.0 is commit 9db25d3. It was built as commit 236c0fb, whose
sign-off runs gave SIGNOFF PASS at both levels, and 9db25d3 adds only the
sign-off figures that this build recorded. The release build holds the lane run L3 and the chip run R9.
The chip timing figures of R9 were read from run X2, whose chip layout is
equal to R9's and whose lane is equal to L3, so they are the figures of
R9.

1. Deliverables
===============

``make handoff`` collects the views of both levels in ``build/handoff``.
The chip's views come from the database of ECO 2 (run E2), under the
names ``orbit_das.*``, and the lane's are those of release 1.0.
It runs after ``make signoff`` on a build whose sign-off runs passed,
checks that every input is no older than its level's ``6_final.odb``, and
assembles the folder under another name, so that a failed run leaves no
hand-off behind. Nothing in the folder is committed. The following table
gives its contents. ``README.txt`` in the folder describes each file, and
``MANIFEST.tsv`` gives the size and SHA-256 of every file.

======================  ==========================================  ==========================================
View                    ``das_lane/``                               ``orbit_das/``
======================  ==========================================  ==========================================
Layout                  ``das_lane.gds``                            ``orbit_das.gds``, with seal ring and fill
Netlist                 ``das_lane.v``                              ``orbit_das.v`` and a copy of ``das_lane.v``
Parasitics              ``das_lane_CORNER.spef``, three corners     ``orbit_das_CORNER.spef``, three corners
Abstract                ``das_lane.lef``                            --
Timing model            ``das_lane_slow.lib``, ``_typ.lib``,        --
                        ``_fast.lib``
Constraints             ``das_lane.func.sdc``, ``.shift.sdc``       ``orbit_das.func.sdc``, ``.shift.sdc``
Hold                    ``das_lane.hold.rpt``                       ``orbit_das.hold.rpt``
Pads                    --                                          ``orbit_das.pads.txt``
======================  ==========================================  ==========================================

The SPEF files are the sign-off extraction of each level, written once per
corner. The chip SPEF stops at the lane boundary, so flat timing reads the
lane SPEF of the same corner into each of ``u_lane0`` to ``u_lane3``. Each
SDC is written from the final database with every name and figure
resolved and clocks propagated, and is read back in a plain ``sta``
session before the folder is written. Each hold report gives the
hold-cell area and the worst hold slack of every mode and corner from the
sign-off run of the same database.

2. Package and board
====================

``orbit_das.pads.txt`` lists every pad with its side, port, cell and
centre in um from the die origin. It is the reference for the bonding
diagram. The signal pins are given in the interface, section 2, and their
edges in the specification, section 8.2. Every pad carries a 70 x 70 um
bond pad on its outer edge, at a pitch of 81 um.

Three ADC data pads miss the edge that the interface gives them. The
``adc_data`` pins belong in the south half of the west edge, but
``adc_data[21]`` to ``adc_data[23]`` are centred at y = 2,143, 2,224 and
2,305 um, north of the edge's middle at 2,122.47 um (run E2). The board
must route these three bits to the pads where they stand.

The chip has two supply domains. The core supply feeds the standard
cells, SRAMs and lanes, and the IO supply feeds the pad drivers and
receivers. The following table gives the supply pads of the R9 database,
one of each kind on every edge.

=========  ========================  =========  ======  ==========================
Supply     Cell                      Nominal    Pads    Slots
=========  ========================  =========  ======  ==========================
VDD        ``sg13g2_IOPadVdd``       1.2 V      4       S9, W37, N19, E24
VSS        ``sg13g2_IOPadVss``       0 V        4       S18, W38, N20, E25
IOVDD      ``sg13g2_IOPadIOVdd``     3.3 V      4       S4, W28, N2, E1
IOVSS      ``sg13g2_IOPadIOVss``     0 V        4       S27, W26, N13, E2
=========  ========================  =========  ======  ==========================

The core grid is timed from 1.08 to 1.32 V and the pads from 3.0 to 3.6 V
(section 6). The static IR drop of E2 is 1.137% (13.6 mV) on VDD and
0.662% (7.95 mV) on VSS with ideal supplies at the four pads of each net
(R9: 1.136% and 0.661%). IOVDD and IOVSS were not
analysed.

Each output is timed into an 8 pF board load. The 20 output pads are
``sg13g2_IOPadOut16mA``, and the inputs are driven in timing by an
``sg13g2_buf_4``. The following table gives the clock pins.

=============  ==============  ============  ================================
Pin            Frequency       Period        Use
=============  ==============  ============  ================================
``core_clk``   115 MHz         8.695 ns      lanes and core data path
``adc_clk``    50 MHz          20 ns         ADC capture, pulse timer, link
``spi_sclk``   up to 20 MHz    50 ns         SPI target
``scan_clk``   25 MHz          40 ns         every register while shifting
=============  ==============  ============  ================================

``core_clk`` and ``adc_clk`` are unrelated. ``link_clk`` is an output,
``adc_clk`` forwarded, and runs whenever ``adc_clk`` runs, reset or not.

3. Power-up and reset
=====================

No supply sequence was simulated or checked. The design assumes only that
``rst_n`` is held low until VDD and IOVDD are within their ranges and
``core_clk`` and ``adc_clk`` are running. ``rst_n`` is asserted
asynchronously, so every domain enters reset without a clock. It is
released through one synchronizer per domain, so each domain leaves reset
on edges of its own clock.

After release the chip is idle until it is configured. The following
table gives the state of each domain after ``rst_n`` rises.

==========  ===================================================================
Domain      After release
==========  ===================================================================
adc         ``CONTROL.run`` is 0, so no pulse starts and ``pulse_trig`` stays
            low; ADC samples are discarded
core        the lanes raise ``in_ready`` within 8 cycles; no gate arrives
            until a pulse starts
link        idle words (data 0, both frame bits 0) on every ``link_clk``
            cycle
SPI         serves a transaction whose ``spi_sclk`` rising edges all follow
            the rise of ``rst_n``, as below
registers   reset values of the interface, section 6
==========  ===================================================================

An SPI transaction is served if every one of its ``spi_sclk`` rising
edges follows the rise of ``rst_n``, whether ``spi_cs_n`` fell before
``rst_n`` went low or while it was low. Any low level on ``rst_n`` after the
first rising edge of a transaction disarms the target until ``spi_cs_n``
rises, whether or not an edge finds ``rst_n`` low, and so does an edge that
finds ``rst_n`` low. A pulse on ``rst_n`` after ``spi_cs_n`` falls and
before the first rising edge leaves the target armed, and the transaction
is served. The host must leave at least 25 ns from the rise of ``rst_n``
to the next rising edge of ``spi_sclk``. Consecutive writes need
``spi_cs_n`` high for at least 100 ns between them.

A soft reset of the adc, core or link domain (``CONTROL`` bits 4 to 6)
holds that domain while the bit is 1 and keeps the configuration. Unlike
``rst_n`` it is not asserted asynchronously. It takes hold and is released
right after an edge of its domain's clock, so the adc and link soft resets
need a running ``adc_clk``. Where each soft reset takes hold,
the first SPI access and the first pulse that reach the link whole after
``rst_n`` or after each soft reset are given in the tables of the
specification, section 5.2, counted in clock edges from the write.

``DROPPED`` across a soft reset changed in release 1.1 (ECO 1):

- Release 1.0: a core soft reset cleared the read pointer that
  ``sample_fifo`` publishes to its write side at once, and a link soft
  reset did the same in ``elastic_buffer``. The write side stays open for
  the cycles before it sees the flush request, and at some write-pointer
  phases it compared against the cleared pointer, took the buffer for full
  and counted drops that never happened. The chip bench saw ``DROPPED``
  rise by 1 across a core soft reset at write phase 15 of
  ``sample_fifo``, and by 3 across a link soft reset near word 513 of
  ``elastic_buffer``. A host that read ``DROPPED`` after a soft reset could
  report lost data where none was lost.
- Release 1.1: the read side keeps its published pointer until the write
  side has acknowledged the flush, as the write side already did. A soft
  reset of any domain, alone or together with another, adds no count of
  its own. A drop that does happen in the cycles before the write side
  closes is real and is counted: a buffer within three entries of full when
  the read side's reset is asserted can fill in those cycles
  (specification, section 5.2).
- Nothing else changed at the pins, in the registers or in the restart
  figures. A host that read ``DROPPED`` before and after each soft reset
  and discarded the difference, to work around release 1.0, should stop
  doing so: it would also discard the real drops of the bullet above.

4. Interfaces at the pins
=========================

4.1 ADC capture
---------------

The ADC launches data on both edges of ``adc_clk``, valid from 4.5 ns
after an edge to 1.0 ns after the next, and the chip captures each half on
the opposite edge (interface, section 3). The following table gives the
worst margins of the capture registers against that window in the
sign-off timing of run R9.

========  ==========  ==========
Corner    Setup (ns)  Hold (ns)
========  ==========  ==========
slow      +1.243      +2.478
typical   +2.620      +1.904
fast      +3.373      +1.627
========  ==========  ==========

4.2 Output link
---------------

Each link pin changes 1.0 to 6.0 ns after the ``link_clk`` edge that opens
its half, and the receiver captures on the opposite edge (interface,
section 4). The budget of this window is given in the specification,
section 9.1. The following table gives the worst margins of
``link_data[*]`` and ``link_frame`` in the sign-off timing of runs E2
(release 1.2) and R9 (release 1.0).

========  ==============  ==============  ==============  ==============
Corner    Setup E2 (ns)   Hold E2 (ns)    Setup R9 (ns)   Hold R9 (ns)
========  ==============  ==============  ==============  ==============
slow      +0.038          +2.412          +0.043          +2.413
typical   +1.910          +1.090          +1.915          +1.090
fast      +2.943          +0.260          +2.946          +0.261
========  ==============  ==============  ==============  ==============

The setup margin at the slow corner is the smallest of the chip
(section 7).

The link clock tree misses its targets of 3.5 ns insertion and 0.5 ns
skew (specification, section 9). Counted from the ``adc_clk`` pad with
the DDR cells' registers and the forwarded clock's mux, it reaches
4.265 ns insertion and 1.596 ns skew at the slow corner, and 0.992 ns and
0.636 ns of skew at the typical and fast corners, from ``make top-trees``
on run E2. The select
trim delays those sinks on purpose, to place the link data inside the
receiver's window. The margins above are timed through the same trim, so
they already include its delay.

4.3 SPI
-------

The SPI target works in mode 0 at up to 20 MHz: ``spi_mosi`` is sampled
on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the falling
edge (interface, section 5). The following table gives the budgets that
the sign-off constraints hold, in ns from the ``spi_sclk`` edge named.

================  ===========  =====  =====  ===========================================
Signal            Edge         Min    Max    Worst margins, run R9
================  ===========  =====  =====  ===========================================
``spi_mosi`` in   falling      0.0    10.0   setup +12.186 slow, hold +24.936 fast
``spi_cs_n`` in   falling      0.0    10.0   recovery +9.117 slow, removal +0.617 fast
``spi_miso`` out  rising, at   0.0    10.0   setup +5.032 slow, hold +27.578 fast
                  the host
================  ===========  =====  =====  ===========================================

For ``spi_miso`` the maximum is the host's setup time before the rising
edge and the minimum its hold time.

4.4 Pulse trigger
-----------------

``pulse_trig`` is launched on ``adc_clk`` and is high for the first 8
cycles of each pulse. It is timed with an output budget of 8.0 ns setup
and 0.0 ns hold against ``adc_clk``. In run R9 the worst margins are
+3.771 ns setup at the slow corner and +2.314 ns hold at the fast corner.

5. Test
=======

5.1 Scan protocol
-----------------

Scan shift uses eight chains. Both ``scan_mode`` and ``scan_en`` are held
high for the whole shift, and ``scan_clk`` runs at 25 MHz. In this mode
the clock mux at the root of every tree selects ``scan_clk``. The
functional inputs must be held still and the functional outputs are
ignored. In functional mode both test pins are held low.

Chain c starts at ``scan_in[c]`` on the falling-edge head register
``u_scan_ends.chain_head[c]``, enters lane c / 2 as its chain c mod 2,
leaves it through the lane's lockup latch, passes a segment of top
registers and ends on the rising-edge tail register
``u_scan_ends.scan_out[c]``, which drives ``scan_out[c]``. The head and
the lockup latches pass a bit within the cycle, so a chain's length
counts its rising-edge registers, and a bit shifted in at ``scan_in[c]``
appears at ``scan_out[c]`` after that many rising edges. The following
table gives the chains of run R9 from
``build/orbit_das/reports/scan_chains.txt``.

=====  ======  =========  ===========  ========  ======================
Chain  Lane    Lane regs  Top segment  Length    Shift delay at 25 MHz
=====  ======  =========  ===========  ========  ======================
0      0       735        491          1,227     49.08 us
1      0       735        491          1,227     49.08 us
2      1       735        491          1,227     49.08 us
3      1       735        492          1,228     49.12 us
4      2       735        491          1,227     49.08 us
5      2       735        491          1,227     49.08 us
6      3       735        491          1,227     49.08 us
7      3       735        492          1,228     49.12 us
=====  ======  =========  ===========  ========  ======================

The length is the lane chain, the top segment and the tail register. The
chains hold 9,810 scan flops (1,470 in each lane and 3,930 at the top).
The following table gives the pin budgets of the shift constraints, in ns
from the rising edge of ``scan_clk``, with the worst margins of run R9.

=================  =====  =====  ============================================
Pin                Min    Max    Worst margin, run R9
=================  =====  =====  ============================================
``scan_in[*]``     0.0    16.0   setup +4.043 fast, hold +15.690 slow
``scan_out[*]``    0.0    16.0   setup +11.285 slow, hold +3.323 fast
=================  =====  =====  ============================================

For ``scan_out[*]`` the maximum is the tester's setup time before the
next rising edge. Note that ``scan_out[*]`` is defined only while
``scan_en`` is high. In functional mode each tail register loads its
lane's output, and the pins carry no data.

5.2 Scan shift simulation
-------------------------

``make check-scan-top`` (``scripts/scan_shift.py`` with
``tb/scan_shift_tb.sv``) flushes the eight chains through the final chip
and lane netlists with the kit's functional cell models. The cells switch
in zero time, except for 50 ps on every flop and latch output. The bench
holds ``scan_mode`` and ``scan_en`` high, the functional clocks low,
``rst_n`` and ``spi_cs_n`` high and every other input at 0, and clocks
``scan_clk`` at 40 ns. Each chain starts unknown and is fed 256 random
bits after its length. The first known bit at ``scan_out[c]`` must come
exactly at the chain's length and every later bit must match. On the
netlists of run R9 all eight chains passed in 1,484 cycles, with chains 3
and 7 measured at 1,228 and the other six at 1,227.

The simulation does not cover the capture cycle with ``scan_en`` low,
timing (it reads no SDF), test patterns or fault coverage. The SRAMs are
not in any chain, and no test checks that a tester keeps to the
``scan_out`` rule above.

6. Corners and models
=====================

Both levels are timed at three corners in the ``func`` and ``shift``
modes, with derates of 0.95 early and 1.05 late on cells and nets. The
following table gives the corners and the Liberty files behind each.

========  ==============  ======================  ==========================  ======================
Corner    Core            Standard cells          I/O cells                   SRAMs
========  ==============  ======================  ==========================  ======================
slow      1.08 V, 125 C   ``slow_1p08V_125C``     ``slow_1p08V_3p0V_125C``    ``slow_1p08V_125C``
typical   1.2 V, 25 C     ``typ_1p20V_25C``       ``typ_1p2V_3p3V_25C``       ``typ_1p20V_25C``
fast      1.32 V, -40 C   ``fast_1p32V_m40C``     ``fast_1p32V_3p6V_m40C``    ``fast_1p32V_m55C``
========  ==============  ======================  ==========================  ======================

The kit gives the SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist`` at the top,
``RM_IHPSG13_1P_512x64_c2_bm_bist`` in the lanes) no fast model at -40 C.
The fast corner therefore times them with the -55 C model against the
cells' -40 C, and the fast hold figures at SRAM pins rest on that model.

The following figures rest on estimates, as the sign-offs of R9, E1 and
E2 note:

- Parasitics come from the kit's nominal OpenRCX rules, with the slow and
  fast corners scaled to 1.12 and 0.88 of the capacitance.
- The chip is timed with the lane's Liberty views. ``make
  check-flat-timing`` times both levels flat at three corners in both
  modes and passed on R9 and L3, on E1 and L4, and on E2 and L5.
- Power (124.60 mW in E2, 124.46 mW in R9) uses activity from a run
  without cell delays,
  so glitch power is left out, and counts each lane with its own run.
- IR drop is static with ideal supplies and leaves out the pads' own
  current.
- The output pads drive 8 pF, above the ``max_capacitance`` of
  ``sg13g2_IOPadOut16mA`` (2.1 pF slow, 6.5 pF fast) but inside its delay
  tables, which run to 15 pF.

7. Known limits
===============

Release 1.2 is not signed off, because two targets of the project stand
missed in ``signoff/pending``; the ``signoff`` command gave SIGNOFF PASS
for ``das_lane`` (L5) and ``orbit_das_eco2`` (E2). The missed targets are
the south half of the west edge for every ADC data pad (section 2) and
the insertion and skew of the link clock tree (section 4.2). Meeting
either needs a new chip floorplan or clock structure. Releases 1.0 and
1.1 have the same pads and link clock tree, so they miss both targets
too. The following table lists the misses, the thin margins and the
items left open, each with its figure and run.

======================================  ==============================  =====  ==========================================
Item                                    Figure                          Run    Note
======================================  ==============================  =====  ==========================================
ADC data pads, west edge, south half    21 of 24, ``adc_data[21]`` to   E2     missed target, centres 20.5 to 182.5 um
                                        ``adc_data[23]`` north                 north of the middle of the west edge
Link clock insertion and skew, slow     4.265 ns, 1.596 ns              E2     missed target, the DDR cells and the
                                                                               forwarded clock's mux counted
Link output setup, slow                 +0.038 ns (``link_frame``)      E2     smallest setup margin of the chip; the
                                                                               nine chains differ by 0.145 ns at slow
                                                                               in R9 (specification, section 9.1)
Link output hold, fast                  +0.260 ns (``link_data[5]``)    E2     smallest link hold margin
Chip hold, fast                         +0.081 ns, both modes           E2     between the two stages of the link's
                                                                               pin-reset synchronizer
Soft resets and SPI frame               fixed in release 1.2            E2     release 1.1 cleared the adc and link
                                                                               domains between their edges and decoded
                                                                               the rest of a frame cut by ``rst_n``
                                                                               (section 3)
Soft resets without ``adc_clk``         not taken                       --     the adc and link soft resets take hold
                                                                               only while ``adc_clk`` runs; no test
                                                                               stops it
``rst_n`` to the next SPI edge          at least 25 ns                  --     a closer edge is not defined; no timed
                                                                               gate-level run shows the case
Read-side soft reset                    fixed in release 1.1            E1     release 1.0 counted drops that never
                                                                               happened (section 3)
Real drops at a read-side reset         counted                         --     a buffer within three entries of full
                                                                               at the reset can fill before the write
                                                                               side closes; no test fills one
ECO registers off the scan chains       6 flops                         E2     ECO 1's ``u_elastic_buffer.rd_gray[9]``
                                                                               and ``u_sample_fifo.rd_ptr[4]``, ECO 2's
                                                                               ``u_clock_reset.spi_started``,
                                                                               ``spi_reset_free`` and
                                                                               ``u_link_chip_reset.stage[1:0]``
Antenna on pins without gate area       not checked                     E2     sign-off skips the inputs of
                                                                               ``bondpad_70x70`` and
                                                                               ``sg13g2_IOPadOut16mA``
Output pad load                         8 pF against a 2.1 pF limit     E2     held to the pad's delay tables, slew
                                        at slow                                not judged
Equivalence                             3 of 12,955 points              E2     ``u_elastic_buffer`` points rest on
                                                                               20,000 random cycles
``scan_out[*]`` sampling                only while ``scan_en`` is high  --     no test checks that a tester keeps to it,
                                                                               three timing exceptions rest on it
                                                                               (specification, section 5.4)
Parasitics, power, IR drop              estimates                       E2     section 6
======================================  ==============================  =====  ==========================================

The strict antenna check holds every marker to the deck's 200 and finds
none on the chip layout of run X2, which is equal to R9's, nor on those
of E1 and E2, so the exception for the receiver gates of ``sg13g2_IOPadIn`` is
not needed.
