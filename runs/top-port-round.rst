The top's fourth ECO round: scan chain ends and a capture clock tap
===================================================================

Sign-off of ``eco3`` left ``clocks`` open on the port-register spread at the slow corner
in ``func`` and ``mbist``: ``capture_clk`` 0.976 ns against 0.75 ns and ``core_clk``
0.612 ns against 0.5 ns (``top-final.rst``). A timing session on sign-off's own layout and
slow extraction of that run listed the port registers and their clock arrivals. Five of
the six registers over the limit are ends of scan chains, which count as port registers
because ``scan_in`` and ``scan_out`` are timed ports in every mode. The sixth,
``u_capture/valid_q``, is a functional input register on a late branch.

.. list-table:: Port registers over the limit on ``eco3`` (slow, ``func``)
   :header-rows: 1

   * - Register
     - Port path
     - From the mean (ns)
   * - ``u_capture/beat[1]``
     - end of chain 1, to ``scan_out[1]``
     - +0.976
   * - ``u_capture/valid_q``
     - from the capture valid input
     - +0.970
   * - ``g_row[1].g_column[0].u_state_ram/read_data[20]``
     - start of chain 9, from ``scan_in[9]``
     - +0.612
   * - ``g_row[1].g_column[0].u_state_ram/read_data[12]``
     - end of chain 8
     - +0.609
   * - ``g_row[1].g_column[0].u_state_ram/read_data[4]``
     - end of chain 7
     - +0.605
   * - ``g_row[1].g_column[0].u_state_ram/read_data[23]``
     - start of chain 7
     - +0.600

The stitcher orders each chain by place at global placement, before any clock arrival is
known, so a chain can begin or end on a register that the tree clocks late. The state
macros' read registers sit late on purpose, to match the macros' read timing, and a
clock tap on one of them broke the macro's read path on the ``eco3`` trial (-0.230 ns).

Fix
---

``make eco-port-top`` runs a fourth round from ``eco3`` (commit ``228c6c4``). Its first
step, ``flow/scripts/chain_ends.tcl``, traces every top chain from its ``scan_in`` port
and moves each end that lies more than 80% of its clock's limit from the mean to the
nearest register of the same chain and clock edge whose clock arrives within half the
limit, at most 500 um away. Only the scan connections change, the chain lengths stay,
and the chain table is written again for the scan check. The clock taps then run for
``capture_clk`` alone (margin 0.6 ns) and find ``valid_q``.

.. code-block:: text

   [INFO FLW-1107] chain 1: u_capture/beat\[1\]$_DFFE_PN0P_ (+0.976 ns from the mean of capture_clk)
                   gives the last place to u_capture/window_full$_DFFE_PN0P_ (+0.284 ns), 22 um away
   [INFO FLW-1107] chain 7: g_row\[1\].g_column\[0\].u_state_ram/read_data\[4\]$_DFFE_PP_ (+0.605 ns ...)
                   gives the last place to g_row\[1\].g_column\[1\].u_state_ram/read_data\[10\]$_DFFE_PP_
                   (+0.110 ns), 468 um away
   [INFO FLW-1109] 7 scan chain ends moved, 22 nets rewired, see scan_chains.txt
   [INFO FLW-0975] func: 1 port registers of capture_clk, on a tap of their own, moved 4 stages up,
                   to 4.626 ns against a mean of 4.339 ns

Chains 1, 3, 4, 7, 8 and 9 changed ends (seven moves, two at chain 7). The new scan paths
gave 13 hold misses down to -0.58 ns, which the round's hold repair mended to +0.05 ns
with one delay cell left for its second pass. The round changed 14 cells and routed 45
nets again, and the router and its antenna step ended with no marker. The flow's report
of ``eco4`` gives setup +0.27 ns and TNS 0, as for ``eco3``, and the split-net check
passed on its extraction.

Two earlier tries of the chain step alone were stopped. The first, with a reach of 200 um,
found no register close enough to the mean for chains 7 and 8, whose ends lie among the
late state-macro read registers. The second, at 500 um, was routed, but the timing session
above then showed ``valid_q`` over the limit as well, so its sign-off run was stopped and
the clock tap joined the round.

Sign-off of ``eco4``
--------------------

``signoff run --record`` on ``eco4`` (commit ``228c6c4``, 2 jobs, 6,730 s): SIGNOFF FAIL,
28 checks passed, ``clocks`` and ``electrical`` failed.

