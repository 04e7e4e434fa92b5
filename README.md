# Vercelli-VFB

Vercelli-VFB is the receive beamformer of a 32-channel plane-wave vascular ultrasound
scanner. It stores one emission's demodulated I/Q echoes in eight sample banks, forms two
laterally oscillating receive lines for each of up to 2,048 pixels, accumulates the
lag-one autocorrelation of their spatial-quadrature pair over an ensemble of emissions,
and returns the axial and lateral phase per emission of every pixel. It is built in IHP
SG13G2 at 103 MHz as a top level, `vfb_top`, holding four hardened copies of one
sub-aperture partition, `vfb_subaperture`.

The design is **not signed off**. RTL, testbench, reference model and constraints are in
place, and the physical flow is being brought up; the table below says what has been
measured and what has not.

![Placed top level](runs/placed-top.png)

The placed top level: four partitions in the north row, the eight state macros around
the cross-shaped channel at the centre.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per pixel times lanes | at most 8.16 | 8.0 (8 cycles, `LANES = 1`) | `signoff --only lock,design,bench`, commit `9df4c00` |
| Testbench runs on RTL | 12 of 12 | 12 of 12 pass, 11.4 s of simulation | same |
| Partition size (plan 18,000 cells) | nearest of `LANES` 1 and 2 | 30,034 cells at `LANES = 1`, 55,920 at 2 (first synthesis); 28,920 and 1,524 buffers in the committed flow | `runs/synth-lanes.rst`; CI run of commit `b83b9d8` |
| Top size (plan 16,000 cells) | | 32,041 cells (5,653 flops, 118 clock gates) and 1,940 buffers | `runs/first-placement.rst` |
| Mutants caught at the top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (no margin in the first draw) | `runs/bench-bringup.rst`, commit `13281a5` |
| Mutants caught at the partition | 26 of 30, 14 of 20 | both bars met | `runs/runs.rst` |
| Fixed latency, bank address to partial sum | at most 10 cycles | 13 cycles at `LANES = 1` (miss, follows from the lane count) | specification, Size and lane count |
| Placed WNS, slow corner | no worse than -0.49 ns | partition 0.00 (worst slack +0.73), top -0.47 | `runs/first-placement.rst`, commit `7a205c0` |
| Utilization, partition and top | 54% and 52% | 53% and 52% (dies 1431 x 1304 um and 5836 x 3413 um, 1.71:1) | same |
| Top outline | about 2:1 | 1.71:1 as placed at `7a205c0`; the floorplan generator now gives 6297 x 3164 um (1.99:1), placed through the grid but not yet through global placement | `runs/first-placement.rst` |
| Setup and hold at slow and fast, every mode | closed | not run | |
| Idle power / full load | at most 15% | not run | |
| Half aperture / full load | at most 70% | not run | |
| Flops behind clock gates | at least 90% | not run | |
| SRAM enabled only when accessed | every cycle | RTL assertions hold in all 12 runs | `signoff --only bench` |
| Static IR drop at 1.25 x full load | 2% per rail (top 1.1%, partition 0.5% at full load) | not run | |
| Memory BIST on every macro | pass | passes on RTL (`test=mbist`); final netlist not run | `signoff --only bench` |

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

## Tools

The project needs the tools of the `chip` machine image: Yosys with `read_slang`,
Verilator 5, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

    make test                 # what CI runs: model tests, sign-off of function at both levels,
                              # the partition through global placement, early checks, floorplan check
    make place-partition      # one stage of one level; see the Makefile for the others
    make signoff              # every level from a clean checkout to GDS, then signoff

`build/` holds every generated file and is never committed.

## Open items

No complete sign-off run has been made yet, so no level has a verdict beyond the
function checks and the early checks, and `signoff/pending` holds no rows. Open:

- Clock trees, routing, GDS, parasitics, sign-off timing in every mode, power, IR drop,
  DRC and LVS, gate-level simulation and coverage have not been run. `make signoff` has
  not been run end to end.
- The project's own scripts (scan shift simulation through every chain, four-state
  simulation after reset, flat timing across both levels, the idle and half-aperture
  power ratios, the gated-flop share, SRAM enables on the extracted netlists, the power
  and IR report) are not written yet.
- The fixed-latency requirement (10 cycles) is missed at `LANES = 1` (13 cycles).
- The locked planned sizes (36,000 cells for the partition and 32,000 for the top) are
  twice the requirement's estimates of 18,000 and 16,000. Measured sizes exceed the
  estimates at either lane count; the lock is used as it stands.
- The top's mutants meet the all-modules bar with no margin (26 of 30); the surviving
  mutants are listed in `runs/bench-bringup.rst` as weaknesses of the tests.
- CI takes about 31 minutes rather than the 20 aimed at: mutants take about 3 minutes
  at the partition and 8 at the top, and the partition's synthesis and placement 10.
