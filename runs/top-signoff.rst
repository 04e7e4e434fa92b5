Top from the frozen RTL: hold ECO, own checks and sign-off
==========================================================

The top was built again from synthesis to GDS at four threads, with the RTL of
``bd7de9d`` (the core root gate closed while armed and idle) and the flow of
``5fc2da5``, which the later commits leave unchanged for the top up to ``f45d927``. The
partition views were those of the partition's ECO database. The die came out at
6296.64 x 3163.86 um (19,921,687 um2), 0.48 um narrower than the earlier build, because
the floorplan follows the synthesized area.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold (ns)
     - Other
   * - detailed placement
     - +0.47
     - not judged
     - 53% utilization
   * - clock tree and repair
     - +0.05
     - +0.08
     - 2,253 tree and 656 balancing buffers (``top-clock-tree.rst``)
   * - global route
     - met after repair (728 s)
     - 993 endpoints, 76 hold buffers
     - no overflow after 10 extra iterations, 6,819,393 um of wire
   * - detailed route
     -
     -
     - 0 markers, 151 minutes
   * - final, flow's report
     - -0.32 (``scan_in[76]`` into ``u_subaperture3``, flow SDC)
     - 160 endpoints, worst -0.99
     - 15 pins over the 1.0 ns slew limit

The worst hold path ran from ``u_capture/data_q[0]`` into the scan input of the capture
reset synchronizer, which is clocked 2.9 ns later (``top-clock-tree.rst``).

Hold ECO
--------

