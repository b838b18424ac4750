.. ===========================================================================
.. specification.rst   Orbit-DAS design specification
.. ===========================================================================

=========================
Orbit-DAS specification
=========================

1. Design
=========

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing (DAS) interrogator, built in IHP SG13G2 as a full chip with
a pad ring. A four-channel 12-bit ADC delivers one 2 m range gate per sample
at 50 MSa/s on 24 DDR pins. The chip deals the gates of each pulse
round-robin to four identical lane partitions (``das_lane``). Each lane keeps
a per-gate polarization state in SRAM across pulses, projects every sample on
the dominant polarization, measures its phase and unwraps it against the
gate's history. The chip top (``orbit_das``) merges the lanes' phases back
into gate order, forms the differential phase across a programmable gauge
and sends one 16-bit word per gate on a forwarded-clock DDR link.

The design has two levels. ``das_lane`` is hardened once and placed four
times. ``orbit_das`` holds the pad ring, every other unit, the two
elastic-buffer SRAMs and the four lane instances.

The following table gives the main figures.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock                     115 MHz (8.695 ns)
ADC sample rate                50 MSa/s, one gate per sample
Gates per pulse                1 to 4,096
Pulse repetition rate          up to 12 kHz
Gauge                          1 to 32 gates
Output                         16-bit differential phase per gate, in order
Lanes                          4, one gate every 8 core cycles each
Lane latency                   at most 40 core cycles, port to port
SRAMs                          18 (16 in the lanes, 2 at the top)
=============================  ==========================================

2. Rates and budgets
====================

The figures below size the pipeline and the buffers. ``MULTIPLIERS`` is the
lane's parameter for its shared 16x12 multipliers, and the gate interval is
ceil(32 / ``MULTIPLIERS``) core cycles.

================================  ==============  ==========================================
Item                              Figure          Derivation
================================  ==============  ==========================================
Core period                       8.695 ns        115 MHz, rounded down
Gate interval per lane            8 cycles        ceil(32 / 4)
Lane capacity                     14.375 Mgate/s  115 MHz / 8
Chip capacity                     57.5 Mgate/s    four lanes, against 50 Mgate/s
Gate window                       81.92 us        4,096 gates at 20 ns
Pulse period at 12 kHz            4,166 cycles    of ``adc_clk``, 83.32 us, 70 idle cycles
Lane latency                      <= 40 cycles    port to port, sizes the reorder queue
Gates in flight per lane          <= 5            40 / 8, so 8-entry reorder queues
Sample FIFO                       16 entries      flops, Gray pointers
Elastic buffer                    1,536 phases    512 words of three entries, 30.7 us
Link payload                      50 Mword/s      8 DDR pins, 16 bits per ``link_clk`` cycle
================================  ==============  ==========================================

The link carries at most one phase per ``adc_clk`` cycle and the ADC delivers
at most one gate per cycle, so the elastic buffer absorbs latency and jitter,
never rate.

3. Lane arithmetic
==================

3.1 Number formats
------------------

All values are two's complement unless marked unsigned. The following table
gives every stored or exchanged quantity.

===================  ======  ==============================================
Quantity             Bits    Meaning
===================  ======  ==============================================
``xi xq yi yq``      12      ADC sample, X and Y polarization, I and Q
``Jxx Jyy``          16      coherency diagonal, never negative
``Jxr Jxi``          16      real and imaginary part of Jxy
``v1r v1i v2r v2i``  10      dominant polarization vector, range -512 to 511
``phase``            16      wrapped phase, unsigned, 65,536 per turn
``H``                24      unwrapped phase, 65,536 per turn, wraps mod 2^24
``D``                16      chip output, 4,096 per turn, saturated
===================  ======  ==============================================

A gate's sample is ``sx = xi + j*xq`` and ``sy = yi + j*yq``. ``>>>`` is an
arithmetic shift right (floor).

3.2 Coherency update
--------------------

The instantaneous coherency is scaled to 16 bits by a floor shift of 9:

.. code-block:: text

   Sxx = (xi*xi + xq*xq) >>> 9
   Syy = (yi*yi + yq*yq) >>> 9
   Sxr = (xi*yi + xq*yq) >>> 9
   Sxi = (xq*yi - xi*yq) >>> 9

Every term lies in -16,384 to 16,384. For a gate on its first pulse
(``in_first`` set) the new estimate is ``J = S``. Otherwise each of the four
terms ``T`` (in the order Jxx, Jyy, Jxr, Jxi, index ``k`` = 0 to 3) is
updated with dithered rounding, which is unbiased:

.. code-block:: text

   r     = (lfsr >> (8*k)) & (2**alpha - 1)
   T_new = T + (((S_T - T) + r) >>> alpha)

``alpha`` is ``cfg_alpha`` (0 to 7). ``T_new`` always lies between ``T``
and ``S_T``, so no term overflows. ``lfsr`` is a 32-bit register of the
lane, set to 1 by the lane's reset and advanced once after every accepted
gate, first pulse or not:

.. code-block:: text

   lfsr = (lfsr >> 1) ^ (0x80200003 if lfsr & 1 else 0)

3.3 Power iteration and normalization
-------------------------------------

One power-iteration step uses the new J and the stored vector ``v``, with
``Jyx = conj(Jxy)``:

.. code-block:: text

   u1 = Jxx*v1 + Jxy*v2
   u2 = conj(Jxy)*v1 + Jyy*v2

   u1r = Jxx*v1r + Jxr*v2r - Jxi*v2i
   u1i = Jxx*v1i + Jxr*v2i + Jxi*v2r
   u2r = Jxr*v1r + Jxi*v1i + Jyy*v2r
   u2i = Jxr*v1i - Jxi*v1r + Jyy*v2i

The four components are normalized to 10 bits with one common shift ``sh``,
found by leading-one detection, and rounded to nearest with ties to even:

.. code-block:: text

   M  = max over the four components c of (c if c >= 0 else ~c)
   L  = bit length of M                      (0 when M = 0)
   sh = L - 9
   sh <= 0 : v_new = c << (-sh)              (exact)
   sh >  0 : v_new = round_half_even(c / 2**sh)
             if any v_new == 512: sh = sh + 1 and round again

After the second rounding no component reaches 512. When ``M`` is 0 (u has
no leading one) the vector is reloaded as the unit vector on the larger
diagonal term of the new J: ``v_new = (511, 0, 0, 0)`` if ``Jxx >= Jyy``,
otherwise ``(0, 0, 511, 0)`` (order v1r, v1i, v2r, v2i). A gate on its first
pulse takes that unit vector directly, without the iteration step.

