The top on the final partition: build, sign-off and the last ECO rounds
=======================================================================

The top was built from synthesis on commit ``2e491da`` together with its partition, in
one build folder: the partition's flow, ECO and views at 5 threads (its sign-off run in
that folder passed, as on ``bf3e860`` in ``lane-rebuild.rst``), then the top's flow and
two ECO rounds at 10 (``make eco-top``).
The Makefile now pins these counts (``21de3b4``), since a run repeats exactly only at
the same count.

Build and the first two ECO rounds
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree stage, the project's port-register check at slow in ``func``
       (``make port-skew-top STAGE=4_cts``)
     - margin left to the limit: ``capture_clk`` +0.322 ns, ``core_clk`` +0.263 ns,
       ``ring_clk`` +0.456 ns, ``tck`` +0.304 ns; in ``shift`` every clock within
       0.589 ns of its mean (limit 1.2 ns)
   * - tree stage, the flow's timing
     - setup +0.08 ns, hold +0.07 ns
   * - global route
     - no overflow, 6,609,679 um; diodes at 644 partition inputs and beside 620 gates
       that partitions drive (``partition_antennas.tcl``)
   * - detailed route
     - 0 markers; the margin step added 63, 3 and 2 diodes in three rounds and left 1
       net over the router's own antenna limit
   * - finish (the flow's report, before ECO)
     - setup -0.80 ns (TNS -7.60 ns), worst path into ``u_line_sum/pair_low[17]``
       through the hold delay cell ``u_line_sum/hold41807`` (0.65 ns)
   * - ECO round 1 (``eco``), on the flow's own extraction
     - setup -1.23 ns and hold -0.60 ns at its start; 53 drivers upsized and 53 loads
       buffered for slew; the flow's report after it: setup +0.27 ns, TNS 0
   * - ECO round 2 (``eco2``)
     - setup +0.21 ns and hold +0.01 ns at its start; 1 driver upsized and 24 loads
       buffered; setup +0.27 ns, TNS 0; the split-net check passed on its extraction

Sign-off of ``eco2``
--------------------

``signoff run signoff/vfb_top.toml -j 3 --record`` (signoff 1.6d), 7,343 s, on the build
above; the ``eco3`` run below replaced its figures in ``runs/signoff.csv``:
**SIGNOFF FAIL**, 28 checks passed, ``electrical`` failed and ``clocks`` open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - met in every mode and corner: setup +0.206 ns (``func`` and ``mbist``, slow),
       hold +0.013 ns (fast)
   * - ``electrical``
     - FAIL: 8 pins over the 1 ns slew limit at slow in each mode, worst
       ``eco_slew_142036/A`` at 1.108 ns; the nets are driven by the hold delay cells
       ``hold41983`` and ``hold38654``
   * - ``clocks``
     - open (pending row): ``capture_clk`` port registers 0.976 ns from their mean
       (limit 0.75 ns, 2 of 260 over, ``u_capture/beat[1]`` and ``beat[0]``);
       ``core_clk`` 0.612 ns (limit 0.5 ns, 4 of 73 over, state-macro read registers
       such as ``g_row[1].g_column[0].u_state_ram/read_data[20]``); both at slow only, in
       ``func`` and ``mbist``; ``ring_clk`` 0.662 ns and ``tck`` 0.652 ns within 1.2 ns;
       typical corner within every limit
   * - ``parasitics``
     - pass: no net in more than one part. The ``tool:`` row for the split net is
       therefore taken off the pending list
   * - ``drc``, ``lvs``, ``routing``, ``antenna``
     - pass; the kit's decks wrote no marker at all (front, back and well decks,
       counted or not), so the 20 um gap between state macros cleared the Metal1 and
       N-well spacing that abutting macros broke on the frozen lane
   * - ``power``, ``ir``
     - 70.58 mW with the partitions; static drop 0.354% (4.2 mV)
   * - ``gatesim``, ``bench``, ``coverage``, ``mutants``
     - 24 of 24; 18 of 18; 99.85% lines, 99.74% branches; 90% and 95%

Causes
~~~~~~

*Slew.* ECO rounds 1 and 2 met slews near the limit on nets of delay cells, which have
no larger size, by putting a buffer beside each far load. That leaves the long wire on
the delay cell, so the buffer's input still saw 1.108 ns; the round's next pass then
skipped the pin, because it already sat on such a buffer. The fix hands the delay
cell's whole net to one ``sg13g2_buf_4`` beside the delay cell
(``VFB_ECO_SLEW_AT_DRIVER``, ``ddba06f``).

