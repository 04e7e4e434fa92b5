Clock trees at both levels
==========================

The partition's core clock reached its registers 2.42 ns after the pin at the slow
corner, against the budget of 1.5 ns, and the top balanced every register against the
partitions' pins, which it reached late, so that its own registers were clocked up to
7.8 ns after the pin (``top-clock-tree.rst``). This record follows both trees back to
their causes. Every latency below is read by ``make clock-report-partition`` or
``make clock-report-top`` (``flow/scripts/clock_report.tcl``), which lists each clock
sink with its latency at the slow corner from placement parasitics and the cells on its
path back to the clock port.

Partition
---------

All trials start from the same placed partition (flow of ``00b2782``, eight threads)
and repeat only the clock tree stage with its repair. The committed settings were
repeaters every 100 um (``CTS_BUF_DISTANCE``) and the builder's default clustering of
clock gates and macro pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Core clock, min / mean / max (ns)
     - Capture clock, min / mean / max (ns)
     - Balancing buffers
   * - committed settings
     - 2.013 / 2.154 / 2.237
     - 2.106 / 2.145 / 2.556
     - 94
   * - repeaters every 300 um
     - 1.969 / 2.118 / 2.239
     - 1.751 / 1.862 / 2.255
     - 90
   * - gates and macro pins clustered in fours within 100 um
     - 1.924 / 2.068 / 2.171
     - 2.106 / 2.145 / 2.546
     - 78
   * - both
     - 1.585 / 1.749 / 1.831
     - 1.748 / 1.858 / 2.216
     - 63
   * - both, with branch buffers every 50 um or 20 um
     - 2.135 / 2.297 / 2.410
     - 2.139 / 2.177 / 2.657
     - not counted
   * - both, with a ``sg13g2_buf_16`` inserted after each root gate first
     - 1.835 / 2.697 / 3.882
     - 0.624 / 0.862 / 1.146
     - 210

The builder's log showed the cause of the first trial's depth. Clock gates are macro
sinks to it, and by default it clustered them in fours with a diameter of 1,371 um::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1371.0 um.

One leaf buffer then drove four gates spread over the partition. The gate of the
partial-sum registers sat 400 um from its driver, and the deepest path ran through two
gates and nine buffers. With gates clustered within 100 um and repeaters 300 um apart,
the deepest path lost three buffers. The builder does not trace through a buffer that
is already in the tree, so a buffer placed after the root gate left the registers
behind it without a tree (last trial), and that idea was dropped.

Repeaters 300 um apart leave a short H-tree without buffers at its branch points. The
first routed partition with the new settings failed sign-off's fanout check on one
driver, the root of the partial-sum registers' tree with 16 leaf buffers::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__1083_/X 16 (at most 8)

Branch buffers brought the depth back (fifth trial), so ``flow/scripts/post_cts.tcl``
now splits every clock driver with more than eight loads: the loads go, in groups of at
most eight by position, to new buffers beside the driver, and every sink below it gains
the same stage. It split one driver in the partition and 11 at the top.

The partition was then routed again from the same placement with the new settings and
the split (``make eco-partition abstract-partition``, commit ``03de958``, eight threads),
and its hold ECO and views followed. Latencies below are at the slow corner: the routed
columns come from ``make clock-report-partition STAGE=6_final`` on the ECO database with
its extracted parasitics, and the insertion from the slow view's clock tree path of
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``f45d927``)
     - After (``03de958``)
   * - core clock insertion in the view, rising / falling
     - 2.42 ns
     - 1.74 / 1.90 ns (fast corner 0.79 / 0.85 ns)
   * - core registers, routed, min / mean / max
     - not measured
     - 1.48 / 1.64 / 1.82 ns
   * - capture sinks, routed, min / mean / max
     - not measured
     - 1.47 / 1.52 / 2.22 ns
   * - deepest clock path
     - 14 stages to most registers, 23 with balancing
     - 18 cells with balancing
   * - setup and hold after the tree's repair
     - +0.64, +0.08 ns
     - +0.71, +0.08 ns

The budget of 1.5 ns is still missed by 0.24 ns rising. The rest of the depth is the
two gates in series (the root gate and a register group's gate, each a size-1 cell
that takes 0.2 to 0.35 ns) and the balancing of the free-running branch against them.

Top
---