3.4 Projection and phase
------------------------

The sample is projected on the new vector:

.. code-block:: text

   p  = conj(v1)*sx + conj(v2)*sy
   pr = v1r*xi + v1i*xq + v2r*yi + v2i*yq
   pi = v1r*xq - v1i*xi + v2r*yq - v2i*yi

``pr`` and ``pi`` fit in 24 bits. The phase of ``p`` is found by a
vectoring CORDIC of 16 iterations on 26-bit ``x`` and ``y`` and a 16-bit
angle ``z`` that wraps mod 65,536:

.. code-block:: text

   if pr < 0 : x, y, z = -pr, -pi, 32768
   else      : x, y, z =  pr,  pi, 0
   for i in 0 .. 15:
       if y >= 0 : x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else      : x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   phase = z mod 65536

The angle table ``A[i] = round(atan(2**-i) * 65536 / (2*pi))`` is:

.. code-block:: text

   8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

Note that the CORDIC works on the integer ``p`` without guard bits. The
shifts of the last iterations drop the low bits of ``x`` and ``y``, so the
error grows as ``|p|`` falls, in both directions. The following table gives
the lowest and highest error of the phase against the exact angle (atan2),
in LSB, over every integer ``p`` in each ring, as computed by
``model/cordic_error.py``.

==================  =======  =======
``|p|``             Lowest   Highest
==================  =======  =======
900 to 1,100        -47.5    +55.4
1,900 to 2,100      -20.4    +23.0
3,900 to 4,100      -10.8    +12.9
7,900 to 8,100      -6.1     +7.2
16,000 to 20,000    -4.6     +5.0
32,000 to 32,500    -3.8     +4.0
64,000 to 64,250    -3.7     +3.7
==================  =======  =======

For large ``|p|`` the error tends to 3.64 LSB either way, and the rounding
of the angle table alone accounts for up to 3.36 LSB of it. A unit vector
of 511 and a sample of 32 counts already give ``|p|`` of 16,000, so only
faded gates see the larger errors.

3.5 Unwrapping
--------------

The stored history ``H`` follows the wrapped phase by the shortest step:

.. code-block:: text

   d     = (phase - H[15:0]) mod 65536, taken as a signed 16-bit value
   H_new = (H + d) mod 2**24

On a gate's first pulse ``H_new`` is ``phase`` sign-extended to 24 bits.
The lane writes ``J``, ``v_new`` and ``H_new`` back to the gate's SRAM words
and presents ``H_new`` at ``out_phase``.

3.6 Lane state
--------------

A lane keeps 1,024 gates at lane address ``a = g / 4``. Address bit 0
selects the bank, so consecutive gates of a lane alternate between the two
macros of a pair. The words are laid out as follows.

=========================  ====================================================
Macro pair                 Word, bit 63 down to 0
=========================  ====================================================
Coherency (``u_coh0/1``)   Jxx[63:48], Jyy[47:32], Jxr[31:16], Jxi[15:0]
Vector and phase           v1r[63:54], v1i[53:44], v2r[43:34], v2i[33:24],
(``u_vec0/1``)             H[23:0]
=========================  ====================================================

The SRAM contents are not reset. A gate whose words were never written is
only read on a pulse in which it carries the first-pulse flag (section 4.4),
and then the read data is not used.

4. Chip data path
=================

4.1 Pulse timing
----------------

``pulse_timer`` runs on ``adc_clk``. While ``CONTROL.run`` is set it starts
a pulse ``PULSE_PERIOD`` cycles after the previous start, or
``GATE_DELAY + GATE_COUNT + 32`` cycles after it if that is later, with the
values that the previous pulse started with. The 32 cycles keep gate ``g``
of one pulse at least 73 core cycles from gate ``g`` of the next whatever
``GATE_DELAY`` does between them, so a lane never reads a gate's state
before the previous pulse has written it back. ``pulse_trig`` is high for
the first 8 cycles of each pulse, unless an adc soft reset ends it earlier
at an ``adc_clk`` edge (section 5.2), which leaves a trigger of 1 to 7
whole cycles.
Gate ``g`` of the pulse is the sample whose capture cycle is
``GATE_DELAY + g`` cycles after the pulse's first cycle, for ``g`` from 0
to ``GATE_COUNT - 1``. Samples outside the gate window are discarded.

At the pins this reads as follows. Rising edge 0 is the edge of ``adc_clk``
after which ``pulse_trig`` goes high. Gate ``g`` is formed by the half that
the ADC launches after rising edge ``GATE_DELAY + g`` (``xi``, ``xq``) and
the half launched after the falling edge that follows it (``yi``, ``yq``).
``GATE_DELAY`` is therefore at least 2.

``PULSE_PERIOD``, ``GATE_DELAY``, ``GATE_COUNT`` and ``run`` reach the pulse
timer behind a synchronized toggle. The register file takes a write at the
third rising edge of ``core_clk`` after the ``spi_sclk`` edge that samples
its last data bit. Counting the first rising edge of ``adc_clk`` after that
as edge 1, the timer loads the new values at edge 3, and a pulse that
starts at edge 4 or later uses them, in silicon possibly one edge later. A
pulse that has started keeps its values. The first pulse after ``run`` is
set starts at edge 4, or when the previous pulse's period and window have
passed if that is later.

4.2 ADC capture
---------------

``adc_capture`` registers the 24 ``adc_data`` pins on both edges. The half
that the ADC launches after the rising edge of ``adc_clk`` is captured on
the falling edge and carries ``xi`` on ``adc_data[11:0]`` and ``xq`` on
``adc_data[23:12]``. The half launched after the falling edge is captured
on the next rising edge and carries ``yi`` and ``yq`` in the same places. The
four components of one rising-edge cycle form one sample. Each gate-window
sample is written to ``sample_fifo`` with three flags: start (gate 0), last
(gate ``GATE_COUNT - 1``) and the sample itself. The last flag is carried
with the sample through the FIFO, the lane and the reorder merge, so that the
end of a pulse never depends on the core's own view of the gate count.

4.3 Sample FIFO
---------------

``sample_fifo`` is a 16-entry flop FIFO from ``adc_clk`` to ``core_clk``
with Gray-coded pointers through two-stage synchronizers. A sample that
arrives while the FIFO is full is dropped and counted in ``DROPPED``, which
saturates at 65,535. The remaining gates of that pulse are then dealt one
position early; the output stays in step again from the next pulse start.
Samples discarded while a domain is in reset are not counted. Both drop
counters are reset by ``rst_n`` only.

