Top: second ECO round on sign-off's own parasitics
==================================================

The top's ``ecoT`` database (``top-eco-repair.rst``) missed sign-off by 0.106 ns of
setup, 0.068 ns of hold at the fast corner, 0.035 ns of shift-mode removal, 7 slew pins
behind hold delay cells, the port-register skew of ``capture_clk`` (1.70 ns against
0.75 ns) and ``core_clk`` (0.90 ns against 0.5 ns), and one net that the extraction
splits. Every timing miss was within the flow's margins at the flow's extraction, so
this round reads sign-off's own extraction of ``ecoT``, one SPEF a corner (maximum RC
at slow, minimum RC at fast), and gives the result as flow variant ``eco2``
(``make eco-top`` now runs both rounds, commit ``07b54c4``).

Reading sign-off's parasitics
-----------------------------

The first attempt read the two files and found over 1,000 nets missing::

   [WARNING STA-1650] .../slow_1p08V_125C.spef line 2506691, net clknet_3_6__leaf_u_result_fifo/_3685_ not found.

The clock tree builder names its nets and buffers under a kept module with escaped
slashes (``clknet_0_u_velocity\/u_arctan1\/_4886_``), and sign-off's export renames them
with plain slashes before it extracts. Those 2,706 nets and buffers then kept no
parasitics in the ECO, and the clocks' mean arrival read 5.000 ns for ``core_clk`` and
4.705 ns for ``capture_clk`` against sign-off's 5.121 and 5.076 ns. The round now names
them plain while it reads the files. The run was stopped, and so was one before it,
which had counted every flop on a chain as a port register, because ``scan_en`` is free
in the flow's SDC (4,750 ``core_clk`` registers against sign-off's 71).

``eco2`` was built with the plain names kept in the database, and sign-off, which
renames them so anyway, sees the same layout. The committed round escapes the names
again once the files are read, so that its database keeps the flow's names. The own
checks below read a netlist and SPEF written from ``eco2`` with the escaped names
restored and extracted with the flow's rules; their figures equal those from the
flow's own files of ``eco2``.

Late port registers
-------------------

The free-running branches end on far-load buffers (``clkfar_*``) fed over long wires
from the balancing chains, 0.4 to 0.9 ns of wire and buffer, so the port registers on
them were the latest of their clocks::

   clkbuf_2_1_0_capture_clk_regs/X (sg13g2_buf_16)   fanout 4, 0.641 pF
   u_capture/clkfar_16037584/A                        slew 0.887 ns, wire 0.420 ns
   u_capture/valid_q$_DFF_PN0_/CLK                    6.778 ns, mean 5.076 ns

The round finds the registers on timed paths from an input port or to an output port
of the same clock (``test_mode`` and ``scan_en`` held at 0, as in the functional mode),
and takes each group on one clock net that lies more than 80% of the skew limit after
the clock's mean (0.4 ns on ``core_clk``, 0.6 ns on ``capture_clk``). The group gets a
``buf_16`` at its centre, whose input then moves up the chain one buffer at a time,
through buffers only, until the group's arrival, with the new wires estimated, is
within half of that margin of the mean. A far-load buffer left without loads is
removed. Groups on gated branches, whose chain ends at the clock gate before the mean
is reached, are left and listed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Stages up
     - Arrival after (ns), mean
   * - ``core_clk``
     - 2 (core reset synchronizer)
     - 9
     - 5.287, 5.121
   * - ``core_clk``
     - 1 (result FIFO ``result_valid``)
     - 7
     - 5.283
   * - ``core_clk``
     - 1 (request synchronizer ``q``)
     - 8
     - 5.299
   * - ``capture_clk``
     - 1 (trigger synchronizer stage)
     - 9
     - 5.325, 5.076
   * - ``capture_clk``
     - 1 (``u_capture/valid_q``, was 6.778)
     - 11
     - 5.286
   * - ``capture_clk``
     - 2 (capture reset synchronizer)
     - 12
     - 5.302

