# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_final.png" width="260" alt="orbit_das routed, run R9">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

Release 1.0 is commit 9db25d3. Both levels are **signed off**: in one
`make signoff` of that design from a new checkout with an empty build
folder (commit 236c0fb, whose recorded figures 9db25d3 adds), the
machine's `signoff` command gave SIGNOFF PASS for the lane `das_lane`
(run L3) and the chip `orbit_das` (run R9), DRC and LVS included, and
every project check passed. `signoff run --release` then passed at both
levels on the same build, and CI passed on 9db25d3. The figures below come from L3 and R9
(`runs/closure_r9.rst`). The RTL is frozen at commit 82f6b80; the later
changes are listed in the specification, section 12. The history of the
runs is kept in `runs/README.rst`.

Closed: every target in the table below. The closure round before the
release added antenna figures to the lane abstract and diodes on the
lane's SRAM input nets, so that the project's strict antenna check holds
every net to the kit's 200 (none reaches it in R9); a proof of the
functional multicycle paths (`make check-scan-enable`); exact restart
figures after each reset, with an RTL fault in the FIFO flush found and
mended; one placement pattern for the link delay chains; and a check of
the chip floorplan in CI.

Open or thin:

- The link output window is the chip's smallest setup margin: +0.043 ns
  at the slow corner (`link_frame`), with +0.261 ns of hold at the fast
  corner. The chains of the nine pins still differ by 0.145 ns at the
  slow corner after routing (specification, section 9.1).
- A read-side soft reset can let the writer of `sample_fifo` or
  `elastic_buffer` see a full buffer for one cycle and count a spurious
  drop. This is neither fixed nor tested.
- No test checks that a tester keeps to the scan protocol (`scan_out` is
  defined only while `scan_en` is high), on which three timing exceptions
  rest (specification, section 5.4).

The integrator's view of the chip, with every known limit, is in
`doc/integration.rst`.

The following table gives the targets against the measured results. Each
figure names its run (`runs/README.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, pulse rate | 12 kHz | 12,001 Hz | chip bench workload, R9 sign-off, 236c0fb |
| Gates per pulse | 4,096 | 4,096 | chip bench workload, R9 sign-off, 236c0fb |
| Dropped samples | 0 | 0 | chip bench workload, R9 sign-off, 236c0fb |
| RTL coverage, lines and branches | at least 90% | 98.99% lines, 97.64% branches | R9 sign-off, 236c0fb |
| Lane latency | at most 40 cycles | 34 | L3 sign-off, 236c0fb |
| Lane gate interval | at most 8 cycles | 8 | L3 sign-off, 236c0fb |
| Lane size | about 17,000 cells | 15,809 synthesized, 20,481 placed and routed | L2, 02a6084 |
| Top size | about 14,000 cells | 13,241 synthesized, 17,117 placed | T1, 433b728; R3, 79ba72f |
| Lane setup, slow, 5% OCV | met in func and shift | +0.517 ns func, +6.041 ns shift | L3 sign-off, 236c0fb |
| Lane hold, func and shift | met at every corner | slow +0.271, typical +0.189, fast +0.112 ns | L3 sign-off, 236c0fb |
| Lane hold buffers | at most 10% of cell area | 2.97% | L3, 236c0fb |
| Lane clock skew, SRAMs counted | at most 0.5 ns | 0.305 ns | L3, 236c0fb |
| SRAM clock lead on lane registers | at most 0.4 ns | 0.190 ns slow | L3, 236c0fb |
| Lane IR drop | at most 1.0% | 0.102% | L3 sign-off, 236c0fb |
| Lane DRC and LVS | clean | clean | L3 sign-off, 236c0fb |
| Lane utilization at freeze | 52% | 52.0% of the row area at placement | F1 and L2, 02a6084 |
| Channels between lanes | at most 40 um | 39.98 um | T1, 433b728 |
| Top setup, slow, 5% OCV | met in func and shift | +0.043 ns func (link_frame), +5.715 ns shift | R9 sign-off, 236c0fb |
| Top hold, func | met at every corner | slow +0.342, typical +0.193, fast +0.105 ns | R9 sign-off, 236c0fb |
| Top hold, shift | met at every corner | slow +0.342, typical +0.193, fast +0.078 ns | R9 sign-off, 236c0fb |
| Link output window | 1.0 to 6.0 ns after each edge | setup +0.043 slow, hold +0.261 fast | R9 sign-off, 236c0fb |
| Top hold buffers | at most 10% of cell area | 2.48% of 452,500 um2, every delay cell counted | R9, 236c0fb |
| Core clock insertion, chip skew | 5.9 ns, 0.8 ns | 4.061 ns; 0.715 ns at slow (0.521 typical, 0.426 fast) | R9, 236c0fb |
| ADC and link clock insertion | at most 3.5 ns | 2.035 and 2.888 ns at slow | R9, 236c0fb |
| ADC and link clock skew | at most 0.5 ns | 0.179 and 0.241 ns at slow | R9, 236c0fb |
| Top IR drop | at most 2.0% | 1.136% VDD, 0.661% VSS | R9 sign-off, 236c0fb |
| Top LVS | clean | clean (lane checked in its own run) | R9 sign-off, 236c0fb |
| Top DRC | clean | clean, density included | R9 sign-off, 236c0fb |
| Flat timing across both levels | met | setup +0.043 ns func slow; hold func +0.274 slow, +0.187 typical, +0.105 fast; shift fast +0.078 | R9 and L3, 236c0fb |
| Antenna ratio, diode cells only (project check) | at most 200 (pad receiver gates 220) | no marker | R9, 236c0fb |

Sign-off verdicts and figures: `runs/signoff.csv` (recorded by the release
build, L3 and R9).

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

Release 1.0 was built in a new checkout with an empty `build/` by `make
signoff LANE_CORES=8 TOP_CORES=8 NUM_CORES=8 SIGNOFF_FLAGS=--record`,
after which the recorded `runs/signoff.csv` was committed, both levels
passed `signoff run signoff/NAME.toml --release`, and `make handoff`
wrote the views (`runs/closure_r9.rst`, sections 7 and 8).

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
