Buffers at partition outputs
============================

The top's strict antenna count (``make antenna-top``, a diode counted only from the layer
that joins it) failed on every database up to ``eco5``: 22 items on 4 gate shapes, worst
cumulative ratio 244.6, on ``eco3``, and 30 items on 6 gate shapes, worst 296.9, on
``eco5``. Every gate over the limit was the input of a hold delay cell
(``sg13g2_dlygate4sd3_1``) that a partition output drives. A sixth ECO round now drives
the loads of each partition output through a buffer near the pin, and the count passes on
its database, ``eco6``.

Cause
-----

The per-layer ratios of ``eco3``'s report show where the charge comes from. For
``u_line_sum/hold40354`` on ``psum_left_q[10]``, Metal2 alone gives 223.0 and the
cumulative ratio stops at 226.9 from Metal3 up, where its diode joins. For the other cell
of that report (at 1044.1, 1824.7 um), Metal3 alone gives 236.6.

A probe of ``eco5`` places the pieces. The partition's pins are on Metal2 at the
partition's south edge, and the top keeps a 20 um halo round each partition, so every top
gate behind a partition output lies at least 20 um of wire from the pin. ``hold40354``
sits 44 um from its pin, with a diode 7.7 um from it. Inside the partition the net is
driven by ``output2960`` (``sg13g2_buf_1``), 77 um from the pin. The driver's drain joins
the net only through the partition's upper metals, so the Metal2 and Metal3 wires between
the pin and the top's gate count against that gate alone, whose area is 0.1092 um2 in
the cell's LEF. The diode beside it helps only from the layer through which the router
joined it.

The earlier attempts each added diodes: at the partition pins (274.9 on the frozen lane),
beside partition-driven gates before global routing (254.6 on ``eco2``), and beside the
gates that repair adds later (244.6 on ``eco3``). Each ECO round also placed another diode
beside the same 118 to 122 gates, since legalisation had put the earlier one beyond the
20 um reach, and routed those nets again.

Fix
---

``flow/scripts/pin_buffers.tcl``, sourced by ``eco_repair.tcl`` when
``VFB_ECO_PIN_BUFFER_REACH`` is set, inserts an ``sg13g2_buf_4`` for each partition output
with a load more than that distance from the pin. The buffer is placed 4 um outside the
partition's edge and drives every load of the net. Its input, 0.3146 um2 of gate, is then
the only gate on the partition's net, and its drain joins the rest of the net on Metal1,
which the router's own antenna check can see. At commit ``c7ca4c8``, ``make eco-pin-top``
ran it as a sixth round from ``eco5`` at 20 um, with the slew repair of the third and
fifth rounds, and ``make eco-top`` ended with it. Later, the fifth and sixth rounds were
merged into one (below).

The antenna step (``flow/scripts/antenna_margin.tcl``) now records on each diode the gate
it was placed for, and gives a gate its own diode once only.

Two trials came first on the same build. The first included every macro output, the state
macros' read data among them, and was stopped. The second, at 200 um and partition
outputs only, buffered 75 outputs, none of them on the failing nets, whose loads lie 44 um
from the pin, and was stopped too.

Results
-------

The round (commit ``c7ca4c8``'s scripts, ``VFB_ECO_PIN_BUFFER_REACH=20
VFB_ECO_SLEW_AT_DRIVER=1 make eco-round-top FROM=eco5 TO=eco6``, 10 threads):

::

    [INFO FLW-1111] 620 partition outputs with loads beyond 20 um drive them through a buffer beside the pin: ...
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0970] 621 cells added, resized or moved, 1242 nets on them or on moved clock pins, 621 of which lost their wires
    [INFO FLW-0967] 620 gates driven by vfb_subaperture without a diode beside them: eco_pin_042109/A ...
    [INFO FLW-0968] 0 gates driven by vfb_subaperture keep their own diode placed beyond the reach in an earlier round

Legalisation kept every buffer out of the halo: all 620 lie more than 20 um from their pin,
577 more than 40 um, the farthest 132.6 um. The antenna step then placed a diode beside
each buffer's input, and the top holds 2,461 diodes. Each of the 620 new diodes carries
the gate it was placed for, and 27 of them lie beyond the 20 um reach, where a later
round now leaves them. The router ended with no marker in either step.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco5``
     - ``eco6``
   * - strict antenna count
     - 30 items on 6 gate shapes, worst 296.9
     - 0 items, PASS
   * - setup, flow's report
     - +0.27 ns
     - +0.27 ns
   * - setup at slow, flow's own extraction
     - +0.20 ns
     - +0.13 ns (``u_line_sum/step[2]`` to ``pair_low[16]``, through no new buffer)
   * - hold at slow, flow's own extraction
     - +0.16 ns
     - +0.17 ns
   * - slew over the limit at slow, flow's own extraction
     - none
     - none

The strict count ran as ``verify/antenna_strict.py`` on ``eco6``'s GDS in the ECO's own
folder (all processors, 13:30 to 14:27 UTC), the file that ``make antenna-top`` reads once
``eco6`` is final; the two are the same file.

Own checks on ``eco6``
----------------------

