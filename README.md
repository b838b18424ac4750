# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_final.png" width="260" alt="orbit_das routed, run R7"> <img src="runs/das_lane_final.png" width="420" alt="das_lane routed, run L2">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

Both levels are **signed off**: the machine's `signoff` command gives
SIGNOFF PASS in a whole run, DRC and LVS included, for the lane `das_lane`
(run L2) and for the chip `orbit_das` (run R7, flow of commit 5e89956;
runs R4 and R6 passed too). `signoff/pending` is empty. The RTL
is frozen at commit 82f6b80, with two later changes to the link output
cells that the chip's sign-off called for (specification, section 12).

- `das_lane`: outline fixed at freeze (1,620 x 729.04 um), run L2,
  `runs/das_lane_signoff_l2.txt`.
- `orbit_das`: die 2,908 x 4,244.94 um, run R7, `runs/orbit_das_signoff_r7.txt`
  and `runs/top_route_r7.rst`.
- Closed in R7: the core clock tree's chip-wide skew, 0.690 ns at the slow
  corner against 0.8 ns (0.903 ns in R6). A clock ECO stage on the routed
  chip gives the lane pins of a slow lane clock net their own buffers, so
  that the long net is routed on the clock layers, and delays buffer macro
  clock pins that lead the core mean (`runs/top_route_r7.rst`).
  `make top-trees` holds the final chip's trees to their targets.
- `make signoff` ran end to end in a new checkout with an empty build
  folder at commit f775f03 (run C1): both levels SIGNOFF PASS and every
  project check passed. The lane came out byte for byte equal to L2. The
  chip differs from R6 from the detailed router's track assignment on and
  still missed the core skew (0.906 ns), as R6 did at that commit. The
  same checkout then ran `make signoff` at commit 5e89956 (run C2), which
  redid the chip from the clock ECO stage on: SIGNOFF PASS at both levels,
  core skew 0.692 ns, every project check passed
  (`runs/clean_build_c1.rst`).
- Open: why C1's chip routes differently from R6 from the same DEF and
  route guides was not found (`runs/clean_build_c1.rst`). Three receiver
  gates inside input pad cells read antenna ratios of 203 to 206 in the
  project's strict check, under its allowance of 220 (next item).
- Closed in R6: the ADC capture and link trees (skew 0.267 and 0.230 ns
  at slow, 1.052 and 1.125 ns in R4) and the project's strict antenna
  check (`make check-antenna-top`, the kit's antenna deck with diode cells
  as the only protection, which sign-off does not run), which had found a
  buffer macro input at a cumulative ratio of 252 in R3 and R4. Three
  receiver gates inside input pad cells read 203 to 206, under the check's
  allowance of 220 against the deck's 200, and are listed as notes.

The following table gives the targets against the measured results. Each
figure names its run (`runs/README.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, pulse rate | 12 kHz | 12,001 Hz | chip bench workload, ac35fb1; R7 sign-off, 5e89956 |
| Gates per pulse | 4,096 | 4,096 | chip bench workload, ac35fb1; R7 sign-off, 5e89956 |
| Dropped samples | 0 | 0 | chip bench workload, ac35fb1; R7 sign-off, 5e89956 |
| RTL coverage, lines and branches | at least 90% | 98.98% lines, 97.55% branches | R7 sign-off, 5e89956 |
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
| Top setup, slow, 5% OCV | met in func and shift | +0.017 ns func (link_data[0]), +5.709 ns shift | R7 sign-off, 5e89956 |
| Top hold, func | met at every corner | slow +0.224, typical +0.137, fast +0.088 ns | R7 sign-off, 5e89956 |
| Top hold, shift | met at every corner | slow +0.224, typical +0.137, fast +0.088 ns | R7 sign-off, 5e89956 |
| Link output window | 1.0 to 6.0 ns after each edge | setup +0.017 slow, hold +0.217 fast | R7 sign-off, 5e89956 |
| Top hold buffers | at most 10% of cell area | 2.79%, every delay cell counted | R7, 5e89956 |
| Core clock insertion, chip skew | 5.9 ns, 0.8 ns | 4.000 ns; 0.690 ns at slow (0.482 typical, 0.384 fast) | R7, 5e89956 |
| ADC and link clock insertion | at most 3.5 ns | 2.215 and 2.951 ns at slow | R7, 5e89956 |
| ADC and link clock skew | at most 0.5 ns | 0.267 and 0.231 ns at slow | R7, 5e89956 |
| Top IR drop | at most 2.0% | 1.133% VDD, 0.670% VSS | R7 sign-off, 5e89956 |
| Top LVS | clean | clean (lane checked in its own run) | R7 sign-off, 5e89956 |
| Top DRC | clean | clean, density included | R7 sign-off, 5e89956 |
| Flat timing across both levels | met | setup +0.017 ns func slow; hold +0.224 slow, +0.137 typical, +0.088 fast in both modes | R7 and L2, 5e89956 |
| Antenna ratio, diode cells only (project check) | at most 220 | 206.1 (inside an input pad cell) | R7, 5e89956 |

Sign-off verdicts and figures: `runs/signoff.csv` (written by the recorded
runs of L2 and R7).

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
```

The runs of record were built with `LANE_CORES=8 TOP_CORES=8`. The
detailed router's result depends on the thread count.

`build/` holds every generated file and is not committed.
