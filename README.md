# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_eco2_cells.png" width="260" alt="orbit_das with ECO 2, run E2, the cells of ECO 2 highlighted">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

Release 1.2 is commit a753f48. It is not signed off, because two targets,
the ADC data pads and the link clock tree, stand missed in
`signoff/pending` (below).

Release 1.2 is release 1.1 (commit 8b0833a) with ECO 2, which mends two
faults of release 1.1 (design review, finding 26). The adc and link soft
resets now pass both stages of their domain's reset synchronizer, so they
take hold and are released only at that domain's clock edge: the link
pins and `pulse_trig` change only at their clock edges, and a link word is
sent whole or not at all. An `rst_n` pulse after the first `spi_sclk` edge
of an SPI frame now disarms the frame, whether or not an edge sees it. The
released RTL stays as it is; ECO 2 is a patch in `eco/eco2/` on the copy
of the sources that holds ECO 1, put into the routed chip of ECO 1 by the
ECO stage (`runs/eco2_e2.rst`). In the build of record, `make signoff` of
commit dd5f53b (section 7 of that record), the machine's `signoff`
command gave SIGNOFF PASS for the lane `das_lane` (run L5) and for the
chip with ECO 2, `orbit_das_eco2` (run E2), DRC and LVS included, and
the project checks passed on E2 with two targets listed as missed. The
figures that the build recorded are in `runs/signoff.csv`, which a753f48
adds with the documents. On the same build, `signoff run --release` gave
SIGNOFF PASS for `das_lane` and `orbit_das_eco2`, `make handoff` wrote the
chip views of the ECO 2 database, and CI passed on a753f48. The figures
below come from L5 and E2 unless a row names another run. The runs are
kept in `runs/README.rst`.

From a new checkout with an empty `build/`, `make -j2 signoff` with no
other setting (run C8, commit 7cd4800, `runs/clean_build_c1.rst`,
section 6) built every level again and gave SIGNOFF PASS for all four
levels whose figures `runs/signoff.csv` records (`das_lane`,
`orbit_das`, `orbit_das_eco1`, `orbit_das_eco2`). Every recorded figure
came out equal, the netlists equal those of the releases, and the
project's checks on the lane and on the chip with ECO 2 passed, the
tree check with its listed miss. CI, which runs the chip floorplan check
with its listed miss, passed on the same commit.

Closed: every target in the table below except the two marked as missed,
the soft-reset and SPI faults of release 1.1, and the read-side drop count
of release 1.0. ECO 2 added 184 cells (177 copied from the patched
synthesis, 5 repair and 2 hold buffers) and 8 antenna diodes, removed 11
released cells and moved none, and rerouted 319 nets, within goals set by
the rule of ECO 1 from the synthesized patch.

Open or thin:

- Two targets are missed, and both stand in `signoff/pending` with their
  figures. Three ADC data pads (`adc_data[21]` to `adc_data[23]`) lie
  north of the middle of the west edge, outside its south half. With the
  DDR cells' registers and the forwarded clock's mux counted, the link
  clock tree reaches 4.265 ns insertion and 1.596 ns skew at the slow
  corner, because the select trim delays those sinks on purpose to place
  the link data in the receiver's window (specification, sections 9 and
  9.1). Meeting either target needs a new chip floorplan or link clock
  structure.
- The link output window is the chip's smallest setup margin: +0.038 ns
  at the slow corner (`link_frame`). The chains of the nine pins still
  differ by 0.145 ns at the slow corner (specification, section 9.1).
- The smallest hold margin is now +0.081 ns at the fast corner, between
  the two stages of the new pin-reset synchronizer of the link, in both
  modes (release 1.1: +0.098 ns in shift, +0.105 ns in func).
- The six registers that ECO 1 and ECO 2 add are not on the scan chains,
  which keep the 9,810 flops of release 1.0.
- The adc and link soft resets need a running `adc_clk` (review finding
  28); no bench run stops the clock. The SPI host must leave 25 ns from
  the rise of `rst_n` to the next `spi_sclk` edge (finding 29); no timed
  gate-level run shows the case.
- An `rst_n` pulse after `spi_cs_n` falls but before the frame's first
  `spi_sclk` edge leaves the frame armed, and the transaction is served,
  because nothing of it has been clocked. Disarming that case as well
  would need a register clocked by `rst_n` or `spi_cs_n`, which timing
  cannot constrain.
- The signed bench may not refer inside the design, so the write enable
  of `sample_fifo` is watched by a separate check, `make
  eco2-fifo-enable`, on its own build of the chip bench. Six of the 20
  link-reset rounds do not catch the fault on release 1.1 (the word then
  vanishes whole or its low byte is sampled before it changes).
- Review findings 22, 23 and 25 (ECO 1) have no test.
- No test checks that a tester keeps to the scan protocol (`scan_out` is
  defined only while `scan_en` is high), on which three timing exceptions
  rest (specification, section 5.4).

The integrator's view of the chip, with every known limit, is in
`doc/integration.rst`.

