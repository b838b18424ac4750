# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_final.png" width="260" alt="orbit_das routed, run R8">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

Both levels are **signed off**: the machine's `signoff` command gives
SIGNOFF PASS in a whole run, DRC and LVS included, for the lane `das_lane`
(run L2, commit 02a6084) and for the chip `orbit_das` (run R8, `make
signoff` of commit 1060ea9). The figures below come from these two runs.
Run C6 rebuilt both levels from an empty folder and reproduced every
recorded figure. The RTL is frozen at commit 82f6b80, with two later
changes to the link output cells that the chip's sign-off called for
(specification, section 12). The history of the runs and their
repeatability is kept in `runs/README.rst`.

Closed: every target in the table below, including the chip-wide core
clock skew (closed in R7), the ADC capture and link tree skews and the
project's strict antenna check (closed in R6).

Open or thin:

- The setup slack of the link output `link_data[0]` at the slow corner is
  +0.017 ns, the smallest margin of the chip.
- Three receiver gates inside input pad cells read antenna ratios of 203
  to 206 in the strict check (R8), under its allowance of 220 against the
  deck's 200.
- A closure round before release 1.0 adds antenna figures to the lane
  abstract, a strict antenna check at 200 with the pad receivers as named
  exceptions, a scan-enable proof for the functional multicycle paths and
  a chip floorplan check in CI. Its run will replace the figures below.

The integrator's view of the chip, with every known limit, is in
`doc/integration.rst`.

The following table gives the targets against the measured results. Each
figure names its run (`runs/README.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, pulse rate | 12 kHz | 12,001 Hz | chip bench workload, ac35fb1; R8 sign-off, 1060ea9 |
| Gates per pulse | 4,096 | 4,096 | chip bench workload, ac35fb1; R8 sign-off, 1060ea9 |
| Dropped samples | 0 | 0 | chip bench workload, ac35fb1; R8 sign-off, 1060ea9 |
| RTL coverage, lines and branches | at least 90% | 98.98% lines, 97.55% branches | R8 sign-off, 1060ea9 |
| Lane latency | at most 40 cycles | 34 | L2 sign-off, 02a6084 |
| Lane gate interval | at most 8 cycles | 8 | L2 sign-off, 02a6084 |
| Lane size | about 17,000 cells | 15,809 synthesized, 20,481 placed and routed | L2, 02a6084 |
| Top size | about 14,000 cells | 13,241 synthesized, 17,117 placed | T1, 433b728; R3, 79ba72f |
| Lane setup, slow, 5% OCV | met in func and shift | +0.549 ns func, +6.037 ns shift | L2, 02a6084 |
| Lane hold, func and shift | met at every corner | slow +0.272, typical +0.187, fast +0.110 ns | L2, 02a6084 |
| Lane hold buffers | at most 10% of cell area | 2.97% | L2, 02a6084 |
| Lane clock skew, SRAMs counted | at most 0.5 ns | 0.302 ns | L2, 02a6084 |
| SRAM clock lead on lane registers | at most 0.4 ns | 0.189 ns slow | L2, 02a6084 |
| Lane IR drop | at most 1.0% | 0.102% | L2, 02a6084 |
| Lane DRC and LVS | clean | clean | L2, 02a6084 |
| Lane utilization at freeze | 52% | 52.0% of the row area at placement | F1 and L2, 02a6084 |
| Channels between lanes | at most 40 um | 39.98 um | T1, 433b728 |
| Top setup, slow, 5% OCV | met in func and shift | +0.017 ns func (link_data[0]), +5.709 ns shift | R8 sign-off, 1060ea9 |
| Top hold, func | met at every corner | slow +0.225, typical +0.138, fast +0.089 ns | R8 sign-off, 1060ea9 |
| Top hold, shift | met at every corner | slow +0.225, typical +0.138, fast +0.089 ns | R8 sign-off, 1060ea9 |
| Link output window | 1.0 to 6.0 ns after each edge | setup +0.017 slow, hold +0.218 fast | R8 sign-off, 1060ea9 |
| Top hold buffers | at most 10% of cell area | 2.79%, every delay cell counted | R8, 1060ea9 |
| Core clock insertion, chip skew | 5.9 ns, 0.8 ns | 4.009 ns; 0.699 ns at slow (0.491 typical, 0.384 fast) | R8, 1060ea9 |
| ADC and link clock insertion | at most 3.5 ns | 2.214 and 2.949 ns at slow | R8, 1060ea9 |
| ADC and link clock skew | at most 0.5 ns | 0.266 and 0.231 ns at slow | R8, 1060ea9 |
| Top IR drop | at most 2.0% | 1.133% VDD, 0.670% VSS | R8 sign-off, 1060ea9 |
| Top LVS | clean | clean (lane checked in its own run) | R8 sign-off, 1060ea9 |
| Top DRC | clean | clean, density included | R8 sign-off, 1060ea9 |
| Flat timing across both levels | met | setup +0.017 ns func slow; hold +0.225 slow, +0.138 typical, +0.089 fast in both modes | R8 and L2, 1060ea9 |
| Antenna ratio, diode cells only (project check) | at most 220 | 206.1 (inside an input pad cell) | R8, 1060ea9 |

Sign-off verdicts and figures: `runs/signoff.csv` (written by the recorded
runs of L2 and R8).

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
```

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
