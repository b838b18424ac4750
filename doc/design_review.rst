.. ===========================================================================
.. design_review.rst   Findings against the plan and their cover
.. ===========================================================================

===================
Plan review results
===================

1. Findings
===========

The findings come from reading the plan against the requirements and
working concrete cases through it, and only faults that a case could show
were kept. The table below gives each finding with its failing case, its
severity, the fix taken into the specification and the test or run that
covers it. Bench runs are named as in the testbench description (lane bench
``das_lane_tb``, chip bench ``orbit_das_tb``).

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 7 22 15

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lanes that share slot 0 throttle the distributor
     - With all slot counters aligned and one gate dealt per cycle in
       order, only one gate is dealt every 8 cycles (14.4 Mgate/s), and the
       16-entry sample FIFO overflows within about 0.45 us
     - high
     - One holding register per lane, filled in gate order, and taken in
       the lane's slot 0
     - ``orbit_das_tb`` workload (4,096 gates at 12 kHz, no drop);
       ``das_lane_tb`` figure ``gate_interval_cycles``
   * - 2
     - No room for the pulse tag in the buffer word, part words and merge
       order
     - Four 16-bit phases fill 64 bits. A gate count of 4,095 or 1 puts the
       next pulse's gate 0 mid-word, so the strobe lands on the wrong gate or
       padding goes out as gates, and the merge ends a pulse on lane 1
     - high
     - Three 18-bit entries per word (phase, valid, gate 0), part words
       flushed at the pulse end, invalid entries skipped, pulse-start flag
       through the lane, merge restarting at lane 0
     - ``orbit_das_tb`` counts (gate counts 1, 4,095 and 4,096 on
       consecutive pulses)
   * - 3
     - The framer runs dry mid-pulse
     - Phases reach the buffer with about 90 ns of spread, and a framer that
       starts on the first word has about 60 ns in hand, so most pulses gap
     - medium
     - A pulse starts only with 8 words buffered or its last word in
     - Gap-free link assertion in every ``orbit_das_tb`` run
   * - 4
     - Biased coherency update and a zero vector that never recovers
     - With alpha 6 a floor shift gives 0 for S - J in 0..63 and -1 for
       -64..-1, so J drifts to its minimum. A faded gate gives u = 0, v = 0
       is stored, and the gate's phase stays flat until a clear
     - high
     - Dithered unbiased rounding in the update; a u with no leading one
       reloads v as the unit vector on the larger diagonal term
     - ``das_lane_tb`` faded and lowamp, against the model
   * - 5
     - A soft reset of one domain corrupts both FIFOs
     - A core reset with the buffer read pointer at 290 makes the link see
       734 stale words, an adc reset makes the core pop stale samples, and
       the configuration toggle loses its phase
     - high
     - A reset on either side empties both pointers by request and
       acknowledge, ports closed until both sides are out of reset, traffic
       restarting at a pulse start, configuration reload on leaving reset
     - ``orbit_das_tb`` reset_adc, reset_core and reset_link
   * - 6
     - A scan output taken straight from the lane's lockup latch misses the
       16 ns budget
     - The latch launches at the falling edge (20 ns), leaving 2.8 ns for a
       3.9 ns output pad into 8 pF
     - high
     - Falling-edge head register, lane, lockup latch, top segment and a
       rising-edge tail register at the pad
     - Shift-mode timing at both levels in sign-off (lane passed in run L2,
       chip passed in runs R3, R4 and R6 to R8); scan shift simulation of every
       chain
   * - 7
     - SPI reset released by the SPI clock
     - SCLK is idle while chip select is high, so a synchronized release
       loses the first two bits of the first command after reset
     - medium
     - Asynchronous reset while rst_n is low or cs_n is high, released
       without a synchronizer
     - ``orbit_das_tb`` spi (first transaction after reset and after a
       cut-short transaction)
   * - 8
     - Edge-aligned link output fails the -1.0 ns hold
     - Data and forwarded clock leave on the same edge through equal pads;
       hold slack is about -1.6 ns slow and -1.3 ns fast on all nine pins
     - high
     - Register-launched DDR cells, delay chains and edge trims place data
       1.0 to 6.0 ns after the forwarded edge at every corner
     - Func-mode output timing at slow, typical and fast in sign-off
       (passed in run R8: setup +0.017 ns slow, hold +0.218 ns fast; in
       R3 +0.032 and +0.233 ns)
   * - 9
     - Opposite-edge ADC capture fails hold
     - 1.0 ns of hold at the pins less the clock pad (0.68 ns) and about
       1.3 ns of tree insertion gives about -0.9 ns
     - high
     - A delay chain of about the tree's insertion plus 1.6 ns on every
       adc_data input, capture registers within 0.4 ns of the mean arrival
     - Func-mode input timing at every corner in sign-off
   * - 10
     - Early SRAM clock against the 0.5 ns lane skew
     - Covering the SRAMs' 0.85 to 0.97 ns input hold by clock alone needs
       about 0.7 ns early, over the lane skew limit
     - medium
     - SRAM clocks at most 0.4 ns early, skew counted over SRAM pins, delay
       cells for the rest within the hold-buffer budget
     - Lane run L1: skew 0.322 ns with SRAMs counted, SRAM lead 0.116 ns,
       hold cells 2.70%, hold met at every corner
   * - 11
     - Scan chains stitched by clock arrival
     - Arrival order scatters hops across the lane, about 1.7 m of wire,
       for almost no gain
     - medium
     - Stitch by location within leaf clusters, clusters ordered by
       arrival
     - Lane run L1: no global-route overflow, shift hold +0.058 ns at the
       fast corner
   * - 12
     - Gates beyond the first pulse's count start from unwritten SRAM
     - After a clear the count is 1,000, then raised to 4,096. Gates 1,000
       to 4,095 read J, v and H words never written; a stray H of 90 turns
       stays in the gate until the next clear
     - high
     - The distributor counts the gates seeded since the last clear and
       sets the first-pulse flag on every gate at or above that count
     - ``orbit_das_tb`` seed
   * - 13
     - The core soft reset clears its own register and can replay its SPI
       command
     - With the SPI toggle at 0, a core reset write clears the register
       file and the core's copy of the toggle; on release the core sees a
       new command and resets again
     - high
     - The register file, the soft-reset bits and the core side of the SPI
       handshake are reset by rst_n only; configuration survives
     - ``orbit_das_tb`` reset_parity (core soft reset written with both
       toggle parities)
   * - 14
     - Truncation in the vector normalization drifts the phase of a static
       fiber
     - With Jxx = 1.5 x 2^k and v1 = 300+100i the floor shift moves the
       phase of v1 from 0.3218 to 0.3142 rad in 11 pulses with no change at
       the input
     - high
     - Round to nearest, ties to even, with a second shift if rounding
       reaches 512, in the RTL and the model
     - ``das_lane_tb`` static, against the model
   * - 15
     - The output word is undefined for the first G gates and for wide
       differences
     - Gates 0 to G-1 have no partner in their pulse, and a difference of
       1.25 turns does not fit a 16-bit word at 65,536 per turn
     - medium
     - Gates below G send 0 as valid entries; D has 4,096 per turn and is
       saturated to 16 bits
     - ``orbit_das_tb`` gauge (G = 1 and 32)
   * - 16
     - No end-of-pulse mark reaches the elastic buffer
     - The host lowers the count mid-pulse; the core flushes early, two
       phases stay in the packing register, and idle words go out in their
       place
     - high
     - The last gate is tagged at capture and the tag travels through the
       FIFO, the lane and the merge; the packing register is flushed on the
       tag and on a pulse start
     - ``orbit_das_tb`` midcfg and counts

   * - 17
     - A pulse cut short leaves the merge out of step for good
     - An adc soft reset after gate 1,000 of 4,096: no last flag arrives,
       the merge waits on lane 1 and pops gates 1, 2, 3, 0 of every later
       pulse
     - high
     - The distributor passes each pulse's gate count to the merge, which
       restarts at lane 0 when its pops reach it
     - ``orbit_das_tb`` reset_adc (two full pulses checked after the reset)
   * - 18
     - A lowered GATE_DELAY brings a lane address back before its
       write-back
     - Period 32, count 1, delay 31 lowered to 2: gate 0 of the next pulse
       comes 3 adc cycles later and reads stale state
     - medium
     - The next pulse starts at least 32 cycles after the gate window
     - ``orbit_das_tb`` midcfg
   * - 19
     - A release of rst_n inside an SPI transaction decodes its middle as a
       command
     - A read of CONTROL with rst_n rising after SCLK edge 1 writes 511 to
       PULSE_PERIOD
     - medium
     - The SPI target is armed only by chip select high after reset
     - ``orbit_das_tb`` spi
   * - 20
     - Drop counts under soft resets are not defined
     - A 1 us core reset discards about 50 samples, and an adc reset can
       clear the Gray drop counter
     - low
     - Samples discarded in reset are not counted; both drop counters are
       reset by rst_n only
     - ``orbit_das_tb`` reset_core (``DROPPED`` read after the reset)
   * - 21
     - A read-side soft reset clears the read pointer that the write side
       still compares against (release 1.0)
     - A core soft reset that lands while gate 15 of a pulse after a flush
       is written, or a link soft reset while word 513 is written, makes the
       open write side take the buffer for full: ``DROPPED`` rose from 0 to
       1 and from 0 to 3 in release 1.0
     - medium
     - ECO 1: the read side keeps its published Gray pointer through its
       soft reset until the write side has acknowledged, as the write side
       already did
     - ``orbit_das_eco1`` reset_core (42 rounds, every sample FIFO phase)
       and reset_link (39 rounds around word 512 and at four other words),
       which fail on release 1.0
   * - 22
     - The sample FIFO head register loads while the read side is closed
     - During a core soft reset the held read pointer differs from the
       cleared synchronized write pointer, so ``head`` loads entry 0 on
       every core edge, also while the adc side may still write it
     - low
     - None. ``head_valid`` stays 0 until the read side opens, and every
       reader of the head qualifies it with ``rd_valid``. Gating the load
       with the open state would copy the cones of all 50 head registers
       into the routed chip.
     - Not covered: the bench sees only qualified outputs
   * - 23
     - Real drops can still follow a read-side reset
     - A buffer within three entries of full when a core or link soft reset
       is asserted fills before the write side closes, and those samples
       are counted
     - medium
     - Specification, section 5.2, now states these as real drops, since
       the buffer is full and the write side open. Counting only until the
       flush request is synchronized would still leave two cycles.
     - Not covered: no bench run fills a buffer at a reset
   * - 24
     - The elastic buffer read pointer is reset from the capture branch's
       synchronizer and clocked on the link branch
     - Release of ``adc_chip_rst_n`` at the link-side registers
     - low
     - None needed. Both branches are ``adc_clk``, so recovery and removal
       are timed. The read side is closed for the whole release, so a
       late release cannot change the pointer.
     - ``orbit_das_eco1`` sign-off, recovery and removal in mode func
   * - 25
     - The elastic buffer can count a word one cycle after its write side
       closes
     - A word completed in the last open cycle is still valid in the first
       closed cycle and is counted if the buffer is full then
     - low
     - None. It is counted only against a buffer that is really full.
     - Not covered
   * - 26
     - The adc and link soft resets cleared their domains between the
       domains' clock edges, and an ``rst_n`` pulse that no ``spi_sclk``
       edge saw restarted an SPI frame in its middle (release 1.1)
     - A link soft reset sent a gate whose data is 0x00FA as a valid
       0x0000 and changed ``link_data`` in the middle of a half; an adc
       soft reset ended ``pulse_trig`` between ``adc_clk`` edges; a 7 ns
       ``rst_n`` pulse between rising edges 23 and 24 of a 48-bit frame
       let bits 24 to 47 write ``GATE_DELAY``
     - high
     - ECO 2: both soft resets pass both stages of their domain's reset
       synchronizer, the trigger is ended by a soft reset only at an edge,
       the link's DDR cells are reset by ``rst_n`` only, and a low
       ``rst_n`` after a frame's first edge disarms the frame
     - ``orbit_das_eco2`` spi, reset_adc and reset_link, and ``make
       eco2-fifo-enable``, which fail on release 1.1
   * - 27
     - The new pin reset of the link's DDR cells is released from the link
       branch to registers clocked behind the select trim
     - After ``rst_n`` rises the reset reaches the DDR cells 0.3 to 0.7 ns
       after the link branch's edge, which they see 0.55 to 1.31 ns later,
       so removal can fail without wire delay
     - medium
     - None in the RTL, as in release 1.1, whose link reset took the same
       path. The ECO stage's hold repair and the sign-off judge removal
       with the routed wires.
     - ``orbit_das_eco2`` sign-off, removal at every corner
   * - 28
     - The adc and link soft resets need a running ``adc_clk``
     - With ``adc_clk`` stopped during a trigger, a write of ``CONTROL`` =
       0x0011 leaves ``pulse_trig`` high and ``STATUS`` at 0 until the clock
       runs again (release 1.1 cleared both at once)
     - low
     - Specification, section 5.2, and the integration notes now say that
       only ``rst_n`` clears the adc and link domains without a clock, and
       that ``STATUS`` shows whether a soft reset has taken hold
     - Not covered: no bench run stops ``adc_clk``
   * - 29
     - An SPI edge shortly after the rise of ``rst_n`` can be decoded one
       bit late
     - ``rst_n`` reaches the SPI registers up to about 8 ns apart, so a
       first rising edge less than that after the rise can find the frame
       counter still in reset while the disarm registers are free
     - low
     - The interface, section 5, now asks the host for 25 ns from the rise
       of ``rst_n`` to the next rising edge; the case was worked from the
       RTL and is the same in release 1.1
     - Not covered: it needs a timed gate-level run
   * - 30
     - A soft reset can shorten the laser trigger to whole cycles
     - A soft reset that takes hold within the first 8 cycles of a pulse
       ends ``pulse_trig`` after 1 to 7 cycles
     - low
     - Specification, sections 4.1 and 5.2, now give the shortened trigger
     - ``orbit_das_eco2`` reset_adc (the trigger changes only at edges)
   * - 31
     - The word that the framer registers at the take-hold edge of a link
       soft reset is not sent
     - In every link reset the word on the pins finished, and the next
       word, already read from the buffer, was cleared before the DDR cells
       took it
     - low
     - None. Section 4.7 allows a cut pulse to be sent in part; section
       5.2 now says which word is lost.
     - ``orbit_das_eco2`` reset_link (whole or idle words only)

