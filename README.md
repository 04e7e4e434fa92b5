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
The top's database is the second build with the reworked tree, mended by the setup, slew
and hold ECO of `24ae44c` (`ecoT`, `runs/top-eco-repair.rst`). Its sign-off misses by
0.11 ns of setup, 0.07 ns of hold, 7 slew pins, one net's extraction, the
port-register skew of the capture and core clocks, and 1,606 Metal1 spacing errors
where state macros abut. All checks together need more memory than this machine has,
so they ran in parts, and one DRC deck has not finished. LVS errors on the partition's
inside, since the partition's passing run was not in that run's folder. Every miss that
is known stands in `signoff/pending` and in the table below.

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
| Setup and hold, top | closed | func and BIST setup -0.106 ns (slow, 2 endpoints); hold -0.068 ns (fast, 3 endpoints, every mode); shift removal -0.035 ns (fast, 3 endpoints); shift recovery at `tdo` met (was -1.494 ns) (miss) | top sign-off of `ecoT`, commit `8e09b2c`, `runs/top-eco-repair.rst` |
| Top slew and clocks | within limits | 7 pins over, worst 0.743 ns against the state macros' 0.595 ns (was 55); port-register skew 1.702 ns on `capture_clk` (0.75 ns) and 0.897 ns on `core_clk` (0.5 ns); clock slew 94.8 ps within 150 ps (was 628 ps) (miss) | same |
| Top routing, antenna, grid, IR, power | clean, within 1.1% | routing (no open or short), antenna, placement, grid, macros, corners, levels, goals and the constraint checks pass; IR 0.29%; 19.72 mW for the top's own cells; parasitics fails on one net that the extraction splits | same, the rest in runs with `--only` on `437095e` |
| Top DRC and LVS | clean | front-end deck: no violation; back-end deck: 1,606 M1.b where state macros abut, at two edges (miss); the wells deck had not finished when this table was written; LVS 11 of 12 items pass, and errors on the partition's inside, whose passing run the decks run did not find (miss) | same, the decks alone at two jobs |
| Flat timing across both levels (design review DR9) | closed in every mode at slow and fast | setup met in every mode (func +0.224 ns, shift +0.377 ns); hold -0.087 ns at slow and -0.058 ns at fast (shift); 54 top and 296 boundary drivers without full parasitics; core clock boundary skew 0.445 ns within 0.6 ns (miss) | `verify/flat_timing.py` on `ecoT`, `runs/top-eco-repair.rst` |
| Partition clock insertion | at most 1.5 ns | 1.74 ns rising and 1.90 ns falling at slow, 0.79 and 0.85 ns at fast (miss; 2.42 ns before the rework) | partition views of the ECO database, commit `03de958`, `runs/clock-tree-rework.rst` |
| Gate-level simulation and memory BIST on every macro | every run, both netlists, four starts | partition 24 of 24; top 24 of 24, `test=mbist` included | partition sign-off run, commit `03de958`; top sign-off of `ecoT`, commit `8e09b2c` |
| Coverage | 90% of lines and branches | partition 99.71% and 99.52%; top 3 of 3 items pass | partition sign-off run, commit `03de958`; top sign-off of `ecoT` |
| Mutants | 85% of all, 70% of control | partition 30 of 30, 19 of 20; top 29 of 30, 18 of 20 (28 and 17 before the bench of `fdd0003`) | partition sign-off run, commit `03de958`; top sign-off of `ecoT` |
| Scan shift through every chain | pass | partition 16 chains, 2,430 flops; top 80 chains, 15,324 flops, all pass | `make scan-partition` on `03de958`; `make scan-top` on `ecoT` |
| No control output unknown after reset | pass | partition 4 outputs, top 19 outputs, all known | `make four-state-partition`; `make four-state-top` on `ecoT` |
| Antenna rules, a diode counted from its own layer | no violation | partition 54 items on 10 gate shapes, worst ratio 257 against 200 (miss); top not checked | `make antenna-partition` on `03de958`, `runs/top-eco-repair.rst` |
| Fixed latency, bank address to partial sum | at most 10 cycles | 13 cycles at `LANES = 1` (miss, follows from the lane count) | specification, Size and lane count |
| Idle power / full load, standard cells | at most 15% | 10.5% (11.94 of 120.56 mW in all) | `verify/power_report.py all` on both levels' final netlists, top `ecoT`, `runs/top-eco-repair.rst` |
| Half aperture / full load | at most 70% | 35.8% | same |
| Flops behind clock gates | at least 90% | 98.92% of 15,324, every level over 90% | `make gating-share` on both levels' final netlists, top `ecoT` |
| SRAM enabled only when accessed | every cycle | no enable without an access, 16 macros, 3 runs | `make activity`, same netlists |
| Static IR drop | 2% per rail at 1.25 x full load (top 1.1%, partition 0.5% at full load) | full load: top 0.543% VDD, 0.635% VSS; partition 0.068%, 0.080%. At 1.25 x: 0.764% VDD, 0.893% VSS across both levels | `verify/power_report.py all`, same |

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