Setup, slew and hold
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off's parasitics read
     - setup -0.11 ns, as sign-off read it
   * - clock taps
     - 6 groups, 8 registers
   * - setup repair, resizing only
     - 4 cells up; +0.06 ns (margin 0.2 ns not reached)
   * - slew
     - 41 drivers upsized; 144 loads of delay cells and largest cells near the limit
       buffered with ``buf_4`` beside the load
   * - hold repair
     - 59 endpoints, worst -0.68 ns (the taps made some launches earlier); 56 buffers;
       +0.05 ns
   * - incremental routing
     - 251 cells added, resized or moved; 438 nets routed again, with the split net;
       0 markers after 5 passes; 13 antenna nets repaired, 0 left
   * - flow's final report
     - setup +0.32 ns, TNS 0; no slew pin; one fanout of 11 on
       ``u_autocorr/operand_b2[3]``, 8 of whose loads are antenna diodes from the
       repair (sign-off leaves diodes out of the fanout)

Sign-off of eco2
----------------

``signoff run --record`` on ``eco2`` at commit ``07b54c4``, every check in one run at
three jobs, took 6,038 s and held up to about 41 GB with the strict antenna check
beside it. Its figures are the top's first rows in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - eco2
     - ecoT
   * - slack
     - every item met: setup +0.087 ns (slow, ``u_line_sum/step[1]`` to
       ``pair_low[23]``), hold +0.027 ns (fast), removal +0.095 ns (fast), shift
       recovery at ``tdo`` +0.275 ns
     - setup -0.106 ns, hold -0.068 ns, shift removal -0.035 ns
   * - electrical
     - every item met; worst slew 0.991 ns against 1.0 ns, state macro pins within
       their 0.595 ns
     - 7 slew pins
   * - clocks
     - port-register skew 1.353 ns on ``capture_clk`` and 0.643 ns on ``core_clk`` in
       func and mbist, behind the register ports' clock gates; 1.796 ns on
       ``capture_clk`` in shift (19 of 333); clock slew passes
     - 1.702 ns and 0.897 ns, at the free-running registers
   * - parasitics
     - 1 net in two parts, the same net
     - the same
   * - drc
     - deck clean, 3 of 4 items: the fourth fails only because the pending row
       ``vfb_top:drc`` stood with nothing under it
     - pass on the decks run
   * - lvs
     - 11 of 11, the partition's inside taken from its passing run
     - 11 of 12
   * - power, ir
     - 78.78 mW with the partitions' 14.74 mW each; drop 0.378% VDD, 0.346% VSS
     - 19.72 mW for the top's own cells; 0.29%
   * - every other check
     - pass (lock, design, size, structure, equiv, bench, coverage, gatesim, rtl,
       crossings, mutants, placement, grid, antenna, routing, corners, sdc,
       constrained, exceptions, levels, goals)
     - pass

The run ends in SIGNOFF FAIL: slack, electrical and drc fail only on their stale
pending rows, which are now removed, while clocks and parasitics stay open.

The two port modules' registers (``u_capture_regs/u_port``, ``u_top_regs/u_port``)
sit behind their own clock gates, whose trees end 1.3 and 0.6 ns after the mean, and the
round left them (``FLW-0978``). The shift mode has its own port registers, the first
and last flops of the chains, which the round did not search. The third round
(``eco3``) therefore moves a clock gate with at most 64 registers behind it, and
searches the shift mode with a margin of 0.96 ns, 80% of its 1.2 ns. A trial of that
search on ``eco2`` with sign-off's parasitics moved the two clock gates 7 and 14
stages up (to 5.232 and 5.320 ns) and gave 12 shift-mode groups taps of their own.

The split net was routed again with the same wiring. Ordering the database's wires
(``odb.orderWires``) and extracting again with sign-off's rules also left it in two
parts, so the cause is not the order of the router's paths.