The top was placed from the frozen RTL with the partition's views (flow of ``00b2782``)
and the clock tree stage was run with the new settings.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition core pins (ns)
     - Core registers, min / mean / max (ns)
     - Capture registers, min / mean / max (ns)
   * - root gate at the die centre
     - 4.82 to 5.08
     - 6.33 / 6.80 / 7.28
     - 5.34 / 5.77 / 6.87
   * - root gate at the mean position of its loads
     - 3.82 to 4.08
     - 5.33 / 5.81 / 6.54
     - 5.28 / 5.72 / 6.96

The path to ``u_subaperture3/core_clk`` with the root gate at the die centre::

   clkbuf_1_0_0_core_clk     sg13g2_buf_16    2724.5  933.7 arr 1.037 slew 0.063
   u_core_gate/u_gate        sg13g2_slgcp_1   3148.3 1580.0 arr 2.066 slew 0.914
   clkbuf_0_core_gated_clk   sg13g2_buf_16    2976.0  982.8 arr 2.573 slew 0.083

The builder starts the gated tree at a root buffer near the middle of the gate's loads,
600 um south of the die centre. The root gate is a size-1 cell, so it drove that wire
with a slew of 0.9 ns, and the port's tree ended 700 um short of it.
``flow/scripts/root_gate_cts.tcl`` now moves each top root gate to the mean position of
its loads before the tree is built. The core root then sits at 2976 x 979 um, beside
the tree's root buffer, rather than at the die centre that the plan names. Buffering
the long clock wires after the tree (``repair_clock_nets`` at 300 um) was tried on the
first database and made every path slower (partition pins 5.8 ns).

The remaining latency to the partitions' pins lies in the H-tree: from the root at the
die's lower middle, the branch to ``u_subaperture3`` runs south to y = 200 um before it
turns north, over 11 buffers and two long repaired wires (2.2 ns). A trunk of the
project's own from the root gate to the partition row would take about 1.5 ns, but the
builder does not balance the trees behind a trunk that it did not build, so it was not
tried in this session.

The top was then built again from the same placement against the routed partition's
views, with the split (commit ``03de958``, eight threads). The split took 14 drivers,
and the repair after the tree added 2,239 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous top (``5fc2da5`` flow)
     - This build, after the tree
   * - partition core pins
     - not measured
     - 3.67 to 3.89 ns
   * - core registers, min / mean / max
     - up to 7.8 ns (routed)
     - 5.14 / 5.64 / 6.30 ns
   * - capture registers, min / mean / max
     - up to 7.8 ns (routed, reset synchronizer)
     - 5.38 / 5.78 / 6.88 ns
   * - ring and TAP registers, mean
     - not measured
     - 4.41 and 3.81 ns
   * - balancing buffers inserted by the tree builder
     - 853
     - 638
   * - setup and hold after the tree's repair
     - +0.05, +0.08 ns
     - +0.22, +0.06 ns

The top was routed and finished from that tree (same commit, eight threads). Detailed
routing took 39 minutes, against 151 for the previous top, and ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction, flow SDC, slow corner)
     - Previous top (``5fc2da5`` flow)
     - This build
   * - setup WNS / TNS
     - -0.32 / -0.69 ns
     - -0.33 / -0.33 ns
   * - design area, utilization
     - 10,534,774 um2, 53%
     - 10,483,430 um2, 53%
   * - pins over their slew limit
     - not counted in the flow's report
     - 22, worst 1.46 ns at a gate's enable in ``u_result_fifo``, most on capture write data
   * - clock drivers over 8 loads
     - not counted
     - 1 (``clkbuf_5_3_0_u_tap/_0649_``, 10 loads)

Clock-pin slew
--------------

The same tree stage showed 203 clock pins with a slew over 0.15 ns at the slow corner,
worst 0.64 ns at ``u_capture/data_q[0]``. Each ended a sparse tree whose last buffer
stood far from its registers::

   wire37379   sg13g2_buf_16   2848.8 1066.0  arr 5.977 slew 0.062 fanout 7

drives the core reset synchronizer, whose clock pin then sees 0.62 ns. The flow of
``c32ee6c`` gives registers and gates more than 150 um from their driver a buffer of
their own, in groups within 100 um (600 groups at the top, set for the top only). At
the tree stage no clock pin is then over 0.15 ns, and the core clock's mean latency
rises from 5.64 to 5.80 ns (max 6.30 to 6.64 ns). The top routed above does not have
these buffers; the second build below has them.

