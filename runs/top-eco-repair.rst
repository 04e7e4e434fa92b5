Top: setup, slew and hold ECO on the second build, and its sign-off
===================================================================

The second top build of ``clock-tree-rework.rst`` (flow of ``c32ee6c``, variant ``ctsS``,
routed with 0 markers) was mended by the hold ECO of ``9560a48`` as ``ecoS``. Flat
timing then met func setup (+0.130 ns) but missed shift-mode recovery by 1.594 ns at
``u_tap/tdo`` and hold by 0.090 ns, and the flow's report kept 13 pins over the slew
limit. This record covers the ECO that replaced it (``ecoT``, commit ``24ae44c``), the
sign-off of that database, and what is still open.

Shift-mode recovery at tdo
--------------------------

``tdo`` leaves on the falling edge of ``tck``, and its register is reset from
``trst_n`` through ``u_tap_reset``. In shift mode every port arrives at 40% of the
period (16 ns), so the reset must reach the register within 4 ns of the pin. The flow
SDC bounded ``trst_n`` only to a ``tck`` cycle, so the net kept the placement buffers
that the functional bound allowed::

     0.738   19.633 ^ hold41973/X (sg13g2_dlygate4sd3_1)
     0.585   21.317 ^ u_tap/place31681/X (sg13g2_buf_2)
     0.711   22.028 ^ u_tap/place31680/X (sg13g2_buf_2)
     0.502   22.529 ^ u_tap/place31665/X (sg13g2_buf_1)
     0.454   24.122 ^ u_tap/place31650/X (sg13g2_buf_1)
             24.127   data arrival time
             22.532   data required time
             -1.594   slack (VIOLATED)

The flow SDC now bounds ``trst_n`` to the falling-edge registers' reset pins
(``all_registers -fall_clock tck -async_pins``) by a tenth of the period. The ECO reads
the flow SDC and, before its hold repair, runs ``repair_timing -setup`` with a 0.2 ns
margin and resizing only, so that no buffer is placed for a wire that the reroute does
not follow. A trial on ``ecoS`` took the path from -1.60 to +0.10 ns with 13 resized
buffers. The shift-mode input minimums now come after the setup repair, since their
reference pins also move the upper bounds of the same pins.

Slew
----

The 13 pins were long single wires from ``buf_2`` and ``buf_4`` placement buffers
(capture write data, 880 um at 0.55 pF) and two SRAM pins behind hold delay cells.
Sign-off reads slews up to 15% above the flow's extraction (1.31 against 1.17 ns on
``u_sequencer/_5200_/B1``), so the ECO moves the driver of every pin within 20% of the
limit up one size, for up to three rounds.

Two attempts that failed
------------------------

- A hold margin of 0.15 ns, meant to cover the 0.14 ns by which the reroute moved one
  removal check, found 1,361 endpoints, changed 1,422 cells and stopped in the
  incremental global route with ``GRT-0116`` (congestion). The margin went back to
  0.05 ns.
- The next ECO ran beside the sign-off run of ``ecoS`` and was ended by the kernel's
  out-of-memory killer at 60% of detailed routing, together with the sign-off run.

ECO on ctsS
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - setup repair (flow SDC with the ``trst_n`` bound, flow parasitics)
     - 5 endpoints under the margin, worst -0.955 ns; 10 cells resized; +0.229 ns
   * - slew
     - 47 drivers upsized; 18 left at their largest size (hold delay cells among them)
   * - hold repair
     - 286 endpoints, worst -1.75 ns; 41 buffers and 2 delay cells; +0.05 ns
   * - incremental routing
     - 372 cells changed, 745 nets; 0 markers, 0 antenna violations
   * - flow's final report
     - setup +0.22 ns, TNS 0; 2 slew pins (SRAM pins behind delay cells); 10,519,132 um2

Sign-off of ecoT
----------------