``make scan-top four-state-top gating-share pin-order views activity-power flat-timing``
(commit ``c7ca4c8``, the same build) passed every check:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eco5``
     - ``eco6``
   * - scan shift, 80 chains
     - PASS
     - PASS
   * - four-state, 19 control outputs
     - PASS
     - PASS
   * - flops behind clock gates
     - 98.88%
     - 98.88%
   * - pin order, views
     - PASS
     - PASS, the same insertion delays
   * - idle / full load, standard cells
     - 10.0%
     - 10.0% (10.286 of 103.196 mW)
   * - half aperture / full load
     - 33.4%
     - 33.3% (36.814 of 110.533 mW)
   * - top drop at full load, VDD and VSS
     - 0.416% and 0.413%
     - 0.417% and 0.415%
   * - flat timing, setup at slow
     - +0.204 ns
     - +0.132 ns (``func`` and ``mbist``)
   * - flat timing, hold at fast
     - +0.029 ns
     - +0.013 ns
   * - flat timing, core-clock boundary skew (0.6 ns)
     - -0.589 ns
     - -0.590 ns

Setup lost 72 ps in flat timing, on ``u_line_sum/step[2]`` to ``pair_low[16]``, whose
cells the round did not touch, and the timing session above reads the same +0.13 ns on
the flow's extraction. The round routed 1,242 nets again beside ``u_line_sum`` (620 of
them twice, for the diodes).

``make path-top`` (``flow/scripts/path_report.tcl``: the variant's final database, its
slow extraction and the ``func`` constraints, at slow alone) traced that path on both
databases, with ``FROM='u_line_sum/step[2]$$_DFF_PN0_/CLK'`` and
``TO='u_line_sum/pair_low[16]$$_DFF_P_/D'``. It reads the same slack as sign-off's
endpoint table for that endpoint, +0.2759 ns on ``eco5`` and +0.1324 ns on ``eco6``.

- The launch clock reaches ``step[2]`` at 5.3973 ns on both, and the capture clock
  differs by 1.5 ps.
- The data path is the same 29 cells, none resized or moved, and arrives 0.1402 ns
  later. Its nets carry more wire: 20 of its 29 stages are slower, the most at
  ``u_line_sum/_3398_`` (9.9 to 11.6 fF, +20.7 ps), the chain of placement buffers
  ``place32374`` to ``place32380`` (+5 to +11 ps each) and the hold delay cell
  ``hold41305`` before the endpoint (+12.9 ps).

So the margin went to longer routes of unchanged nets, which the round rerouted beside
the new buffers and diodes. The path also carries two hold delay cells of about 0.7 ns
each (``hold40944`` and ``hold41305``), so 1.4 ns of its 8.9 ns data delay is hold
repair on a path that sets the top's setup margin. That was not looked into.

Sign-off of ``eco6``
--------------------

``signoff run --record`` on ``eco6`` (commit ``c7ca4c8``, 2 jobs, 7,809 s, beside the own
checks above and the trial below) ends SIGNOFF PASS, with 30 checks passed and ``frozen``,
``rebuilt``, ``faults`` and ``record`` not applicable.

::

    PASS  clocks       42 of 42 items passed, 7375 s
    SIGNOFF PASS vfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco5``
     - ``eco6``
   * - setup at slow
     - +0.204 ns
     - +0.132 ns (``u_line_sum/step[2]`` to ``pair_low[16]``)
   * - hold at fast
     - +0.011 ns
     - +0.007 ns (``scan_in[32]`` to ``u_subaperture1/scan_in[0]``)
   * - slew, worst pin (limit 1 ns)
     - 0.959 ns
     - 0.962 ns (``portbuf_56/A``)
   * - port registers, ``func``, capture_clk and core_clk (0.75 and 0.5 ns)
     - 0.462 and 0.488 ns
     - 0.461 and 0.488 ns
   * - port registers, ``shift``, worst (1.2 ns)
     - 0.907 ns
     - 0.905 ns
   * - static drop, VDD and VSS
     - 0.354% and 0.350%
     - 0.355% and 0.351%
   * - power, sign-off's workload
     - 70.58 mW
     - 70.73 mW
   * - cell area
     - 917,747 um2
     - 930,143 um2

DRC and LVS are clean, gate-level simulation passes 24 of 24, and coverage and mutants
give the same figures as on ``eco5``. With the own checks above, every check that the
project runs at the top passes on ``eco6``.

The memory log kept beside this run read at most 40.1 GB in use, with the run at two
jobs and a strict antenna count (7.9 GB) beside it.

A merged round
--------------

Since the sixth round's slew repair found nothing to do on ``eco5``, the fifth and sixth
rounds can be one. ``VFB_ECO_PIN_BUFFER_REACH=20 VFB_ECO_SLEW_AT_DRIVER=1 make
eco-round-top FROM=eco4 TO=eco5m`` ran as a trial on the same build: it upsized the same
driver as the fifth round, added the same 620 buffers and two hold buffers, and the flow's
extraction then gives setup +0.14 ns and hold +0.17 ns at slow, on the same path as
``eco6``, with no slew over the limit. The router ended with no marker, and the strict
antenna count on its GDS found 0 items. ``make eco-top`` now runs this merged round as
its fifth and last (``TOP_LAST_ROUND``), which saves one round of about 31 minutes in
``make signoff``. ``eco5m`` has had no sign-off run, and the next ``make signoff`` will be
the first to judge the merged chain.
