# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_eco1_cells.png" width="260" alt="orbit_das with ECO 1, run E1, the ECO's cells highlighted">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

Release 1.1 is commit 8b0833a: release 1.0 (commit 9db25d3) with ECO 1, which stops a
read-side soft reset from counting drops that never happened (design
review, finding 21). The released RTL stays as it is; ECO 1 is a patch on
the released sources in `eco/`, put into the routed chip of release 1.0
by a scripted stage (`runs/eco1_e1.rst`). In one `make signoff` of commit
c809279 from a new checkout with an empty build folder, the machine's
`signoff` command gave SIGNOFF PASS for the lane `das_lane` (run L4),
for the released chip `orbit_das` (run R10, whose layout equals R9's) and
for the chip with ECO 1, `orbit_das_eco1` (run E1), DRC and LVS
included, and every project check passed on the released chip and on the
ECO build. The figures that the build recorded are in `runs/signoff.csv`,
which 8b0833a adds with the documents. On the same build at 8b0833a,
`signoff run --release` gave SIGNOFF PASS for `das_lane` and
`orbit_das_eco1`, `make handoff` wrote the chip views of the ECO
database, and CI passed on 8b0833a. The figures below come from L4 and
E1. The runs
are kept in `runs/README.rst`.

Closed: every target in the table below except the two marked as missed,
and the read-side drop count of release 1.0. ECO 1 added 551 cells (505
copied from the patched synthesis, 41 repair and 5 hold buffers), removed
164 released cells and moved none, and rerouted 1,115 nets, within the
goals set from the synthesized patch before the stage ran. The one move that sign-off counts
is the name `u_elastic_buffer.rd_gray[9]`, which now belongs to a new
register beside the released one.

Open or thin:

- Two targets are missed, and both stand in `signoff/pending` with their
  figures. Three ADC data pads (`adc_data[21]` to `adc_data[23]`) lie
  north of the middle of the west edge, outside its south half. With the
  DDR cells' registers and the forwarded clock's mux counted, the link
  clock tree reaches 4.264 ns insertion and 1.615 ns skew at the slow
  corner, because the select trim delays those sinks on purpose to place
  the link data in the receiver's window (specification, sections 9 and
  9.1). Meeting either target needs a new chip floorplan or link clock
  structure.
- The link output window is the chip's smallest setup margin: +0.034 ns
  at the slow corner (`link_frame`), 0.009 ns less than in release 1.0.
  The ECO stage routes again the clock trunk nets whose routes pass near
  its new cells, as the chip's hold stage does, and the link clock's root
  net and two of its trunk nets were among them. Hold at the link is
  +0.261 ns at the fast corner. The chains of the nine pins still differ
  by 0.145 ns at the slow corner (specification, section 9.1).
- The two registers that ECO 1 adds are not on the scan chains, which
  keep the 9,810 flops of release 1.0.
- Review findings 22 (the `sample_fifo` head register loads while its
  read side is closed), 23 (real drops in the cycles before a write side
  closes, now specified) and 25 (an `elastic_buffer` word counted one
  cycle after its write side closes) have no test.
- No test checks that a tester keeps to the scan protocol (`scan_out` is
  defined only while `scan_en` is high), on which three timing exceptions
  rest (specification, section 5.4).

The integrator's view of the chip, with every known limit, is in
`doc/integration.rst`.