4.4 Gate distributor
--------------------

``gate_distributor`` numbers the gates of a pulse from its start flag and
deals gate ``g`` to lane ``g mod 4`` at lane address ``g / 4``. It holds one
gate per lane in a holding register, filled in gate order, and a lane takes
it in its slot 0. Gate 0 of every pulse goes to lane 0.

The distributor keeps ``seeded``, the number of gates seeded since the last
clear. A gate ``g`` carries the first-pulse flag whenever ``g >= seeded``,
in any pulse, and ``seeded`` becomes ``g + 1`` when gate ``g = seeded`` is
dealt. ``seeded`` is cleared by the core soft reset, by ``rst_n``, and by
``CONTROL.clear`` at the start of the first pulse whose gate 0 it reaches
(section 4.1). A gate count raised later, or a pulse cut short by a
reset, therefore never reads an unwritten SRAM word as state.

4.5 Reorder merge and gauge
---------------------------

``reorder_merge`` keeps an 8-entry queue per lane and pops the lanes in
turn, 0 to 3, which restores gate order. After it pops an entry with the
last flag, the next pop is from lane 0.

A pulse can also end without a last flag, when a reset cuts it short or
its last sample is dropped. The distributor therefore passes the number of
gates it dealt in each pulse to the merge through a 2-entry queue, when it
deals a last-flagged gate or when a start flag arrives before any last
flag. The merge counts its pops and also restarts at lane 0 once the count
reaches that number. Gate order is then restored from the next pulse start
whatever the previous pulse lost.

``gauge_subtract`` keeps the unwrapped phases of the last 32 gates of the
current pulse. With gauge ``G`` (``GAUGE``, 1 to 32), gate ``g`` gives

.. code-block:: text

   g <  G : D = 0
   g >= G : diff = (H[g] - H[g-G]) mod 2**24, taken as a signed 24-bit value
            D    = saturate_16((diff + 8) >>> 4)

``D`` is a signed 16-bit value with 4,096 per turn (1.534 mrad per LSB),
range -8 to +8 turns. Gates below ``G`` are valid entries with ``D = 0``.
``GAUGE`` and ``ALPHA`` take effect at the next pulse start in the core
domain.

4.6 Elastic buffer
------------------

``elastic_buffer`` is a 512 x 64 FIFO from ``core_clk`` to the link branch
of ``adc_clk``, built from two 2P 512x32 macros side by side. Its pointers
cross in Gray code through two-stage synchronizers. Each word holds three
18-bit entries, filled from entry 0 upward:

=================  ===========================================
Bits               Field
=================  ===========================================
18k+15 .. 18k      ``D`` of entry k (k = 0, 1, 2)
18k+16             entry valid
18k+17             entry is gate 0 of a pulse
54                 word holds the last gate of its pulse
63 .. 55           zero
=================  ===========================================

A part-filled word is written when the last gate of a pulse arrives, or
when gate 0 of a new pulse arrives before the previous pulse's last gate
(after a dropped sample or a reset that cut the pulse short). Its unused entries are invalid. If the
buffer is full, phases are dropped and counted in ``DROPPED``.

4.7 Link framer
---------------

``link_framer`` sends one 16-bit word per ``link_clk`` cycle. It starts a
pulse only when 8 words are buffered or the pulse's last word is in the
buffer, then sends every valid entry of the pulse without a gap and skips
invalid entries. A gate-0 entry always opens a new pulse. Between pulses it
sends idle words. A pulse that a reset cut short may be sent in part, with
gaps, or not at all, and the receiver finds the next pulse by its gate-0
frame bit. The DDR format at the pins is given in the interface
specification, section 4.

A whole pulse leaves one word per cycle, as fast as its gates arrive, so
every gate of it waits equally long. The ``link_clk`` cycle that carries
gate ``g`` opens at most 52 ``adc_clk`` cycles after rising edge
``GATE_DELAY + g`` in the RTL, and at most 53 in silicon, where the read
side's synchronizer can take the write pointer one edge late. The bound is
set by gate 23, whose word completes the eight that start a pulse. A pulse
of fewer than 24 gates starts when its last word is buffered, which is
sooner. The following table derives the bound in ``adc_clk`` cycles after
gate 23's rising edge, with ``core_clk`` cycles of 0.435.

==============================  ======  ===============================================
Step                            Latest  Derivation
==============================  ======  ===============================================
Written to ``sample_fifo``      2       captured at the falling and the next rising
                                        edge, written at the rising edge after that
Taken by the distributor        3.74    fourth ``core_clk`` edge after the write
Accepted by lane 3              6.78    up to 7 cycles to the lane's slot 0
Result out of the lane          21.56   34 cycles (section 6.4)
Written to ``elastic_buffer``   25.04   8 cycles through merge, gauge and packing
Pointer seen by the framer      27      second ``adc_clk`` edge after the write, through
                                        the two synchronizer stages
Entry registered for the link   28      the framer's start rule holds, one edge
Link cycle opens                29      the DDR cells show the word after the next
                                        rising edge
==============================  ======  ===============================================

The chip testbench's reset_link run measures 51 cycles for gate 0 of its
first pulse. It prints 1,032.5 ns from the launch of gate 0, 2.5 ns after
its edge, to the receiver's sample of the word, 15 ns after its link cycle
opens.

5. Clocks, resets and crossings
===============================

5.1 Clocks
----------

The SDC clock names below are fixed.

============  ==========================  =========  ==========================================
SDC clock     Source port                 Period     Domain
============  ==========================  =========  ==========================================
``core_clk``  ``core_clk``, southeast     8.695 ns   lanes, distributor, reorder, gauge, buffer
                                                     write side, register file
``adc_clk``   ``adc_clk``, west           20 ns      DDR capture, FIFO write side, pulse timer
``link_clk``  generated on ``link_clk``   20 ns      forwarded clock; buffer read side and framer
                                                     run on the link branch of ``adc_clk``
``spi_clk``   ``spi_sclk``, south         50 ns      SPI shift register
``scan_clk``  ``scan_clk``, south         40 ns      every register in shift mode
============  ==========================  =========  ==========================================

Two modes are timed. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, and the clock mux at the root of each tree selects
``scan_clk``. The lane has one clock port, ``clk``.

5.2 Resets
----------

