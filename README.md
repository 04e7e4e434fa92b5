# Vercelli-VFB

Vercelli-VFB is the receive beamformer of a 32-channel plane-wave vascular ultrasound
scanner. It stores one emission's demodulated I/Q echoes in eight sample banks, forms two
laterally oscillating receive lines for each of up to 2,048 pixels, accumulates the
lag-one autocorrelation of their spatial-quadrature pair over an ensemble of emissions,
and returns the axial and lateral phase per emission of every pixel. It is built in IHP
SG13G2 at 103 MHz as a top level, `vfb_top`, holding four hardened copies of one
sub-aperture partition, `vfb_subaperture`.

The design is **not signed off**, since no single `make signoff` has yet given SIGNOFF
PASS at both levels with the project's own checks passing. Each level has passed
`signoff run` on its own: the partition (SIGNOFF PASS, commit `bf3e860`, recorded;
`runs/lane-rebuild.rst`, and again in `make signoff` from clean checkouts of `21de3b4`
and `148baf1`), and the top on its sixth ECO round `eco6` (SIGNOFF PASS, 30 checks,
commit `c7ca4c8`, recorded; `runs/top-pin-buffers.rst`), the final database. Every own
check of the project passes on `eco6` and on the partition. The partition's clock
insertion still misses the plan after three attempts. Release 1.0 is commit `148baf1`,
whose `make signoff` ran in one piece (Release, below). Every miss that is known stands in
`signoff/pending` and in the table below.

The RTL was frozen at `LANES = 1` (specification, RTL freeze), and one change followed
for the fixed latency: the lane now multiplies the read sample by two combined
coefficients formed ahead of the address (`runs/lane-change.rst`), reviewed against the
requirements and the specification before it landed (design review DR10 to DR13,
`runs/lane-review.rst`).

![Routed top level](runs/routed-top.png)

The routed top level, `eco6` (`make picture-top PICTURE=final`, commit `c7ca4c8`): four
partitions in the north row, the eight state macros in two pairs of rows around the
channel at the centre, the datapath in the channel and the capture and result registers
along the south edge; filler cells fill the rest of the core.

## Targets and measured results

