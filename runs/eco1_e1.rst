.. ===========================================================================
.. eco1_e1.rst   ECO 1 on the routed chip, and release 1.1
.. ===========================================================================

================================================
ECO 1: no drop counted on a read-side soft reset
================================================

1. Summary
==========

Release 1.0 counted drops that never happened after a read-side soft
reset (design review, finding 21). ECO 1 mends it as a functional change
of the routed chip: the released design stays as it is and is rebuilt,
the change is a patch on the released sources, and a scripted stage puts
the patched logic into the routed chip database of release 1.0. Run E1 is
the ECO of the release 1.1 build; X3 and X4 were trials on a copy of the
release 1.0 build. The following table gives the runs.

====  ==================================================  ====================================================
Run   Build                                               Outcome
====  ==================================================  ====================================================
X3    ECO stage of 941d6eb on the release 1.0 build, 4    505 cells added, 0 router violations; sign-off failed
      threads                                             ``electrical`` (69 pin misses) and ``clocks`` (slew of
                                                          a new register 1.6 mm from its clock leaf)
X4    ECO stage of c809279 on the same build, 8 threads   551 cells added (41 repair buffers); SIGNOFF PASS but
                                                          for ``record``, which needs the release build's row
E1    ``make signoff`` of c809279 in a new checkout with  SIGNOFF PASS for the lane, the released chip and the
      an empty build folder, 8 threads                    ECO, every project check passed; DEF equal to X4's
====  ==================================================  ====================================================

2. The fault on release 1.0
===========================

Specification, section 5.2, now states the rule: a drop is counted only
for a sample or word that an open write side offers to a full buffer, so
a soft reset counts no drop of its own. The bench half of the patch adds
drop-count rounds to the chip runs ``reset_core`` (42 rounds: all 32
write phases of ``sample_fifo``, and the core reset together with the link
or adc reset at phases 14 to 18) and ``reset_link`` (39 rounds around
word 512 of ``elastic_buffer`` and at words 1, 256, 768 and 1,023). On the
RTL of release 1.0, with the bench patch applied, both runs fail, each in
2 of its rounds, with these lines:

.. code-block:: text

   ERROR 301891.2 ns: DROPPED rose from 0 to 1 across a core soft reset at sample FIFO write phase 15
   ERROR 532291.2 ns: DROPPED rose from 1 to 2 across a core and link soft reset at sample FIFO write phase 15
   soft reset rounds: 42, DROPPED changed in 2
   ERROR 1163631.2 ns: DROPPED rose from 0 to 3 across a link soft reset near elastic buffer word 513 (core edge 7)
   ERROR 1207111.2 ns: DROPPED rose from 3 to 6 across a link soft reset near elastic buffer word 513 (core edge 8)
   soft reset rounds: 39, DROPPED changed in 2

The same failure is the sign-off's fault ``eco1_rtl_reverted``, which
takes the RTL half of the patch out of the patched copy: in E1 the bench
caught it (``run/test=reset_core``, the first line above). With the
patch, all 18 bench runs pass.

3. The patch
============

``eco/rtl.patch`` changes three files of ``rtl/top``:

- ``sample_fifo`` and ``elastic_buffer``: the read side's published Gray
  pointer moves out of the read side's soft reset into a process of its
  own, reset only by the chip reset of its clock (``rd_count_rst_n``)
  and, while the read side is closed, cleared only once the flush
  handshake no longer holds the pointers (``hold_pointers``, which the
  write side already used). The binary read pointer is cleared at once,
  as before.
- ``orbit_das``: ``adc_chip_rst_n``, the chip reset of the adc clock,
  drives the new ``rd_count_rst_n`` port of ``elastic_buffer``, whose read
  side runs on the adc clock's link branch. ``sample_fifo`` already had
  the port, driven by the core chip reset.

``eco/bench.patch`` adds the rounds of section 2 to the chip bench. Both
patches are applied to a copy under ``build/orbit_das_eco1/src``; ``rtl/``
and ``tb/`` stay as released.

4. Cones and goals
==================

``eco/cones.py`` compares the released synthesis with that of the patched
copy, register by register. The following table gives what it found.