``rst_n`` is the only reset that is asserted asynchronously to a domain's
clock. It clears every domain at once and is released through a two-stage synchronizer per domain.
The register file holds a soft reset for each of the adc, core and link
domains (``CONTROL``), each a ``core_clk`` register. The core soft reset
clears the core synchronizer, so it takes hold at the ``core_clk`` edge at
which the register file sets it. The adc and link soft resets pass both
stages of their domain's synchronizer, so the domain's reset (``adc_rst_n``,
``link_rst_n``) falls and rises only right after a rising edge of
``adc_clk``. They therefore take hold only while ``adc_clk`` runs. With
``adc_clk`` stopped, only ``rst_n`` clears the adc and link domains and
``pulse_trig``, and ``STATUS`` shows that a soft reset has not yet taken
hold. The following table gives what each reset covers.

======================  ===================================================================
Reset                   Registers reset
======================  ===================================================================
``rst_n``               everything, including ``reg_file`` and the SPI handshake
adc soft reset          ``adc_capture``, ``pulse_timer``, write side of ``sample_fifo``
core soft reset         distributor, lanes, reorder, gauge, read side of ``sample_fifo``,
                        write side of ``elastic_buffer``
link soft reset         read side of ``elastic_buffer``, ``link_framer`` except its DDR output
                        cells
SPI reset               ``spi_target`` shift state, while ``rst_n`` is low,
                        ``spi_cs_n`` is high or the target is not armed
======================  ===================================================================

``pulse_trig`` is cleared at once only by ``rst_n``. The adc soft reset ends
it at the ``adc_clk`` edge after the reset takes hold. The DDR output cells
of the link are reset by ``rst_n`` only, so when a link soft reset takes
hold the word on the pins is finished and idle words follow. The word that
the framer registers at the edge at which the reset takes hold is not
sent, as section 4.7 allows for a pulse that a reset cuts.

An SPI transaction is served if every one of its ``spi_sclk`` rising edges
follows the rise of ``rst_n``, whether ``spi_cs_n`` fell before ``rst_n``
went low or while it was low. Any low level on ``rst_n`` after the first
rising edge of a transaction disarms the target until ``spi_cs_n`` rises,
whether or not an edge finds ``rst_n`` low, and so does an edge that finds
``rst_n`` low. Nothing more of that transaction is decoded and ``spi_miso``
stays 0, so the rest of a transaction that ``rst_n`` cut is never decoded as
a new one. A pulse on ``rst_n`` after ``spi_cs_n`` falls and before the
first rising edge leaves the target armed, because nothing of the
transaction has been clocked, and the transaction is served. The host must
leave at least 25 ns from the rise of ``rst_n`` to the next rising edge of
``spi_sclk``, because ``rst_n`` reaches the SPI registers at different
times, and a transaction with an edge closer to the rise is not defined. The register
file, the soft-reset bits themselves and the core side of the SPI handshake
are reset by ``rst_n`` only, so configuration survives every soft reset and
a soft-reset command is never replayed.

While a domain is in reset its ports accept nothing: ADC samples are
discarded, the link sends idle words, and the lanes ignore ``in_valid``. A
reset on either side of ``sample_fifo`` or ``elastic_buffer`` empties both
pointers through a request and acknowledge, and both sides stay closed until
both are out of reset. The side in reset keeps the Gray pointer that the
other side synchronizes until the other side has acknowledged, so the other
side never reads or writes against a pointer that a reset has cleared.
A drop is counted only for a sample or word that an open write side offers
while the buffer holds all the entries it can (16 samples in
``sample_fifo``, 512 words in ``elastic_buffer``). A reset of either side,
alone or together with the other, therefore counts no drop of its own. Note
that a read side stops reading when its reset is asserted, while the write
side stays open until it has synchronized the flush request (three write
clock edges in the RTL, four in silicon). A buffer that is within that many
entries of full at the assertion can fill in those cycles, and the samples or
words then lost are real drops and are counted.
A write side stops writing when its reset is asserted, and the read side
goes on reading until it has synchronized the flush request. After an adc
soft reset the last sample enters ``sample_fifo`` at the edge at which the
reset takes hold, and none is written from the next ``adc_clk`` edge on
(pin edge 3 to 5 of the setting write as counted below, up to 6 in
silicon). The core deals every sample written up to then, so a pulse that
the reset cut reaches the lanes and the link with all the gates captured
before that edge. In silicon the last of them can be lost, if its write
pointer is synchronized one edge after the flush request. Entries that a
read side has not taken when it closes are discarded.
Traffic then restarts at the next pulse start. The adc and link sides
reload their configuration when they leave reset.

Release timing is counted in rising clock edges. Edge 0 of a domain is
the first edge of its clock after the reset is withdrawn, that is after
``rst_n`` rises or after the register file clears the soft-reset bit. The
register file sets or clears the bit at the third rising edge of ``core_clk``
after the ``spi_sclk`` edge that samples the last data bit of the write. The
synchronizer of the domain rises after edge 1, so its logic is first
clocked at edge 2. A port accepts from cycle n when a transfer offered in
the cycle that follows edge n is taken at edge n + 1.

A flush handshake steps between domains, so its figure is a chain. The
chain adc 4, core 3, adc 3 reads: edge 4 of ``adc_clk``, then the third
``core_clk`` edge after it, then the third ``adc_clk`` edge after that one.
The port accepts from the cycle that follows the last edge. The figures hold
for the RTL, in which a synchronizer takes a change at the first edge after
it. In silicon a change that meets the setup window of that edge is taken
one edge later.

The following table gives the first cycle in which each port accepts again.
Ports that a reset does not reach are not listed.

===============  =============================  ==========================================================
Reset            Port                           First accepting cycle
===============  =============================  ==========================================================
``rst_n``        SPI                            the first transaction all of whose ``spi_sclk`` rising
                                                edges follow the rise of ``rst_n``, whether ``spi_cs_n``
                                                fell before ``rst_n`` went low or while it was low
``rst_n``        lane ``in_valid``              core 2
``rst_n``        ADC samples, buffer            both FIFOs are open before a write can set ``CONTROL.run``
adc soft reset   pulse start                    adc 3, when ``CONTROL.run`` is set
adc soft reset   ADC samples                    adc 4, core 3, adc 3 (adc 7 or 8)
core soft reset  lane ``in_valid``              core 2
core soft reset  ADC samples, buffer read side  core 4, adc 4
link soft reset  buffer write side              adc 4, core 4
link soft reset  buffer read side               adc 4, core 3, adc 3 (adc 7 or 8)
lane ``rst_n``   ``in_valid``                   cycle 0 of ``clk``, then every 8 cycles
===============  =============================  ==========================================================

