Top: state macro gap and the clock tree
=======================================

State macro gap
---------------

The state macros of columns 0 and 1, and of columns 2 and 3, abutted, and the kit's
decks marked 1,606 M1.b and 8 NW.b1 on the shared edges (``top-eco-repair.rst``). The
macros of each pair now stand a macro halo (20 um) apart. That clears M1.b (0.18 um) and
NW.b1 (1.8 um) between the macros' own shapes and leaves room for a TopMetal1 strap of
the top's grid (2.2 um, with 1.64 um of space each side); rows stop a halo short of each
macro, so no cell stands in the gap. The die is unchanged (6296.64 x 3163.86 um,
19,921,687 um2 against the goal of 19,921,700 um2), and ``flow/floorplan.py`` now holds
the die within the goal when the partition grows.

``flow/check_floorplan.py`` checks the gap of every pair of state macros. Its self-test
builds a state block with abutting pairs, which gives 4 findings, and one with the
planned gap, which gives none. The placed top of this build passes it
(``openroad -python -exit flow/check_floorplan.py top build/flow/vfb_top/placed.odb``,
utilization 52.3%). The kit's decks have not been run on a GDS with the gap, since no
top was routed.

.. image:: placed-top-gap.png

Port registers before
---------------------

``flow/scripts/port_skew.tcl`` (``make port-skew-top STAGE=4_cts``) reads each mode's
sign-off constraints on the tree-stage database with placement parasitics, one corner a
session, and compares each port register's arrival with the mean of its clock's port
registers. It is the project's own check, not sign-off's clocks check, which only a whole
sign-off run judges.

A port register is a register at either end of a timed path between a port and a
register of the same clock. Each input is searched on its own. Inputs bounded by
``set_max_delay -ignore_clock_latency`` (the resets and ``trigger`` outside shift) are
left out, since they are not timed from the clock's mean, and they are read from the
constraints as the timer holds them (``write_sdc``). The register ports' held data is no
longer added as a whole; only the held registers that end a scan chain are port
registers. The first version counted 295, 105, 74 and 25 port registers in func and 365
capture registers in shift. On the main build's tree (``before``, the database that
became eco2) the check now counts 260 capture_clk, 71 core_clk, 73 ring_clk and 23 tck
registers in func and 333 capture_clk registers in shift, which are sign-off's counts
for eco2. The placement of this build stitches its scan chains differently, and there
the counts are 260, 70, 73 and 23, and 332 in shift.

Its self-test (``make check-port-skew``) delays ``u_result_fifo/result_valid`` by 12
buffers. On the tree of this build it fails as it must, with core_clk at +1.338 ns
against 0.5 ns (``FLW-0996``), while every other clock passes.

The main build's tree, by the aligned check at the slow corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - capture_clk
     - core_clk
     - ring_clk
     - tck
   * - func and mbist
     - +1.316 (3 over 0.75)
     - -0.757 (4 over 0.5)
     - +0.314
     - +0.193
   * - shift (limit 1.2)
     - +1.246 (2 over)
     - +0.626
     - +0.331
     - +0.643

The late capture registers are ``u_capture/valid_q`` and two held registers at scan
chain ends behind ``u_capture_regs/u_port/_04_``. The early core registers are the
first registers of scan chains (``u_autocorr/write_data[18]``, -0.757 ns, and state
RAM read registers), because ``scan_in`` is timed against the clock of its chain in
every mode. Insertion at the sinks of that tree, from its clock report at the slow
corner, is 3.670 / 5.636 / 6.302 ns (core_clk, min / mean / max) and
3.294 / 5.769 / 6.879 ns (capture_clk).

Designed tree
-------------

The tree tried here (``VFB_CLOCK_DESIGN = 1``):

- The core root gate stays at the die centre (3148.3, 1580.0 um) and the capture root gate
  stands beside it.
- A spine of ``sg13g2_buf_16``, one every 300 um (7 buffers), runs from each clock pin at
  the south centre to its root gate. The free-running branch starts at the pin.
- The partitions' core and capture pins are set aside before the builder and, after it,
  hang on an H-tree from each root gate: trunk north to 40 um below the partition row,
  arms to the middle of each partition pair, one branch to each pin, a buffer every
  300 um. The paths are equal by the row's symmetry about the root point.
- The builder runs with ``-no_insertion_delay``, and chains of ``sg13g2_buf_2`` then raise
  each group of registers below a gate to the latest mean of its clock, the partitions'
  pins counting with their view's insertion (1.735 ns core, 2.113 ns capture).

