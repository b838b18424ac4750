.. ===========================================================================
.. interface.rst   Orbit-DAS ports, pins and registers
.. ===========================================================================

==============================
Orbit-DAS interface
==============================

This document gives what is seen at the ports of ``das_lane``, at the pins
of ``orbit_das`` and in the register map, fully enough to verify the design
from it. The arithmetic is defined in the specification, section 3.

1. Lane ports
=============

The lane ``das_lane`` has the ports below, all on its west edge. Every port
is registered on both sides of the boundary.

==================  =====  =====  ============================================
Port                Dir    Bits   Meaning
==================  =====  =====  ============================================
``clk``             in     1      ``core_clk`` in func, ``scan_clk`` in shift
``rst_n``           in     1      synchronized core data-path reset, low active
``in_valid``        in     1      a gate is offered
``in_ready``        out    1      high for one cycle in every 8 (slot 0)
``in_start``        in     1      gate 0 of a pulse
``in_first``        in     1      first pulse of this gate: seed the state
``in_last``         in     1      last gate of a pulse
``in_addr``         in     10     lane address ``a = g / 4``
``in_xi``           in     12     sample, X polarization, I
``in_xq``           in     12     sample, X polarization, Q
``in_yi``           in     12     sample, Y polarization, I
``in_yq``           in     12     sample, Y polarization, Q
``cfg_alpha``       in     3      averaging shift, quasi-static
``out_valid``       out    1      a result is present, for one cycle
``out_start``       out    1      ``in_start`` of that gate
``out_last``        out    1      ``in_last`` of that gate
``out_addr``        out    10     ``in_addr`` of that gate
``out_phase``       out    24     unwrapped phase ``H_new``
``scan_en``         in     1      scan shift enable
``scan_mode``       in     1      scan mode, selects ``scan_clk`` at the top
``scan_in``         in     2      scan chain inputs
``scan_out``        out    2      scan chain outputs, from the lane's lockup latches
==================  =====  =====  ============================================

1.1 Lane protocol
-----------------

A gate is accepted in a cycle in which both ``in_valid`` and ``in_ready``
are high. ``in_ready`` is high exactly once every 8 cycles after reset
release, and low while ``rst_n`` is low. The lane samples every ``in_``
port in that cycle. ``in_valid`` in any other cycle has no effect. The
result leaves on ``out_`` as a one-cycle ``out_valid`` at most 40 cycles
after the accepting cycle. Results leave in the order the gates were
accepted. ``out_`` has no back-pressure. ``cfg_alpha`` must be stable while
gates are in flight; the top changes it only at a pulse start.

Two gates at the same lane address within one pulse are not allowed; the
distributor never sends them. A gate's state is written back at most 40
cycles after its slot, and the same address returns at the earliest one
pulse period later. The shortest period (32 ``adc_clk`` cycles, 73 core
cycles) keeps that return later than the write, so no read meets an older
copy of a word that is still in flight.

While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low, the slot
counter and ``lfsr`` are reset, and results of gates in flight are lost.
SRAM contents survive. ``in_ready`` is first high in the cycle that follows
the first rising edge of ``clk`` that finds ``rst_n`` high, and a gate
offered before that edge is ignored (specification, section 5.2).

2. Chip pins
============

The chip ``orbit_das`` has the signal pins below. Outputs drive an 8 pF
board load. Supply pads are not listed.

==================  =====  =====  =======================  =============================================
Pin                 Dir    Bits   Edge                     Meaning
==================  =====  =====  =======================  =============================================
``core_clk``        in     1      east, southernmost       core clock, 115 MHz
``adc_clk``         in     1      west, south half         ADC clock, 50 MHz
``adc_data``        in     24     west, south half         DDR samples, section 3
``pulse_trig``      out    1      west, north half         laser trigger, on ``adc_clk``
``link_clk``        out    1      north, west half         forwarded clock, ``adc_clk`` divided by 1
``link_data``       out    8      north, west half         DDR phase words, section 4
``link_frame``      out    1      north, west half         DDR frame strobe, section 4
``spi_sclk``        in     1      south                    SPI clock, mode 0, up to 20 MHz
``spi_cs_n``        in     1      south                    SPI chip select, low active
``spi_mosi``        in     1      south                    SPI data in
``spi_miso``        out    1      south                    SPI data out, 0 while ``spi_cs_n`` is high
``rst_n``           in     1      south                    asynchronous reset, low active
``scan_clk``        in     1      south                    scan clock, 25 MHz
``scan_en``         in     1      south                    scan shift enable
``scan_mode``       in     1      south                    scan mode
``scan_in``         in     8      south                    scan chain inputs
``scan_out``        out    8      south                    scan chain outputs, defined only while
                                                           ``scan_en`` is high
==================  =====  =====  =======================  =============================================