The lane's own figure is counted in its ``clk`` from the first edge that
finds its ``rst_n`` high. ``in_ready`` is low up to that edge, so a gate
offered before it is ignored, and a gate offered in cycle 0 is taken at
edge 1.

For a soft reset, pin edge 1 is the first rising edge of ``adc_clk`` after
the ``spi_sclk`` edge that samples the last data bit of the write that sets
or clears the bit, and pin edge k is the edge k - 1 cycles later, also for
k of 0 or less. The pin edges hold for ``core_clk`` at its period of
section 5.1 and any phase between the clocks.

A soft reset takes hold when its domain's reset falls. A pulse has started
once ``pulse_trig`` has risen for it, at its edge 0 (section 4.1). Only the
pulses started before a reset takes hold may be cut, as section 4.7 allows,
and a pulse that starts later arrives at the link whole or not at all, never
in part. The following table gives, in pin edges of the setting write, where
each soft reset takes hold and which pulses have started before it.

===============  ===================================================  ================================
Reset            Takes hold                                           Pulses started before it
===============  ===================================================  ================================
adc soft reset   right after pin edge 2, 3 or 4, in silicon up to 5   edge 0 at that edge or earlier
core soft reset  at the ``core_clk`` edge that sets the bit, after    edge 0 before that ``core_clk``
                 pin edge 0 and before pin edge 3                     edge
link soft reset  right after pin edge 2, 3 or 4, in silicon up to 5   edge 0 at that edge or earlier
===============  ===================================================  ================================

A pulse that starts at the edge at which the adc soft reset takes hold
therefore has a trigger of one cycle.

After the release, the first pulse that must arrive whole depends on when
its gate 0 is launched at the ADC (section 4.1). The following table gives
it for each reset and for every set of soft resets that one write can
release.

=====================  ===========================================================================
Reset                  First pulse that must arrive whole
=====================  ===========================================================================
``rst_n``              every pulse, because none starts before a write sets ``CONTROL.run``
adc soft reset         the first pulse, started at adc 3, if ``GATE_DELAY`` is 4 or more, which
                       with 3 arrives whole or not at all, and with 2 never
core soft reset        the first pulse whose gate 0 is launched at pin edge 7 or later, while one
                       launched at pin edge 6 arrives whole or not at all, and an earlier one never
link soft reset        the first pulse whose gate 0 is launched at pin edge -12 or later, while one
                       launched at pin edge -17 to -13 arrives whole or not at all, and an earlier
                       one never
adc and link           as the adc soft reset alone
core and link          as the core soft reset alone
adc and core, with or  the first pulse, started at adc 3, if ``GATE_DELAY`` is 5 or more, which
without link           with 4 arrives whole or not at all, and with 3 or less never
=====================  ===========================================================================

Gate 0 of a pulse reaches the buffer 44 to 51 ``core_clk`` cycles after
the first ``core_clk`` edge that follows its write into ``sample_fifo``,
depending on the wait for the slot of lane 0. A pulse launched before the
releasing write of a link reset can therefore still arrive whole.

A pulse that does not arrive after the release of an adc or core soft
reset, alone or with others, is discarded by ``sample_fifo`` and never
reaches the lanes. While the link domain alone is in reset, and after its
release, the lanes process every pulse, also one that ``elastic_buffer``
then discards, so each gate's state includes that pulse as if it had
arrived. A pulse that an adc soft reset cut updates the state of the gates
dealt before the cut, and the later gates keep the state that the pulse
before left.

5.3 Crossings
-------------

Every crossing uses one of the schemes below.

================================  ====================================================
Crossing                          Scheme
================================  ====================================================
ADC samples to core               ``sample_fifo``, Gray pointers, two-stage synchronizers
Core phases to link               ``elastic_buffer``, Gray pointers, data in the macros
SPI command to core               SPI registers held, qualified by a synchronized toggle
Core read data to SPI             holding register loaded during the dummy byte
Core configuration to adc, link   held registers loaded after a synchronized toggle
Drop count to core                Gray-coded counter, two-stage synchronizers
``rst_n``                         asynchronous assert, release through a two-stage
                                  synchronizer per domain
adc and link soft resets          assert and release through both stages of the
                                  domain's reset synchronizer
================================  ====================================================

5.4 Timing exceptions
---------------------

Both levels are timed in the ``func`` and ``shift`` modes of section 5.1.
The following table lists every exception in the sign-off constraints and
configuration of both levels, with its reason and what covers it. No arc
is disabled and no clock group is declared in either mode. The case
analysis that the flow scripts change during placement and clock tree
synthesis is not part of sign-off and is not listed.

===  =================================  ===========  ==================================  =====================================
No.  Exception                          Where        Reason                              Covered by
===  =================================  ===========  ==================================  =====================================
E1   ``set_case_analysis 0`` on         both, func   the tester holds both test pins     tester condition, not checked, and
     ``scan_mode`` and ``scan_en``                   low in functional mode              the benches hold both pins at 0
                                                                                         outside their scan checks
E2   ``set_case_analysis 1`` on         both, shift  the tester holds both test pins     tester condition, and the shift
     ``scan_mode`` and ``scan_en``                   high for the whole shift            simulation of both levels
                                                                                         (``make check-scan-lane``,
                                                                                         ``check-scan-top``) holds both at 1
E3   ``set_multicycle_path`` 2 through  chip, func   no flop takes its scan input while  scan-enable proof
     ``u_lane*/scan_in[*]``                          ``scan_en`` is 0
E4   ``set_multicycle_path`` 2 through  chip, func   as E3, and the tail registers pass  scan-enable proof, and for the tail
     ``u_lane*/scan_out[*]``                         the bit only to ``scan_out[*]``     registers the condition of E5
E5   ``set_multicycle_path`` 2 to       chip, func   the tail registers' pad paths are   scan-enable proof for the inside, and
     ``scan_out[*]``                                 not closed at 115 MHz, and          the chip pin table, which defines
                                                     ``scan_out[*]`` carries no data     ``scan_out[*]`` only while
                                                     while ``scan_en`` is 0              ``scan_en`` is high; no test samples
                                                                                         the pins
