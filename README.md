# Vercelli-VFB

Vercelli-VFB is the receive beamformer of a 32-channel plane-wave vascular ultrasound
scanner. It stores one emission's demodulated I/Q echoes in eight sample banks, forms two
laterally oscillating receive lines for each of up to 2,048 pixels, accumulates the
lag-one autocorrelation of their spatial-quadrature pair over an ensemble of emissions,
and returns the axial and lateral phase per emission of every pixel. It is built in IHP
SG13G2 at 103 MHz as a top level, `vfb_top`, holding four hardened copies of one
sub-aperture partition, `vfb_subaperture`.

`make signoff` ran from a clean checkout of `761d1cd`, which holds the mends of five functional faults and of design review DR14 (`runs/functional-mends.rst`) and the top's eight ECO rounds (`runs/top-hold-round.rst`), on 27 December (`runs/make-signoff-761d1cd.rst`). `vfb_subaperture` gives SIGNOFF PASS there with the release bars (30 checks) and passes its own checks. The top failed its strict antenna count on one state macro's BIST address input, and a ninth round, `eco9` (`make eco-antenna-top`, `runs/top-antenna-round.rst`), then repaired it on that build. On `eco9`, `vfb_top` gives SIGNOFF PASS with the release bars (31 checks): setup +0.055 ns at slow, hold +0.051 ns at fast, `clocks` 42 of 42, DRC, routing and LVS clean, static drop 0.346%, `record` 18 of 18. Every own check of the top passes on it, the strict antenna count with 0 items. Both levels therefore pass sign-off on one build, but that build is not one run from a clean checkout: the ninth round and the top's checks ran on `make signoff`'s build of `761d1cd` with the scripts of `1a7ec1c`, which change nothing in the earlier rounds. The design is not yet released on the mended RTL; release 1.1 (commit `37ed784`, `runs/make-signoff-37ed784.rst`) is the last one, and its RTL has the five faults. One target of the plan is still missed: the partition's clock insertion, after three attempts.

The RTL was frozen at `LANES = 1` (specification, RTL freeze), and one change followed
for the fixed latency: the lane now multiplies the read sample by two combined
coefficients formed ahead of the address (`runs/lane-change.rst`), reviewed against the
requirements and the specification before it landed (design review DR10 to DR13,
`runs/lane-review.rst`).

![Routed top level](runs/routed-top.png)

The routed top level, `eco9` on `make signoff`'s build of `761d1cd` (`make picture-top PICTURE=final`): four partitions in the north row, the eight state macros in two pairs of rows around the channel at the centre, the datapath in the channel and the capture and result registers along the south edge; filler cells fill the rest of the core.

## Targets and measured results

