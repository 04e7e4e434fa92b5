Port hold margin and state macro diodes
=======================================

The top rebuilt with the mended RTL (``eco5`` of ``1fb5a93``'s build,
``functional-mends.rst``) left three misses: hold of -0.012 ns at sign-off from
``scan_in[16]`` to ``u_subaperture0/scan_in[0]``, removal of -0.037 ns in the flat check
from ``core_rst_n`` to four resets of ``u_result_fifo``, and 28 items of the strict
antenna count. Three more ECO rounds on that database, ``eco6`` to ``eco8``, address
them. The second of them showed a fault of the ECO's own timing view, which the third
corrects.

Cause
-----

Both timing misses start at an input port, and the ECO had held both paths to its hold
margin of 0.05 ns. Its report on ``eco5`` ended at ``worst slack min 0.05``. The port's
minimum delay is 0 ns from a reference register at the clock's mean arrival, and each tool
chooses that register in its own session. Sign-off chose
``u_capture/write_address[5]`` for ``capture_clk``, whose clock arrives at 1.840 ns at
the fast corner. The flat check takes the mean over both levels' registers, and for
``core_clk`` at the fast corner that lies 0.099 ns before the mean over the top's own.
The earlier the reference, the earlier the data and the less hold slack. The ECO also
judges the cells that it adds by estimated wires: once ``eco5`` was extracted, the ``eco6``
round read the scan path at -0.017 ns against its own reference.

The 28 antenna items are six gate shapes, two each at three points inside the state
macros: 4.18 um beside the ``A_BIST_REN`` pin of ``g_row[1].g_column[1]`` and of
``g_row[1].g_column[2]`` (worst cumulative ratio 211.7 and 238.5), and 0.4 um beside
``A_ADDR[6]`` and 0.9 um beside ``A_BIST_ADDR[6]`` of ``g_row[0].g_column[0]`` (200.8). The pins were
found by position in the routed database. None of the three nets carries a diode. The
router's own check reads the macro's LEF, which gives ``A_BIST_REN`` a gate of
0.20085 um2 and 4.11 um2 of Metal2 behind the pin. On ``g_row[1].g_column[2]`` it gave that
pin a cumulative Metal2 ratio of 16.04, where the kit's deck read 234.9, so no repair of
the router's could see the gates. The partition's bank macros have pins of the same kind
and get a diode beside each before routing, and the partition's strict count reads 0.
Release 1.1's top read 0 items without such diodes; its routing of these nets was not
examined.

Fix
---

``flow/scripts/eco_repair.tcl`` now lowers the minimum delay of every input port by
``VFB_ECO_INPUT_HOLD_MARGIN`` (ns) in the ECO's session, each on the clock of its own
paths, before hold repair. The paths from the ports are then held to that much more than
the hold margin. The database keeps the constraints it came with.

``flow/scripts/antenna_margin.tcl`` gives each signal input of the masters in
``VFB_ANTENNA_MACROS`` a diode just outside the macro's edge at the pin, unless the net
already has one within 20 um or one placed for that pin. Clock pins are left out.

``make eco-hold-top`` runs the new rounds from ``eco5``, and ``eco-top`` now ends with
it. Each runs at ``VFB_ECO_INPUT_HOLD_MARGIN=0.1``. The first adds the macro diodes, and
the second repairs the timing of the nets that the diodes had routed again.

Results of ``eco6`` and ``eco7``
--------------------------------

Commit ``54e02fb``, 10 threads, from 22:32 to 23:38 UTC on 26 December. A first start
stopped in ``eco6``'s ECO step on STA-2201, since the search of a port's paths returns one
path a group and the script had read them as one. The script now reads the first, and the
rounds went on from the extraction that the first start had made.

::

    eco6  [INFO FLW-0965] minimum delay of 354 input ports lowered by 0.1 ns on capture_clk, core_clk, ring_clk, tck
    eco6  worst slack min -0.12     (u_subaperture0/scan_in[0], 11 endpoints, 2 hold buffers, then 0.05)
    eco6  [INFO FLW-0964] 2269 inputs of RM_IHPSG13_1P_1024x64_c2_bm_bist without a diode beside their pin
    eco6  [INFO FLW-0995] diodes beside 2269 gates, 1826 nets routed again
    eco6  max displacement 58.5 u; the router ended with 0 violations
    eco7  worst slack max -1.01, tns max -12.50   (g_row[0].g_column[3] A_BIST_DIN[60], 72 endpoints)
    eco7  setup repair: 11 cells resized, worst slack max 0.06; slew: 3 drivers upsized, 1 buffer
    eco7  worst slack min 0.03      (5 endpoints, 1 hold buffer, then 0.05)
    eco7  final report: worst slack max 0.10, tns max 0.00

On ``eco7`` the strict antenna count passes: 31 rules read, 0 violations. Flat timing
fails on setup instead:

::

    mode   corner   WNS ns     TNS ns  hold ns   hold TNS  skew ns  verdict
    func   slow     -0.181     -2.631    0.154      0.000   -0.497  FAIL (195 s)
    func   fast      2.611      0.000    0.027      0.000   -0.245  PASS (199 s)
    shift  fast      2.611      0.000    0.027      0.000   -0.245  PASS (200 s)

Every failing path runs from ``u_mbist/write_word[0]`` to the ``A_BIST_DIN`` pins of the
state macros. The bit is broadcast to all 512 BIST data pins through a tree of buffers,
and three hold delay cells of 0.61, 0.61 and 0.80 ns sit on its trunk, ahead of the tree,
since hold repair puts its cells at the driver. The diodes of ``eco6`` had routed the
tree's nets again, and ``eco7``'s first reading of them was -1.01 ns.