E6   ``set_max_delay 8.0`` and          chip, func   asserted without a clock and        sign-off crossings check, scheme
     ``set_false_path -hold`` from                   released through a synchronizer     reset, and for the SPI target scheme
     ``rst_n``                                       per domain, within one core period  other, which it does not verify
E7   ``set_max_delay 8.0`` and          chip, func   two-stage synchronizers, Gray       sign-off crossings check, schemes
     ``set_false_path -hold`` between                pointers and data qualified by a    synchroniser and qualified, and for
     ``core_clk`` and ``adc_clk`` and                synchronized toggle, with the skew  the read holding register scheme
     between ``core_clk`` and                        between bits under a core period    other, which it does not verify
     ``spi_clk``, both ways
E8   ``set_false_path`` from            chip, shift  the tester holds the functional     tester condition, not checked, and
     ``adc_data[*]``, ``spi_mosi``,                  inputs still and ignores the        the shift simulation holds the inputs
     ``rst_n`` and to ``pulse_trig``,                functional outputs                  constant
     ``link_clk``, ``link_data[*]``,
     ``link_frame``, ``spi_miso``
E9   ``[[timing.port]]`` ``*``, 4.8 ns  lane, func   the top registers both ends of      flat chip timing
     in and out (55%),                               every lane port and routes it       (``make check-flat-timing``) at three
     ``sg13g2_buf_4``, 50 fF                         across the chip                     corners
E10  ``[[timing.port]]``                lane, func   the lockup latches send             flat chip timing, under E4
     ``scan_out*``, 2.6 ns out (30%)                 ``scan_out`` half a cycle late
E11  ``[[timing.port]]`` ``*``, 22.0    lane, shift  every top register runs on          flat chip timing in shift mode
     ns in and out (55%)                             ``scan_clk`` while shifting
E12  ``[[timing.port]]`` ``scan_in*``,  lane, shift  the head registers launch on the    flat chip timing in shift mode
     26.0 ns in (65%), ``scan_out*``,                falling edge, and the lockup
     12.0 ns out (30%)                               latches send half a cycle late
E13  ``[[timing.port]]`` ``scan_in*``,  chip, func   ``scan_in`` goes into its           scan-enable proof, which shows that
     2.0 ns in                                       falling-edge head register          ``scan_in[*]`` reaches only the head
                                                                                         registers and through them SCD pins
E14  ``[[timing.port]]``                chip, func   the tail register's pad path has a  as E5
     ``scan_out*``, 0.0 ns out                       second cycle
E15  ``[[timing.macro_pin]]``, the      chip, both   the 8 pF board load exceeds the     sign-off timing, which holds these
     ``pad`` pins of the 20 output                   ``max_capacitance`` of              pins to their tables' range
     pads                                            ``sg13g2_IOPadOut16mA`` (2.1 pF
                                                     slow, 6.5 pF fast) but lies inside
                                                     its delay tables, which run to 15
                                                     pF
E16  ``[[timing.offset]]``,             chip, func   the link pins' launch registers     setup and hold of ``link_data[*]``
     ``u_link_framer.g_pin*.u_ddr.*``                run behind the select trim, apart   and ``link_frame`` against
                                                     from the link tree's mean, so that  ``link_clk`` in sign-off timing at
                                                     each bit lands in the receiver's    three corners, passed in run R8
                                                     window
===  =================================  ===========  ==================================  =====================================

E3, E4 and E13 rest on the scan-enable proof (``make check-scan-enable``).
It propagates 0, 1 and X through the Liberty functions of the final
netlists, with ``scan_en`` and ``scan_mode`` at 0 and every other input,
flop, latch, clock gate and lane output at X. A pin that comes out 0 is
then 0 for every input and state, and a cone that reaches a cell without a
Liberty function fails the proof. At the chip it shows both test pins of
every lane at 0, and in the lane it takes those two ports as 0. On the
netlists of run C6 the SCE pin of every scan flop is 0, which covers 1,470
flops in the lane and 3,927 at the top.

The proof then follows the data of every hop through logic and through
every register or latch that can capture it. Data through
``u_lane*/scan_in[*]`` ends only on SCD pins in the lane, and data from
``scan_in[*]`` passes only the head registers on its way there. Data
through ``u_lane*/scan_out[*]`` ends on the SCD pins of the top segments
and on the eight tail registers (``u_scan_ends.scan_out[*]``). While
``scan_en`` is 0, each tail register loads ``chain_tail`` through its
``scan_tail_select`` mux, and it drives nothing but its ``scan_out`` pad.
E4 for the tail registers, E5 and E14 therefore rest on the interface,
which defines ``scan_out[*]`` only while ``scan_en`` is high (Orbit-DAS
interface, section 2). No test checks that a tester keeps to it.

.. include:: lane_schedule.rst

.. include:: floorplan_lane.rst

.. include:: floorplan_chip.rst

9. Clock trees
==============

The core clock enters at the southeast pad and runs on one buffered trunk,
on upper metal with a non-default rule, along the south band and up the top
strip to a root at mid-height. Every core sink, the lanes' clock pins
included, branches from that root, so lane-to-top paths share the whole
trunk and differ only below the root. SRAM clock pins count as sinks and
arrive at most 0.4 ns ahead of the lane's registers, which adds to the
6.4 ns read path's margin and covers part of the macro's 0.85 to 0.97 ns
input hold at the slow corner. Delay cells on the SRAM inputs cover the
rest, and every delay cell added for hold counts against the hold-buffer
budget.

The following table gives the tree targets.

=====================  ===============  ===============================
Tree                   Insertion        Skew
=====================  ===============  ===============================
core, from the pad     at most 5.9 ns   0.8 ns chip-wide, 0.5 ns in a lane
adc capture            at most 3.5 ns   0.5 ns
link                   at most 3.5 ns   0.5 ns
=====================  ===============  ===============================

The adc tree splits at a clock buffer next to the ADC clock pad. The capture
branch stays in the southwest corner. The link branch runs as a trunk to the
northwest and clocks the buffer read side, the framer and the DDR output
cells, so the capture tree stays small. No data path joins the two
branches.

Insertion is counted from the clock's pad to each sink, and a lane clock
pin counts with the lane's own insertion. The link tree counts every sink
of the link branch, and so includes the DDR cells' registers and the
select pin of the forwarded clock's mux behind the select trim. The trim
and the select tree behind it hold those sinks 1.1 to 1.6 ns behind the
rest of the branch at the slow corner, on purpose (below, and section
9.1), so the link tree misses both of its targets. In run E2 it reaches
4.265 ns insertion and 1.596 ns skew at the slow corner. Meeting them
needs another link clock structure.