Figures name their run; the records are in `runs/`. Sign-off runs are `signoff run` on the named level, every check, slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners. Rows that name the rebuild give the figures of both levels built again from synthesis on the mended RTL: the partition from `4c7d4a0` and the top from `1fb5a93` (the same files for the partition), in one build folder, the sign-off runs made with the bench of `13a1ed1` (`runs/functional-mends.rst`). Rows that name `eco8` give the top after three more ECO rounds on that build, with the scripts of `3e34a40` (`runs/top-hold-round.rst`). Rows that name `761d1cd` give the figures of `make signoff` from a clean checkout of that commit, the mends and the eight rounds built from the committed files alone (`runs/make-signoff-761d1cd.rst`). Rows that name `eco9` give the top after the ninth round on that build, its sign-off run with the release bars and its own checks (`runs/top-antenna-round.rst`). Rows that name release 1.1 give the figures of `make signoff` from a clean checkout of `37ed784` (`runs/make-signoff-37ed784.rst`), on the RTL before the mends. `runs/signoff.csv` holds the partition's figures from the rebuild, which `761d1cd`'s build repeats, and the top's from `eco9` (`signoff run --record`, after its release run).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per pixel times lanes | at most 8.16 | 8.0 (8 cycles, `LANES = 1`) | both sign-off runs below (`bench_pixel_cycles`) |
| Fixed latency, bank address to partial sum | at most 10 cycles | 10 cycles at `LANES = 1` (6 at `LANES = 2`), asserted in every slot of every bench run at every partition | `vfb_latency_check` in every `bench` run of sign-off, `runs/bench-latency.rst`, `runs/lane-review.rst` |
| Partition size (plan 18,000 cells) | nearest of `LANES` 1 and 2 | 27,794 cells and 1,746 buffers at `LANES = 1`; 54,761 cells at 2 on the frozen lane | synthesis of the changed lane, `runs/lane-change.rst`; `runs/synth-lanes.rst` |
| Top size (plan 16,000 cells) | | 31,996 cells (5,651 flops, 118 clock gates) and 1,937 buffers; 143,033 cells over both levels (sign-off's count) | top synthesis, `runs/lane-rebuild.rst`; top sign-off `levels`, `ad36291` |
| Placed WNS, slow corner | no worse than -0.49 ns | partition +0.73; top +0.47 (both on the frozen lane; the rebuilt levels were not measured at placement) | `runs/first-placement.rst`; `runs/top-signoff.rst` |
| Outlines at the starting utilization | partition 54%, top 52% at about 2:1 | partition 1431.36 x 1292.76 um; top 6276.96 x 3152.52 um, 1.99:1 (53.3% placed) | `runs/lane-rebuild.rst`; top sign-off, `ad36291` |
| Die area | goals 1,866,700 um2 (partition) and 19,921,700 um2 (top) | partition 1,850,405 um2; top 19,788,242 um2 (`goals` passes at both levels) | partition sign-off `bf3e860`; top sign-off `ad36291` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` (setup +0.645 ns, hold +0.033 ns, 13.24 mW; `record` 17 of 17, every figure the rebuild's). Release 1.1: SIGNOFF PASS, 30 checks (+0.550 ns, +0.034 ns), and with `--release` | `make signoff` on `761d1cd`, `runs/make-signoff-761d1cd.rst`; release 1.1, `runs/make-signoff-37ed784.rst` |
| Top sign-off | SIGNOFF PASS | `eco9`: SIGNOFF PASS with `--release`, 31 checks, among them slack 63 of 63, `clocks` 42 of 42, DRC, LVS 11 of 11, routing, IR, electrical 28 of 28, bench 18 of 18, gatesim 24 of 24, mutants and `record` 18 of 18. `eco8` of `761d1cd`: SIGNOFF FAIL with `--release` on `record` alone (excepted endpoints 2,872 against 2,840 recorded before the mends). Release 1.1: SIGNOFF PASS, 31 checks, and with `--release` | `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; `runs/make-signoff-761d1cd.rst`; release 1.1 |
| Setup and hold, every mode and corner | closed | partition setup +0.645 ns, hold +0.033 ns (`761d1cd`); top setup +0.055 ns at slow (`func` and `mbist`), hold +0.051 ns at fast (`eco9`; `eco8`: +0.054 and +0.051 ns). Release 1.1: partition +0.550 and +0.034 ns, top +0.204 and +0.010 ns | `make signoff` on `761d1cd`, `runs/make-signoff-761d1cd.rst`; `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; release 1.1 |
| Top slew, capacitance, fanout | within limits | electrical 28 of 28 items passed (slew, capacitance, fanout) | `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst` |
| Top port-register spread (`clocks`) | 0.75 ns capture, 0.5 ns core, 1.2 ns ring, tck and shift | every item met: `func` at slow capture_clk 0.518 ns, core_clk 0.338 ns, ring_clk 0.580 ns, tck 0.771 ns; `shift` at worst 0.971 ns (core_clk). Release 1.1 met every item too (0.458 and 0.489 ns) | `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; `runs/top-port-round.rst` |
| Top routing, DRC, LVS, parasitics | clean | 0 router markers, no DRC marker, LVS 11 of 11, parasitics 3 of 3. Release 1.1: the same | `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; release 1.1 |
| Power and static drop in sign-off | IR within 1.1% at the top | 71.25 mW on sign-off's workload, static drop 0.346%. Release 1.1: 70.73 mW, 0.355% VDD | `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; release 1.1 |
| Flat timing across both levels (design review DR9) | closed in every mode at slow and fast, every net fully annotated | PASS: setup +0.055 ns (`func` and `mbist`, slow), hold +0.027 ns (fast), every driver and load annotated, core-clock boundary skew -0.498 ns. Release 1.1: PASS, +0.204 and +0.013 ns | `make flat-timing` on `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; release 1.1 |
| Partition clock insertion | at most 1.5 ns | 1.742 ns rising and 1.867 ns falling at slow at the tree stage (miss after three attempts; 2.42 ns before the first) | `make clock-levels-partition STAGE=4_cts` on the rebuild, `runs/functional-mends.rst`; `runs/partition-clock-insertion.rst` |
| Gate-level simulation and memory BIST on every macro | every run, both netlists, four starts | partition 24 of 24 (`761d1cd`); top 24 of 24, `test=mbist` included (`eco9`) | `make signoff` on `761d1cd`, `runs/make-signoff-761d1cd.rst`; `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst` |
| Coverage | 90% of lines and branches | partition 99.73% and 99.52%; top 99.85% and 99.74% | same |
| Mutants | 26 of 30 drawn, 14 of 20 in control | partition 28 of 30, 19 of 20; top 27 of 30, 18 of 20 | same |
| Scan shift through every chain | pass | partition 16 chains, 2,275 flops (`761d1cd`); top 80 chains, 14,715 flops over both levels (`eco9`) | `make scan-partition` in `make signoff` on `761d1cd`, `runs/make-signoff-761d1cd.rst`; `make scan-top` on `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst` |
| No control output unknown after reset | pass | partition 4 outputs (`761d1cd`); top 19 outputs (`eco9`) | `make four-state-partition` and `make four-state-top` in the same runs |
| Antenna rules, a diode counted from its own layer | no violation | partition 0 items (`761d1cd`); top 0 items (`eco9`). `eco8` of `761d1cd`: 8 items on 2 gate shapes at one state macro's `A_BIST_ADDR[7]`, worst cumulative ratio 201.2 | `make antenna-partition` in `make signoff` on `761d1cd`; `make antenna-top` on `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; `runs/make-signoff-761d1cd.rst` |
| Flops behind clock gates | at least 90% | 98.84% of 14,715, every level over 90% | `make gating-share` on `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst` |
| Idle power / full load, standard cells | at most 15% | 9.6% | `make activity-power` on `eco9` of `make signoff`'s build of `761d1cd`, `runs/top-antenna-round.rst`; `doc/power.rst` gives the records' `eco6` run (10.0%) |
| Half aperture / full load | at most 70% | 33.1% (36.89 of 111.49 mW) | same (`eco6`: 33.3%) |
| SRAM enabled only when accessed | every cycle | no enable without an access, 16 macros, 3 runs | same |
| Static IR drop | 2% per rail at 1.25 x full load (top 1.1%, partition 0.5% at full load) | full load: top 0.422% VDD, 0.372% VSS; partition 0.092%, 0.069%. At 1.25 x: 0.644% VDD, 0.552% VSS across both levels | same |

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
                              # eco-top runs nine rounds: the third for slew at weak drivers,
                              # the fourth (eco-port-top) for scan chain ends and capture
                              # clock taps, the fifth for slew again and for buffers at
                              # partition outputs, the sixth to eighth (eco-hold-top) for
                              # hold margin at the input ports, diodes at the state macros'
                              # inputs and setup uncertainty at the macros' clock pins, the
                              # ninth (eco-antenna-top) for antennas at macro inputs
    make parasitics-top VARIANT=eco9
                              # a variant's extraction, as sign-off extracts, and the split-net check
    make signoff              # every level from a clean checkout to GDS, ECOs included, then
                              # signoff and the own checks; the partition's sign-off runs while the
                              # top is built, its log in build/signoff/partition.log;
                              # SIGNOFF_ARGS=--release judges both by the release bars;
                              # signoff refuses --release with --record in one run
    make scan-top four-state-top flat-timing activity-power gating-share antenna-top
                              # the project's own checks on the final netlists
    make views pin-order      # hand-off views into build/views, doc/pin_order.rst
    make path-top VARIANT=eco9 FROM='u_line_sum/step[2]$$_DFF_PN0_/CLK' TO='u_line_sum/pair_low[16]$$_DFF_P_/D'
                              # one path of a variant on its own extraction, one mode and
                              # corner (TRACE_MODE, TRACE_CORNER, TRACE_DELAY; func, slow, max)

Each level's flow runs at a pinned thread count (partition 5, top 10; `PARTITION_THREADS`,
`TOP_THREADS`), since a run repeats exactly only at the same count. The top's sign-off run
holds up to about 41 GB at three jobs; `make signoff` runs it at two, beside the strict
antenna count; on release 1.1 the whole target took 5 h 28 min (`runs/make-signoff-37ed784.rst`),
and on `761d1cd`, with eight top rounds, 6 h 51 min to the top's verdict
(`runs/make-signoff-761d1cd.rst`). The ninth round takes about 21 minutes, the top's
sign-off run 2 h 4 min and its strict antenna count about 73 minutes
(`runs/top-antenna-round.rst`).

