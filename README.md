# Vercelli-VFB

Vercelli-VFB is the receive beamformer of a 32-channel plane-wave vascular ultrasound
scanner. It stores one emission's demodulated I/Q echoes in eight sample banks, forms two
laterally oscillating receive lines for each of up to 2,048 pixels, accumulates the
lag-one autocorrelation of their spatial-quadrature pair over an ensemble of emissions,
and returns the axial and lateral phase per emission of every pixel. It is built in IHP
SG13G2 at 103 MHz as a top level, `vfb_top`, holding four hardened copies of one
sub-aperture partition, `vfb_subaperture`.

The design is **not signed off**. The partition passes `signoff run` (SIGNOFF PASS,
recorded in `runs/signoff.csv`) with the reworked clock tree of `runs/clock-tree-rework.rst`.
The top's database is the second build with the reworked tree, mended by two ECO rounds,
the second on sign-off's own parasitics (`eco2`, commit `07b54c4`,
`runs/top-eco-second-round.rst`). Its first complete sign-off run, recorded, meets
setup, hold, slew, DRC and LVS. It misses the port-register skew of the register
ports behind their clock gates and of the scan paths in shift mode, and one net that
the extraction splits, while three checks failed only on pending rows that are now
removed. A third ECO round for the skew ran, but sign-off's timing checks found it
worse (hold -0.108 ns, 4 slew pins, skew 0.967 ns), so `eco2` stays the best database. Every miss that is known stands in `signoff/pending` and in the table below.

The RTL is frozen at `LANES = 1` (specification, RTL freeze). From then on an RTL change
needs a reason from a report, a review finding or a failing test, and CI runs coverage.

![Placed top level](runs/placed-top.png)

The placed top level (`place-top`, commit `5fc2da5`): four partitions in the north row, the eight state macros around
the cross-shaped channel at the centre, the datapath in the channel and the capture and
result registers along the south edge.

## Targets and measured results