Both DDR interfaces need a planned offset between clock and data. Each
``adc_data`` input passes a delay chain of about the capture tree's
insertion plus 1.6 ns, so the opposite edge samples inside the window from
4.5 ns after one edge to 1.0 ns after the next. Each link pin is
the exclusive OR of two registers, one loaded at the rising and one at the
falling edge of the select clock, so that the pin shows the high half after
the rising edge and the low half after the falling one. Both halves of a
word are taken at the falling edge before. The pin then passes seven
``sg13g2_dlygate4sd3_1`` stages and an ``sg13g2_buf_8`` into its pad. The
forwarded clock leaves through a mux on the same select net and the same
buffer. The select net is the link clock behind a trim of two NAND4 and
NOR4 pairs, which delays the rising edge about 0.74 ns more than the
falling one at the slow corner and so makes up for the ``adc_clk`` input
pad, which passes a falling edge about 0.7 ns later than a rising one. One
NOR4 and NAND4 pair delays the forwarded clock's falling edge, because the
output pads raise their pin more slowly than they lower it. Since the pins
are launched by registers, the timer credits the clock path shared by data
and forwarded clock, which a clock-selected mux would not earn. The chain
must place each bit inside the 1.0 to 6.0 ns window after the forwarded
edge that the output budget leaves. Section 9.1 gives the budget of that
window. The capture registers and the link registers other than the DDR cells'
stay within 0.4 ns of their domain's mean clock arrival.

Because of the same input pad, the falling-edge capture registers and the
lockup latches of the capture and link trees trail their trees by up to
1.1 ns once the tree is built. The clock stage lifts each of them up its
branch; those that no lift can bring within 0.15 ns of the tree's mean,
since every earlier net within reach already drives a full cluster of
eight, share a branch buffer of their own, fed from a net further up the
branch or from an early branch: a buffer beside the tree's root, on the
root's input, which counts as part of the tree. Sinks that then lead the
mean by more than 0.15 ns get delay cells, which count against the
hold-buffer budget. The clock stage hangs the buffer macros' clock pins
0.10 ns ahead of the mean of their tree's registers at the slow corner, on
its own estimate, and delays a pin that it finds more than 0.05 ns early.
In run R5 extraction put these pins up to 0.09 ns earlier than that
estimate.

The core tree is trimmed once more after detailed routing, on an
extraction of the routed chip at the slow corner. A net that clocks a lane
pin counts as a leaf net, which the router does not hold to the clock
layers, and in run R6 the net to lanes 0 and 1 ran on Metal2 and Metal3
and delayed lane 0 by 0.27 ns. Every lane pin on a net that arrives more
than 0.15 ns after its driver gets a ``sg13g2_buf_8`` of its own beside
the pin, so that the long net becomes a branch net and is routed again on
the clock layers. A buffer macro clock pin of the core tree that leads the
register mean by more than 0.15 ns gets delay cells until it lands within
0.10 ns of it. The hold repair runs after this trim.

9.1 Link window budget
----------------------

Each link pin may change from 1.0 ns to 6.0 ns after the forwarded edge
that opens its half of the cycle, so the window is 5.0 ns wide. The
following table splits the worst setup and hold slack of the link pins at
each corner of run R8 into the offset from the forwarded edge to the data
edge at the pins, taken without derate, the clock uncertainty, and the
derate that the reconvergence credit leaves. Setup slack is 6.0 ns less
the offset, the uncertainty and the derate, and hold slack is the offset
less 1.0 ns, the uncertainty and the derate. The pad column is the data
pad's delay less the forwarded clock pad's, which is part of the offset,
and the edges give the data and clock edge at their pads (r rising, f
falling). ``scripts/link_budget.py`` writes the table from a sign-off
run's timing reports.

======  =====  ================  =======  =========  =====  ===========  ======  ======
Corner  Check  Pin               Offset   Pad        Edges  Uncertainty  Derate  Slack
======  =====  ================  =======  =========  =====  ===========  ======  ======
slow    setup  ``link_data[0]``  4.791    -0.002     r r    0.600        0.593   +0.017
slow    hold   ``link_data[2]``  3.561    -0.002     f f    0.050        0.511   +2.000
typ     setup  ``link_data[0]``  3.043    -0.001     r r    0.600        0.358   +2.000
typ     hold   ``link_data[2]``  2.209    -0.005     f f    0.050        0.273   +0.886
fast    setup  ``link_data[1]``  2.122    +0.321     r f    0.600        0.247   +3.031
fast    hold   ``link_frame``    1.503    -0.328     f r    0.050        0.235   +0.218
======  =====  ================  =======  =========  =====  ===========  ======  ======

Most of the offset is the delay chain, whose delay follows the corner as
every cell's does, so the offset moves from 1.50 ns at the fast corner to
4.79 ns at the slow one. That spread of 3.29 ns, the uncertainty of
0.65 ns and the derate of 0.83 ns leave 0.235 ns of the 5.0 ns window.
The forwarded clock's own path is short and adds little. At the fast
corner a falling data pin leaves its pad 0.33 ns sooner than the rising
clock pin, which costs hold there, and the slow corner sees no such
difference because both pins rise.

In run R8 the nine pins did not share one offset. Placement had spread
their chains over 132 to 486 um of wire, so at the slow corner the chain
delays ranged over 0.25 ns (4.41 to 4.66 ns) and at the fast corner over
0.07 ns. The pin with the slowest chain (``link_data[0]``) set the setup
slack and pins with fast chains set the hold slack, so the window lost
the whole mismatch. Each pin on its own had between 0.30 and 0.50 ns of
the window left. From run R9 on, the XOR, the chain and the pad driver of
every pin stand in one pattern below the pin's pad, so that each stage
drives the same wire, and the pitch of the pattern keeps the chain delay
at the fast corner no shorter than that of the fastest chain of R8.

The following table gives the binding margins of run R9 against R8. The
chains still differ by 0.145 ns at the slow corner after routing (4.37 to
4.51 ns), because the router gives equal patterns different wires, and
the pins keep between +0.043 and +0.208 ns of setup there.

======  =====  ================  =======  =========  =====  ===========  ======  ======
Corner  Check  Pin               Offset   Pad        Edges  Uncertainty  Derate  Slack
======  =====  ================  =======  =========  =====  ===========  ======  ======
slow    setup  ``link_frame``    4.769    +0.005     r r    0.600        0.589   +0.043
fast    hold   ``link_data[5]``  1.544    -0.325     f r    0.050        0.234   +0.261
======  =====  ================  =======  =========  =====  ===========  ======  ======

