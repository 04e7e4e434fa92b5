Runs
====

Every figure below comes from the named run on the named commit. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty, at the stage that
the row names: ideal clocks up to detailed placement, propagated clocks after the tree.
Sign-off rows give the worst item over every mode and corner. Area is the design area
(cells, macros and partition outlines) and the utilization over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-lanes (``LANES`` = 2 and 1)
     - ``a0514ed``
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 55,920 and 30,034 cells
   * - place-partition
     - ``7a205c0``
     - partition
     - detailed placement
     - 0.00 (worst slack +0.73)
     - 0.00
     - not judged before the tree
     - not routed
     - not run
     - 958,650 um2, 53%, die 1431.36 x 1304.10 um
   * - place-top
     - ``7a205c0``
     - top
     - detailed placement
     - -0.47
     - -1.68
     - not judged before the tree
     - not routed
     - not run
     - 10,260,682 um2, 52%, die 5835.84 x 3413.34 um
   * - function-vfb_top
     - ``c71ac66`` and later
     - top
     - ``signoff --only lock,design,bench``
     - 12 of 12 bench runs pass
     -
     -
     -
     -
     - pixel cycles 8, lanes 1
   * - mutants-vfb_top
     - ``80bcd84``
     - top
     - ``signoff --only mutants``
     - 19 of 30 and 16 of 20 caught
     -
     -
     -
     -
     - fails the all-modules bar of 26
   * - mutants-vfb_top, better cases
     - ``13281a5``
     - top
     - ``signoff --only mutants``
     - 26 of 30 and 17 of 20 caught
     -
     -
     -
     -
     - both bars met
   * - mutants-vfb_subaperture
     - ``80bcd84``
     - partition
     - ``signoff --only mutants``
     - passes both bars
     -
     -
     -
     -
     -
   * - early-vfb_subaperture, early-vfb_top
     - ``7a205c0``
     - both
     - ``signoff --early`` on the placed partition and the top's netlist
     - lock, sdc, constrained, exceptions pass
     -
     -
     -
     -
     -

   * - finish-partition
     - ``5e6c42d``
     - partition
     - GDS (flow's own extraction)
     - +0.70
     - 0.00
     - +0.08 after the tree; 28 more buffers at global route
     - 0
     - 0 router markers
     - 997,359 um2, 55%
   * - signoff, first run
     - ``5e6c42d``
     - partition
     - every check but gate simulation, mutants and DRC, stopped for the ECO
     - met in every mode and corner
     - 0.00
     - -0.063 (func, fast); -0.091 (shift, fast)
     - 0
     - routing passes
     - IR passes
   * - eco-partition
     - ``5fc2da5``
     - partition
     - hold ECO, GDS
     - met
     - 0.00
     - +0.05 margin met (25 buffers)
     - 0
     - 0 router markers
     -
   * - trial top, earlier partition views
     - ``5e6c42d``
     - top
     - global route, stopped
     - +0.40 placed; -0.43 after the tree
     - 0.00 placed
     - -0.27 after the tree
     - 6,035 gcells after 25 iterations
     - not routed
     - 52%, state-block arms 120 and 160 um
   * - place-top
     - ``5fc2da5``
     - top
     - detailed placement
     - +0.711
     - 0.00
     - not judged before the tree
     -
     -
     - 10,450,555 um2, 53%, die 6297.12 x 3163.86 um
   * - route-top
     - ``5fc2da5``
     - top
     - global route
     - +0.01 after the tree; met after repair
     - 0.00
     - +0.08 (2,760 buffers after the tree, 19 at global route)
     - 0 after 10 iterations
     -
     - arms 300 and 320 um

   * - signoff, ECO database
     - ``5fc2da5``
     - partition
     - every check
     - +0.678
     - 0.00
     - +0.042
     - 0
     - DRC, LVS and routing pass
     - fails gatesim (0 of 24), antenna (3 nets), record
   * - finish-top
     - ``5fc2da5``
     - top
     - GDS (flow's own extraction)
     - met
     - 0.00
     - +0.08 at global route
     - 0 after 10 iterations
     - 0 router markers
     - 10,528,511 um2, 53%
   * - signoff, first run
     - ``1bfb60f``
     - top
     - every check (running when recorded)
     - see ``top-route.rst``
     -
     -
     -
     -
     - coverage build error, gatesim 22 of 24
   * - flat-timing
     - ``1bfb60f``
     - both
     - six sessions, both levels flat
     - -0.441 (shift, slow)
     -
     - -2.037 (shift, slow)
     -
     -
     - fails, boundary skew up to 0.854 ns

   * - signoff, ECO with antenna repair
     - ``66bbf8a``
     - partition
     - every check
     - +0.678
     - 0.00
     - +0.042
     - 0
     - DRC, LVS, routing and antenna pass
     - every check passes; record open; 15.19 mW
   * - signoff --record
     - ``f45d927``
     - partition
     - every check
     - +0.678
     - 0.00
     - +0.042
     - 0
     - DRC, LVS, routing and antenna pass
     - SIGNOFF PASS, 15.19 mW, figures recorded
   * - finish-top, frozen RTL
     - ``bd7de9d`` RTL, ``5fc2da5`` flow
     - top
     - GDS (flow's own extraction)
     - +0.47 placed; -0.32 final (flow SDC)
     - -0.69 final
     - -0.99 final (160 endpoints)
     - 0 after 10 iterations
     - 0 router markers
     - 10,534,774 um2, 53%, die 6296.64 x 3163.86 um
   * - clock tree trials
     - ``f45d927``
     - top
     - clock tree and repair only
     - +0.05; +0.04 at 200 um
     -
     - +0.08; +0.07 at 200 um
     -
     -
     - 656 and 596 balancing buffers
   * - eco-top
     - ``f45d927``
     - top
     - hold ECO, GDS
     - -0.01 (flow SDC)
     - -0.01
     - +0.041 (468 cells)
     - 0
     - 0 router markers, 0 antenna
     - 10,542,454 um2, 53%; 15 slew misses
   * - eco-top with repair_design
     - ``c0e93c2``
     - top
     - hold ECO, GDS (rejected)
     - -0.62 (flow SDC)
     - -1.25
     - +0.050 (130 buffers)
     - 0
     - 0 router markers, 0 antenna
     - 10,543,889 um2; 31 slew misses
   * - own checks on eco-top
     - ``7bb8378``
     - both
     - scan, four-state, activity, gating, power, flat timing
     - -1.122 flat (shift, slow)
     -
     - -2.107 flat (shift, slow)
     -
     -
     - idle 11.3%, half 36.6%, gated 98.92%, drop 1.07% at 1.25 x
   * - signoff, eco-top
     - ``7bb8378``
     - top
     - ended by the out-of-memory killer after 62 minutes
     -
     -
     -
     -
     -
     - 14 checks passed, gatesim 24 of 24
   * - signoff, eco-top
     - ``c0e93c2``
     - top
     - every check
     - -0.258 (func, slow)
     -
     - -1.939 (shift removal, slow); -0.013 (func, fast)
     -
     - antenna passes; DRC and LVS not reported at landing
     - fails electrical (55 slew pins), slack and clocks; 21 checks passed
   * - mutants-vfb_subaperture, phase-aligned ring checks
     - ``fdd0003``
     - partition
     - ``signoff --only mutants``
     - 30 of 30 and 19 of 20 caught
     -
     -
     -
     -
     - mutant 101 left, no port shows it
   * - mutants-vfb_top, phase-aligned ring checks
     - ``fdd0003``
     - top
     - ``signoff --only mutants``
     - 29 of 30 and 18 of 20 caught
     -
     -
     -
     -
     - mutants 5, 91 and 97 left, no port shows them
   * - clock tree trials
     - ``00b2782``
     - partition
     - clock tree and repair only, six settings
     - +0.71 (adopted settings)
     -
     - +0.08
     -
     -
     - core clock max 2.24 -> 1.83 ns, capture 2.56 -> 2.22 ns
   * - eco-partition, reworked tree
     - ``03de958``
     - partition
     - hold ECO, GDS, views
     - +0.72 (flow)
     - 0.00
     - +0.05 (ECO margin)
     - 0
     - 0 router markers, 0 antenna
     - core insertion 1.74 / 1.90 ns rising / falling (slow)
   * - signoff --record, reworked tree
     - ``03de958``
     - partition
     - every check
     - +0.699
     - 0.00
     - +0.049
     - 0
     - DRC, LVS, routing and antenna pass
     - SIGNOFF PASS, 14.74 mW, 467,772 um2 of cells, figures recorded
   * - clock tree trials, root gate
     - ``00b2782``
     - top
     - clock tree and repair only
     - +0.22
     -
     - +0.08
     -
     -
     - partition pins 4.8 -> 3.8 ns, core registers mean 6.80 -> 5.81 ns
   * - top with the reworked tree
     - ``03de958``
     - top
     - GDS (flow's own extraction)
     - +0.22 after the tree; -0.01 at global route; -0.33 final
     - -0.33 final
     - +0.06 after the tree (2,239 hold buffers)
     - 0
     - 0 router markers, 39 minutes of detailed routing
     - 10,483,430 um2, 53%; 22 slew misses
   * - eco-top, shift-mode minimum and delay cells
     - ``03de958``, ECO of ``9560a48``
     - top
     - hold ECO, GDS
     - -0.34 (flow SDC, besides -2.22 on the trigger's bound read through the ECO's own SDC)
     -
     - +0.05 (4 buffers, 2 delay cells)
     - 0
     - 0 router markers, 0 antenna
     - 10,487,241 um2; build's final database
   * - own checks on eco-top
     - same
     - both
     - scan, four-state, activity, gating, power, flat timing
     - -1.292 flat (shift, slow); -0.335 (func)
     -
     - -0.073 flat (shift, slow)
     -
     -
     - idle 10.0%, half 35.3%, gated 98.92%, drop 0.84% at 1.25 x; boundary skew 0.47 ns
   * - top, distant clock loads buffered (``ctsS``, ``ecoS``)
     - ``c32ee6c``, ECO of ``9560a48``
     - top
     - GDS, hold ECO, flat timing
     - +0.13 (flow); +0.130 flat (func), -1.594 flat (shift)
     - 0.00 (flow)
     - +0.05 ECO; -0.090 flat (slow)
     - 0
     - 0 router markers, 0 antenna
     - 10,518,793 um2; 13 slew misses

   * - eco-top with setup and slew resizing (``ecoT``, from ``ctsS``)
     - ``24ae44c``
     - top
     - ECO, GDS
     - +0.22 (flow); setup repair -0.955 -> +0.229 (10 cells resized)
     - 0.00 (flow)
     - +0.05 ECO (41 buffers, 2 delay cells)
     - 0
     - 0 router markers, 0 antenna
     - 10,519,132 um2; 2 slew pins (flow); 47 drivers upsized
   * - sign-off of ``ecoT``, whole run ended at its decks, then ``--only`` runs
     - ``8e09b2c``, ``437095e``
     - top
     - sign-off without DRC and LVS
     - -0.106 (func, slow)
     - -0.110
     - -0.068 (fast); shift removal -0.035
     -
     - DRC and LVS not finished
     - 7 slew pins; port skew 1.702 ns; IR 0.29%; 19.72 mW
   * - flat timing and own checks on ``ecoT``
     - same
     - both
     - scan, four-state, flat timing
     - +0.224 (func), +0.377 (shift) flat
     - 0.000
     - -0.087 flat (slow), -0.058 (shift, fast)
     -
     -
     - 350 drivers without full parasitics; boundary skew 0.445 ns
   * - partition tree with root gates at their loads' mean (``ctsH``)
     - ``8e09b2c`` flow, trial setting
     - partition
     - clock tree
     -
     -
     -
     -
     -
     - core sinks 1.593 / 1.751 / 1.876 ns, unchanged
   * - strict antenna check on the partition's GDS
     - ``8e09b2c``
     - partition
     - own check
     -
     -
     -
     -
     - 54 items, 10 gate shapes, ratio 257
     -
   * - second ECO round on sign-off's parasitics (``eco2``, from ``ecoT``)
     - ``07b54c4``
     - top
     - ECO, GDS
     - +0.32 (flow); sign-off's -0.11 -> +0.06 (4 cells resized)
     - 0.00 (flow)
     - -0.68 -> +0.05 ECO (56 buffers)
     - 0
     - 0 router markers, 0 antenna
     - 6 clock taps; 41 drivers upsized, 144 loads buffered; 0 slew pins (flow)
   * - sign-off of ``eco2``, every check in one run, ``--record``
     - ``07b54c4``
     - top
     - sign-off
     - +0.087 (func, slow)
     - 0.000
     - +0.027 (fast)
     -
     - 0 (deck); LVS 11 of 11
     - port skew 1.353 ns; 1 split net; IR 0.378%; 78.78 mW
   * - flat timing and own checks on ``eco2``
     - ``07b54c4`` and the verify fixes after it
     - both
     - scan, four-state, flat timing, activity, power, antenna
     - +0.374 (func), +0.472 (shift) flat
     - 0.000
     - +0.176 flat (slow), +0.020 (fast)
     -
     - antenna: 74 items, 14 gate shapes, ratio 274.9
     - 350 drivers partially annotated; boundary skew 0.450 ns
   * - flat timing on joined parasitics, ``eco2``
     - ``9331ee5``
     - both
     - six sessions, one SPEF joined at the partition pins
     - +0.374 (func), +0.472 (shift) flat
     - 0.000
     - +0.176 flat (slow), +0.050 (fast)
     -
     -
     - 1 driver partially annotated (split top net); boundary skew 0.450 ns

   * - lane change, column-slice product stage (``lane-change.rst``)
     - ``bd398a0``
     - partition
     - detailed placement
     - 0.00 (worst slack +0.600, product stage)
     - 0.00
     - not judged before the tree
     - not routed
     - not run
     - 956,836 um2, 53%, die 1431.36 x 1292.76 um
   * - lane change, early synthesis of the top
     - ``ffbe17c``
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 31,996 cells; die 6276.96 x 3152.52 um at 52%
   * - flow's extraction of ``eco2`` against sign-off's (``eco2ref``)
     - ``83569eb``
     - top
     - extraction, timing of both SPEF sets
     - +0.087 (func, slow), equal
     - 0.000
     - +0.027 (fast), equal
     -
     -
     - SPEF equal but the date; 909.793 pF at typ in both; 1 split net
   * - round without clock taps from ``eco2`` (``ecoN``)
     - ``19e362c``
     - top
     - ECO, GDS, extraction
     - +0.020 (func, slow, flow's extraction)
     - 0.000
     - +0.050 (fast)
     - 0
     - 0 router markers, 0 antenna
     - 36 cells changed; 0 of 54,623 nets in parts

   * - partition rebuilt on the changed lane, sign-off
     - ``bf3e860``
     - partition
     - ``signoff run --record``
     - +0.550 (every mode and corner)
     - 0.00
     - +0.034
     - none
     - 0 (sign-off drc)
     - SIGNOFF PASS; 1,850,405 um2 die, 13.07 mW
   * - top on the changed lane, flow before ECO
     - ``1f558c3`` and later
     - top
     - detailed route and finish
     - -0.29
     - -7.87
     - +0.06 after the tree
     - 0 at global route
     - 0 router markers
     - 53%, die 6276.96 x 3152.52 um; partition's first views

   * - top on the final partition, ECO rounds 1 and 2 (``eco2``)
     - ``2e491da``
     - top
     - two ECO rounds
     - +0.27 (flow)
     - 0
     - +0.01 at round 2's start
     - 0 at global route
     - 0 router markers
     - 53.3%, die 6276.96 x 3152.52 um
   * - sign-off of ``eco2`` (``runs/top-final.rst``)
     - ``2e491da``
     - top
     - sign-off, FAIL on ``electrical`` (slew 1.108 ns), ``clocks`` open
     - +0.206
     - 0
     - +0.013
     -
     - 0 deck markers
     - cell area 915,421 um2
   * - third ECO round (``eco3``) and its sign-off, ``--record``
     - ``ad36291``
     - top
     - SIGNOFF OPEN, 29 passed, ``clocks`` open
     - +0.206
     - 0
     - +0.013
     -
     - 0 deck markers
     - cell area 916,199 um2
   * - fourth ECO round trial, clock taps (``eco4``), stopped
     - ``ad36291``
     - top
     - ECO repair, before reroute
     - -0.230
     -
     - +0.05 after repair
     -
     -
     - not adopted
   * - ``make signoff`` from a clean checkout, stopped during the top's ECO
     - ``21de3b4``
     - both
     - partition SIGNOFF PASS (30 checks) and own checks pass; top's base build as
       in the records
     - +0.27 (top, flow, round 1)
     -
     -
     -
     -
     -
   * - fourth ECO round, chain ends and a capture clock tap (``eco4``), sign-off
     - ``228c6c4``
     - top
     - SIGNOFF FAIL, 28 checks pass; ``clocks`` failed only on its stale pending row,
       ``electrical`` on 4 slew pins at 1.009 ns
     - +0.204
     - 0.00
     - +0.011
     - 0
     - 0 markers, LVS 11 of 11
     - 917,081 um2 of cells
   * - fifth ECO round, slew at weak drivers (``eco5``), the flow's own extraction
     - ``ef918c9``
     - top
     - routed, 0 router markers; no slew over at slow; sign-off not run
     - +0.20
     -
     - +0.16 (slow)
     -
     - 0 router markers
     -
   * - fifth ECO round (``eco5``), sign-off
     - ``37af567``
     - top
     - SIGNOFF PASS, 30 checks, the top's first
     - +0.204
     - 0.00
     - +0.011
     - 0
     - 0 markers, LVS 11 of 11
     - 917,747 um2 of cells
   * - sixth ECO round trials, every macro output, then partition outputs beyond 200 um
     - ``37af567`` and the step before its commit
     - top
     - stopped: the first buffered state-macro read data, the second none of the failing
       nets
     -
     -
     -
     -
     -
     - not adopted
   * - sixth ECO round, buffers at 620 partition outputs (``eco6``)
     - ``c7ca4c8``
     - top
     - routed, 0 router markers; strict antenna count 0 items; own checks pass
     - +0.13 (flow's extraction)
     - 0.00
     - +0.17 (slow)
     -
     - 0 router markers
     -
   * - sixth ECO round (``eco6``), sign-off
     - ``c7ca4c8``
     - top
     - SIGNOFF PASS, 30 checks
     - +0.132
     - 0.00
     - +0.007
     - 0
     - 0 markers, LVS 11 of 11
     - 930,143 um2 of cells
   * - merged fifth and sixth round trial (``eco5m``, from ``eco4``)
     - ``c7ca4c8``
     - top
     - routed, 0 router markers; strict antenna count 0 items; sign-off not run
     - +0.14 (flow's extraction)
     -
     - +0.17 (slow)
     -
     -
     -
   * - ``make signoff`` from a clean checkout
     - ``148baf1``
     - both
     - partition SIGNOFF PASS; top SIGNOFF OPEN (``clocks``); own checks pass but
       ``antenna-top``; 6 h 43 min, ``make-signoff.rst``
     -
     -
     -
     -
     -
     -
   * - partition ``signoff run --release`` (records' build)
     - ``37ed784``
     - partition
     - SIGNOFF PASS, 30 checks, with the release bars; 977 s at 4 jobs
     - +0.550
     -
     - +0.034
     -
     - 0
     -
   * - top ``signoff run --release`` on the build of release 1.1
     - ``37ed784``
     - top
     - SIGNOFF PASS, 31 checks, with the release bars; 6185 s at 2 jobs
     -
     -
     -
     -
     - 0
     -
   * - ``make signoff`` from a clean checkout (release 1.1)
     - ``37ed784``
     - both
     - partition SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks) on ``eco5`` of
       five rounds; every own check passes; ``make-signoff-37ed784.rst``
     - top +0.204
     - 0
     - top +0.010 (fast)
     -
     - 0
     - cell area 928,731 um2
   * - function checks on the mended RTL, merged bench
     - ``13a1ed1``
     - both
     - bench 12 of 12 runs at each level; top mutants 27 of 30 and 18 of 20, coverage
       99.85% and 99.74%
     -
     -
     -
     -
     -
     -
   * - partition rebuilt with the mended strobes, synthesis to views
     - ``4c7d4a0``
     - partition
     - ``eco`` and its views; worst slack +0.68 (flow's final report)
     - +0.68
     - 0.00
     -
     - 0
     - 0 router markers
     - 459,192 um2 of cells
   * - partition sign-off of that build, with ``--record``
     - ``13a1ed1``
     - partition
     - SIGNOFF PASS, 29 checks (``record`` renewed); own checks pass: scan 16 chains,
       four-state 4 outputs, strict antenna 0 items; clock insertion 1.742 ns rising at
       slow at the tree stage
     - +0.645
     - 0
     - +0.033
     - 0
     - 0, LVS 10 of 10
     - 459,192 um2 of cells
   * - top rebuilt with the mended RTL, five ECO rounds (``eco5``)
     - ``1fb5a93``
     - top
     - routed, GDS; flow's final report of ``eco5``
     - +0.11 (flow's extraction)
     - 0.00
     -
     -
     -
     -
   * - top ``signoff run --record`` on that ``eco5``, stopped unfinished
     - ``13a1ed1``
     - top
     - ``slack`` FAIL (hold); 19 checks passed; routing, DRC, ``clocks``, IR, mutants
       unfinished; own checks: flat timing and strict antenna fail (28 items), the rest
       pass
     -
     -
     - -0.012 (fast)
     -
     - LVS 11 of 11
     -
   * - top ECO rounds ``eco6`` (port hold margin, state macro diodes) and ``eco7`` on that
       ``eco5``
     - ``54e02fb``
     - top
     - routed, GDS; flow's final report of ``eco7``; strict antenna PASS (0 items); flat
       timing FAIL, setup -0.181 ns in ``func`` at slow (``top-hold-round.rst``)
     - -0.181 (flat, slow); the flow's report read +0.10 without setup uncertainty at
       the macros
     - -2.631 (flat)
     - +0.027 (flat, fast)
     -
     - 0 router markers
     -
   * - top ECO round ``eco8`` (setup uncertainty at the macros' clock pins)
     - ``3e34a40``
     - top
     - routed, GDS; flat timing PASS; strict antenna PASS (0 items); scan 80 chains,
       four-state 19 outputs, gating 98.84%, activity and power (idle 9.6%, half 33.1%,
       drop 0.644% VDD at 1.25 x), views and pin order pass
     - +0.064 (flat, slow)
     - 0.000
     - +0.027 (flat, fast)
     -
     - 0 router markers
     -
   * - top ``signoff run --record`` on ``eco8``, unfinished at landing
     - ``3e34a40``
     - top
     - 18 checks passed, LVS 11 of 11, electrical 28 of 28; ``slack`` 63 of 64, its one
       fail the stale pending row; routing, DRC, IR, ``clocks``, power, mutants unfinished
     - +0.064
     - 0
     - +0.052 (fast)
     -
     - LVS 11 of 11
     -
   * - ``make signoff`` from a clean checkout, ``SIGNOFF_ARGS="--release --record"``;
       the sign-off runs by hand with ``--release`` after signoff refused the pair
     - ``761d1cd``
     - both
     - partition SIGNOFF PASS (30 checks, release bars, the rebuild's figures), own
       checks pass; top SIGNOFF FAIL with the release bars on ``record`` alone (30
       checks passed; excepted endpoints 2,872 against the 2,840 recorded before the
       mends); top own checks pass but the strict antenna count (8 items, 201.2);
       ``make-signoff-761d1cd.rst``
     - partition +0.645, top +0.054
     - 0
     - partition +0.033, top +0.051 (fast)
     - 0
     - 0, LVS 10 of 10 and 11 of 11
     - 459,192 and 932,502 um2 of cells
   * - partition with setup uncertainty kept at the macros' clock pins after the tree
     - ``761d1cd`` and one line
     - partition
     - ``eco`` and its views; netlist, layout and views the same as without the line
       (``macro-setup-uncertainty.rst``)
     - +0.68 (flow's final report)
     - 0.00
     - +0.05 (ECO's extraction)
     -
     -
     -
   * - top ECO round ``eco9`` (antenna repair with the macros' own metal counted) on
       ``make signoff``'s build of ``761d1cd``
     - ``1a7ec1c``
     - top
     - routed, GDS; 2 state macro inputs given a diode, 2 nets routed again; strict
       antenna count 0 items; flat timing PASS; scan 80 chains, four-state 19 outputs,
       gating 98.84%, activity and power (idle 9.6%, half 33.1%, drop 0.644% VDD at
       1.25 x), views and pin order pass (``top-antenna-round.rst``)
     - +0.09 (flow's final report), +0.055 (flat, slow)
     - 0.00
     - +0.009 (flow's final report), +0.027 (flat, fast)
     -
     - 0 router markers
     -
   * - top ``signoff run --release`` on ``eco9`` (2 jobs, 7,435 s)
     - ``1a7ec1c``
     - top
     - SIGNOFF PASS, 31 checks; ``clocks`` 42 of 42, LVS 11 of 11, electrical 28 of 28,
       IR 0.346%, 71.25 mW, ``record`` 18 of 18 (``top-antenna-round.rst``)
     - +0.055
     - 0
     - +0.051 (fast)
     - 0
     - 0, LVS 11 of 11
     - 932,513 um2 of cells
   * - top ``signoff run --record`` on ``eco9`` (2 jobs, 9,562 s)
     - ``1a7ec1c``
     - top
     - SIGNOFF PASS, 30 checks; the top's figures written to ``signoff.csv``
       (``top-antenna-round.rst``)
     - +0.055
     - 0
     - +0.051 (fast)
     - 0
     - 0, LVS 11 of 11
     - 932,513 um2 of cells

Records
-------

- ``synth-lanes.rst``: the first synthesis and the choice of ``LANES``.
- ``first-placement.rst``: both levels placed at 9.71 ns.
- ``bench-bringup.rst``: the testbench's first runs on the RTL and the two fixes they caused.
- ``bench-mutants.rst``: the checks that catch three more mutants, and why the four left cannot be seen.
- ``bench-latency.rst``: the latency checker on the frozen lane, the gate-closing checks and the register map walk.
- ``partition-route.rst``: the partition to GDS, its first sign-off run and the hold ECO.
- ``top-congestion.rst``: the top at 2:1 and the state block's channels.
- ``top-route.rst``: the top to GDS, its first sign-off run and the own checks on it.
- ``top-signoff.rst``: the top from the frozen RTL, its hold ECO, the own checks and sign-off.
- ``top-clock-tree.rst``: the top's balancing buffers and two clock tree trials.
- ``clock-tree-rework.rst``: the causes of the late clocks at both levels and the reworked trees.
- ``top-eco-repair.rst``: the top's setup, slew and hold ECO on the second build, and its sign-off.
- ``top-eco-second-round.rst``: the ECO round on sign-off's own parasitics, the clock taps of late port registers, and the top's first complete sign-off run.
- ``flat-timing.rst``: flat timing on one SPEF joined at the partition pins, with every
  boundary net whole.
- ``lane-change.rst``: combined coefficients for the 10-cycle latency, the product stage's three forms and their sizes.
- ``lane-review.rst``: the review of the lane change, its latency, drain counter, arithmetic and size runs.
- ``top-eco-extraction.rst``: the ECO rounds on the flow's own extraction, its agreement with sign-off's, and the net that the extraction splits.
- ``lane-rebuild.rst``: both levels built on the changed lane, the partition's fanout fix and sign-off, the top's build.
- ``top-final.rst``: the top on the final partition, its sign-off runs, the third ECO round for slew, the diodes behind partition outputs, the clock-tap trial and the interrupted ``make signoff``.
- ``top-port-round.rst``: the port registers over the spread limit on ``eco3``, the fourth ECO round that moves scan chain ends and taps the capture clock, its sign-off run, the fifth round for slew and its sign-off run, the top's first SIGNOFF PASS.
- ``make-signoff.rst``: ``make signoff`` from a clean checkout of ``148baf1``.
- ``make-signoff-37ed784.rst``: ``make signoff`` from a clean checkout of ``37ed784``, both levels SIGNOFF PASS (release 1.1), and the partition's release bars.
- ``top-pin-buffers.rst``: the strict antenna count behind partition outputs, the sixth ECO round that buffers them, its own checks and sign-off run, the trace of the setup margin that it lost, and the merged round.
- ``functional-mends.rst``: five functional faults and DR14, their mends and bench checks, and both levels built again and signed off.
- ``top-hold-round.rst``: the top's port hold margin, the diodes at the state macros' inputs, the setup uncertainty that the ECO lacked at the macros, and the sign-off run of ``eco8``.
- ``make-signoff-761d1cd.rst``: ``make signoff`` from a clean checkout of ``761d1cd``, the mends and the eight top rounds.
- ``macro-setup-uncertainty.rst``: the macros' clock pins keep the setup uncertainty after the tree, tried at the partition.
- ``top-antenna-round.rst``: the strict antenna count at a state macro's BIST address input traced, the macros' own metal counted in the antenna repair, the ninth top round and its sign-off run.