``signoff run`` on ``ecoT`` (commit ``8e09b2c``, six jobs) reported every check up to
the timing checks and was then ended by the kernel's out-of-memory killer once its DRC
and LVS had started: the run's own processes held about 49 GB (the main process 18 GB,
two tiled DRC jobs 13 and 10 GB, the full deck 4 GB, the LVS extraction 4 GB) on a
machine of 47 GB. The remaining checks ran with ``--only`` into folders of their own:
routing, power, IR, clocks and the constraint checks at three jobs, then the bench, the
goals, the levels and the constraint checks again after the fix below, and the decks
alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ecoT
     - Before (earlier tree, ``c0e93c2``)
   * - lock, design, size, structure, equiv, bench, coverage, gatesim, crossings, rtl, mutants
     - pass (mutants: 29 of 30, 18 of 20)
     - pass
   * - placement, grid, macros, antenna, corners, routing, power, ir, sdc, constrained
     - pass; IR 0.29%; 19.72 mW for the top's own cells
     - pass where reported
   * - parasitics
     - fail: 1 of 54,390 nets extracted in two parts
     - pass
   * - slack
     - setup -0.106 ns (slow, 2 endpoints); hold -0.068 ns (fast, 3); shift removal -0.035 ns (fast, 3)
     - setup -0.258 ns; hold -0.013 ns; shift removal -1.939 ns, hold -1.241 ns, recovery -1.494 ns
   * - electrical
     - 7 slew pins, worst 0.743 ns at a state macro's 0.595 ns limit
     - 55 slew pins, worst 1.376 ns
   * - clocks
     - port-register skew 1.702 ns (``capture_clk``) and 0.897 ns (``core_clk``); clock slew 94.8 ps passes
     - port-register skew 1.853 ns; clock slew 627.6 ps
   * - exceptions
     - failed once, on the ``trst_n`` bound (below); passes on ``437095e``
     -
   * - levels, goals
     - pass once the partition's passing run and the bench share the output folder
       (``pixel_lane_cycles`` = 8)
     -
   * - record
     - no row for the top: no run of every check has finished
     -
   * - drc
     - pass, 3 of 3 items, in the decks run at two jobs (10,104 s). The kit's deck
       files hold 1,606 M1.b markers (back end) and 8 NW.b1 markers (wells), all at the
       abutting state macros (below), which sign-off does not count, since it treats
       the kit's macros as black boxes.
     - not reported
   * - lvs
     - 11 of 12 items pass (every pin and port on the database's net); error on the
       partition's inside: "nothing shows that this macro is clean". The decks run
       started before the partition's passing run was copied into its build folder.
     - not reported

Sign-off's exceptions check read the new ``trst_n`` bound through ``func.sdc`` and
``mbist.sdc``, which source the flow SDC, and in those modes ``test_mode`` = 0 hands
``tdo`` the synchronized reset::

   fail paths: 1 of 45 exceptions match no path in any mode: set_max_delay at constraints/vfb_top/flow.sdc:133

The bound now stands with the other flow-only constraints on the test pins (``437095e``).
The flow and the ECO still read it, so the database does not change.

The setup miss runs from ``u_line_sum/step[1]`` through a fan-out of ``buf_1`` placement
buffers and two hold delay cells. The flow's extraction read it at +0.22 ns, and sign-off
times the slow corner with 1.12 times the extracted capacitance::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The net that the extraction splits is ``u_velocity/u_arctan2/net31358``, a ``buf_1`` with
eight loads that the ECO did not touch. Its resistor network comes out as the driver
with one load, apart from the other seven, in sign-off's and in the flow's extraction
alike, while the routing check finds every net routed with no open, and the DEF wiring
of the net is continuous in Metal2 and Metal3. LVS finds every pin on its net. The net
was the same in ``ecoS``.

The back-end deck's 1,606 markers are all M1.b (Metal1 space or notch, 0.18 um), as
edge pairs 0.12 um apart on two vertical lines, x = 2213.84 um and x = 4082.80 um, from
y = 433.7 to 1425.8 um. Those are the edges where the state macros of columns 0 and 1,
and of columns 2 and 3, abut in both rows (``macros_top.tcl`` places a column at
``west + column * ram_width``): each macro keeps Metal1 0.06 um inside its edge. The
wells deck's 8 NW.b1 markers (N-well spacing) lie on the same two lines. Sign-off's
drc check passes, because both shapes of each pair belong to black-box macros, but the
merged layout breaks the rules there. A gap between the abutting macros in the
floorplan cures it, and needs a new top build. No top GDS had reached the back-end deck
before.

The port-register skew is at the registers behind far-load clock buffers
(``c32ee6c``), which stand at the loads and take the long wire on their input:
``u_capture/valid_q`` is clocked at 6.778 ns against the port registers' mean of
5.076 ns.

Flat timing and own checks on ecoT
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-top``
     - pass: 80 chains, 15,324 flops, 130 s
   * - ``make four-state-top``
     - pass: 19 control outputs, 27 s
   * - ``verify/flat_timing.py --jobs 1``
     - fail: setup met in every mode (func +0.224 ns, shift +0.377 ns at slow; shift was
       -1.594 ns on ``ecoS``); hold -0.087 ns at slow (the capture reset synchronizer
       into ``u_capture/valid_q``) and -0.058 ns at fast in shift (``capture_rst_n`` into
       its synchronizer); 54 top and 296 boundary drivers without full parasitics, over
       the limit of 50; boundary skew 0.445 ns
   * - ``make activity``
     - pass: 16 macros, 3 runs, no cycle with an enable and no access
   * - ``make gating-share``
     - pass: 98.92% of 15,324 flops behind clock gates, every level at least 90%
   * - ``verify/power_report.py all --jobs 1``
     - power, typical corner: workload 120.56 mW, idle 11.94 mW, half 43.18 mW; idle over
       workload for standard cells 10.5% (at most 15%), half over workload 35.8% (at most
       70%); static drop at full load top 0.543% VDD and 0.635% VSS (at most 1.1%),
       partition 0.068% and 0.080%; at 1.25 x full load across both levels 0.764% VDD and
       0.893% VSS (at most 2%): pass
   * - ``make antenna-partition`` (new)
     - fail: 54 items on 10 gate shapes, worst cumulative ratio 257 against 200, 8 minutes

The top's GDS has not been through the strict antenna check. The first flat timing run
on ``ecoT`` was ended by the out-of-memory killer beside the sign-off run and was run
again alone.

The strict antenna check counts a layer's metal until a diode is joined at that layer.
Its 10 gate shapes in the partition lie in two bank macros' inputs, in a hold delay cell
inside a bank and in the hold delay cell on the partition input ``pixel_x[4]``, which the
flow's own ``check_antennas`` passes.

Partition clock insertion
-------------------------

The partition's latest core registers are free-running ones (``armed_q``,
``enable_q``, ``mbist_mode_q``) behind 15 balancing buffers at 1.82 ns; the gated
registers reach 1.66 ns at most. A trial at the tree stage moved the partition's root
gates to the mean position of their loads, as at the top (``root_gate_cts.tcl``, variant
``ctsH`` from the placed partition): the core clock's sinks came out at 1.593 / 1.751 /
1.876 ns (minimum, mean, maximum) against 1.585 / 1.751 / 1.863 ns without the move. The
root gates were already near their loads, and the trial was not taken further.

What is open
------------

- A gap between the abutting state macros, and with it a new top build.
- A top sign-off run of every check in one piece, at fewer jobs, started alone.
- A second ECO round on sign-off's own parasitics (``read_spef -corner`` for each),
  with a buffer beside each SRAM pin that a hold delay cell drives, and the split net
  routed again. A script for it was written but not run, and is not committed.
- The port-register skew behind the far-load clock buffers.
- The strict antenna check on the top's GDS.