`build/` holds every generated file and is never committed.

## Open items

Every miss below stands in `signoff/pending` with its figure. The other items are
weaknesses that a run or a probe has shown, or that were found by reasoning.

- Both levels pass sign-off on the mended RTL, but not in one `make signoff` from a clean
  checkout: the top's ninth round, its sign-off run and its own checks ran on the build
  of `make signoff` on `761d1cd` (`runs/top-antenna-round.rst`). A clean run of this
  commit has still to confirm it before a release. That build's rounds part from the
  records' rebuild at `eco7`, for a cause not traced, so such a run may not repeat
  `eco7` to `eco9` exactly.
- The router's antenna check leaves out a macro input's own metal behind the pin
  (`ANTENNAPARTIALMETALAREA`, a ratio of up to 69 at the state macros and 82 at the bank
  macros). Only the top's ninth round counts it (`VFB_ANTENNA_MACRO_METAL`). The earlier
  rounds and the partition's flow do not, so that `make` rebuilds them as recorded. At
  the partition the sum is at most 114.9, inside the margin. The next build from
  synthesis should count it in every round of both levels.
- The partition's clock insertion is 1.742 ns against 1.5 ns after three attempts.
- The tree stage sets a hold uncertainty of 0.45 ns at the macros' clock pins, and since
  a pin's uncertainty takes the place of its clock's, every later stage of the flow, both
  levels, timed the paths into the macros without setup uncertainty. Only the top's
  `eco8` round puts it back. The flow's final reports still read those paths 0.3 ns
  better than sign-off does, and the next build from synthesis should set both at the
  tree stage (`runs/top-hold-round.rst`). A trial at the partition with both set there
  built the same netlist, layout and views (`runs/macro-setup-uncertainty.rst`); at the
  top the change would alter the tree stage's repair and every round after it, so it
  waits for the top's next build.