The following table gives the targets against the measured results. Each
figure names its run (`runs/README.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, pulse rate | 12 kHz | 12,001 Hz | chip bench workload, E2 sign-off, dd5f53b |
| Gates per pulse | 4,096 | 4,096 | chip bench workload, E2 sign-off, dd5f53b |
| Dropped samples | 0 | 0 | chip bench workload, E2 sign-off, dd5f53b |
| No drop counted by a soft reset | 0 | 0 in 42 core and 39 link reset rounds (release 1.0: 2 and 2 rounds failed) | E2 sign-off, dd5f53b |
| Link pins and `pulse_trig` change only at their clock edges, link words whole or idle, across soft resets | every round | 16 trigger and 20 link rounds, and standing checks in every run, pass (release 1.1: 16 of 16 trigger and 14 of 20 link rounds failed) | E2 sign-off, dd5f53b |
| `sample_fifo` write enable changes only at write-clock edges | every change | 0 of 302 changes between edges (release 1.1: 22) | `make eco2-fifo-enable`, E2 build, dd5f53b |
| SPI frame cut by an `rst_n` pulse is not decoded | no write | 7 ns pulse between edges and 2 us pulse in a pause: no write (release 1.1: both wrote) | E2 sign-off, dd5f53b |
| RTL coverage, lines and branches | at least 90% | 99.02% lines, 97.73% branches | E2 sign-off, dd5f53b |
| Lane latency | at most 40 cycles | 34 | L5 sign-off, dd5f53b |
| Lane gate interval | at most 8 cycles | 8 | L5 sign-off, dd5f53b |
| Lane size | about 17,000 cells | 15,809 synthesized, 20,481 placed and routed | L2, 02a6084 |
| Top size | about 14,000 cells | 13,195 synthesized, 20,240 placed | E2, dd5f53b |
| Lane setup, slow, 5% OCV | met in func and shift | +0.517 ns func, +6.041 ns shift | L5 sign-off, dd5f53b |
| Lane hold, func and shift | met at every corner | slow +0.271, typical +0.189, fast +0.112 ns | L5 sign-off, dd5f53b |
| Lane hold buffers | at most 10% of cell area | 2.97% | L5, dd5f53b |
| Lane clock skew, SRAMs counted | at most 0.5 ns | 0.305 ns | L4, c809279 |
| SRAM clock lead on lane registers | at most 0.4 ns | 0.190 ns slow | L4, c809279 |
| Lane IR drop | at most 1.0% | 0.102% | L5 sign-off, dd5f53b |
| Lane DRC and LVS | clean | clean | L5 sign-off, dd5f53b |
| Lane utilization at freeze | 52% | 52.0% of the row area at placement | F1 and L2, 02a6084 |
| Channels between lanes | at most 40 um | 39.98 um | T1, 433b728 |
| Top setup, slow, 5% OCV | met in func and shift | +0.038 ns func (`link_frame`), +5.715 ns shift | E2 sign-off, dd5f53b |
| Top hold, func | met at every corner | slow +0.267, typical +0.149, fast +0.081 ns | E2 sign-off, dd5f53b |
| Top hold, shift | met at every corner | slow +0.267, typical +0.149, fast +0.081 ns | E2 sign-off, dd5f53b |
| Link output window | 1.0 to 6.0 ns after each edge | setup +0.038 slow, hold +0.260 fast | E2 sign-off, dd5f53b |
| Top hold buffers | at most 10% of cell area | 2.47% of 458,265 um2, every delay cell counted | E2, dd5f53b |
| Core clock insertion, chip skew | 5.9 ns, 0.8 ns | 4.061 ns; 0.712 ns at slow (0.519 typical, 0.430 fast) | E2, dd5f53b |
| ADC capture clock insertion and skew | at most 3.5 ns, 0.5 ns | 2.035 ns, 0.179 ns at slow | E2, dd5f53b |
| Link clock insertion and skew, DDR cells and the forwarded clock's mux counted | at most 3.5 ns, 0.5 ns | missed: 4.265 ns and 1.596 ns at slow; skew 0.992 ns typical, 0.636 ns fast | E2, dd5f53b |
| ADC data pads on the west edge, south half | all 24 | missed: 21 of 24, `adc_data[21]` to `adc_data[23]` centred at y = 2,143, 2,224 and 2,305 um against the middle at 2,122.47 um | E2 and CI floorplan check, dd5f53b |
| Top IR drop | at most 2.0% | 1.137% VDD, 0.662% VSS | E2 sign-off, dd5f53b |
| Top LVS | clean | clean (lane checked in its own run) | E2 sign-off, dd5f53b |
| Top DRC | clean | clean, density included | E2 sign-off, dd5f53b |
| Flat timing across both levels | met | setup +0.038 ns func slow; hold +0.267 slow, +0.149 typical, +0.081 fast in both modes | E2 and L5, dd5f53b |
| Antenna ratio, diode cells only (project check) | at most 200 (pad receiver gates 220) | no marker | E2, dd5f53b |
| ECO 2 size (goals set from the synthesized patch) | at most 195 added, 184 removed, 0 moved, 585 nets | 184 added, 11 removed, 0 moved, 319 nets | E2 sign-off, dd5f53b |

Sign-off verdicts and figures: `runs/signoff.csv` (recorded by the release
builds: L3 and R9 for release 1.0, E1 for release 1.1, L5 and E2 for
release 1.2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and `lib/` for the wrappers of SRAMs, pads, clock muxes, synchronizers, lockup latches and delay chains |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | lane and chip testbenches, scan shift and four-state benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the limits files are locked |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review, floorplans |
| `eco/` | ECO 1 (`eco/`) and ECO 2 (`eco/eco2/`): RTL and bench patches on the released sources, cone comparison, ECO stage, make rules |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and the
IHP SG13G2 kit in `$PDK_ROOT`. It also needs the machine's `signoff`
command, which is the project's sign-off. The design is signed off only
when that command gives SIGNOFF PASS at every level and the project's own
checks pass with no miss left in `signoff/pending`.

## Building

```
make bench              # RTL benches of both levels through signoff
make ci                 # the CI command (.ci/run): benches, lane flow to placement, early sign-off
make -j2 signoff        # every level to GDS, the sign-off of all four levels, lane first, and the project's checks
make handoff            # hand-off views of a build that gave SIGNOFF PASS, into build/handoff
make eco2-bench         # ECO 2 benches on the patched copy of the sources
make eco2-fifo-enable   # sample FIFO write enable watched across adc soft resets
make eco2-image         # the cells of ECO 2 highlighted on the routed chip
make signoff-release-1.1  # the sign-off and the project's checks of the chips of releases 1.0 and 1.1
```

`make signoff` builds the lane, the chip of release 1.0, ECO 1 on it and
ECO 2 on ECO 1 (`make eco2-gds`), and runs the `signoff` command on each
of the four levels whose figures `runs/signoff.csv` records: `das_lane`,
`orbit_das`, `orbit_das_eco1` and `orbit_das_eco2`, each by its file in
`signoff/`. The lane's run comes first, since every chip's run reads it,
and the runs take turns under a lock in `build/`, since a run with
`--record` rewrites `runs/signoff.csv`. The project's checks then run on
the lane and on the chip with ECO 2; `make signoff-release-1.1` runs them
on the chips of releases 1.0 and 1.1 as well. That target as a whole has
not been run since commit 7cd4800 started the chip's checks after its
sign-off; the checks of release 1.0 were run on the build of run C8 and
passed. Each stage and check has
the built files that it reads as prerequisites, and flat timing, which reads
the sign-off folders, starts from the recipe of a target that has the
chip's sign-off as a prerequisite, so `make -j` starts nothing before its
inputs are finished. The lane's views, which every chip and ECO stage
reads, are written from the routed lane. `make handoff` takes the chip
views from the build of ECO 2. Release 1.2 was built by `make -j2 signoff
LANE_CORES=8 TOP_CORES=8 NUM_CORES=8 SIGNOFF_FLAGS=--record` of commit
dd5f53b in a checkout whose lane and chip of release 1.0 had been built
there from unchanged inputs (`runs/eco2_e2.rst`, section 7), after which
the recorded `runs/signoff.csv` was committed. Releases 1.1 and 1.0 were
built by `make signoff` in new checkouts with an empty `build/`
(`runs/eco1_e1.rst`, section 7, and `runs/closure_r9.rst`, sections 7
and 8). The scripts of ECO 1 run at commit 8b0833a as they do now, as a
step of the ECO 2 build. Run C8 is `make -j2 signoff` of commit 7cd4800
in a new checkout, as described above.

Every generated file goes into `build/`, which is not committed. The
lane and chip stages run at `LANE_CORES` and `TOP_CORES` threads, and
`NUM_CORES` is exported to every tool that make starts. All three are 8
by default, the counts with which the runs of record were built
(`.ci/run` sets `NUM_CORES` to 8 unless it is given, and the other two
to `NUM_CORES`). Builds at 4 and 8 threads gave equal results at commit
ae9f3d3 (runs C4 and C5), and no other thread count was run, so keep the
count to repeat a run of record. CI builds the lane only to placement and
the chip only to synthesis, and sets `LANE_VIEWS_STAGE=4_place`,
`CHECK_LANE_STAGE=4_place` and `CHECK_TOP_STAGE=1_synth`, so that the
lane's views and the netlists of the scan checks come from those stages.

Single stages can be run on their own, for example `make lane-place`,
`make top-place`, `make top-trees` (insertion and skew of the chip's
clock trees against their targets) and `make check-antenna-top` (antenna
ratios of the chip's GDS with diode cells as the only protection).

`make top-trees` and `make top-floorplan-check` print every item that
fails. They pass only if each of those items is listed in
`signoff/pending` under the check's name, as `top-trees/link` or
`top-floorplan-check/pads/adc_data` (the name alone covers every item of
the check), and they fail on a row under which nothing fails any more.