Figures name their run; the records are in `runs/`. Sign-off runs are `signoff run` on
the named level, every check, slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per pixel times lanes | at most 8.16 | 8.0 (8 cycles, `LANES = 1`) | partition sign-off run, commit `f45d927` (`bench_pixel_cycles`) |
| Partition size (plan 18,000 cells) | nearest of `LANES` 1 and 2 | 28,920 cells and 1,524 buffers at `LANES = 1`; 54,761 cells at 2 | `runs/synth-lanes.rst`; the flow's synthesis of the frozen RTL (specification, RTL freeze) |
| Top size (plan 16,000 cells) | | 31,994 cells (5,653 flops, 118 clock gates) and 1,941 buffers | top synthesis of the frozen RTL, `runs/top-signoff.rst` |
| Placed WNS, slow corner | no worse than -0.49 ns | partition +0.73; top +0.47 | `runs/first-placement.rst`; `runs/top-signoff.rst` |
| Outlines at the starting utilization | partition 54%, top 52% at about 2:1 | partition 1431.36 x 1304.10 um (55% routed); top 6296.64 x 3163.86 um, 1.99:1 (53% routed) | `runs/partition-route.rst`, `runs/top-signoff.rst` |
| Die area | | top 19,921,687 um2; partition 1,866,637 um2 | same |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, figures recorded (14.74 mW) | `signoff run --record`, commit `03de958`, `runs/clock-tree-rework.rst` |
| Setup and hold, every mode and corner, partition | closed | setup +0.699 ns, hold +0.049 ns | same |
| Top clock latency, slow corner, reworked tree | no target; drives the port and boundary figures | core registers 5.14 to 6.30 ns (mean 5.64, 7.8 ns at most before), partition core pins 3.67 to 3.89 ns, capture registers 5.38 to 6.88 ns | top clock tree stage, commit `03de958`, `runs/clock-tree-rework.rst` |
| Setup and hold, top | closed | every item met: setup +0.087 ns (func and BIST, slow), hold +0.027 ns (fast), removal +0.095 ns (fast), shift recovery at `tdo` +0.275 ns | top sign-off of `eco2`, commit `07b54c4`, `runs/top-eco-second-round.rst` |
| Top slew and clocks | within limits | slew, capacitance and fanout met in every mode and corner; port-register skew 1.353 ns on `capture_clk` (0.75 ns) and 0.643 ns on `core_clk` (0.5 ns) behind the register ports' clock gates, 1.796 ns on `capture_clk` in shift (1.2 ns) (miss); clock slew within 150 ps | same |
| Top routing, antenna, grid, IR, power | clean, within 1.1% | routing (no open or short), antenna, placement, grid, macros, corners, levels, goals and the constraint checks pass; IR 0.378% VDD, 0.346% VSS; 78.78 mW with the partitions; parasitics fails on one net that the extraction splits (miss) | same |
| Top DRC and LVS | clean | the kit's decks find no violation that sign-off counts; LVS 11 of 11 items pass. The decks mark 1,606 M1.b and 8 NW.b1 where state macros abut, between two black boxes, which sign-off does not count (listed as a miss) | same |
| Flat timing across both levels (design review DR9) | closed in every mode at slow and fast, every net fully annotated | both levels' parasitics joined at the partition pins; setup and hold met in every mode (func setup +0.374 ns, hold +0.176 ns at slow and +0.050 ns at fast); one top driver partially annotated, on the net that the top's extraction splits (miss); core clock boundary skew 0.450 ns within 0.6 ns | `verify/flat_timing.py` on `eco2`, commit `9331ee5`, `runs/flat-timing.rst` |
| Partition clock insertion | at most 1.5 ns | 1.74 ns rising and 1.90 ns falling at slow, 0.79 and 0.85 ns at fast (miss; 2.42 ns before the rework) | partition views of the ECO database, commit `03de958`, `runs/clock-tree-rework.rst` |
| Gate-level simulation and memory BIST on every macro | every run, both netlists, four starts | partition 24 of 24; top 24 of 24, `test=mbist` included | partition sign-off run, commit `03de958`; top sign-off of `eco2`, commit `07b54c4` |
| Coverage | 90% of lines and branches | partition 99.71% and 99.52%; top 3 of 3 items pass | partition sign-off run, commit `03de958`; top sign-off of `ecoT` |
| Mutants | 85% of all, 70% of control | partition 30 of 30, 19 of 20; top 29 of 30, 18 of 20 (28 and 17 before the bench of `fdd0003`) | partition sign-off run, commit `03de958`; top sign-off of `ecoT` |
| Scan shift through every chain | pass | partition 16 chains, 2,430 flops; top 80 chains, 15,324 flops, all pass | `make scan-partition` on `03de958`; `make scan-top` on `eco2` |
| No control output unknown after reset | pass | partition 4 outputs, top 19 outputs, all known | `make four-state-partition`; `make four-state-top` on `eco2` |
| Antenna rules, a diode counted from its own layer | no violation | partition 54 items on 10 gate shapes, worst ratio 257 against 200; top 74 items on 14 gate shapes, worst 274.9 (miss) | `make antenna-partition` on `03de958`; `make antenna-top` on `eco2`, `runs/top-eco-second-round.rst` |
| Fixed latency, bank address to partial sum | at most 10 cycles | 10 cycles at `LANES = 1` in the RTL, asserted in every bench run; the routed databases above still hold the earlier 13-cycle lane | `runs/lane-change.rst` |
| Idle power / full load, standard cells | at most 15% | 10.6% (12.04 of 120.67 mW in all) | `verify/power_report.py all` on both levels' final netlists, top `eco2`, `runs/top-eco-second-round.rst` |
| Half aperture / full load | at most 70% | 35.9% | same |
| Flops behind clock gates | at least 90% | 98.92% of 15,324, every level over 90% | `make gating-share` on both levels' final netlists, top `eco2` |
| SRAM enabled only when accessed | every cycle | no enable without an access, 16 macros, 3 runs | `make activity`, same netlists |
| Static IR drop | 2% per rail at 1.25 x full load (top 1.1%, partition 0.5% at full load) | full load: top 0.540% VDD, 0.628% VSS; partition 0.068%, 0.080%. At 1.25 x: 0.760% VDD, 0.885% VSS across both levels | `verify/power_report.py all` on `eco2`, `runs/top-eco-second-round.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gen_sine_rom.py` generates `vfb_sine_rom.sv` |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and echo generator |
| `tests/` | model tests; `tests/cases/` holds generated cases and their generator |
| `constraints/` | SDC for each level and mode, and the flow's SDC |
| `flow/` | ORFS configuration, Tcl hooks, floorplan generator, floorplan and scan check |
| `signoff/` | sign-off configuration of each level, locked limits and the pending list |
| `doc/` | specification, interface manual, design review |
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
                              # eco-top runs two rounds
    make parasitics-top VARIANT=eco2
                              # a variant's extraction, as sign-off extracts, and the split-net check
    make signoff              # every level from a clean checkout to GDS, ECOs included, then signoff
    make scan-top four-state-top flat-timing activity gating-share power-report
                              # the project's own checks on the final netlists

