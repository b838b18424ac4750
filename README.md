# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_final.png" width="260" alt="orbit_das routed, run R8"> <img src="runs/das_lane_final.png" width="420" alt="das_lane routed, run L2">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

Both levels are **signed off**: the machine's `signoff` command gives
SIGNOFF PASS in a whole run, DRC and LVS included, for the lane `das_lane`
(run L2) and for the chip `orbit_das` (run R8, `make signoff` of commit
1060ea9; runs R4, R6 and R7 passed too). `signoff/pending` is empty. The
RTL is frozen at commit 82f6b80, with two later changes to the link output
cells that the chip's sign-off called for (specification, section 12).

- `das_lane`: outline fixed at freeze (1,620 x 729.04 um), run L2,
  `runs/das_lane_signoff_l2.txt`.
- `orbit_das`: die 2,908 x 4,244.94 um, run R8, `runs/orbit_das_signoff_r8.txt`
  and `runs/top_route_r8.rst`.
- The chip rebuilds equal in any build folder. `make signoff` at commit
  1060ea9 ran in two checkouts at once (runs R8 and C3, 8 threads): the
  chip's databases from the clock tree to `6_final.odb`, its netlist, DEF
  and GDS geometry came out equal, and both gave SIGNOFF PASS at both
  levels with equal figures. Before that commit the clock stage ordered
  two steps by memory address, which is why run C1 routed differently
  from R6 (`runs/top_route_r8.rst`). The lane had already rebuilt byte
  for byte in run C1.
- Commit 2eb72c1 rebuilds the runs of record. `make signoff` of it
  in a new checkout with an empty build folder (run C4, 8
  threads, 1 hour 51 minutes) gave SIGNOFF PASS at both levels, with
  netlists and DEFs equal to L2's and R8's byte for byte and GDS files
  that differ only in their time stamps (`runs/clean_build_c1.rst`).
- Closed in R7 and held in R8: the core clock tree's chip-wide skew (0.699
  ns at the slow corner in R8 against 0.8 ns; 0.903 ns in R6). A clock
  ECO stage on the routed chip gives the lane pins of a slow lane clock
  net their own buffers, so that the long net is routed on the clock
  layers, and delays buffer macro clock pins that lead the core mean
  (`runs/top_route_r7.rst`). `make top-trees` holds the final chip's
  trees to their targets.
- Closed in R6: the ADC capture and link trees (skew 0.267 and 0.230 ns
  at slow, 1.052 and 1.125 ns in R4) and the project's strict antenna
  check (`make check-antenna-top`, the kit's antenna deck with diode cells
  as the only protection, which sign-off does not run), which had found a
  buffer macro input at a cumulative ratio of 252 in R3 and R4.
- Noted, within limits: three receiver gates inside input pad cells read
  antenna ratios of 203 to 206 in the strict check (R8), under its
  allowance of 220 against the deck's 200. The setup slack of the link
  output `link_data[0]` at the slow corner is +0.017 ns, the smallest
  margin of the chip.
- Repeatable at 4 and 8 threads. The same `make signoff` at 4 threads
  (run C5, commit ae9f3d3, 2 hours 12 minutes) gave results equal to C4's
  in every netlist, DEF, routed database and figure. No other thread count was
  run.
- Rebuilt on a replaced machine. `make signoff` of 79fcbd8 in a new
  checkout (run C6, 8 threads, 2 hours) gave SIGNOFF PASS at both levels
  with every recorded figure equal to L2's and R8's; the CI command passed
  there too (`runs/clean_build_c1.rst`, section 5).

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
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

## Running

```
.ci/run                 # the test command: benches, lane flow to placement, early sign-off
make cases              # regenerate tests/cases from the model
make lane-place         # lane flow through placement
make top-place          # chip flow through placement
make check-scan-lane check-four-state
make check-antenna-top  # antenna ratios of the chip's GDS, diode cells as the only protection
make top-trees          # insertion and skew of the chip's clock trees against their targets
make signoff            # every level to GDS and the whole sign-off, lane first
make handoff            # GDS, netlist, SPEF, SDC, lane LEF and Liberty, hold-cell report per level
```

The runs of record were built with `LANE_CORES=8 TOP_CORES=8`. Builds at
4 and 8 threads gave equal results (runs C4 and C5); no other thread count
was run, so pin the count to repeat a run of record.

`build/` holds every generated file and is not committed.