Own checks on eco2
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-top``
     - pass: 80 chains, 15,324 flops, 132 s
   * - ``make four-state-top``
     - pass: 19 control outputs, 27 s
   * - flat timing (``verify/flat_timing.py --jobs 1``)
     - fail: setup and hold met in every mode and corner (func +0.374 ns and hold
       +0.176 ns at slow, hold +0.020 ns at fast); 54 top and 296 boundary drivers
       partially annotated; boundary skew 0.450 ns
   * - ``make activity``, ``make gating-share``
     - pass: 3 runs, 16 macros; 98.92% of 15,324 flops gated
   * - ``make power-report``
     - pass: workload 120.67 mW, idle 12.04 mW, half 43.28 mW (typical corner); idle
       over workload for standard cells 10.6%, half over workload 35.9%; static drop at
       full load top 0.540% VDD and 0.628% VSS, partition 0.068% and 0.080%; at 1.25 x
       full load across both levels 0.760% VDD and 0.885% VSS
   * - ``make antenna-top`` (first run on the top)
     - fail: 74 items on 14 gate shapes, worst cumulative ratio 274.9 against 200; 44
       items in the partition's cell, 30 on gates at the partitions' south edges
       driven by top nets

Flat timing first counted 6,717 SPEF warnings as failures. All of them name the
``sg13g2_antennanp`` cells that the flow places beside the partitions' pins
(``antenna_N_in``, ``antenna_N_out``), which the final netlist leaves out like the
repair's ``ANTENNA_N`` diodes, so the script now counts both apart. The same warnings
had failed the run on ``ecoT`` too.

Third round (eco3)
------------------

The third round ran from ``eco2`` with sign-off's parasitics of ``eco2`` (commit
``d7e9c61``'s script, eight threads).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock taps, functional mode
     - ``u_top_regs/u_port``'s clock gate 7 stages up (to 5.232 ns, mean 5.120 ns);
       ``u_capture_regs/u_port``'s 14 stages up (to 5.320 ns, mean 5.065 ns)
   * - clock taps, shift mode
     - 12 groups, 27 registers, 5 to 13 stages up, all within 0.48 ns of the mean
   * - setup, slew, hold
     - +0.22 ns after resizing; 3 drivers upsized, 20 loads buffered; hold +0.04 ns
       before repair, +0.05 ns after, with no buffer added
   * - incremental routing
     - 44 cells added, resized or moved, 84 nets; 0 markers; antennas repaired
   * - flow's final report
     - setup +0.24 ns, TNS 0; slew within the limit

Sign-off's timing checks on ``eco3`` (``--only parasitics,slack,clocks,electrical``,
four jobs, commit ``e44d770``) came out worse than on ``eco2``, so ``eco2`` stays the
best database:

.. list-table::
   :header-rows: 1

   * - Check
     - eco3
     - eco2
   * - slack
     - setup +0.025 ns; hold -0.108 ns (fast, ``u_capture_to_core_sync/stage1_q[0]`` to
       the scan input of ``u_pending_sync/q[0]``, 2 endpoints)
     - setup +0.087 ns, hold +0.027 ns
   * - electrical
     - 4 slew pins at slow, worst the new tap buffer ``u_capture/eco_clock_tap_10...``
       at 1.031 ns against 1.0 ns
     - met
   * - clocks
     - ``capture_clk`` 0.967 ns in func and mbist (``u_capture/valid_q``): moving the
       port module's clock gate lowered the mean to 4.982 ns
     - 1.353 ns

The taps are judged against a mean that they move themselves, and the long input wire
of a tap buffer is estimated in the round but extracted only at sign-off. The round
needs the mean taken again after each move and a repeater on taps over a few hundred
microns. ``make eco-top`` runs this third round as committed.

What is open
------------

- ``eco3`` misses hold, slew and skew (above); its other checks, DRC and LVS among
  them, have not run on it.
- The split net, the antenna ratios at both levels, the abutting state macros, the
  partition's clock insertion and the fixed latency (``signoff/pending``).