.. code-block:: text

   port_skew/func/slow_1p08V_125C/capture_clk pass 0.46183 ns (at most 0.75),
       u_capture_regs/u_port/held_read_data[29]$_DFFE_PP_/CLK at 4.795, mean 4.333; 0 of 260 over
   port_skew/func/slow_1p08V_125C/core_clk pass 0.48838 ns (at most 0.5),
       u_result_fifo/result_valid$_DFFE_PN0P_/CLK at 5.551, mean 5.062; 0 of 73 over
   fail pending/*: nothing fails under the pending row vfb_top:clocks: remove the row
   fail slew/func/slow_1p08V_125C: 4 pins over; worst wire36968/A 1.009 ns (at most 1),
       u_mbist/_1387_/B 1.008 ns (at most 1)

Every item of ``clocks`` passed, and the check failed only because the pending row for
it still stood (the row is now removed). The slew miss is on the net of
``g_row[1].g_column[1].u_state_ram/read_data[10]``, the new end of chain 7: its ``Q`` now
also drives the old ``scan_out[7]`` path 468 um away. The round's slew repair ran on the
extraction it started from, in which that net did not yet have the long wire. A timing
session on the flow's own extraction of ``eco4`` reads the same four pins at 1.01 ns, so
the flow's extraction sees this miss as sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco3`` (``ad36291``)
     - ``eco4`` (``228c6c4``)
   * - ``capture_clk`` spread, slow
     - 0.976 ns (2 of 260 over)
     - 0.462 ns
   * - ``core_clk`` spread, slow
     - 0.612 ns (4 of 73 over)
     - 0.488 ns
   * - setup, hold
     - +0.206 ns, +0.013 ns
     - +0.204 ns, +0.011 ns
   * - slew at slow
     - 28 of 28
     - 4 pins up to 1.009 ns
   * - DRC, LVS, gatesim, coverage, mutants
     - pass
     - pass
   * - cell area, power
     - 916,199 um2, 70.59 mW
     - 917,081 um2, 70.58 mW

The project's own checks on ``eco4`` passed: ``scan-top`` (80 chains, the new ends as in
the rewritten chain table), ``four-state-top`` (19 outputs), ``gating-share`` (98.88%),
``flat-timing`` (setup +0.204 ns, hold +0.014 ns at fast, core-clock boundary skew -0.589
ns), ``activity-power`` (the same ratios and drops as ``eco3``), ``views`` and
``pin-order``. ``antenna-top`` did not run on ``eco4``: it needs about 10 GB for an hour,
which the machine did not have beside the sign-off runs. The net of ``hold39311``, one of
the four gate shapes over the strict ratio on ``eco3``, is 0.74 um longer on ``eco4``.

Fifth round
-----------

``make eco-port-top`` now adds a fifth round from ``eco4``, for slew at weak drivers as
in the third, which reads the moved ends' nets as routed. On ``eco4`` (commit ``ef918c9``,
``make eco-round-top FROM=eco4 TO=eco5`` with ``VFB_ECO_SLEW_AT_DRIVER = 1``) it upsized
the one driver near the limit and added one hold buffer, and the router ended with no
marker. The flow's report of ``eco5`` gives setup +0.27 ns and TNS 0. A timing session on
the flow's slow extraction of ``eco5`` in ``func`` finds no pin over the slew limit
(``wire36968/A`` 0.52 ns, against 1.01 ns on ``eco4``), setup +0.20 ns and hold +0.16 ns at
slow. ``scan-top``, ``four-state-top``, ``gating-share`` and ``pin-order`` passed on
``eco5``, and ``flat-timing`` passed in every mode (setup +0.204 ns, hold +0.029 ns at
fast).

Sign-off of ``eco5``
--------------------

``signoff run --record`` on ``eco5`` (commit ``37af567``, whose flow scripts are those of
``ef918c9``; 2 jobs, 7,423 s, in the same build folder) ends SIGNOFF PASS, with 30 checks
passed and ``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable. It is the
top's first SIGNOFF PASS. The pending list then held two rows, partition clock insertion
and the strict antenna count, both the project's own keys.

::

    PASS  electrical   28 of 28 items passed, 6578 s
    PASS  slack        63 of 63 items passed, 6585 s
    PASS  clocks       42 of 42 items passed, 7274 s
    SIGNOFF PASS vfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item, slow corner
     - ``eco4``
     - ``eco5``
   * - slew, worst pin (limit 1 ns)
     - 1.009 ns, 4 pins over
     - 0.959 ns (``portbuf_56/A``), none over
   * - port registers, ``func``, capture_clk (0.75 ns)
     - 0.462 ns
     - 0.462 ns
   * - port registers, ``func``, core_clk (0.5 ns)
     - 0.488 ns
     - 0.488 ns (``u_result_fifo/result_valid``)
   * - port registers, ``shift``, worst (1.2 ns)
     - 0.907 ns
     - 0.907 ns (tck, ``u_tap_reset/u_sync/q``)
   * - setup
     - +0.204 ns
     - +0.204 ns (``u_autocorr`` to ``u_velocity/u_arctan2``)
   * - hold
     - +0.011 ns
     - +0.011 ns (fast)
   * - static drop, VDD and VSS
     - 0.354%
     - 0.354% and 0.350%

DRC and LVS are clean (0 markers, LVS 11 of 11), gate-level simulation passes 24 of 24,
power is 70.58 mW, and the cell area is 917,747 um2. The core clock's spread has 12 ps to
spare and the worst slew 41 ps, so later rounds are judged against both. The own checks
that ran on ``eco5`` are listed above and below; ``antenna-top`` fails on it.

Diodes behind partition outputs
-------------------------------

Each round's antenna step put diodes beside 118 to 122 gates that partition outputs drive
(``antenna_block_gates`` in ``flow/scripts/antenna_margin.tcl``), the same gates every
round: the top holds 1,602 diodes on ``eco3``, 1,721 on ``eco4`` and 1,840 on ``eco5``. A
probe of ``eco5`` lists, for ``u_line_sum/hold39225`` on ``psum_left_i[12]``, three diodes
of earlier rounds 29 to 38 um from the gate. The step places a diode beside its gate, and
legalisation with every other cell locked then moves it to the nearest free site, which in
the crowded rows of ``u_line_sum`` lies beyond the 20 um reach. Such a diode protects the
net only from the layer that joins it, and the next round adds another and routes the net
again. The step is not changed yet.

``make antenna-top`` on ``eco5`` (the strict deck, 4 threads): 30 items on 6 gate shapes,
worst cumulative ratio 296.9, against 22 items on 4 shapes and 244.6 on ``eco3``. The
shapes are the inputs of three hold delay cells behind partition outputs:
``u_line_sum/hold40354`` (``psum_left_q[10]``) and ``hold39311`` (``psum_right_q[12]``)
as on ``eco3``, and ``hold39605`` (``psum_right_i[4]``). Each round routes these nets again
for the diodes it adds, and the later routes came out worse.