*Port-register skew.* The registers over the limit are the ends of scan chains: their
``Q`` drives ``scan_out``, which sign-off times as a port in ``func`` and ``mbist``
(``u_capture/beat[1]`` to ``scan_out[1]``; state-macro read registers to
``scan_out[7]`` to ``scan_out[9]``). The state-macro read registers sit on the late
branch that matches the macros' read timing, 6.19 ns at slow against the mean of
5.06 ns, and the branch builder at the tree stage did not treat chain ends as port
registers. The ECO's clock taps (off since the frozen lane) find these registers,
since their paths run from the clock to an output.

*Antenna.* ``make antenna-top`` on ``eco2`` (the strict deck, 8 threads): 22 items on
4 gate shapes, worst cumulative ratio 254.6 (226.9 on Metal2), against 74 items on 14
gate shapes and 274.9 on the frozen lane. The 4 shapes are the inputs of two hold
delay cells at the top, ``u_line_sum/hold40354`` on ``psum_left_q[10]`` and
``u_line_sum/hold39789`` on ``psum_right_i[75]``, both driven by partition outputs.
``partition_antennas.tcl`` puts a diode beside every gate that a partition drives, but
before global routing, and hold repair added these cells after it. The margin step after
routing and after each ECO round now also gives a diode to every gate that a partition
output drives and that has none within 20 um (``5c4b3f3``): on ``eco2`` that is 122
gates, mostly hold delay cells in ``u_line_sum``. The three partition inputs that a
stand-in for the top's wiring had left unprotected (``antenna-strict.rst``) are not
among the items of the real top.

Round 3 (``eco3``, ``make eco-slew-top``)
-----------------------------------------

A third ECO round from ``eco2`` with ``VFB_ECO_SLEW_AT_DRIVER = 1``, on commit
``5c4b3f3``; ``make eco-top`` now runs it after the first two rounds. It read setup
+0.21 ns at its start and found no setup miss. Six weak drivers near the slew limit
handed their nets to a buffer beside them: the two delay cells of the sign-off miss
(``hold41983`` and ``hold38654``, three loads each), two NAND gates and an XOR gate at
their largest size, and one scan flop. Hold repair then read +0.05 ns. The antenna step
put diodes beside the 122 partition-driven gates and, in its second pass, beside 1 gate
within the router's margin; the third pass found none. The flow's report of ``eco3``
gives setup +0.27 ns and TNS 0, and the split-net check passed on its extraction.

Sign-off of ``eco3``
--------------------

``signoff run signoff/vfb_top.toml -j 3 --record`` (signoff 1.6d) on ``eco3``, commit
``ad36291`` with the pending list of ``2e491da``, 6,392 s: **SIGNOFF OPEN**, 29 checks
passed, ``clocks`` open on the pending list, nothing failed. The figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco2``
     - ``eco3``
   * - verdict
     - FAIL (``electrical``), ``clocks`` open
     - OPEN (``clocks``), 29 passed
   * - slew at slow (limit 1 ns)
     - 8 pins over, worst 1.108 ns
     - every pin within the limit (``electrical`` 28 of 28)
   * - setup, every mode and corner
     - +0.206 ns
     - +0.206 ns (``func`` and ``mbist``, slow)
   * - hold, every mode and corner
     - +0.013 ns
     - +0.013 ns (fast)
   * - port-register spread at slow, ``capture_clk`` / ``core_clk``
     - 0.976 / 0.612 ns
     - 0.976 / 0.612 ns (limits 0.75 / 0.5 ns)
   * - power with the partitions
     - 70.58 mW
     - 70.59 mW
   * - placed cells, cell area
     - 54,516, 915,421 um2
     - 54,649, 916,199 um2
   * - wire length
     - 5,656,219 um
     - 5,658,130 um
   * - static drop
     - 0.354%
     - 0.354%
   * - DRC markers, LVS, routing, parasitics, antenna
     - 0, pass, pass, pass, pass
     - 0, pass, pass, pass, pass