- The same hold uncertainty put three hold delay cells (2.0 ns) on the trunk of each
  BIST write data bit of the state macros, ahead of a tree to all 512 BIST data pins.
  Sign-off's timing of `eco8` in `func` at slow leaves them +0.205 ns of setup, just
  above the ECO's margin of 0.2 ns, so the round that moves loads ahead of delay cells
  left them where they are.
- The buffers at partition outputs sit 20 to 133 um from their pins, since the top keeps
  a 20 um halo round each partition and the rows beyond it are full. The strict count
  passes with them, but a longer stub or a smaller buffer would bring the charge back
  (`runs/top-pin-buffers.rst`). Legalisation moved some of the 2,269 diodes at the state
  macros' inputs up to 58.5 um from their pin.
- The sequencer discards drops for 16 core cycles after a closing pass releases the
  banks, and the latest drop that capture judges against its own `bank_busy` reaches the
  core about 130 ns after the release: a margin of two to three core cycles at the
  specified clock periods.
- A drop in the last few core cycles before a capture reset may go uncounted, and a BIST
  start just before a TAP reset may be lost (interface manual, Resets).
- The bench shows a stray partition slot only through the partition's RTL assertions,
  which gate-level and mutant runs do not have. Its updates of `MBIST_CTRL` with 0b10
  never land on a partition's gate window, since `tck` and `ring_clk` run at the same
  period, so the partition's side of DR14 rests on the `trst_n` rounds of `test=mbist`.
  The timed phases of the new checks depend on today's ring and handshake latencies
  (`runs/functional-mends.rst`).
- Mutant survivors: partition 1, 26 and 100; top 4, 6, 19, 91 and 108. No port shows any
  of them under legal traffic (`runs/bench-mutants.rst`, `runs/bench-latency.rst`). Top
  108 was caught with a core reset of 4 cycles, which is shorter than the least core reset
  of 80 ns.

## Release

The mends of the five functional faults and of DR14 (`runs/functional-mends.rst`) are not
in a release. `make signoff` from a clean checkout of `761d1cd` built them with the top's
eight rounds, and the partition gave SIGNOFF PASS there with the release bars
(`runs/make-signoff-761d1cd.rst`). On that build the top's ninth round then gave SIGNOFF
PASS with the release bars and every own check passed (`runs/top-antenna-round.rst`). A
release waits for one `make signoff` from a clean checkout that gives the same.

Release 1.1 is commit `37ed784`. Its `make signoff` ran from a clean checkout in one
piece on 25 December, from 18:00 to 23:28 UTC (5 h 28 min,
`runs/make-signoff-37ed784.rst`), and the design is signed off at this release: both
levels give SIGNOFF PASS and every own check passes.

| Level | `signoff run` | Own checks | Open items at the release |
|---|---|---|---|
| `vfb_subaperture` | SIGNOFF PASS, 30 checks; with `--release` on the records' build (same figures), SIGNOFF PASS | scan, four-state and strict antenna pass | clock insertion 1.722 ns against the plan's 1.5 ns |
| `vfb_top` | SIGNOFF PASS, 31 checks; with `--release` on the same build, SIGNOFF PASS (31 checks) | scan, four-state, gating, flat timing, activity and power, views, pin order and strict antenna pass | none in `signoff/pending` |

Design review DR14, the mutant survivors and the
weaknesses above stand at the release too. Views for hand-off are made with `make views`
and are not committed.

Release 1.0 is commit `148baf1`, whose `make signoff` ran from 04:52 to 11:35 UTC on 25
December (6 h 43 min, `runs/make-signoff.rst`): the partition gave SIGNOFF PASS and the
top SIGNOFF OPEN on `clocks` (capture_clk 0.971 ns against 0.75 ns, core_clk 0.612 ns
against 0.5 ns), and the top's strict antenna count failed (46 items on 8 gate shapes,
worst 244.6). The design was not signed off at that release.