2. Changes to the plan
======================

Findings 12 to 16 changed the plan after its first review, and findings 17
to 20 came from a review of those changes. The lane gained
the ``in_last`` and ``out_last`` ports, the output word gained its scale and
saturation, and the second half of ``link_frame`` was given to the gate-0
mark while the first half marks a valid word. The lane's CORDIC runs one
iteration per cycle in two units that take gates in turn, rather than two
iterations per cycle in one, because two chained 26-bit iterations did not
fit the core period at the slow corner; the results are the same. These changes were reviewed
against the requirements in the same way as the plan, which gave findings
17 to 20.

ECO 1 (specification, section 5.2) was reviewed from the proposed RTL
change and section 5.2 alone, with each reset worked through alone and
together, during a flush, asserted again before a flush ended, and at every
write-pointer phase around the one that reads a cleared pointer as full.
That gave findings 22 to 25. Finding 21 is the fault that ECO 1 mends.

ECO 2 (specification, section 5.2) was reviewed from the proposed RTL
change, sections 4.1, 4.7 and 5 and the interface, with each reset worked
through alone and together, at a pulse start, during the trigger and a
flush, with ``rst_n`` pulses at every point of an SPI frame, in shift mode,
and with the timing of the new reset and crossing paths. That gave
findings 27 to 31. Finding 26 is the fault that ECO 2 mends.
