# Vercelli-VFB

Vercelli-VFB is the receive beamformer of a 32-channel plane-wave vascular ultrasound
scanner. It stores one emission's demodulated I/Q echoes in eight sample banks, forms two
laterally oscillating receive lines for each of up to 2,048 pixels, accumulates the
lag-one autocorrelation of their spatial-quadrature pair over an ensemble of emissions,
and returns the axial and lateral phase per emission of every pixel. It is built in IHP
SG13G2 at 103 MHz as a top level, `vfb_top`, holding four hardened copies of one
sub-aperture partition, `vfb_subaperture`.

The design is **not signed off**. The partition, rebuilt on the lane that meets the
fixed latency of 10 cycles, passes `signoff run` (SIGNOFF PASS, commit `bf3e860`,
recorded in `runs/signoff.csv`, `runs/lane-rebuild.rst`). The top was built once on the
changed lane, with the state-macro gap and the port registers' own clock branches, but on
the partition's first build, before a fanout fix in the partition's tree, so it has no
sign-off run; it must be built again on the final partition. The top's figures of
sign-off below are those of the frozen lane's `eco2` database (commit `07b54c4`), marked
as such. Every miss that is known stands in `signoff/pending` and in the table below.

The RTL was frozen at `LANES = 1` (specification, RTL freeze), and one change followed
for the fixed latency: the lane now multiplies the read sample by two combined
coefficients formed ahead of the address (`runs/lane-change.rst`), reviewed against the
requirements and the specification before it landed (design review DR10 to DR13,
`runs/lane-review.rst`).

![Placed top level](runs/placed-top.png)

The placed top level (`place-top`, commit `5fc2da5`): four partitions in the north row, the eight state macros around
the cross-shaped channel at the centre, the datapath in the channel and the capture and
result registers along the south edge.

## Targets and measured results