The ECO's own view had closed this path, and three reports of ``eco7`` showed why.
``make path-top VARIANT=eco7`` with the functional constraints gave -0.088 ns, and so did
the flow's constraints read with both corners loaded. A session set up as the ECO's, on
the database and extraction that the next round starts from, gave +0.212 ns. The difference is the setup
uncertainty of 0.3 ns, which is missing from the ECO's report at the macro's clock pin.
The tree stage sets a hold uncertainty of 0.45 ns at the macros' clock pins
(``flow/scripts/post_cts.tcl``), the database's SDC carries it into every later stage,
and a pin's uncertainty takes the place of its clock's. Since the tree stage, every path
into a macro was therefore repaired with no setup uncertainty. Sign-off reads the modes'
constraints, which have no such pin setting. The flat check's -0.181 ns comes from the
same path on the joined extraction.

Third round, ``eco8``
---------------------

``eco_repair.tcl`` gives the macros' clock pins the setup uncertainty of
``VFB_ECO_MACRO_SETUP_UNCERTAINTY``, 0.3 ns in this round. With ``VFB_ECO_HOLD_BYPASS``,
it also moves the load that follows the last delay cell on each path short of setup to
the net ahead of that chain of delay cells and buffers, and keeps the move only if every
path through the load keeps the hold margin. Both settings are new in this round, so the
rounds before it rebuild as they ran.

Two starts failed first. The first crashed (signal 11) in the bypass, which read paths
found before its own edit. The script now collects the loads before it edits anything.
The second ran without the setup uncertainty and found no BIST path short of setup. It
was stopped before its database was used.

::

    eco8  worst slack max -0.09, tns max -1.40   (g_row[1].g_column[3] A_BIST_DIN[63], 50 endpoints)
    eco8  setup repair: 8 cells resized, worst slack max 0.06
    eco8  [INFO FLW-0963] u_line_sum/pair_low[23]$_DFF_P_/D moved from u_line_sum/net41158 to u_line_sum/_0152_ ahead of its delay cells, hold 0.338 ns
    eco8  worst slack min 0.03      (4 endpoints, then 0.05)
    eco8  final report: worst slack max 0.10, tns max 0.00

With the uncertainty restored, resizing alone took the BIST paths above the setup margin
of 0.2 ns, so none of them was moved ahead of its delay cells. The flow's final report
reads the database's SDC too, so its slack is still without setup uncertainty at the
macros.

Own checks and sign-off on ``eco8``
-----------------------------------

The own checks ran on ``eco8`` beside its sign-off run, from 01:15 UTC on 27 December.

.. list-table::
   :header-rows: 1

   * - Check
     - ``eco5``
     - ``eco8``
   * - flat timing
     - FAIL: removal -0.037 ns (``shift``, fast)
     - PASS: setup +0.064 ns (``func`` and ``mbist``, slow), hold +0.027 ns (fast),
       boundary skew -0.497 ns, every net annotated
   * - strict antenna count
     - FAIL: 28 items on 6 gate shapes, worst 238.5
     - PASS: 31 rules read, 0 violations (``eco7`` the same)
   * - scan shift
     - 80 chains, 14,715 flops
     - the same
   * - four-state after reset
     - 19 outputs
     - the same
   * - flops behind clock gates
     - 98.84% of 14,715
     - the same
   * - idle and half aperture against full load
     - 9.6%, 33.1%
     - 9.6% (9.97 of 104.15 mW), 33.1% (36.89 of 111.49 mW)
   * - static drop at full load, top
     - 0.422% VDD, 0.372% VSS
     - the same; 0.644% VDD and 0.552% VSS across both levels at 1.25 x
   * - views, pin order
     - pass
     - pass
   * - sign-off, ``slack``
     - FAIL: hold -0.012 ns at fast
     - every mode and corner met (setup +0.064 ns, hold +0.052 ns); the item fails only
       on the stale pending row, now removed

The sign-off run (``signoff run signoff/vfb_top.toml -j 2 --record``, from 01:15 UTC)
had passed 18 checks when the session had to land: lock, design, size, equivalence,
structure, coverage, bench (18 of 18), crossings, sign-off's antenna check, placement,
gatesim (24 of 24), rtl, LVS (11 of 11), grid, macros, parasitics, electrical (28 of 28)
and corners. ``slack`` passed 63 of 64 items. Every mode at every corner met: setup
+0.064 ns at slow, at ``g_row[0].g_column[0].u_state_ram/read_data[44]``, the BIST data
paths at +0.205 ns, hold +0.052 ns at fast, and removal +0.132 ns in ``shift`` at fast.
The path that failed on ``eco5``, ``scan_in[16]`` to ``u_subaperture0/scan_in[0]``,
reads +0.231 ns at fast. The one failing item was the pending row of that hold miss:

::

    FAIL  slack        63 of 64 items passed, 8756 s
            fail pending/*: nothing fails under the pending row vfb_top:slack: remove the row

The row is removed. Routing, DRC, IR, ``clocks``, power and mutants had not finished, so
the run gave no verdict and wrote no record.

An earlier run of the own checks on ``eco7`` lost the top's drop analysis: the kernel
ended its three sessions when the machine ran out of memory, with sign-off's DRC, the
strict antenna count and the ``eco8`` round beside them, and the report failed on the
missing results. On ``eco8`` the checks ran one after another, each started only with
16 GB free, and passed.

Not run
-------

``make signoff`` from a clean checkout has not run with these rounds. The rounds before
``eco8`` and the flow's final reports time the macros' clock pins without setup
uncertainty, and the tree stage that causes it (``flow/scripts/post_cts.tcl``) is
unchanged, since a change there would not rebuild this database.