=============================================  =======
Item                                           Count
=============================================  =======
Registers whose data, clock or reset cone      37
changed
New registers                                  2
Registers split from a merged one (renamed)    1
Macro input pins whose cone changed            4
Cone cells to copy in                          503
Released cone cells that they replace          552
Cone leaves (registers, ports, constants)      130
=============================================  =======

The new registers are ``u_elastic_buffer.rd_gray[9]``, which synthesis
had merged with ``rd_ptr[9]`` before (the released cell keeps its loads
under the name ``rd_ptr[9]``), and ``u_sample_fifo.rd_ptr[4]``. Nine bits
of ``u_reg_file.gate_count`` are reported as changed because their cones
are built differently, though their function is the same; their cones
are copied too, and ``equiv`` proves the result. The 4 macro pins are
the read enables of both elastic-buffer SRAMs.

The goals of ``signoff/orbit_das_eco1.toml`` were set from this table
before the ECO stage ran, in commit 941d6eb, and have not been raised:
at most 555 cells added (505 with 10% on top for the stage's own
buffers), 552 removed, 1 moved (the renamed register) and 1,515 nets
rerouted.

5. The ECO stage
================

``eco/eco1.tcl`` opens the routed chip of release 1.0 with the three
corners, renames the split register, creates the new registers beside
the register of their bus and the cone cells, joins each cone leaf to
the nearest net of its buffer tree with room for one more load, and
sweeps the released cone gates that no longer drive anything, with
their diodes. New cells go to the middle of their pins and are legalized
with every released cell locked. Repair then buffers the nets that the
patch made or loaded, with buffers only and every other net held. The
nets at new cells or changed pins, and the trunk nets near them, lose
their wires and are routed again incrementally, followed by antenna
rounds and the router's violation count. The chip's own hold stage, open
net check, GDS merge, seal ring and fill follow.

X3 showed two faults of the stage, mended in c809279:

- A new register was moved to the middle of all its pins, its reset
  net's included, which put ``rd_gray[9]`` 1.6 mm from its clock leaf
  (clock slew 238 ps at typical, against 150). New registers now stay
  beside their bus partner, and a cone cell is drawn only by the nets
  that the patch made and by the drivers of the others.
- The cones come with synthesis's fanouts (up to 11), and some leaf nets
  gained loads: 44 slew, 6 capacitance and 19 fanout misses at slow,
  and the SRAM read enables at 0.639 ns against 0.476 at typical. The
  stage now repairs them.

The following table gives the changes in E1.

=============================================  =======
Item                                           E1
=============================================  =======
Cone cells and new registers added             505
Repair buffers                                 41
Hold buffers (chip hold stage)                 5
Cells added (``cells_added``)                  551
Antenna diodes added (not counted there)       4
Released cells removed (``cells_removed``)     164, and 4 diodes
Released cells moved (``cells_moved``)         1, the split register's name
Nets rerouted (``nets_rerouted``)              1,115
Largest legalization move                      28.9 um
Router violations after the ECO                0
=============================================  =======

The following table gives the stage times of E1 at 8 threads. The ECO
took 13 minutes from the patched copy to the filled GDS.

==========================================  ========
Stage                                       Time (s)
==========================================  ========
Patched copy and synthesis                  20
Cone comparison (``eco/cones.py``)          2
ECO stage (``eco/eco1.tcl``)                325
Chip hold stage                             134
Open-net check and routing again            24
GDS merge and seal ring                     15
Fill                                        238
==========================================  ========

6. Figures against release 1.0
==============================

The following table gives the figures of E1 against R9, the chip of
release 1.0. Timing is from the sign-off at 5% OCV; the flat rows are
``make check-flat-timing``, trees are ``make top-trees`` run on the ECO
database, and hold cells are ``scripts/hold_buffers.tcl``. R10, the
released chip rebuilt in the same build, equals R9 in every figure.