Figures name their run; the records are in `runs/`. Rows that name `eco2` come from the
frozen lane's top and its partition, built before the lane change. Sign-off runs are `signoff run` on
the named level, every check, slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per pixel times lanes | at most 8.16 | 8.0 (8 cycles, `LANES = 1`) | partition sign-off run, commit `f45d927` (`bench_pixel_cycles`) |
| Partition size (plan 18,000 cells) | nearest of `LANES` 1 and 2 | 27,794 cells and 1,746 buffers at `LANES = 1` (28,920 on the frozen lane); 54,761 cells at 2 on the frozen lane | the flow's synthesis of the changed lane (specification, RTL freeze), `runs/lane-change.rst`; `runs/synth-lanes.rst` |
| Top size (plan 16,000 cells) | | 31,996 cells (5,651 flops, 118 clock gates) and 1,937 buffers | top synthesis of the changed lane, `runs/lane-rebuild.rst` |
| Placed WNS, slow corner | no worse than -0.49 ns | partition +0.73; top +0.47 | `runs/first-placement.rst`; `runs/top-signoff.rst` |
| Outlines at the starting utilization | partition 54%, top 52% at about 2:1 | partition 1431.36 x 1292.76 um (55% routed); top 6276.96 x 3152.52 um, 1.99:1 (53% routed) | `runs/lane-rebuild.rst` |
| Die area | goals 1,866,700 um2 (partition) and 19,921,700 um2 (top) | partition 1,850,405 um2 (sign-off `goals` passes); top 19,788,242 um2 | same |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded (13.07 mW) | `signoff run --record` on the changed lane, commit `bf3e860`, `runs/lane-rebuild.rst` |
| Setup and hold, every mode and corner, partition | closed | setup +0.550 ns, hold +0.034 ns | same |
| Top port-register spread at the tree stage, changed lane | within the clocks limits (0.5 ns core, 0.75 ns capture, 1.2 ns ring, tck and shift) | capture +0.299 ns, core -0.176 ns, ring +0.429 ns, tck +0.233 ns at slow in func; at most 0.521 ns in shift (the project's own check; sign-off has not run on this top) | top tree stage, `runs/lane-rebuild.rst`, `runs/top-clock-design.rst` |
| Setup and hold, top | closed | frozen lane `eco2`: every item met, setup +0.087 ns (func and BIST, slow), hold +0.027 ns (fast), removal +0.095 ns (fast). Changed lane: the flow's final report before ECO gives setup -0.29 ns, not judged by sign-off | top sign-off of `eco2`, commit `07b54c4`, `runs/top-eco-second-round.rst`; `runs/lane-rebuild.rst` |
| Top slew and clocks | within limits | frozen lane `eco2`: slew, capacitance and fanout met; port-register skew 1.353 ns on `capture_clk` (0.75 ns), 0.643 ns on `core_clk` (0.5 ns), 1.796 ns in shift (1.2 ns) (miss) | top sign-off of `eco2`, commit `07b54c4` |
| Top routing, antenna, grid, IR, power | clean, within 1.1% | frozen lane `eco2`: routing, antenna, placement, grid, macros, corners, levels, goals and the constraint checks pass; IR 0.378% VDD, 0.346% VSS; 78.78 mW with the partitions; parasitics fails on one net that the extraction splits (miss, `tool:`). Changed lane: routed with 0 markers and no global-route overflow, 2 nets over the router's own antenna limit | top sign-off of `eco2`, commit `07b54c4`; `runs/lane-rebuild.rst` |
| Top DRC and LVS | clean | frozen lane `eco2`: no violation that sign-off counts; LVS 11 of 11. The decks marked 1,606 M1.b and 8 NW.b1 where state macros abutted; the macros now stand 20 um apart, not yet checked by the decks on a routed top (miss) | top sign-off of `eco2`, commit `07b54c4` |
| Flat timing across both levels (design review DR9) | closed in every mode at slow and fast, every net fully annotated | both levels' parasitics joined at the partition pins; setup and hold met in every mode (func setup +0.374 ns, hold +0.176 ns at slow and +0.050 ns at fast); one top driver partially annotated, on the net that the top's extraction splits (miss); core clock boundary skew 0.450 ns within 0.6 ns | `verify/flat_timing.py` on `eco2`, commit `9331ee5`, `runs/flat-timing.rst` |
| Partition clock insertion | at most 1.5 ns | 1.722 ns rising and 1.860 ns falling at slow at the tree stage (miss after three attempts; 2.42 ns before the first) | `make clock-levels-partition STAGE=4_cts` on `bf3e860`, `runs/partition-clock-insertion.rst`, `runs/lane-rebuild.rst` |
| Gate-level simulation and memory BIST on every macro | every run, both netlists, four starts | partition (changed lane) 24 of 24; top (frozen lane `eco2`) 24 of 24, `test=mbist` included | partition sign-off on `bf3e860`; top sign-off of `eco2`, commit `07b54c4` |
| Coverage | 90% of lines and branches | partition 99.73% and 99.52%; top 99.85% and 99.74% | `signoff run --only coverage,mutants` on the changed lane, `runs/bench-latency.rst` |
| Mutants | 26 of 30 drawn, 14 of 20 in control | partition 28 of 30, 19 of 20; top 27 of 30, 19 of 20 | same |
| Scan shift through every chain | pass | partition (changed lane) and top (frozen lane `eco2`, 80 chains, 15,324 flops) pass | `make scan-partition` on `bf3e860`; `make scan-top` on `eco2` |
| No control output unknown after reset | pass | partition (changed lane) 4 outputs; top (frozen lane `eco2`) 19 outputs, all known | `make four-state-partition` on `bf3e860`; `make four-state-top` on `eco2` |
| Antenna rules, a diode counted from its own layer | no violation | partition 0 items (PASS, 827 diodes); top (frozen lane `eco2`) 74 items on 14 gate shapes, worst 274.9 (miss) | `make antenna-partition` on `bf3e860`; `make antenna-top` on `eco2` |
| Fixed latency, bank address to partial sum | at most 10 cycles | 10 cycles at `LANES = 1` (6 at `LANES = 2`), asserted in every slot of every bench run at every partition | `vfb_latency_check` in every run of `signoff run --only bench` on the changed lane, `runs/bench-latency.rst`, `runs/lane-review.rst` |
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
                              # eco-top runs two rounds
    make parasitics-top VARIANT=eco2
                              # a variant's extraction, as sign-off extracts, and the split-net check
    make signoff              # every level from a clean checkout to GDS, ECOs included, then signoff
    make scan-top four-state-top flat-timing activity gating-share power-report
                              # the project's own checks on the final netlists
    make views pin-order      # hand-off views into build/views, doc/pin_order.rst

`build/` holds every generated file and is never committed.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- The top must be built again on the final partition, then its ECO rounds, the own
  checks and a complete `signoff run --record`. The build of the changed lane used the
  partition's first views, whose tree root drove 16 clock loads, and its first ECO round
  stopped on RSZ-0074 in setup repair, which now warns and goes on
  (`runs/lane-rebuild.rst`).
- Sign-off has not judged the port registers' own branches. The project's check passes
  at the tree stage; `eco2` missed (1.353 ns on `capture_clk`).
- Sign-off's extractor joins a net's shapes by the order they are stored in and split one
  net of `eco2` (`tool:` row). The flow's own extraction, made with sign-off's rules, now
  finds such nets and writes them again in reverse order (`runs/top-eco-extraction.rst`).
- The top's strict antenna count was 274.9 on `eco2`. The partition passes now, but a
  stand-in for the top's wiring leaves three partition inputs whose diodes the router
  reaches only through Metal4 (`runs/antenna-strict.rst`).
- The state macros stand 20 um apart, but no routed top with the gap has been through
  the kit's decks.
- The partition's clock insertion is 1.722 ns against 1.5 ns after three attempts.
- Flat timing on joined parasitics has run only on `eco2`, where it fails on the split
  net's driver.
- Design review DR14, found by reasoning only: a BIST start sent while `mbist_mode` is low
  can stay latched in a partition. No run has shown it, and no fix is in.
- Mutant survivors: partition 1, 25 and 101, top 4, 6, 19 and 97. No port shows any of
  them under traffic the top can give (`runs/bench-mutants.rst`, `runs/bench-latency.rst`).
- The hand-off documents (`doc/integration.rst`, `doc/power.rst`, `doc/pin_order.rst`)
  give the figures of `eco2` and must be written again from the final databases.
  `make views` now takes the flow's own extraction.
- `make signoff` has not been run from a clean checkout in one piece.