- No top sign-off run has covered every check in one piece. At six jobs the run needs
  about 49 GB once its DRC and LVS start, over this machine's 47 GB, and the kernel ended
  it. The top's `ecoT` database was judged by that run up to its timing checks and then
  by runs with `--only` (`runs/top-eco-repair.rst`). Its DRC and LVS, run alone at two
  jobs, had not finished when this was written, and `runs/signoff.csv` has no row for
  the top yet. Next: one run of every check at fewer jobs, started alone at the
  beginning of a session.
- The top's timing misses are small after the ECO of `24ae44c`: setup -0.106 ns on two
  endpoints that the flow's extraction read at +0.22 ns, hold -0.068 ns and shift removal
  -0.035 ns. A second ECO round on sign-off's own parasitics is the next step.
- Port-register skew misses on `capture_clk` (1.70 ns against 0.75 ns) and `core_clk`
  (0.90 ns against 0.5 ns) at the registers behind far-load clock buffers.
- Sign-off's extraction splits one net (`u_velocity/u_arctan2/net31358`) that its
  routing check finds routed with no open, and the flow's extraction splits it the same
  way.
- The partition's clock insertion is 1.74 ns against 1.5 ns. Its latest registers are
  free-running ones behind 15 balancing buffers, and moving its root gates to the mean
  of their loads changed nothing at the tree stage. The H-tree still reaches the top's
  partition pins late (3.7 to 3.9 ns), and a trunk of the project's own was not tried.
  The top's core root gate sits beside the tree's root buffer, 600 um south of the die
  centre that the plan names for it.
- Flat timing misses hold by 0.087 ns and counts 350 drivers without full parasitics,
  over its limit of 50.
- The top's state macros abut in pairs, and the kit's deck finds 1,606 Metal1 spacing
  errors along the two shared edges. The floorplan needs a gap between them, which
  means building the top again.
- The strict antenna check finds 10 gate shapes over the ratio in the partition's GDS;
  the top's GDS has not been checked.
- The fixed-latency requirement (10 cycles) is missed at `LANES = 1` (13 cycles).
- Four mutants survive the sharper bench of `fdd0003` (partition 1, top 3). No port
  shows any of them in legal use, and `runs/bench-mutants.rst` gives the reason for each.
- The locked planned sizes (36,000 cells for the partition and 32,000 for the top) are
  twice the requirement's estimates of 18,000 and 16,000. Measured sizes exceed the
  estimates at either lane count, and the lock is used as it stands.
- `make signoff` has not been run from a clean checkout in one piece. Each of its steps
  has been run separately, the top's flow and ECO by the same flow calls outside make,
  as the records say.
- CI took 16 minutes (941 s) in a rehearsal of `.ci/run` with an empty home on a fresh
  clone of `32001a5`, with mutants and coverage.