Hold ECO and own checks
-----------------------

The ECO of ``9560a48`` gives the reset and trigger pins the shift-mode minimum (0 ns
from the mean clock arrival) and puts delay cells ahead of the endpoints that
``repair_timing`` leaves. On the routed top it started from a hold slack of -1.73 ns at
the capture reset synchronizer's reset pin, added 4 hold buffers, and left the trigger
synchronizer at -1.071 ns (RSZ-0064). Two delay cells took that to the margin of
+0.05 ns. Detailed routing ended with 0 markers and 0 antenna violations.

The flow's final report of that database read -2.22 ns of setup on the trigger's 5 ns
bound. The ECO had written its own session constraints, whose reference pin put the
trigger's arrival at 4.95 ns, so the bound counted the clock's latency. The data path
itself takes 1.95 ns. From ``393ce0d`` on the ECO keeps the base SDC; it has not yet
run so.

The project's own checks on the ECO database (top of ``03de958`` with the ECO of
``9560a48``, partition of ``03de958``):

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier top (``7bb8378``)
     - This top
   * - ``make scan-top``
     - 80 chains, 15,324 flops, pass
     - 80 chains, pass
   * - ``make four-state-top``
     - 19 outputs known, pass
     - 19 outputs known, pass
   * - ``make activity`` (SRAM enables)
     - 16 macros, 3 runs, pass
     - 16 macros, 3 runs, pass
   * - ``make gating-share``
     - 98.92%
     - 98.92% of 15,324 flops
   * - idle / workload, standard cells
     - 11.3%
     - 10.0%
   * - half / workload, total
     - 36.6%
     - 35.3%
   * - static drop at 1.25 x, top + partition
     - 0.64% VDD, 1.07% VSS
     - 0.76% VDD, 0.84% VSS (top 0.674 / 0.743%, partition 0.085 / 0.100%)
   * - flat timing, func and mbist, slow setup / fast hold
     - -0.009 / +0.013 ns
     - -0.335 / -0.040 ns
   * - flat timing, shift, slow setup / hold
     - -1.122 / -2.107 ns
     - -1.292 / -0.073 ns
   * - core clock boundary skew
     - 0.79 ns
     - 0.47 ns (limit 0.6 ns)
   * - unannotated drivers
     - 53 top, 244 boundary
     - 300 boundary, with 6,890 SPEF warnings

Flat timing fails. Hold in shift mode went from -2.1 ns to -0.07 ns, and the core
clock's boundary skew is now within its 0.6 ns. The func setup miss of -0.335 ns is
``u_line_sum/step[1]`` to ``pair_low[23]``, which the flow's report also shows
(-0.34 ns). The shift-mode setup miss is on ``trst_n`` at the TAP as before.

Second top build, with buffers for distant clock loads
-----------------------------------------------------

The flow of ``c32ee6c`` was run from the same placement in the flow variant ``ctsS``
(six threads for routing), and its ECO in ``ecoS`` with the script of ``9560a48``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (``eco``)
     - Second build (``ecoS``)
   * - flow's setup WNS after routing, flow SDC
     - -0.33 ns
     - +0.13 ns
   * - pins over their slew limit, flow's final report
     - 22
     - 13
   * - ECO hold buffers and delay cells
     - 4 and 2
     - 43 and 2
   * - flat timing, func slow setup / hold, fast hold
     - -0.335 / +0.005 / -0.040 ns
     - +0.130 / -0.090 / -0.018 ns
   * - flat timing, shift slow setup
     - -1.292 ns
     - -1.594 ns
   * - core clock boundary skew
     - 0.47 ns
     - 0.45 ns
   * - unannotated drivers in flat timing
     - 300 boundary
     - 52 top, 294 boundary
   * - design area
     - 10,487,241 um2
     - 10,518,793 um2

The second build closes func setup in flat timing and halves the slew misses, so it is
the better base for the next ECO. Its hold misses in flat timing (-0.09 ns at slow)
are on paths that the ECO's single extraction saw at the margin. Neither top database
has been through ``signoff run`` yet, and the build's ``final.odb`` is the first one.