``eco_hold.tcl`` on the routed database (the steps of ``make eco-top`` at commit
``f45d927``, run by hand so that make's dependencies would not rebuild the top):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold WNS, flow's view
     - -1.04 ns, 219 endpoints, TNS -22.48
     - +0.041 ns (RSZ-0064: short of the 0.05 ns margin)
   * - cells added, resized or moved
     -
     - 468
   * - antenna
     - 7 nets after the reroute
     - 0 after one repair round
   * - setup WNS, flow's final report
     - -0.32 ns
     - -0.01 ns, 1 endpoint
   * - slew and fanout, flow's final report
     - 15 pins over 1.0 ns, 2 fanout
     - the same 15 pins and 2 fanout

The slew misses are the same pins before and after: long capture write-data wires at
the top and nets that carry antenna diodes.

A second ECO from the same routed database ran ``repair_design`` (30% slew and load
margins, as in the flow) on the extracted wires ahead of the hold repair (commit
``c0e93c2``). It found 166 slew, 18 load and 1 fanout misses against the margins,
resized 68 cells and added 71 buffers, and the hold repair then reached +0.050 ns with
130 buffers. Once rerouted, the result was worse:

.. list-table::
   :header-rows: 1

   * - Figure, flow's final report
     - Hold ECO alone
     - ``repair_design`` first
   * - setup WNS, TNS
     - -0.01, -0.01 ns
     - -0.62, -1.25 ns
   * - pins over the slew limit
     - 15 (worst 1.23 ns)
     - 31 (worst 2.43 ns)
   * - load, fanout misses
     - 0, 2
     - 3, 1

The new wire buffers on the capture write-data nets (``u_capture/wire41997`` and its
neighbours) drive 2.0 to 2.4 ns edges once routed, so the buffers were placed for wires
that the reroute did not follow. The change was taken back out of the ECO script and
the first ECO stays the top's database. The slew misses stay open for the next build,
where they belong to the routing stage's repair.

Own checks on the ECO database
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-top``
     - pass: 80 chains, 15,324 flops, 245 s
   * - ``make four-state-top``
     - pass: 19 control outputs, 50 s
   * - ``make activity`` (SRAM enables)
     - pass: 16 macros, 3 runs, no cycle with an enable and no access
   * - ``make gating-share``
     - pass: 98.92% of 15,324 flops behind clock gates, every level at least 90%
   * - ``make power-report``
     - pass (below)
   * - ``make flat-timing``
     - fail (below)

Power from the routed, extracted netlists of both levels with the testbench's runs
(typical corner, 1.2 V)::

   run         cells mW  macros mW   total mW
   workload    119.8912     7.3398   127.2310
   idle         13.5286     0.0114    13.5400
   half         41.5757     4.9415    46.5172
   idle / workload, standard cells    11.3%  (at most 15.0%)
   half / workload, total             36.6%  (at most 70.0%)

   top       VDD at full load    0.442%  (at most 1.1%)  ok
   top       VSS at full load    0.767%  (at most 1.1%)  ok
   partition VDD at full load    0.069%  (at most 0.5%)  ok
   partition VSS at full load    0.091%  (at most 0.5%)  ok
   both levels VDD at 1.25 x full load  0.552% + 0.087% = 0.639%  (at most 2.0%)  ok
   both levels VSS at 1.25 x full load  0.958% + 0.113% = 1.072%  (at most 2.0%)  ok

In idle, 12.3 of the 13.5 mW are the top's cells, most of them the free-running clock
branches and their balancing buffers. The earlier trial (22%) had the core gate open
while armed.

Flat timing of the top with its four partitions:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Before the ECO (setup, hold)
   * - func, slow
     - -0.009
     - +0.066
     - +0.181, -0.946
   * - func, fast
     - +2.356
     - +0.013
     - +2.521, -0.794
   * - shift, slow
     - -1.122
     - -2.107
     - -0.441, -2.037
   * - shift, fast
     - +1.689
     - -0.932
     - +1.977, -0.893
   * - mbist
     - as func
     - as func
     - as func

The "before" column is the earlier build (RTL with ``arm`` in the gate request, no
ECO). In functional and BIST modes the ECO closed hold. The shift-mode misses are two
kinds of path that the flow's single SDC does not time as shift mode does. Hold: the
reset inputs (``capture_rst_n``, ``core_rst_n``) reach their synchronizers, which are
clocked 7.8 ns after the pin, with a minimum input delay of 0 ns counted from the mean
register arrival (5.35 ns). Setup: ``trst_n`` with its 16 ns input delay reaches the
TAP's falling-edge ``tdo`` register through a chain of placement buffers (4.7 ns). The
core clock's mean arrival in the partitions is up to 0.79 ns before the top's, over the
0.6 ns reserved at the boundary. The run also reports 53 top and 244 boundary drivers
without parasitics and 7,047 SPEF warnings, which were not examined.

Sign-off run killed
-------------------

``signoff run signoff/vfb_top.toml -j 6`` on this database, from a clean checkout of
``7bb8378``, passed lock, design, size, bench, structure, equiv, coverage, gatesim (24 of
24, so the memory BIST passes on every macro in the top's final netlist), antenna, rtl,
crossings, placement, grid and mutants. After 62 minutes the kernel's out-of-memory
killer ended it::

   Out of memory: Killed process 11637 (python3) total-vm:21281132kB, anon-rss:16651844kB

It shared the machine's 48 GB with the second ECO (8 GB) while its own DRC (three
KLayout processes, 12 GB) and LVS extraction ran. Timing, DRC, LVS, routing, power, IR
and the rest were not reported. Its remaining processes were ended. The next run was
given the machine alone.

Sign-off run
------------

``signoff run signoff/vfb_top.toml -j 6`` on the same database, from a clean checkout of
``c0e93c2`` (the ECO script's change in that commit was not used: the database is the
first ECO's), with nothing else running. Its timing reads the partitions through their
Liberty views::

   FAIL  electrical   22 of 28 items passed, 4200 s
         fail slew/func/slow_1p08V_125C: 55 pins over; worst u_subaperture3/scan_in[9]
         1.376 ns (at most 1), antenna_642_in/A 1.376 ns (at most 1)
   FAIL  slack        52 of 63 items passed, 4225 s
         fail setup/func/slow_1p08V_125C: -0.2576 ns (at least 0),
         u_autocorr/r2_sum_im[18]$_SDFFCE_PP0P_/Q to u_velocity/u_arctan2/im_q[24]$_DFFE_PP_/D;
         7 of 13174 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.01281 ns (at least 0),
         u_line_sum/left_i_q[53]$_DFFE_PP_/Q to u_line_sum/pair_high[6]$_DFF_P_/D;
         6 of 12993 endpoints miss
         fail recovery/shift/slow_1p08V_125C: -1.4935 ns, trst_n to u_tap/tdo$_DFF_NN0_/RESET_B
         fail removal/shift/slow_1p08V_125C: -1.9393 ns, capture_rst_n to
         u_capture_reset/u_sync/stage1_q$_DFF_PN0_/RESET_B; 9 of 953 endpoints miss
         fail hold/shift/slow_1p08V_125C: -1.2408 ns, trigger to u_capture/u_sync/stage1_q[2]$_DFF_PN0_/D
         fail removal/shift/fast_1p32V_m40C: -0.93763 ns; hold/shift/fast_1p32V_m40C: -0.58463 ns

The functional setup miss lies on the arctangent's input register and was not seen by
the flow, whose report put the worst functional path at -0.01 ns. The shift-mode misses
are the ones that flat timing shows. The sign-off modes hold ``test_mode`` and the scan
enable by case analysis, and in shift mode every input counts from 0 ns at its minimum,
while the flow and the ECO timed one SDC with functional input budgets. Both kinds of
miss come from the same clock structure: the synchronizers and the TAP sit on
free-running branches clocked up to 7.8 ns after the pin.

By the time this record was written the run had passed lock, design, size, bench,
structure, equiv, coverage (99.84% of lines and 99.74% of branches in the earlier
coverage-only run on the same bench), antenna, placement, gatesim (24 of 24), rtl,
mutants (28 of 30 and 17 of 20), crossings, grid, power, macros, parasitics and corners,
and failed electrical and slack. After two hours it also passed constrained, exceptions
and sdc, and failed clocks::

   FAIL  clocks       24 of 42 items passed, 7411 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 1.7754 ns (at most 0.5),
         g_row[0].g_column[0].u_state_ram/read_data[12]$_DFFE_PP_/CLK at 8.576, mean 6.801
         fail port_skew/shift/slow_1p08V_125C/core_clk: 1.8528 ns (at most 1.2)
         fail port_skew/func/slow_1p08V_125C/capture_clk: 1.7905 ns (at most 0.75)
         fail slew/func/typ_1p20V_25C: 627.6 ps (at most 150),
         u_pending_sync/stage1_q[1]$_DFF_PN0_/CLK; 71 of 5604 pins over

DRC, LVS, routing and IR had not reported when this was written, so the top's sign-off
verdict is not complete.