The following table gives the targets against the measured results. Each
figure names its run (`runs/README.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, pulse rate | 12 kHz | 12,001 Hz | chip bench workload, E1 sign-off, c809279 |
| Gates per pulse | 4,096 | 4,096 | chip bench workload, E1 sign-off, c809279 |
| Dropped samples | 0 | 0 | chip bench workload, E1 sign-off, c809279 |
| No drop counted by a soft reset | 0 | 0 in 42 core and 39 link reset rounds (release 1.0: 2 and 2 rounds failed) | E1 sign-off, c809279 |
| RTL coverage, lines and branches | at least 90% | 99.01% lines, 97.71% branches | E1 sign-off, c809279 |
| Lane latency | at most 40 cycles | 34 | L4 sign-off, c809279 |
| Lane gate interval | at most 8 cycles | 8 | L4 sign-off, c809279 |
| Lane size | about 17,000 cells | 15,809 synthesized, 20,481 placed and routed | L2, 02a6084 |
| Top size | about 14,000 cells | 13,166 synthesized, 20,059 placed | E1, c809279 |
| Lane setup, slow, 5% OCV | met in func and shift | +0.517 ns func, +6.041 ns shift | L4 sign-off, c809279 |
| Lane hold, func and shift | met at every corner | slow +0.271, typical +0.189, fast +0.112 ns | L4 sign-off, c809279 |
| Lane hold buffers | at most 10% of cell area | 2.97% | L4, c809279 |
| Lane clock skew, SRAMs counted | at most 0.5 ns | 0.305 ns | L4, c809279 |
| SRAM clock lead on lane registers | at most 0.4 ns | 0.190 ns slow | L4, c809279 |
| Lane IR drop | at most 1.0% | 0.102% | L4 sign-off, c809279 |
| Lane DRC and LVS | clean | clean | L4 sign-off, c809279 |
| Lane utilization at freeze | 52% | 52.0% of the row area at placement | F1 and L2, 02a6084 |
| Channels between lanes | at most 40 um | 39.98 um | T1, 433b728 |
| Top setup, slow, 5% OCV | met in func and shift | +0.034 ns func (link_frame), +5.715 ns shift | E1 sign-off, c809279 |
| Top hold, func | met at every corner | slow +0.342, typical +0.193, fast +0.105 ns | E1 sign-off, c809279 |
| Top hold, shift | met at every corner | slow +0.342, typical +0.193, fast +0.098 ns | E1 sign-off, c809279 |
| Link output window | 1.0 to 6.0 ns after each edge | setup +0.034 slow, hold +0.261 fast | E1 sign-off, c809279 |
| Top hold buffers | at most 10% of cell area | 2.47% of 456,543 um2, every delay cell counted | E1, c809279 |
| Core clock insertion, chip skew | 5.9 ns, 0.8 ns | 4.060 ns; 0.712 ns at slow (0.518 typical, 0.426 fast) | E1, c809279 |
| ADC capture clock, and link clock without its DDR cells, insertion | at most 3.5 ns | 2.035 and 2.889 ns at slow | E1, c809279 |
| ADC capture clock, and link clock without its DDR cells, skew | at most 0.5 ns | 0.179 and 0.240 ns at slow | E1, c809279 |
| Link clock with its DDR cells and forwarded clock's mux, insertion and skew | at most 3.5 ns, 0.5 ns | missed: 4.264 ns and 1.615 ns at slow; skew 1.004 ns typical, 0.641 ns fast | E1, c809279 (1) |
| ADC data pads on the west edge, south half | all 24 | missed: 21 of 24, `adc_data[21]` to `adc_data[23]` centred at y = 2,143, 2,224 and 2,305 um against the middle at 2,122.47 um | E1, c809279 (1) |
| Top IR drop | at most 2.0% | 1.137% VDD, 0.662% VSS | E1 sign-off, c809279 |
| Top LVS | clean | clean (lane checked in its own run) | E1 sign-off, c809279 |
| Top DRC | clean | clean, density included | E1 sign-off, c809279 |
| Flat timing across both levels | met | setup +0.034 ns func slow; hold func +0.274 slow, +0.187 typical, +0.105 fast; shift fast +0.098 | E1 and L4, c809279 |
| Antenna ratio, diode cells only (project check) | at most 200 (pad receiver gates 220) | no marker | E1, c809279 |
| ECO size (goals set before the stage ran) | at most 555 added, 552 removed, 1 moved, 1,515 nets | 551 added, 164 removed, 1 moved (a name), 1,115 nets | E1 sign-off, c809279 |

(1) The layout of E1, rebuilt from commit e6c26d3 (whose flow is that of
c809279) and measured by the scripts of `make top-trees` and `make
top-floorplan-check` as corrected after release 1.1. On the rebuild the
tree script of release 1.1 gives every tree figure that E1 recorded.

Sign-off verdicts and figures: `runs/signoff.csv` (recorded by the release
builds: L3 and R9 for release 1.0, E1 for release 1.1).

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
| `eco/` | ECO 1: RTL and bench patches on the released sources, cone comparison, ECO stage, make rules |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and the
IHP SG13G2 kit in `$PDK_ROOT`. It also needs the machine's `signoff`
command, which is the project's sign-off. Only a `signoff` verdict of
SIGNOFF PASS counts as signed off.

## Building

```
make bench              # RTL benches of both levels through signoff
make ci                 # the CI command (.ci/run): benches, lane flow to placement, early sign-off
make signoff            # every level to GDS, the whole sign-off, lane first, and the project's checks
make handoff            # hand-off views of a signed-off build into build/handoff
make eco1-bench         # ECO 1 benches on the patched copy of the sources
make eco1-image         # the ECO's cells highlighted on the routed chip
```

`make signoff` builds and signs off the lane, the chip of release 1.0
(`signoff/orbit_das.toml`) and then ECO 1 on the routed chip
(`make eco1-gds`, signed off by `signoff/orbit_das_eco1.toml`), and runs
the project's checks on both chips. `make handoff` takes the chip views
from the ECO build. Release 1.1 was built in a new checkout with an empty
`build/` by `make signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8
SIGNOFF_FLAGS=--record`, after which the recorded `runs/signoff.csv` was
committed (`runs/eco1_e1.rst`, section 7). Release 1.0 was built the same
way (`runs/closure_r9.rst`, sections 7 and 8).

Every generated file goes into `build/`, which is not committed. The
lane and chip stages run at `LANE_CORES` and `TOP_CORES` threads, and
`NUM_CORES` is exported to every tool that make starts. All three are 4
by default (`.ci/run` sets `NUM_CORES` to 8). The runs of
record were built with `LANE_CORES=8 TOP_CORES=8 NUM_CORES=8`. Builds at 4
and 8 threads gave equal results (runs C4 and C5), and no other thread
count was run, so pin the count to repeat a run of record.

Single stages can be run on their own, for example `make lane-place`,
`make top-place`, `make top-trees` (insertion and skew of the chip's
clock trees against their targets) and `make check-antenna-top` (antenna
ratios of the chip's GDS with diode cells as the only protection).

`make top-trees` and `make top-floorplan-check` print every item that
fails. They pass only if each of those items is listed in
`signoff/pending` under the check's name, as `top-trees/link` or
`top-floorplan-check/pads/adc_data` (the name alone covers every item of
the check), and they fail on a row under which nothing fails any more.