The project's own checks on ``eco3`` (same build):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-top``
     - PASS: 80 chains, 14,702 flops on chains, none left off a chain
   * - ``make four-state-top``
     - PASS: 19 control outputs known after reset
   * - ``make gating-share``
     - PASS: 98.88% of 14,702 flops behind clock gates, every level over 90%
   * - ``make pin-order``
     - PASS; ``doc/pin_order.rst`` written again from ``eco3``
   * - ``make flat-timing`` (one SPEF a corner, joined at the partition pins)
     - PASS in every mode at slow and fast: setup +0.206 ns (slow), hold +0.021 ns
       (fast, ``u_capture/write_data[73]`` into ``u_subaperture1``), every driver and
       load annotated, core-clock boundary skew -0.589 ns on ``u_subaperture3`` (limit
       0.6 ns)
   * - ``make antenna-top``
     - FAIL: 22 items on 4 gate shapes, worst cumulative ratio 244.6 (226.9 on
       Metal2); the inputs of ``u_line_sum/hold40354`` (still) and
       ``u_line_sum/hold39311`` (new); ``hold39789`` of ``eco2`` passes now
   * - ``make activity-power``
     - PASS: 110.27 mW at full load, idle standard cells 10.0% of full load (limit
       15%), half aperture 33.4% (limit 70%); no SRAM enable without an access in the
       16 macros over the three runs; static drop at full load 0.416% VDD and 0.413% VSS
       at the top, 0.071% and 0.145% inside a partition; across both levels at 1.25
       times full load 0.608% and 0.698% (limit 2%); figures in ``doc/power.rst``

Round 4 trial (clock taps), not adopted
---------------------------------------

A fourth round from ``eco3`` with the ECO's clock taps on (``VFB_ECO_PORT_SKEW`` =
``core_clk=0.4 capture_clk=0.6``, ``VFB_ECO_GATE_MOVE_MAX`` = 1), run with
``make eco-round-top FROM=eco3 TO=eco4``. Its first try stopped with FLW-0980: the
script kept the moved clock nets by the timer's names, whose brackets are not escaped
as the database's are, so a clock gate's net in a state-macro block was not found. The
nets are now kept as database objects (``ad36291``). The second try moved the two
``capture_clk`` chain ends to new taps, at 4.637 and 4.536 ns against the mean of
4.339 ns, and four core-clock port gates up their chains, one of them to 4.477 ns. The
state-macro read register ``g_row[1].g_column[0].u_state_ram/read_data[4]``, now clocked
earlier, then missed setup on the macro's read path by 0.329 ns, and resizing left
-0.230 ns. The round was stopped before its reroute and the database is not used. A
state-macro read register sits late on purpose, so its port-skew miss is to be met where
the chains are stitched, by ending no chain on such a register, which needs the top's
placement and tree to be built again.

``make signoff`` from a clean checkout, stopped
-----------------------------------------------

``make signoff`` ran on a fresh clone of ``21de3b4`` with an empty build folder, started
at 23:24 UTC. Its recipe now runs the partition's sign-off and own checks while the top
is built, and the top's own checks three at a time after the top's sign-off run.

- Partition: built, mended and given views at 5 threads; ``signoff run``: SIGNOFF PASS,
  30 checks (the ``record`` check is counted now); ``scan-partition`` (16 chains),
  ``four-state-partition`` (4 outputs) and ``antenna-partition`` (0 items) passed.
- Top: its logs and the flow's final report before ECO are the same as the records'
  build, line for line apart from run times. ECO round 1 wrote the same messages; one
  interconnect delay in its report differs by 0.01 ns.
- The recipe's shell was held from 00:36 so that the top's sign-off run could not start
  beside the final top's (both need up to about 41 GB of the machine's 47), and the run
  was stopped at 02:29 during the top's second ECO round. The top's sign-off run, its own
  checks and the third ECO round (committed after the run began) did not run in it.

``make signoff`` has therefore not run in one piece, and no release is declared.

Antenna on ``eco3``
-------------------

The margin step put ``antenna_59_out`` 7.7 um west of ``u_line_sum/hold40354``. The
router joined it to the net with Metal1, Via1, a Metal2 stub, Via2, a Metal3 strip of
5.8 um and Via2 down again to the gate's Metal2 piece, which runs 44 um north to the
partition pin of ``psum_left_q[10]``. The strict deck counts a diode only from the layer
that joins it, so the gate's Metal2 piece stays unprotected (226.9) and the cumulative
ratio from Metal3 up is 244.6. ``hold39311`` on ``psum_right_q[12]``, whose net round 3
routed again for its new diode, is the same case. The three attempts at the top (diodes at
the partition pins, beside partition-driven gates before routing, and beside gates that
repair adds later) took the worst ratio from 274.9 to 254.6 to 244.6. What is left is
to join each such diode on the gate's own lowest layer, for example by routing the diode
nets first on Metal1 and Metal2 alone; that has not been tried.

