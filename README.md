# Orbit-DAS

Orbit-DAS is the signal processor of a polarization-diversity distributed
acoustic sensing interrogator, built as a full chip with a pad ring in IHP
SG13G2 at a 115 MHz core clock. A four-channel 12-bit ADC delivers one range
gate per sample at 50 MSa/s. Four hardened lane partitions (`das_lane`) keep
a per-gate polarization state in SRAM, project each sample on the dominant
polarization and unwrap its phase. The chip top (`orbit_das`) merges the
lanes back into gate order and sends the differential phase across a
programmable gauge on a DDR link, one 16-bit word per gate.

<img src="runs/orbit_das_final.png" width="260" alt="orbit_das routed, run R3"> <img src="runs/das_lane_final.png" width="420" alt="das_lane routed, run L2">

The design is specified in `doc/specification.rst` and its ports and
registers in `doc/interface.rst`. The plan review is in
`doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen at commit 82f6b80, with
two later changes to the link output cells that the chip's sign-off called
for (specification, section 12).

- The lane `das_lane` has **SIGNOFF PASS** in a whole sign-off run, DRC and
  LVS included, in the outline fixed at freeze (1,620 x 729.04 um, run L2,
  `runs/das_lane_signoff_l2.txt`).
- The chip `orbit_das` (run R3, die 2,908 x 4,244.94 um) passes every
  timing item of its whole sign-off run in both modes at the slow, typical
  and fast corners, and its LVS, routing, clock, crossing, structure,
  equivalence, gate-level simulation, power and IR checks
  (`runs/orbit_das_signoff_r3.txt`). DRC finds one marker (TM2.bR, two
  TopMetal2 supply stripes 4.53 um apart where 5.0 um is required), listed
  in `signoff/pending`. The run's verdict is SIGNOFF FAIL: besides that
  marker, six items fail only because the pending rows it started with no
  longer matched a miss. Those rows are removed, and the verdict of a new
  whole run is not yet known.
- Open against the targets: the DRC marker, and the ADC capture and link
  trees miss the 0.5 ns skew limit at the slow and typical corners (1.058
  and 1.127 ns at slow).
- Flat timing across both levels (the sign-off netlists and SPEFs of L2 and
  R3, both modes, three corners) passes: setup +0.032 ns and hold +0.087 ns
  at worst.

The following table gives the targets against the measured results. Each
figure names its run (`runs/README.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, pulse rate | 12 kHz | 12,001 Hz | chip bench workload, ac35fb1 |
| Gates per pulse | 4,096 | 4,096 | chip bench workload, ac35fb1 |
| Dropped samples | 0 | 0 | chip bench workload, ac35fb1 |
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
| Top setup, slow, 5% OCV | met in func and shift | +0.032 ns func (link_data[0]), +5.709 ns shift | R3 sign-off, 5b66a4c |
| Top hold, func | met at every corner | slow +0.301, typical +0.171, fast +0.093 ns | R3 sign-off, 5b66a4c |
| Top hold, shift | met at every corner | slow +0.283, typical +0.160, fast +0.087 ns | R3 sign-off, 5b66a4c |
| Link output window | 1.0 to 6.0 ns after each edge | setup +0.032 slow, hold +0.233 fast | R3 sign-off, 5b66a4c |
| Top hold buffers | at most 10% of cell area | 2.54%, every delay cell counted | R3, 5b66a4c |
| Core clock insertion, chip skew | 5.9 ns, 0.8 ns | 4.004 ns, 0.765 ns at slow | R3, 79ba72f |
| ADC and link clock insertion | at most 3.5 ns | 2.773 and 3.382 ns at slow | R3, 79ba72f |
| ADC and link clock skew | at most 0.5 ns | **1.058 and 1.127 ns at slow, open** | R3, 79ba72f |
| Top IR drop | at most 2.0% | 1.038% VDD, 0.661% VSS | R3 sign-off, 5b66a4c |
| Top LVS | clean | clean (lane checked in its own run) | R3 sign-off, 5b66a4c |
| Top DRC | clean | **1 marker (TM2.bR), open**; density clean | R3 sign-off, 5b66a4c |
| Flat timing across both levels | met | setup +0.032 ns func slow, hold +0.093 func fast, +0.087 shift fast | R3 and L2, 1f37add |

The R3 layout was built with the flow of 79ba72f through finishing and
with that of 5b66a4c for the hold ECO, the open-net check and the GDS
(`runs/top_route_r3.rst`).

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
make signoff            # every level to GDS and the whole sign-off, lane first
```

`build/` holds every generated file and is not committed.
