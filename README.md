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
The top's last complete build, with the earlier clock tree, was routed to GDS and mended
by a hold ECO. Its power ratios, gated share, SRAM check, drop, scan and four-state
checks passed, but its sign-off run and flat timing missed, mostly through late clocks
(`runs/top-signoff.rst`). The top is being built again with the reworked tree, and the
figures of that build stand in the table where it has reached them. Every miss that is
known stands in `signoff/pending` and in the table below.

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
| Setup and hold, top (earlier clock tree) | closed | func and BIST: setup -0.258 ns (slow, 7 endpoints), hold -0.013 ns (fast, 6 endpoints); shift: removal -1.939 ns, hold -1.241 ns and recovery -1.494 ns at the reset, trigger and `trst_n` inputs (miss) | top sign-off run on the ECO database, commit `c0e93c2`, `runs/top-signoff.rst` |
| Top DRC, LVS, routing, antenna, IR | clean, within 1.1% | antenna, placement, grid, macros, parasitics, corners and the constraint checks pass; clocks fails (port-register skew up to 1.85 ns, clock-pin slew 628 ps); DRC, LVS, routing and IR had not reported when this table was written | top sign-off run, commit `c0e93c2` |
| Flat timing across both levels (design review DR9) | closed in every mode at slow and fast | reworked top after its ECO: func and BIST setup -0.335 ns, hold -0.040 ns; shift setup -1.292 ns, hold -0.073 ns; core clock boundary skew 0.47 ns within 0.6 ns (miss); second build `ecoS`: func setup +0.130 ns, hold -0.090 ns | `make flat-timing` on the top of `03de958` with the ECO of `9560a48`, `runs/clock-tree-rework.rst` |
| Partition clock insertion | at most 1.5 ns | 1.74 ns rising and 1.90 ns falling at slow, 0.79 and 0.85 ns at fast (miss; 2.42 ns before the rework) | partition views of the ECO database, commit `03de958`, `runs/clock-tree-rework.rst` |
| Gate-level simulation and memory BIST on every macro | every run, both netlists, four starts | partition 24 of 24; top 24 of 24, `test=mbist` included | partition sign-off run, commit `03de958`; top sign-off run, commit `7bb8378` (ended early, `runs/top-signoff.rst`) |
| Coverage | 90% of lines and branches | partition 99.71% and 99.52%; top 99.84% and 99.74% | partition sign-off run, commit `03de958`; top `signoff --only coverage`, same bench and RTL, and passed in the top run of `c0e93c2` |
| Mutants | 85% of all, 70% of control | partition 30 of 30, 19 of 20; top 29 of 30, 18 of 20 (28 and 17 before the bench of `fdd0003`) | partition sign-off run, commit `03de958`; top `signoff --only mutants` on `fdd0003`, `runs/bench-mutants.rst` |
| Scan shift through every chain | pass | partition 16 chains, 2,430 flops; top 80 chains, 15,324 flops, all pass | `make scan-partition` on `03de958`; `make scan-top` on the reworked top after its ECO |
| No control output unknown after reset | pass | partition 4 outputs, top 19 outputs, all known | `make four-state-partition`; `make four-state-top`, same databases |
| Fixed latency, bank address to partial sum | at most 10 cycles | 13 cycles at `LANES = 1` (miss, follows from the lane count) | specification, Size and lane count |
| Idle power / full load, standard cells | at most 15% | 10.0% | `make power-report` on both levels' final netlists (top of `03de958` with the ECO of `9560a48`), `runs/clock-tree-rework.rst` |
| Half aperture / full load | at most 70% | 35.3% | same |
| Flops behind clock gates | at least 90% | 98.92% of 15,324, every level over 90% | `make gating-share`, same |
| SRAM enabled only when accessed | every cycle | no enable without an access, 16 macros, 3 runs | `make activity`, same |
| Static IR drop | 2% per rail at 1.25 x full load (top 1.1%, partition 0.5% at full load) | full load: top 0.54% VDD, 0.59% VSS; partition 0.07%, 0.08%. At 1.25 x: 0.76% VDD, 0.84% VSS across both levels | `make power-report`, same |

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
    make eco-partition        # the hold ECO on the routed partition; eco-top likewise
    make signoff              # every level from a clean checkout to GDS, ECOs included, then signoff
    make scan-top four-state-top flat-timing activity gating-share power-report
                              # the project's own checks on the final netlists

`build/` holds every generated file and is never committed.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- The top's clock tree was the main cause of what is left in the top's sign-off run. The
  reworked trees (`runs/clock-tree-rework.rst`) bring the partition's insertion from
  2.42 to 1.74 ns rising, still over its 1.5 ns budget, and the top's core registers from
  up to 7.8 ns to 5.1 to 6.3 ns after the pin. The H-tree still reaches the partitions'
  pins late (3.7 to 3.9 ns), and a trunk of the project's own was not tried. The top's
  core root gate now sits beside the tree's root buffer, 600 um south of the die centre
  that the plan names for it.
- The reworked top has been routed twice and mended by the hold ECO, and the project's
  own checks ran on the first of the two. Neither has been through `signoff run`, so the
  rows on the top's sign-off timing, DRC, LVS, slew and clocks still come from the
  earlier build. The second build (`runs/clock-tree-rework.rst`) closes func setup in
  flat timing and is the base for the next sign-off run.
- Flat timing still misses. With the ECO's shift-mode minimum on the reset and trigger
  pins, shift hold went from -2.1 to -0.07 ns, but setup misses by 1.3 ns on `trst_n`
  into the TAP's falling-edge `tdo` register, and func setup by 0.34 ns in the first
  build (met in the second). The core clock's boundary skew is 0.47 ns, within 0.6 ns.
- The top's routed database keeps 15 pins over the 1.0 ns slew limit in the flow's
  report, on capture write-data wires and on nets with antenna diodes. A `repair_design`
  step in the ECO made them worse and was taken out again (`runs/top-signoff.rst`).
- The fixed-latency requirement (10 cycles) is missed at `LANES = 1` (13 cycles).
- Four mutants survive the sharper bench of `fdd0003` (partition 1, top 3). No port
  shows any of them in legal use, and `runs/bench-mutants.rst` gives the reason for each.
- The locked planned sizes (36,000 cells for the partition and 32,000 for the top) are
  twice the requirement's estimates of 18,000 and 16,000. Measured sizes exceed the
  estimates at either lane count, and the lock is used as it stands.
- `make signoff` has not been run from a clean checkout in one piece. Each of its steps
  has been run separately, the top's flow and ECO by the same flow calls outside make,
  as the records say.
- CI took 16 minutes in a rehearsal on a fresh clone of `d46562e`, with mutants and coverage.