The ADC pads take the 25 west slots nearest the southwest corner, with
``adc_clk`` thirteenth from the south. Three ``adc_data`` pads miss the
south half that the table gives. At the die height of 4,244.94 um the
middle of the west edge lies at y = 2,122.47 um, and ``adc_data[21]`` to
``adc_data[23]`` are centred north of it, at 2,143, 2,224 and 2,305 um in
run E2. The other 21 pads and ``adc_clk`` lie in the south half.

3. ADC interface
================

The ADC launches data on both edges of ``adc_clk``, valid from 4.5 ns after
an edge to 1.0 ns after the next. The chip captures each half on the
opposite edge.

===========================  ====================  ====================
Half                         ``adc_data[11:0]``    ``adc_data[23:12]``
===========================  ====================  ====================
launched after rising edge   ``xi``                ``xq``
launched after falling edge  ``yi``                ``yq``
===========================  ====================  ====================

The rising-edge half and the falling-edge half that follows it form one
sample. Gate ``g`` of a pulse is the sample whose first half is launched after
rising edge ``GATE_DELAY + g``, counting as edge 0 the rising edge after which
``pulse_trig`` goes high. Every ``adc_clk`` cycle carries a sample, and only those in the gate
window (specification, section 4.1) are processed.

4. Output link
==============

The link sends one 16-bit word per ``link_clk`` cycle. ``link_clk`` is the
forwarded clock. Each half cycle carries one byte on ``link_data`` and one
bit on ``link_frame``. Data changes 1.0 to 6.0 ns after the ``link_clk``
edge that opens its half, and a receiver captures it on the opposite edge.

==========================  ===================  ==================================
Half                        ``link_data[7:0]``   ``link_frame``
==========================  ===================  ==================================
``link_clk`` high           word bits 15:8       word valid
``link_clk`` low            word bits 7:0        word is gate 0 of a pulse
==========================  ===================  ==================================

A valid word is the differential phase ``D`` of one gate (specification,
section 4.5). Within a pulse the words of gates 0 to ``GATE_COUNT - 1``
follow in gate order, one per cycle without a gap. Between pulses the link
sends idle words: data 0, both frame bits 0. When a link soft reset takes
hold, the word on the pins is finished, and idle words follow while the
link domain is in reset. The pins change only at the ``link_clk`` edges
across every soft reset.

5. SPI
======

The SPI target works in mode 0: ``spi_mosi`` is sampled on the rising edge
of ``spi_sclk`` and ``spi_miso`` changes on the falling edge. Bits are sent
most significant first. A transaction starts when ``spi_cs_n`` falls and
ends when it rises.

=========  =====================================================================
Byte       Content
=========  =====================================================================
0          command: bit 7 set for a read, bits 6:0 the register address
1, 2       write: data bits 15:8, then 7:0
1          read: dummy byte, ``spi_miso`` is 0
2, 3       read: data bits 15:8, then 7:0 on ``spi_miso``
=========  =====================================================================

A write takes effect when its sixteenth data bit has been sampled. A
transaction cut short by ``spi_cs_n`` rising before that bit writes nothing.
Extra bits after byte 2 of a write or byte 3 of a read are ignored. The
first transaction after ``rst_n`` rises, or after a cut-short transaction,
is served in full. A transaction is served if every one of its
``spi_sclk`` rising edges follows the rise of ``rst_n``, whether
``spi_cs_n`` fell before ``rst_n`` went low or while it was low. Any low
level on ``rst_n`` after the first rising edge of a transaction disarms the
target until ``spi_cs_n`` rises, whether or not an edge finds ``rst_n`` low,
and so does an edge that finds ``rst_n`` low. Nothing more of that
transaction is decoded and ``spi_miso`` stays 0. A pulse on ``rst_n`` after
``spi_cs_n`` falls and before the first rising edge leaves the target armed,
and the transaction is served. The host must leave at least 25 ns from the
rise of ``rst_n`` to the next rising edge of ``spi_sclk``, and a
transaction with an edge closer to the rise is not defined. Consecutive writes need ``spi_cs_n`` high for
at least 100 ns between them.

6. Registers
============

Registers are 16 bits wide. Unused bits read 0 and writes to them are
ignored. Writes to read-only registers and unknown addresses are ignored,
and reads of unknown addresses return 0.

========  ================  ======  =========  ===================================================
Address   Name              Access  Reset      Fields
========  ================  ======  =========  ===================================================
0x00      ``ID``            RO      0xDA50     identification
0x01      ``CONTROL``       RW      0x0000     [0] run, [1] clear (reads 0), [4] adc reset,
                                               [5] core reset, [6] link reset