The first build (this placement, ``make cts`` with the design, four threads) did not
close. The tree before balancing, from the clock report of the stage's snapshot
(``4_1_pre_repair_hold_setup``):

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Main build's tree
     - Designed tree, before balancing
   * - core_clk sinks, min / mean / max
     - 5.14 / 5.64 / 6.30 ns
     - 1.46 / 6.13 / 8.09 ns (4,659 sinks)
   * - capture_clk sinks
     - 5.38 / 5.78 / 6.88 ns
     - 1.14 / 6.82 / 8.07 ns (620 sinks)
   * - ring_clk sinks
     - not listed
     - 2.79 / 3.36 / 3.62 ns

The path to a gated core register shows the two causes::

   u_line_sum/difference[10]/CLK  sdfrbpq_1  2442.2 1555.2  arr 5.805
   u_line_sum/_4198_/CLK          slgcp_1    2401.4 1631.0  arr 5.161
   clkbuf_0_core_gated_clk/A      buf_16     3217.2 1026.1  arr 3.447 slew 0.690
   u_core_gate/u_gate/CLK         slgcp_1    3154.1 1582.0  arr 2.782
   clkspine_core_0/A              buf_16     3310.4   17.2  arr 1.594 slew 0.462
   clkbuf_0_core_clk/A            buf_16     2576.9  901.7  arr 0.618

The builder took the spine's first buffer for a sink of the pin's net and reached it
through its own tree of the free-running branch, 1.6 ns late. The gated tree's root
buffer stood at the centre of its sinks, 560 um south of the root gate, and the size-1
gate drove that wire with a slew of 0.69 ns. A spine stage took 0.155 ns.

Balancing aimed core_clk at 7.787 ns and capture_clk at 8.076 ns, set by the gated
trees' latest groups (``u_line_sum/_2100_``, ``u_capture/_135_``), and ring_clk and tck at
3.736 and 4.150 ns. It added 1,819 stages in three rounds (0.09 to 0.10 ns a stage), and
58 groups stayed short, held back by later groups behind gates below them. The repair
after the tree then found a hold miss of -4.540 ns at
``u_top_regs/u_port/held_read_data[16]/SCD`` and had added 1,813 hold buffers when it was
stopped. No tree-stage database was written, so neither the port-register check nor
``make timing-top STAGE=4_cts`` has figures for the designed tree. The designed tree is
therefore not the default, and the committed flow still builds the earlier tree.

Port-register branches
----------------------

The default flow keeps the builder's tree with the root gates at the mean of their
loads, and then gives the port registers branches of their own
(``flow/scripts/port_branches.tcl``, sourced by ``post_cts.tcl`` ahead of the timing
repair, set by ``VFB_PORT_TEST_PINS``). In the flow's session it finds the port
registers as the check does, in func and then in shift (``test_mode`` and ``scan_en``
held at 0 or 1), and takes the mean arrival of each clock's port registers at the slow
corner. Port registers on one leaf net that stand more than 40% of the limit from that
mean form a group, and each group moves:

- A late group is fed by a new ``sg13g2_buf_8`` beside it, whose input taps the latest
  net above it that arrives at least 0.25 ns before the mean and has fewer than 8 loads.
- Where that tap lies above a clock gate, the gate is cloned for the group, with the
  same clock, enable and test inputs, and the clone drives the group. The original gate
  keeps its other registers, so the netlist stays equivalent.
- An early group waits behind ``sg13g2_buf_2`` stages on a leaf of its own until it is
  within half the margin.
- Buffers and gates left without loads by a move are removed.

Each move is measured again, and up to three rounds are made for each clock, because a
move shifts the mean a little. The step created 77 cells, of which 42 tap buffers, 13
padding buffers and 3 gate clones remain (``portgate_*``, for
``u_top_regs/u_port/held_read_data[27]`` and ``[28]`` and
``u_capture_regs/u_port/held_read_data[23]``). The 256 capture data registers
(``u_capture/data_q``) and the 49 result registers stay behind their shared gates, since
they make up the mean. Their branches are therefore balanced to them, not built apart
from the internal registers, and the target is the port registers' own mean rather than
that of the internal registers they exchange data with.

The tree stage of this build (``make cts`` with this flow, two threads, then
``make port-skew-top STAGE=4_cts``), worst deviation from the mean in ns, every limit met:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - capture_clk (0.75)
     - core_clk (0.5)
     - ring_clk (1.2)
     - tck (1.2)
   * - func and mbist, slow
     - +0.288
     - +0.309
     - +0.414
     - +0.216
   * - func and mbist, typical
     - -0.333
     - +0.236
     - -0.166
     - +0.336
   * - func and mbist, fast
     - -0.414
     - +0.317
     - -0.249
     - +0.371
   * - shift, slow (1.2 for all)
     - -0.445
     - +0.734
     - +0.401
     - +0.397
   * - shift, typical
     - -0.523
     - +0.752
     - -0.157
     - -0.483
   * - shift, fast
     - -0.517
     - +0.766
     - -0.232
     - -0.498