Figures name their run; the records are in `runs/`. Sign-off runs are `signoff run` on
the named level, every check, slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. The top's figures come from one build folder: synthesis on `2e491da` together
with its partition, whose own sign-off run in that build passed (SIGNOFF PASS), the third
ECO round of `5c4b3f3` (`eco3`), the fourth of `228c6c4` (`eco4`), the fifth of `ef918c9`
(`eco5`) and the sixth of `c7ca4c8` (`eco6`, the final database). The project's own
checks ran on the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per pixel times lanes | at most 8.16 | 8.0 (8 cycles, `LANES = 1`) | both sign-off runs below (`bench_pixel_cycles`) |
| Fixed latency, bank address to partial sum | at most 10 cycles | 10 cycles at `LANES = 1` (6 at `LANES = 2`), asserted in every slot of every bench run at every partition | `vfb_latency_check` in every `bench` run of sign-off, `runs/bench-latency.rst`, `runs/lane-review.rst` |
| Partition size (plan 18,000 cells) | nearest of `LANES` 1 and 2 | 27,794 cells and 1,746 buffers at `LANES = 1`; 54,761 cells at 2 on the frozen lane | synthesis of the changed lane, `runs/lane-change.rst`; `runs/synth-lanes.rst` |
| Top size (plan 16,000 cells) | | 31,996 cells (5,651 flops, 118 clock gates) and 1,937 buffers; 143,033 cells over both levels (sign-off's count) | top synthesis, `runs/lane-rebuild.rst`; top sign-off `levels`, `ad36291` |
| Placed WNS, slow corner | no worse than -0.49 ns | partition +0.73; top +0.47 (both on the frozen lane; the rebuilt levels were not measured at placement) | `runs/first-placement.rst`; `runs/top-signoff.rst` |
| Outlines at the starting utilization | partition 54%, top 52% at about 2:1 | partition 1431.36 x 1292.76 um; top 6276.96 x 3152.52 um, 1.99:1 (53.3% placed) | `runs/lane-rebuild.rst`; top sign-off, `ad36291` |
| Die area | goals 1,866,700 um2 (partition) and 19,921,700 um2 (top) | partition 1,850,405 um2; top 19,788,242 um2 (`goals` passes at both levels) | partition sign-off `bf3e860`; top sign-off `ad36291` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded (13.07 mW); again SIGNOFF PASS (30 checks) in `make signoff` from a clean checkout of `21de3b4` | `signoff run --record`, `bf3e860`, `runs/lane-rebuild.rst`; `runs/top-final.rst` |
| Top sign-off | SIGNOFF PASS | `eco6`: SIGNOFF PASS, 30 checks, recorded; `eco5` before it too. Before: `eco4` SIGNOFF FAIL (`clocks` on its stale pending row, `electrical` on 4 slew pins at 1.009 ns); `eco3` SIGNOFF OPEN, `clocks` open | `signoff run --record` on `eco6`, commit `c7ca4c8`, `runs/top-pin-buffers.rst`; `eco5`: `37af567`, `runs/top-port-round.rst`; `eco3`: `ad36291`, `runs/top-final.rst` |
| Setup and hold, every mode and corner | closed | partition setup +0.550 ns, hold +0.034 ns; top setup +0.132 ns (`func` and `mbist`, slow), hold +0.007 ns (fast); `eco5` before: +0.204 ns and +0.011 ns | partition sign-off `bf3e860`; top sign-off `c7ca4c8` (`eco6`) |
| Top slew, capacitance, fanout | within limits | `eco6`: no pin over; worst slew 0.962 ns at slow (limit 1 ns), capacitance 60.7 fF (64), fanout 8 (8). `eco4` before: 4 pins up to 1.009 ns | top sign-off `c7ca4c8` (`eco6`); `228c6c4`; `runs/top-port-round.rst` |
| Top port-register spread (`clocks`) | 0.75 ns capture, 0.5 ns core, 1.2 ns ring, tck and shift | met at every corner and mode: at slow in `func` capture_clk 0.461 ns, core_clk 0.488 ns, ring 0.663 ns, tck 0.650 ns; shift at most 0.905 ns (`eco3` before: capture 0.976 ns, core 0.612 ns) | top sign-off `c7ca4c8` (`eco6`), `runs/top-pin-buffers.rst`; `runs/top-port-round.rst` |
| Top routing, DRC, LVS, parasitics | clean | 0 router markers; the kit's decks wrote no marker; LVS 11 of 11; no net split by the extraction | top sign-off `c7ca4c8` (`eco6`) |
| Power and static drop in sign-off | IR within 1.1% at the top | 70.73 mW with the partitions; 0.355% VDD, 0.351% VSS | top sign-off `c7ca4c8` (`eco6`) |
| Flat timing across both levels (design review DR9) | closed in every mode at slow and fast, every net fully annotated | PASS: setup +0.132 ns, hold +0.013 ns (fast), every driver and load annotated, core-clock boundary skew -0.590 ns within 0.6 ns | `make flat-timing` on `eco6`, `runs/top-pin-buffers.rst` |
| Partition clock insertion | at most 1.5 ns | 1.722 ns rising and 1.860 ns falling at slow at the tree stage (miss after three attempts; 2.42 ns before the first) | `make clock-levels-partition STAGE=4_cts` on `bf3e860`, `runs/partition-clock-insertion.rst` |
| Gate-level simulation and memory BIST on every macro | every run, both netlists, four starts | partition 24 of 24; top 24 of 24, `test=mbist` included | partition sign-off `bf3e860`; top sign-off `c7ca4c8` (`eco6`) |
| Coverage | 90% of lines and branches | partition 99.73% and 99.52%; top 99.85% and 99.74% | same |
| Mutants | 26 of 30 drawn, 14 of 20 in control | partition 28 of 30, 19 of 20; top 27 of 30, 19 of 20 | same |
| Scan shift through every chain | pass | partition 16 chains, 2,275 flops; top 80 chains, 14,702 flops over both levels, with the chain ends that the fourth round moved | `make scan-partition` on `bf3e860`; `make scan-top` on `eco6` (`c7ca4c8`) |
| No control output unknown after reset | pass | partition 4 outputs; top 19 outputs | `make four-state-partition`; `make four-state-top` on `eco6` |
| Antenna rules, a diode counted from its own layer | no violation | partition 0 items (827 diodes); top `eco6` 0 items, with a buffer near the pin of each partition output. Before: `eco5` 30 items on 6 gate shapes, worst 296.9, at hold delay cells behind partition outputs | `make antenna-partition` on `bf3e860`; the strict check on `eco6`'s GDS, `runs/top-pin-buffers.rst`; `eco5`: `runs/top-port-round.rst` |
| Flops behind clock gates | at least 90% | 98.88% of 14,702, every level over 90% | `make gating-share` on `eco6` |
| Idle power / full load, standard cells | at most 15% | 10.0% (10.29 of 103.20 mW) | `make activity-power` on `eco6` and the partition, commit `c7ca4c8`, `doc/power.rst` (whose tables give the `eco3` run: 10.0%) |
| Half aperture / full load | at most 70% | 33.3% (36.81 of 110.53 mW) | same (`eco3`: 33.4%) |
| SRAM enabled only when accessed | every cycle | no enable without an access, 16 macros, 3 runs | same |
| Static IR drop | 2% per rail at 1.25 x full load (top 1.1%, partition 0.5% at full load) | full load: top 0.417% VDD, 0.415% VSS; partition 0.071%, 0.145%. At 1.25 x: 0.610% VDD, 0.700% VSS across both levels | same |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gen_sine_rom.py` generates `vfb_sine_rom.sv` |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and echo generator |
| `tests/` | model tests; `tests/cases/` holds generated cases and their generator |
| `constraints/` | SDC for each level and mode, and the flow's SDC |
| `flow/` | ORFS configuration, Tcl hooks, floorplan generator, floorplan and scan check, extraction and split-net check, views and pin order |
| `signoff/` | sign-off configuration of each level, locked limits and the pending list |
| `doc/` | specification, interface manual with the ring register map, design review, integration notes, power and drop, pin order as built (generated) |
| `runs/` | table of runs and records of the runs that decided something |
| `verify/` | the project's own gate-level checks: scan shift, four-state after reset, activity with SRAM enables and gated flops, flat timing, power and static drop |

## Tools

The project needs the tools of the `chip` machine image: Yosys with `read_slang`,
Verilator 5, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

    make test                 # what CI runs: model tests, sign-off of function at both levels,
                              # the partition through global placement, early checks, floorplan check
    make place-partition      # one stage of one level; see the Makefile for the others
    make eco-partition        # the ECO on the routed partition, on the flow's own extraction;
                              # eco-top runs five rounds: the third for slew at weak drivers,
                              # the fourth (eco-port-top) for scan chain ends and capture
                              # clock taps, the fifth for slew again and for buffers at
                              # partition outputs
    make parasitics-top VARIANT=eco5
                              # a variant's extraction, as sign-off extracts, and the split-net check
    make signoff              # every level from a clean checkout to GDS, ECOs included, then
                              # signoff and the own checks; the partition's sign-off runs while the
                              # top is built, its log in build/signoff/partition.log;
                              # SIGNOFF_ARGS=--release judges both by the release bars
    make scan-top four-state-top flat-timing activity-power gating-share antenna-top
                              # the project's own checks on the final netlists
    make views pin-order      # hand-off views into build/views, doc/pin_order.rst
    make path-top VARIANT=eco5 FROM='u_line_sum/step[2]$$_DFF_PN0_/CLK' TO='u_line_sum/pair_low[16]$$_DFF_P_/D'
                              # one path of a variant on its own extraction, one mode and
                              # corner (TRACE_MODE, TRACE_CORNER, TRACE_DELAY; func, slow, max)

Each level's flow runs at a pinned thread count (partition 5, top 10; `PARTITION_THREADS`,
`TOP_THREADS`), since a run repeats exactly only at the same count. The top's sign-off run
holds up to about 41 GB at three jobs; `make signoff` runs it at two, beside the strict
antenna count, and takes about 6 h 20 min (estimate, `runs/make-signoff.rst`).

`build/` holds every generated file and is never committed.

## Open items

Every miss below stands in `signoff/pending` with its figure. The other items are
weaknesses that a run or a probe has shown, or that were found by reasoning.

- The buffers at partition outputs sit 20 to 133 um from their pins, since the top keeps
  a 20 um halo round each partition and the rows beyond it are full. The strict count
  passes with them, but a longer stub or a smaller buffer would bring the charge back
  (`runs/top-pin-buffers.rst`).
- The partition's clock insertion is 1.722 ns against 1.5 ns after three attempts.
- `make signoff` has not run on main's top with its later ECO rounds (Release, below). The
  records' `eco6` came from six rounds; `make eco-top` now merges the fifth and sixth into
  one, which ran as the trial `eco5m` but has had no sign-off run.
- Design review DR14, found by reasoning only: a BIST start sent while `mbist_mode` is low
  can stay latched in a partition. No run has shown it, and no fix is in.
- Mutant survivors: partition 1, 25 and 101, top 4, 6, 19 and 97. No port shows any of
  them under traffic the top can give (`runs/bench-mutants.rst`, `runs/bench-latency.rst`).

## Release

Release 1.0 is commit `148baf1`. Its `make signoff` ran from a clean checkout in one piece
on 25 December, from 04:52 to 11:35 UTC (6 h 43 min) (`runs/make-signoff.rst`). The design is
**not signed off** at this release.

| Level | `signoff run` | Own checks | Open items at the release |
|---|---|---|---|
| `vfb_subaperture` | SIGNOFF PASS, 30 checks | scan, four-state and strict antenna pass | clock insertion 1.722 ns against the plan's 1.5 ns |
| `vfb_top` | SIGNOFF OPEN, 30 checks pass, `clocks` open: capture_clk 0.971 ns against 0.75 ns, core_clk 0.612 ns against 0.5 ns | scan, four-state, gating, flat timing, activity and power, views and pin order pass; strict antenna fails (46 items on 8 gate shapes, worst 244.6) | port-register spread; strict antenna |

`signoff run --release` was not run, since neither verdict allows it with the top open.
Design review DR14 and the mutant survivors above stand at the release too. Since the
release, main has added the top's fourth to sixth ECO rounds (`make eco-port-top`),
whose database `eco6` passes the top's sign-off run (SIGNOFF PASS) and every own check
but has not yet been built by `make signoff`; the table of targets gives main's figures.
Views for hand-off are made with `make views` and are not committed.
