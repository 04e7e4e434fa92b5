Top: state macro gap and a designed clock tree
==============================================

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

Port registers are taken as sign-off describes them: every register at the end of a
timed path from or to a port of its own clock, and the register ports' held data.
``flow/scripts/port_skew.tcl`` (``make port-skew-top STAGE=4_cts``) reads each mode's
sign-off constraints on the tree-stage database with placement parasitics, one corner a
session, and compares each port register's arrival with its clock's mean. It is the
project's own check, not sign-off's clocks check, which only a whole sign-off run judges. Its
self-test (``make check-port-skew``) delays ``u_result_fifo/result_valid`` by 12 buffers.
On the main build's tree (flow of ``03de958``, func at the fast corner, which otherwise
passes) core_clk then failed at +0.592 ns against 0.5 ns.

The main build's tree, by this check (worst deviation from the mean, in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - capture_clk
     - core_clk
     - ring_clk
     - tck
   * - func and mbist, slow
     - +1.165 (295 registers, 38 over 0.75)
     - -0.863 (105, 5 over 0.5)
     - +0.310
     - +0.681
   * - func and mbist, fast
     - +0.237
     - -0.308
     - -0.398
     - +0.427
   * - shift, slow (limit 1.2)
     - +1.139 (365)
     - +0.597 (628)
     - +0.331
     - +0.643
   * - shift, fast
     - -0.375
     - +0.413
     - -0.369
     - -0.398

The worst are the register ports' held data behind their own clock gate (+1.165 ns at
``u_capture_regs/u_port/held_status[1]``) and the first register of a scan chain. Because
``scan_in`` is timed against the clock of its chain in every mode, a chain's first and
last registers are port registers in func too (``u_autocorr/write_data[18]``, -0.863 ns).
Any register near the west edge can end a chain, so the whole tree of a clock has to
arrive together, not only a branch for the named port registers. Insertion at the
registers was 5.14 / 5.64 / 6.30 ns (core, min / mean / max) and 5.38 / 5.78 / 6.88 ns
(capture) at the slow corner (``clock-tree-rework.rst``).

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

- The designed tree needs the spine placed after the builder (or the free-running branch
  on a net of its own), a buffer beside each gate that drives its gated root, and the
  root buffers at the root point. Then balancing from timed arrivals can be judged.
- Setup and hold after the tree, and the port-register check in every mode, for a tree
  that completes.
- The kit's decks on a routed top with the gap.
- The ECO's clock taps (``VFB_ECO_PORT_SKEW``, ``VFB_ECO_SHIFT_PORT_SKEW``,
  ``VFB_ECO_GATE_MOVE_MAX``) stay until a tree meets the port-register limits by itself.