The sum of the two margins grew from 0.235 ns in R8 to 0.304 ns.

10. Scan
========

Scan shift uses eight chains. Each lane carries two chains of about 1,250
registers. Chain ``c`` starts at ``scan_in[c]`` on a falling-edge head
register at the top, enters lane ``c / 2`` as its chain ``c mod 2``, leaves
it through the lane's lockup latch, passes a segment of top registers and
ends on a rising-edge tail register next to the ``scan_out[c]`` pad. This
keeps the 16 ns pad budgets at both ends with the 3.9 ns output pad into
8 pF. A lockup latch sits at every change of clock domain and at every lane
scan output. Chains are stitched by location within each clock leaf
cluster, with the clusters ordered by clock arrival.

11. Power
=========

Lanes carry their grid on Metal5 and TopMetal1, with Metal5 straps crossing
the SRAMs' Metal4 supply pins, and route signals on Metal1 to Metal5. The
top routes signals up to TopMetal1 and carries its grid on TopMetal2,
joining each lane's TopMetal1 pins. The top's TopMetal2 straps, 10 um
wide, run in pairs, VDD 10 um below VSS, at a pitch of a tenth of the lane
pitch (76.90 um), with one pair centred in each 40 um channel between
lanes. No strap then straddles a lane edge, and each channel's rails find
both supplies on TopMetal2, so that the grid generator adds no narrowed
stripe of its own there, which in run R3 broke the TopMetal2 spacing to a
wide line (TM2.bR). The static IR-drop limit of 3% per rail
is shared out between the levels, since their drops add: 1.0% inside a lane
and 2.0% from the pads to the lane pins.

12. RTL freeze and sizes
========================

The RTL is frozen at commit 82f6b80. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The following table lists the changes made since.

=======  =====================================  ====================================================
Commit   Change                                 Reason
=======  =====================================  ====================================================
13c3ea8  a ``buf_8`` driver on every link pad   sign-off of run R2: link output setup -0.903 ns at
                                                slow, the last delay stage driving its pad
ac35fb1  link pins launched by a register pair  the same miss: with drivers alone no stage count met
         and an XOR, with edge trims            both ends (ECO estimates on the R2 layout)
ebf91a1  both FIFOs' write sides keep their     failing restart tests: a core soft reset sent a
         published Gray pointers until the      stale link word, and an adc soft reset cut a
         flush is acknowledged                  pulse (section 5.2)
941d6eb  ECO 1: both FIFOs' read sides keep     design review finding 21 and the failing restart
         their published Gray pointers          cases of the chip bench on release 1.0: a core or
         through a read-side soft reset, until  link soft reset let the write side count a drop
         the flush is acknowledged              that never happened (section 5.2)
16f701a  ECO 2: the adc and link soft resets    failing cases of the chip bench on release 1.1: a
         pass both stages of their domain's     link soft reset changed the link pins between
         reset synchronizer, the trigger ends   their edges and sent a valid word with a low byte
         at an edge, the link DDR cells are     of 0, an adc soft reset cut ``pulse_trig``
         reset by ``rst_n`` only, and a low     between ``adc_clk`` edges, and an ``rst_n`` pulse
         ``rst_n`` after a frame's first edge   between two ``spi_sclk`` edges let the rest of the
         disarms the SPI frame                  transaction be decoded as a new one (section 5.2)
=======  =====================================  ====================================================

None of the changes touches the lane. Release 1.0 is commit 9db25d3. The
release build of commit 236c0fb gave SIGNOFF PASS (runs L3 and R9), and
9db25d3 adds only the figures that build recorded. Release 1.1 (commit 8b0833a)
adds ECO 1 (run E1), and release 1.2 (commit a753f48) adds ECO 2 (run E2,
built from commit dd5f53b).

ECO 1 is not an edit of ``rtl/``, which stays as released. It is a patch
on the released sources (``eco/rtl.patch``, with its bench cases in
``eco/bench.patch``), applied to a copy in the build folder, synthesized
with the released settings, and placed into the routed chip database of
release 1.0 by a scripted stage that copies only the changed registers'
input cones. ECO 2 is built the same way, as a further patch
(``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch``) on the copy that
holds ECO 1, placed into the routed chip of ECO 1. ``make signoff`` builds
release 1.0, ECO 1 and ECO 2 and runs the ``signoff`` command on each of
them and on the lane.

The lane outline is fixed at freeze from the standard-cell area at
placement, so that the cells fill 52% of the rows that remain after the
SRAMs and their halos. The width is set by the two SRAM columns and does
not change. The following table derives the outline from run P2, the
placement of the frozen RTL.

===========================  ==============  ==========================================
Item                         Value           Derivation
===========================  ==============  ==========================================
Cells at placement           18,494          run P2
Standard-cell area           240,867 um2     run P2
Row area needed              463,206 um2     240,867 / 0.52
Row area per band row        6,083.7 um2     3.78 um x 1,609.44 um
Band rows                    76              463,206 / 6,083.7, rounded to 76
Utilization                  52.1%           240,867 / (76 x 6,083.7)
Lane outline                 1,620.00 x      850.00 less 32 rows of 3.78 um
                             729.04 um
Lane die area                1,181,045 um2   1,620.00 x 729.04
===========================  ==============  ==========================================

The chip is pad-limited in width and set by the lane column in height, so
the lane outline carries into the chip as follows.

===========================  ==============  ==========================================
Item                         Value           Derivation
===========================  ==============  ==========================================
Die width                    2,908.00 um     2 x 320 + 28 south pads x 81
Core height                  3,519.18 um     100 + 4 x 729.04 + 3 x 40 + 40 + 219.77
                                             + 120, on the row grid
Die height                   4,244.94 um     core height + 2 x 362.88
Chip die area                12,344,286 um2  2,908.00 x 4,244.94
West edge slots              44              (4,244.94 - 640) / 81, 30 used
===========================  ==============  ==========================================

The lane flow builds the fixed outline from this commit on. Run F1 placed
the frozen RTL in it at 52.0% row density with +0.768 ns of setup slack,
and run L2 routed and signed it off. The chips of runs R3 to R8 are built
on the views of L2 and have the die given above; R4 and R6 to R8 gave
SIGNOFF PASS.