`build/` holds every generated file and is never committed.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- The top's port-register skew misses behind the register ports' clock gates (1.35 ns
  on `capture_clk`, 0.64 ns on `core_clk`) and on the scan paths in shift mode (1.80 ns
  against 1.2 ns). The third ECO round (`eco3`) moves those clock gates and searches the
  shift mode; on `eco2` it left hold -0.108 ns, 4 slew pins and 0.967 ns of skew, since
  the taps move the mean they aim at (`runs/top-eco-second-round.rst`).
- Sign-off's extraction splits one net of `eco2` (`u_velocity/u_arctan2/net31358`) that
  its routing check and LVS find whole, because the extractor joins a net's shapes by the
  order they are stored in. The flow now writes such nets again in another order with the
  same shapes, which joins this one; the top has not been built again with it
  (`runs/top-eco-extraction.rst`).
- The top's sign-off run failed slack, electrical and drc only on pending rows under
  which nothing failed. Those rows are removed; no run has judged the top since.
- The partition's clock insertion is 1.74 ns against 1.5 ns. Its latest registers are
  free-running ones behind 15 balancing buffers, and moving its root gates to the mean
  of their loads changed nothing at the tree stage. The H-tree still reaches the top's
  partition pins late (3.7 to 3.9 ns), and a trunk of the project's own was not tried.
  The top's core root gate sits beside the tree's root buffer, 600 um south of the die
  centre that the plan names for it.
- Flat timing meets setup and hold, but 350 drivers whose nets cross a partition edge
  or reach a port are only partly annotated, over its limit of 50.
- The top's state macros abut in pairs, and the kit's decks mark 1,606 Metal1 and 8
  N-well spacing errors along the two shared edges, which sign-off does not count since
  both shapes lie in black-box macros. The floorplan needs a gap between them, which
  means building the top again.
- The strict antenna check finds gates over the ratio of 200 at both levels (worst 257
  in the partition, 274.9 in the top's GDS).
- The lane change that meets the fixed latency (10 cycles, `runs/lane-change.rst`) came
  after the routed databases, so both levels must be built again from it.
- Four mutants survive the sharper bench of `fdd0003` (partition 1, top 3). No port
  shows any of them in legal use, and `runs/bench-mutants.rst` gives the reason for each.
- The locked planned sizes (36,000 cells for the partition and 32,000 for the top) are
  twice the requirement's estimates of 18,000 and 16,000. Measured sizes exceed the
  estimates at either lane count, and the lock is used as it stands.
- `make signoff` has not been run from a clean checkout in one piece. Each of its steps
  has been run separately, the top's flow and ECO rounds by the same flow calls outside
  make, as the records say. It runs the top's sign-off at three jobs, since one run
  holds up to about 41 GB.
- CI took 16 minutes (941 s) in a rehearsal of `.ci/run` with an empty home on a fresh
  clone of `32001a5`, with mutants and coverage.