====================================  ===========================  ===========================
Figure                                R9 (release 1.0)             E1 (release 1.1)
====================================  ===========================  ===========================
Setup, func, slow/typ/fast            +0.043/+1.915/+2.946 ns      +0.034/+1.910/+2.943 ns
Setup, shift, slow/typ/fast           +5.715/+4.647/+4.043 ns      +5.715/+4.647/+4.043 ns
Hold, func, slow/typ/fast             +0.342/+0.193/+0.105 ns      +0.342/+0.193/+0.105 ns
Hold, shift, slow/typ/fast            +0.342/+0.193/+0.078 ns      +0.342/+0.193/+0.098 ns
Core setup, slow (not at a pin)       +1.244 ns                    +1.191 ns
Link window, setup slow, hold fast    +0.043, +0.261 ns            +0.034, +0.261 ns
Flat hold, func, slow/typ/fast        +0.274/+0.187/+0.105 ns      +0.274/+0.187/+0.105 ns
Flat hold, shift, fast                +0.078 ns                    +0.098 ns
Hold cells                            2.48% of 452,500 um2         2.47% of 456,543 um2
Core insertion and skew, slow         4.061, 0.715 ns              4.060, 0.712 ns
Capture and link skew, slow           0.179, 0.241 ns              0.179, 0.240 ns
IR drop, VDD and VSS                  1.136%, 0.661%               1.137%, 0.662%
Power, typical                        124.46 mW                    124.58 mW
Standard-cell area                    452,500 um2                  456,543 um2
Wire length                           1,445,301 um                 1,497,365 um
Strict antenna check                  no marker                    no marker
Scan flops                            9,810                        9,810
Coverage, lines and branches          98.99%, 97.64%               99.01%, 97.71%
====================================  ===========================  ===========================

Two setup figures fell. The link window lost 0.009 ns at slow and stays
the chip's smallest margin. The ECO stage routes again the clock trunk
nets whose routes pass within 50 um of a new cell, as the chip's hold
stage does, and among them were the link clock's root net and two of its
trunk nets; the mean adc clock arrival at slow moved from 2.139 to
2.143 ns. The worst core path at slow lost 0.053 ns and moved from the
ADC inputs to ``u_gate_distributor``, 1.19 ns clear. Hold at the fast corner in shift mode rose by 0.020 ns; its worst
path is still between registers of ``u_sample_fifo`` (an entry to the
head), whose read-pointer cones the ECO replaced, and the cause was not
traced further. The wire length grew by 52 mm (3.6%) over the 1,115 nets
routed again; how much of it the clock trunks took was not measured.

7. Release build
================