0x02      ``PULSE_PERIOD``  RW      4166       ``adc_clk`` cycles per pulse, at least 32
0x03      ``GATE_DELAY``    RW      16         cycles from pulse start to gate 0, at least 2
0x04      ``GATE_COUNT``    RW      4096       [12:0] gates per pulse, 1 to 4,096
0x05      ``GAUGE``         RW      8          [5:0] gauge length G, 1 to 32
0x06      ``ALPHA``         RW      4          [2:0] coherency averaging shift
0x08      ``STATUS``        RO      0x0000     [0] adc in reset, [1] core in reset, [2] link in reset
0x09      ``DROPPED``       RO      0x0000     samples and phases dropped, saturating
========  ================  ======  =========  ===================================================

A write of a value outside a field's range is stored clamped to it
(``PULSE_PERIOD`` below 32 reads 32, ``GATE_DELAY`` below 2 reads 2,
``GATE_COUNT`` of 0 reads 1 and above 4,096 reads 4,096, ``GAUGE`` of 0
reads 1 and above 32 reads 32).

Writing 1 to ``CONTROL.clear`` sets ``seeded`` to 0 for the first pulse
that it reaches in the core domain (section 7 and specification, section
4.4), so every gate of that pulse starts from its own sample. A
soft-reset bit holds its domain in reset while it is 1.

``STATUS`` shows each domain's reset as applied, not the ``CONTROL`` bit.
The core bit is the core domain's reset itself, and the adc and link bits
are their domains' resets seen through a two-stage synchronizer in the core
domain. The register file takes a write of ``CONTROL`` at the third rising
edge of ``core_clk`` after the ``spi_sclk`` edge that samples its last data
bit. Counted in ``core_clk`` cycles from that edge, the following table
gives when each ``STATUS`` bit follows its soft-reset bit. The figures are
those of the RTL. In silicon each synchronizer on the way can take its
change one edge later.

===================  =======  =======
``STATUS`` bit       Set      Cleared
===================  =======  =======
[0] adc in reset     4 to 6   4 to 6
[1] core in reset    0        2
[2] link in reset    4 to 6   4 to 6
===================  =======  =======

``DROPPED`` is
the sum of the drop counts of ``sample_fifo`` and ``elastic_buffer`` and is
cleared by ``rst_n`` only. It counts a sample or phase only when the buffer
is full and its write side is open, so a soft reset of any domain adds no
count of its own (specification, section 5.2).

7. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
register, memory word or resource.

==================================================  =====================================================
Case                                                Outcome
==================================================  =====================================================
SPI write of a configuration register mid-pulse     the running pulse keeps its values, and the new
                                                    value applies from the first pulse past the point
                                                    that the table below gives
Two SPI writes to one register before a pulse       the later write wins
start
SPI read of ``DROPPED`` while it counts             returns the value before or after the increment,
                                                    order free, never a mix of the two
``CONTROL.clear`` and a pulse in progress           the running pulse is unaffected; every gate of the
                                                    next pulse carries the first-pulse flag
Read and write of one lane SRAM word                never in one cycle; a gate's state is written back
                                                    before its next pulse reads it
Soft reset of one domain during traffic             on each FIFO on its boundary the side in reset
                                                    stops at once and the other side goes on until it
                                                    has synchronized the flush, and entries left then
                                                    are discarded (specification, section 5.2). After
                                                    an adc reset every sample already written is still
                                                    dealt. Traffic restarts at the next pulse start,
                                                    and configuration is kept
Soft reset and SPI write to the same ``CONTROL``    the write is taken in full; the reset follows the
                                                    new value of the bit
Drop counted on the adc side and on the core side   both increments count, in either order
in one cycle
==================================================  =====================================================

The register file takes a write at the third rising edge of ``core_clk``
after the ``spi_sclk`` edge that samples its last data bit. Counted from
that edge, the following table gives the first pulse to which each setting
applies. The figures are read from the RTL.

=============================  ==============================================================
Setting                        First pulse to use the new value
=============================  ==============================================================
``PULSE_PERIOD``,              the first that starts at the fourth rising edge of ``adc_clk``
``GATE_DELAY``,                or later, because the pulse timer loads these through its
``GATE_COUNT``, ``run``        toggle synchronizer at the third
``ALPHA``                      the first whose gate 0 the distributor takes at the next
                               ``core_clk`` edge or later
``CONTROL.clear``              the first whose gate 0 the distributor takes at the second
                               ``core_clk`` edge or later
``GAUGE``                      the first whose gate 0 the gauge takes at the next ``core_clk``
                               edge or later
=============================  ==============================================================

The distributor takes gate 0 at the fourth ``core_clk`` edge after the
``adc_clk`` edge ``GATE_DELAY + 2`` of its pulse, and the gauge takes it 38
to 45 ``core_clk`` cycles after the distributor. A write that lands closer
to a pulse than these points applies to the next pulse. In silicon a
synchronizer can take its change one edge late, so a write that lands
within one edge of a point applies to that pulse or the next.