The worst core_clk register in shift is ``u_velocity/u_arctan2/busy[2]``, which the step
judged against its own margin of 0.48 ns and left at +0.739 ns. The tree and timing at
the stage, against the main build's tree:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Main build's tree
     - Branches (default)
     - Branches, buffer beside root gates
   * - core_clk sinks, min / mean / max
     - 3.670 / 5.636 / 6.302 ns
     - 3.922 / 6.032 / 6.820 ns
     - 3.849 / 5.938 / 6.505 ns
   * - capture_clk sinks
     - 3.294 / 5.769 / 6.879 ns
     - 3.489 / 6.059 / 7.017 ns
     - 3.402 / 5.979 / 7.018 ns
   * - ring_clk sinks
     - 3.515 / 4.388 / 4.727 ns
     - 4.161 / 5.157 / 5.569 ns
     - 4.161 / 4.886 / 5.031 ns
   * - setup / hold after the repair
     - +0.22 / +0.06 ns
     - +0.20 / +0.07 ns
     - +0.20 / +0.07 ns
   * - hold buffers
     - 2,239
     - 2,720
     - 2,713

Sink figures come from ``make clock-report-top STAGE=4_cts``. ``make timing-top
STAGE=4_cts`` on the default gives setup +0.203 ns and hold +0.087 ns at slow, and setup
+2.115 ns and hold +0.069 ns at fast. Insertion rose by about 0.4 ns against the main
build. That build had another placement, and the tree before the step was not saved, so
the two causes were not separated. The last column sets the partition's buffer beside
every clock gate with more than one load (``VFB_CLOCK_GATE_BUFFER = sg13g2_buf_8``, which
at the top means the two root gates) and its trim of delay buffers, which removed 21.
It lowered the core mean by 0.09 ns and the core maximum by 0.3 ns. Its port
registers were checked only in func at the slow corner, where they pass (worst
capture_clk +0.427 ns), so it is not the default. The root gates were not moved back
to the die centre.

Global route
------------

The default tree stage was routed globally (the flow's ``grt`` stage, two threads, since
two more were taken by the checks). The router left no overflow::

   Total          7434469        792348           10.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6618031 um

Setup after the route was -0.524 ns at ``u_sequencer/product_x[31]`` (the main build
had -0.233 ns there), and the repair met it at +0.008 ns. Hold repair found 759
endpoints (886 in the main build) and, after 630 iterations, still stood at -0.302 ns at
``u_pending_sync/stage1_q[0]/SCD`` when the run was stopped to keep within the time
given. No global-route database was written, so the port-register check was not run
there.

RTL structure
-------------

- ``u_capture/data_q`` (256 capture input registers) is clocked by ``capture_gated_clk``
  behind ``u_capture_gate/u_gate``, which also serves the window, bank write and
  partitions' capture clocks, and then by its own enable gate ``u_capture/_135_``. Clocking
  the input register block of ``vfb_capture.sv`` from ``clk`` would put it on the
  free-running branch behind a gate of its own.
- ``u_result_fifo/_3690_`` (enable ``load``) clocks ``result_data[47:0]`` and also
  ``read_count``, which is not on a port path. Separating them needs a distinct enable for
  the output register in ``vfb_result_fifo.sv``.
- ``u_top_regs/u_port/_04_`` and ``u_capture_regs/u_port/_04_`` (enable ``access``) clock
  only the 34 held registers of each port, which is allowed.

What is open
------------

- A complete global route, and the port-register check on it. Hold at
  ``u_pending_sync/stage1_q[0]/SCD`` (-0.302 ns) was not repaired within 630 iterations.
- Sign-off's clocks check needs a routed and extracted top, so the figures above are
  the project's check at placement parasitics only.
- The capture data and result registers are balanced rather than on branches of their
  own. A branch built apart would need the input register block of ``vfb_capture.sv``
  on ``clk`` behind its own gate, and a separate enable for ``result_data`` in
  ``vfb_result_fifo.sv``.
- The buffer beside the root gates was checked for port-register skew only in func at
  slow, and root gates at the die centre were not tried with it.
- The designed tree (``VFB_CLOCK_DESIGN = 1``) was not rebuilt.
- The kit's decks on a routed top with the gap.
- The ECO's clock taps (``VFB_ECO_PORT_SKEW``, ``VFB_ECO_SHIFT_PORT_SKEW``,
  ``VFB_ECO_GATE_MOVE_MAX``) stay until a routed top meets the limits without them.
