.. ===========================================================================
.. eco2_e2.rst   ECO 2 on the routed chip of ECO 1
.. ===========================================================================

=====================================================
ECO 2: soft resets at their edges, SPI frame disarmed
=====================================================

1. Summary
==========

Release 1.1 had two design faults (design review, finding 26). The adc
and link soft resets cleared their domains at a ``core_clk`` edge,
between the domains' own edges, so the link pins and ``pulse_trig``
changed between their clock edges and a link word could go out with a low
byte of 0. An ``rst_n`` pulse that no ``spi_sclk`` edge saw restarted an
SPI frame in its middle, so the rest of the transaction was decoded as a
new one. ECO 2 mends both as a functional change of the routed chip of
ECO 1, built in the same way as ECO 1 (``runs/eco1_e1.rst``). X5 to X7
were trials of the stage on a copy of the rebuilt ECO 1 database, and E2
is the ECO of the build of record. The following table gives the runs.

====  ==================================================  ====================================================
Run   Build                                               Outcome
====  ==================================================  ====================================================
X5    ECO stage of 16f701a on the rebuilt ECO 1           177 cells added, 0 router violations; sign-off failed
      database, 8 threads                                 ``clocks``: a new register of the link pin-reset
                                                          synchronizer on a far clock leaf, 368 ps clock slew
                                                          at typical against 150 (stopped after 24 checks)
X6    the stage with each new register on the clock leaf  ``clocks`` passed; ``electrical`` failed, fanout 9 on
      of the register beside which it stands              the SPI clock leaf that both new SPI registers took
X7    ``eco/cones.py`` of dd5f53b: that leaf first, the   ``frozen``, ``electrical``, ``slack`` and ``clocks``
      nearest other leaves with room after it             passed (the other checks were not run)
E2    ``make signoff`` of dd5f53b, 8 threads, in the      SIGNOFF PASS for the lane and for ECO 2; DEF and
      checkout of the build of record (section 7)         netlist equal to X7's
====  ==================================================  ====================================================

2. The faults on release 1.1
============================

The bench half of the patch, written from the specification, adds
standing checks to every chip run (``pulse_trig`` changes only at a
rising ``adc_clk`` edge, the link pins only within 6.0 ns of a
``link_clk`` edge, and idle link pins from 6.0 ns after ``rst_n`` falls),
and rounds to the runs ``reset_adc`` (16 adc soft resets set while
``pulse_trig`` is high, 16 inside the gate window, swept over the
``adc_clk`` cycle), ``reset_link`` (20 link soft resets on ramp pulses,
each word compared with its gate) and ``spi`` (a 48-bit frame with a 7 ns
``rst_n`` pulse between rising edges 23 and 24, and the same with a 10 us
pause and a 2 us pulse). On the RTL of release 1.1 with the bench patch
applied these runs fail with lines such as:

.. code-block:: text

   ERROR 83993.7 ns: pulse_trig changed to 0 at 83974.224 ns, 0.524 ns after the rising edge of adc_clk
   ERROR 2939213.7 ns: link pins changed at 2939210.168 ns, 6.468 ns into a low half: link_data fa to 00, link_frame 0 to 0
   ERROR 2257348.7 ns: valid link word 0000 at gate 654 of a ramp pulse, expected 00fa
   ERROR 174413.7 ns: rst_n low for 7 ns between edges 23 and 24: register 03 reads 0123, expected 0010
   ERROR 195463.7 ns: rst_n low for 2 us in a pause after edge 23: register 03 reads 0123, expected 0010