Release 1.1 was built by ``make signoff LANE_CORES=8 TOP_CORES=8
NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit c809279 in a new checkout
with an empty build folder, in 3 hours 46 minutes (13,547 s). It rebuilt
the lane (L4, figures equal to L3) and the chip of release 1.0 (R10, DEF
equal to R9's), signed both off, ran the project checks on the released
chip, and then built ECO 1 (E1) and signed it off. Every verdict was
SIGNOFF PASS; ``record`` was not applicable, since the run wrote the
figures, which ``runs/signoff.csv`` now holds. The project checks on the
ECO build all passed: scan shift of the ECO netlist (8 chains, 9,810
flops), the scan-enable proof, four-state simulation of the chip, flat
timing in both modes at three corners, the trees (table above), the hold
cells, and the strict antenna check with no marker. The sign-off of E1
took about 48 minutes, its DRC included, and its ``faults`` check caught the
reverted RTL half in 244 s.

``orbit_das_eco1_signoff_e1.txt`` is the sign-off's output for E1 in
this build, and ``orbit_das_eco1_cells.png`` shows the cells that the ECO
added, highlighted on the routed chip: a cluster beside the elastic-buffer
SRAMs and a few in the column of top logic west of the lanes.

8. Release runs, hand-off and CI
================================

The release commit is 8b0833a, which adds to c809279 the figures that the
build recorded in ``runs/signoff.csv``, this record and the documents. In
the release checkout, pulled to 8b0833a with ``runs/signoff.csv`` equal
to the one the build wrote, ``signoff run signoff/das_lane.toml
--release`` gave SIGNOFF PASS (29 passed, ``das_lane_release_l4.txt``)
and ``signoff run signoff/orbit_das_eco1.toml --release`` gave SIGNOFF
PASS (32 passed, ``record`` 19 of 19 against the recorded rows,
``orbit_das_eco1_release_e1.txt``). ``make handoff HANDOFF_THREADS=4``
then ran in 23 s: every hand-off SDC read back clean in plain ``sta``
(``CHECK PASS handoff_sdc`` for both modes of both levels), the pad list
holds 77 pads, and the chip's views come from the ECO database. CI
(``.ci/run`` with an empty HOME at 4 threads) passed on 8b0833a in
25 minutes 19 seconds, and on c809279 in 27 minutes 28 seconds. The
lock check passed in the working checkout at 8b0833a; the release
checkout has nothing to compare, and its excerpts leave that line out.

The following table is the manifest of the hand-off, with the first 16
digits of each SHA-256. The lane's netlist, LEF, Liberty, SDC and hold
report have the digests of release 1.0; its GDS and SPEF files have the
sizes of release 1.0 and other digests, whose cause was not looked into
(the lane's DEF and figures equal L3's).

=========================================  ===========  ================
File                                       Bytes        SHA-256
=========================================  ===========  ================
README.txt                                 4,892        a26365218735691d
das_lane/das_lane.func.sdc                 53,228       b97c89c0d927287c
das_lane/das_lane.gds                      20,236,004   bb5b6221eaeb98f0
das_lane/das_lane.hold.rpt                 1,017        b53512251e507b8b
das_lane/das_lane.lef                      27,486       5a915633be677200
das_lane/das_lane.shift.sdc                53,337       f00277299b56f74b
das_lane/das_lane.v                        2,165,361    f5c52a0fb7b8f01f
das_lane/das_lane_fast.lib                 82,793       5d20be87b3771872
das_lane/das_lane_fast_1p32V_m40C.spef     17,198,952   8673eae576f60ee0
das_lane/das_lane_slow.lib                 82,791       f67db49390dbe8d5
das_lane/das_lane_slow_1p08V_125C.spef     17,198,952   ed38d2806ea4b5f5
das_lane/das_lane_typ.lib                  82,791       f56185d139ecc72e
das_lane/das_lane_typ_1p20V_25C.spef       17,198,949   99c66fd7a0afec51
orbit_das/das_lane.v                       2,165,361    f5c52a0fb7b8f01f
orbit_das/orbit_das.func.sdc               27,823       52e3f1b1eca18911
orbit_das/orbit_das.gds                    282,733,364  ffb56149067201fc
orbit_das/orbit_das.hold.rpt               1,072        b10842fb9577e908
orbit_das/orbit_das.pads.txt               8,221        170ad7f552eb9582
orbit_das/orbit_das.shift.sdc              15,690       169d829f558b40e8
orbit_das/orbit_das.v                      3,010,164    2afb0e9dffa6f8cb
orbit_das/orbit_das_fast_1p32V_m40C.spef   23,626,745   d597257ab0266fc5
orbit_das/orbit_das_slow_1p08V_125C.spef   23,626,745   a06484505f248f33
orbit_das/orbit_das_typ_1p20V_25C.spef     23,626,742   7af80ab2cb2eec3e
=========================================  ===========  ================

9. What went unchecked
======================

- The two new registers are plain flops outside the scan chains, so the
  scan chains hold the same 9,810 flops as in release 1.0 and these two
  are not scanned. The scan shift check passed on the ECO netlist.
- The bench runs all 32 write phases of ``sample_fifo`` but only 39 of
  the 1,536 phases of ``elastic_buffer``, near full and at four other
  words. The rounds with the adc and core resets together counted no drop
  on either RTL, so they have not been shown to catch anything.
- Design review findings 22 (the head register loads while the read side
  is closed) and 25 (an elastic-buffer drop one cycle after the close)
  are not covered by a test.
- ``equiv`` leaves 3 of 12,943 compare points of ``u_elastic_buffer`` to
  20,000 random cycles, as in release 1.0.
- Power uses activity from a run without cell delays, and IR drop is
  static, as in release 1.0.