The reset_adc rounds fail in all 16 trigger rounds. Of the 20 link rounds,
the pin check catches 8 and the word check 10; in the other 6 the word in
flight vanishes whole or its low byte is sampled before it changes. The
signed bench may not refer inside the design, so ``make
eco2-fifo-enable`` builds the chip bench with a probe bound into
``sample_fifo`` and checks that its write enable changes only at
write-clock edges. On release 1.1 it reports 17 changes between edges in
reset_adc (the first at 290,434.656 ns, 0.956 ns after an edge) and 5 in
reset_core. With the patch all runs and the probe pass, and the sign-off's
fault ``eco2_rtl_reverted`` is caught by the bench (``run/test=spi``).
Mutants: 30 of 30 caught, after a standing check of idle link pins in
``rst_n`` was added for the one that survived the first run (the pin
reset of the link's DDR cells never asserted).

3. The patch
============

``eco/eco2/rtl.patch`` changes five files:

- ``reset_sync``: an input ``sync_request`` feeds the first stage, so a
  request from another domain passes both stages and the output falls and
  rises only at an edge of the synchronizer's clock. The instances for
  ``rst_n`` alone tie it to 0.
- ``clock_reset``: the adc and link soft-reset bits drive ``sync_request``
  of their domain's synchronizer, whose asynchronous clear is ``rst_n``
  alone. A new synchronizer ``u_link_chip_reset`` on the link branch gives
  the pin reset of the link. Two SPI registers, ``spi_started`` (set by a
  frame's first rising edge) and ``spi_reset_free`` (cleared while
  ``rst_n`` is low, set by each edge), let a low ``rst_n`` after a frame's
  first edge disarm the frame until ``spi_cs_n`` rises.
- ``link_framer``: the DDR output cells take the pin reset, so the word on
  the pins is finished and idle words follow a link soft reset.
- ``pulse_timer``: ``pulse_trig`` is cleared at once only by the pin
  reset of the adc domain, and a soft reset ends it at the next edge.
- ``orbit_das``: the new reset nets.

4. Cones and goals
==================

``eco/cones.py`` compares the synthesis of the ECO 1 copy with that of
the ECO 2 copy, register by register. The following table gives what it
found.

=============================================  =======
Item                                           Count
=============================================  =======
Registers whose data, clock or reset cone      28
changed
New registers                                  4
Cone cells to copy in                          173
Released cone cells that they replace          184
Cone leaves (registers, ports, constants)      101
=============================================  =======

The changed registers are the two synchronizers, the 18 DDR cell
registers (reset only), ``spi_disarmed`` and ``pulse_trig``, whose data
cone brings the 150 gates of the pulse start logic. The new synthesis
also drew ``u_reorder_merge.turn[1]`` from more queue pointers than ECO 1's
for the same function; ECO 2 does not touch it, so it keeps its cone
(``--keep``) and the sign-off's ``equiv`` check proves it. The new
registers stand beside named registers (``--beside``): the SPI pair
beside ``spi_disarmed``, the link pin-reset synchronizer beside the link
reset synchronizer.

The goals of ``signoff/orbit_das_eco2.toml`` follow the rule of ECO 1 from
this table: at most 195 cells added (177 with 10% on top), 184 removed, 0
moved and 585 nets rerouted. They were written after trial X5 had run,
from this table alone.

5. The ECO stage
================

The stage is the one of ECO 1 (``eco/eco1.tcl`` with ``ECO_NAME=eco2``),
on the routed database of ECO 1. Two mends of ``eco/cones.py`` followed
the trials. A new register has no register of its bus in ECO 1, so
``--beside`` names its neighbour. Its clock pin then took the nearest leaf
of the unchanged registers on its clock, which excluded the neighbour
itself (the synchronizer's reset changed), and X5 hung it on a leaf far
away. A register that stands beside a named one now takes that
register's clock leaf first and the nearest other leaf with room when it
is full (X6 had given both SPI registers the same leaf, fanout 9). ECO 1's
cone patch is the same, byte for byte, with either script.

The following table gives the changes in E2.

=============================================  =======
Item                                           E2
=============================================  =======
Cone cells and new registers added             177
Repair buffers                                 5
Hold buffers (chip hold stage)                 2
Cells added (``cells_added``)                  184
Antenna diodes added (not counted there)       8
Released cells removed (``cells_removed``)     11
Released cells moved (``cells_moved``)         0
Nets rerouted (``nets_rerouted``)              319
Largest legalization move                      23.0 um
Router violations after the ECO                0
=============================================  =======

The removed cells are the tie cells of the two synchronizers' first
stages, the two gates that cleared them from the soft-reset bits, six
next-state gates of the trigger and one buffer of the old link reset net
at the DDR cells.

The following table gives the stage times of E2 at 8 threads. The ECO
took 16 minutes from the patched copy to the filled GDS.

==========================================  ========
Stage                                       Time (s)
==========================================  ========
Patched copy and synthesis                  23
Cone comparison (``eco/cones.py``)          2
ECO stage (``eco/eco1.tcl``, ``eco2``)      338
Chip hold stage                             317
Open-net check and routing again            24
GDS merge and seal ring                     16
Fill                                        246
==========================================  ========

6. Figures against release 1.1
==============================

The following table gives the figures of E2 against E1, the chip of
release 1.1. Timing is from the sign-off at 5% OCV; the flat rows are
``make check-flat-timing``, trees are ``make top-trees`` run on the ECO
database (the link tree with its DDR cells and the forwarded clock's mux,
as the check now counts it, measured for E1 on its rebuild), and hold
cells are ``scripts/hold_buffers.tcl``.

====================================  ===========================  ===========================
Figure                                E1 (release 1.1)             E2 (release 1.2)
====================================  ===========================  ===========================
Setup, func, slow/typ/fast            +0.034/+1.910/+2.943 ns      +0.038/+1.910/+2.943 ns
Setup, shift, slow/typ/fast           +5.715/+4.647/+4.043 ns      +5.715/+4.647/+4.043 ns
Hold, func, slow/typ/fast             +0.342/+0.193/+0.105 ns      +0.267/+0.149/+0.081 ns
Hold, shift, slow/typ/fast            +0.342/+0.193/+0.098 ns      +0.267/+0.149/+0.081 ns
Core setup, slow (not at a pin)       +1.191 ns                    +1.176 ns
Link window, setup slow, hold fast    +0.034, +0.261 ns            +0.038, +0.260 ns
Removal at the link DDR cells, fast   --                           +0.212 ns
Flat hold, func, slow/typ/fast        +0.274/+0.187/+0.105 ns      +0.267/+0.149/+0.081 ns
Flat hold, shift, fast                +0.098 ns                    +0.081 ns
Hold cells                            2.47% of 456,543 um2         2.47% of 458,265 um2
Core insertion and skew, slow         4.060, 0.712 ns              4.061, 0.712 ns
Capture insertion and skew, slow      2.035, 0.179 ns              2.035, 0.179 ns
Link tree with DDR cells, slow        4.264, 1.615 ns              4.265, 1.596 ns
IR drop, VDD and VSS                  1.137%, 0.662%               1.137%, 0.662%
Power, typical                        124.58 mW                    124.60 mW
Standard-cell area                    456,543 um2                  458,265 um2
Wire length                           1,497,365 um                 1,513,100 um
Strict antenna check                  no marker                    no marker
Scan flops                            9,810                        9,810
Coverage, lines and branches          99.01%, 97.71%               99.02%, 97.73%
Synthesized cells, registers          13,166, 4,009                13,195, 4,013
====================================  ===========================  ===========================

Hold fell at every corner and in both modes for one new path:
``u_link_chip_reset.stage[0]`` to ``stage[1]``, two registers side by side
on one clock leaf, at +0.267, +0.149 and +0.081 ns at the slow, typical and
fast corners, which the chip's hold stage took as met. The next paths in
func mode are those of E1 (+0.342 ns at slow and +0.193 ns at typical, a
DDR cell's low half to its falling register). The new pin reset of the link's DDR cells, whose
removal the review had worked out as negative without wires (finding 27),
has +0.212 ns at the fast corner after routing. The link window's setup
gained 0.004 ns. The wire length grew by 15.7 mm over the 319 nets routed
again.

7. Build of record
==================

The build of record is ``make -j2 signoff LANE_CORES=8 TOP_CORES=8
NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit dd5f53b. Its checkout was
cloned at commit e6c26d3 into a new folder with an empty build folder,
where ``make lane-route lane-views`` and ``make eco1-route`` built the
lane (L5), the chip of release 1.0 (R11) and ECO 1 in 62 minutes. The
checkout was then moved forward to 16f701a, before ECO 1 was built, and to
dd5f53b before ``make signoff``, with no change to the inputs of the lane
or of R11. ``make signoff`` built ECO 1 again, since ``eco/cones.py`` had
changed, then ECO 2, and signed both levels off, in 1 hour 33 minutes
(5,589 s, with the lane's sign-off beside the ECO stages). The lane's
netlist, LEF and slow Liberty have the digests of release 1.1, and so
has the netlist of ECO 1 both times it was built (``2afb0e9dffa6f8cb``);
E2's DEF and netlist equal X7's. R11 and the rebuilt ECO 1 were not signed
off again.

Every verdict was SIGNOFF PASS: ``das_lane`` 28 passed, and
``orbit_das_eco2`` 31 passed, with ``record`` not applicable, since the run
wrote the figures that ``runs/signoff.csv`` now holds. The fault
``eco2_rtl_reverted`` was caught by the bench in 316 s, and the sign-off's
DRC took 44 minutes. The project checks on E2 all passed: scan shift of
the ECO netlist (8 chains, 9,810 flops), the scan-enable proof, four-state
simulation of the chip with ECO 2, flat timing in both modes at three
corners, the strict antenna check with no marker, the hold cells and
``make eco2-fifo-enable``. The tree check and the chip floorplan check
passed with their listed misses (``signoff/pending``). CI (``.ci/run``,
empty HOME, 4 threads) passed on dd5f53b in 28 minutes 23 seconds.

8. Release runs and hand-off
============================

On the same build, with the recorded rows of ``runs/signoff.csv`` in
place, ``signoff run --release`` gave SIGNOFF PASS for ``das_lane`` (29
passed) and ``orbit_das_eco2`` (32 passed, ``record`` 19 of 19 against the
recorded rows), in ``das_lane_release_l5.txt`` and
``orbit_das_eco2_release_e2.txt``. A first release run of the chip, started
beside the lane's, failed ``lvs`` on ``inside/das_lane``, because the
lane's run had emptied the folder that shows the lane clean; the chip's
run was started again alone. ``make handoff`` then wrote 23 files from the
ECO 2 database in 21 s, with all four SDCs read back clean in plain
``sta`` and 77 pads listed. The following table gives the chip's files of
the manifest, with the first 16 hex digits of each SHA-256. The lane's
netlist, LEF, Liberty, SDC and hold report have the digests of releases
1.0 and 1.1. The chip's SDCs have those of release 1.1, and its pad list,
whose pads did not move, has another digest, whose cause was not looked
into.

=========================================  ===========  ================
File                                       Bytes        SHA-256
=========================================  ===========  ================
orbit_das/orbit_das.func.sdc               27,823       52e3f1b1eca18911
orbit_das/orbit_das.gds                    282,898,360  0ef9dcba9d13a421
orbit_das/orbit_das.hold.rpt               1,072        2a46900fe02f1a16
orbit_das/orbit_das.pads.txt               8,221        f26347b5ad3e6ced
orbit_das/orbit_das.shift.sdc              15,690       169d829f558b40e8
orbit_das/orbit_das.v                      3,032,137    5b8febdca28e133f
orbit_das/orbit_das_fast_1p32V_m40C.spef   23,866,728   96ba8645dfddf5d8
orbit_das/orbit_das_slow_1p08V_125C.spef   23,866,728   477613f0145f965c
orbit_das/orbit_das_typ_1p20V_25C.spef     23,866,725   b0624b151b7eb50e
=========================================  ===========  ================

CI (``.ci/run``, empty HOME, 4 threads) passed on a753f48 in 28 minutes
2 seconds.

9. What went unchecked
======================

- The four registers that ECO 2 adds are plain flops outside the scan
  chains, as are the two of ECO 1.
- The signed bench does not watch the write enable of ``sample_fifo``;
  ``make eco2-fifo-enable`` does, on its own build of the chip bench.
- Six of the 20 link-reset rounds do not catch the fault on release 1.1.
- No bench run stops ``adc_clk`` (review finding 28), and no timed
  gate-level run shows an SPI edge less than 25 ns after the rise of
  ``rst_n`` (finding 29).
- The margin of the new synchronizer's stage-to-stage hold path (+0.081 ns
  at fast) was left as the hold stage found it, met but below E1's worst.
- R11 and the rebuilt ECO 1 were compared with release 1.1 only through
  the netlist digests above, not signed off.
- The link tree and ADC pad targets are missed (``signoff/pending``).
