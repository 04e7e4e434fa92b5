Top: ECO rounds on the flow's own extraction
============================================

Until now the top's second and third ECO rounds read SPEF from a ``signoff run --only
parasitics``, so the build depended on a sign-off run. Each ECO round now extracts
its starting database in a stage of its own and reads those files. ``make eco-top``
runs two rounds (``eco``, ``eco2``) and then extracts and checks the final database.
No ``signoff run`` is left in the build.

Extraction stage
----------------

``flow/scripts/extract.tcl`` reads one database of a variant and writes
``STEM_slow.spef``, ``STEM_typ.spef`` and ``STEM_fast.spef`` beside it. It never writes
the database, because the extraction drops the router's patches. The settings are
those of sign-off's parasitics run on ``eco2``, read from that run's own script and log.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - extractor
     - OpenRCX in the installed OpenROAD, ``extract_parasitics`` with its defaults
       (``max_merge_res`` 50, coupling threshold 0.1 fF), process corner index 0
   * - rules
     - the kit's ``IHP_rcx_patterns.rules`` (``VFB_RCX_RULES``)
   * - cut resistance (ohm)
     - Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 (``VFB_CUT_RESISTANCE``); the
       technology LEF, which the flow's final report uses, has a tenth of these on Via1
       to TopVia2
   * - corners
     - one nominal extraction; ``*C_UNIT`` 1.12 pF at slow, 1 at typ, 0.88 at fast
       (``VFB_EXTRACT_CORNERS``); resistance is not scaled
   * - names
     - the tree builder's escaped slashes written plain, divider ``|``

Each round runs it on ``6_0_base.odb`` and passes the slow and fast files to
``eco_repair.tcl`` as ``VFB_ECO_SPEF_SLOW`` and ``VFB_ECO_SPEF_FAST``. The round renames
the escaped names plain while it reads them and escapes them again after, as ``eco2``
was built. ``make parasitics-top VARIANT=NAME`` (or ``parasitics-partition``) runs the
stage and the check below on a variant's ``6_final.odb``.

The names matter. The same files with ``/`` as the divider made the timer skip 1,651
drivers of ``eco2`` with no warning, against 298 with ``|`` as in sign-off's own
reading (``report_parasitic_annotation``), and fast hold read -0.145 ns instead of +0.027 ns.

Agreement with sign-off on eco2
-------------------------------

The stage was run on a copy of ``eco2``'s ``6_final.odb`` (variant ``eco2ref`` of the build
folder, commit ``83569eb``). Its three files equal sign-off's
``parasitics/*.spef`` of that database byte for byte except the ``*DATE`` line.
``verify/extraction_compare.py`` then timed each mode and corner twice, once with each
set of files, with the kit's libraries and the mode SDCs that sign-off reads, and compared the slack of the
worst 30 setup and 30 hold endpoints of either side (``SIGNOFF_RUN`` is the folder of
sign-off's run on ``eco2``)::

   python3 verify/extraction_compare.py --odb build/flow/vfb_top/results/ihp-sg13g2/vfb_top/eco2ref/6_final.odb \
     --own build/flow/vfb_top/results/ihp-sg13g2/vfb_top/eco2ref \
     --other SIGNOFF_RUN/signoff/vfb_top/parasitics --out build/compare/eco2 --jobs 3

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow / sign-off files (ns)
     - Hold, flow / sign-off files (ns)
     - Largest difference over the compared endpoints
   * - func, slow
     - +0.0874 / +0.0874
     - +0.1715 / +0.1715
     - 0.0000 ns
   * - func, fast
     - +2.7060 / +2.7060
     - +0.0270 / +0.0270
     - 0.0000 ns
   * - shift, slow
     - +0.2752 / +0.2752
     - +0.1716 / +0.1716
     - 0.0000 ns
   * - shift, fast
     - +2.3185 / +2.3185
     - +0.0270 / +0.0270
     - 0.0000 ns
   * - mbist, slow
     - +0.0874 / +0.0874
     - +0.1715 / +0.1715
     - 0.0000 ns
   * - mbist, fast
     - +2.7060 / +2.7060
     - +0.0270 / +0.0270
     - 0.0000 ns

Total net capacitance over all 54,593 nets is 1018.968, 909.793 and 800.618 pF at
slow, typ and fast in both, with no net in one file only and no net apart by more than
0.0001 fF. The worst setup (+0.087 ns, ``u_line_sum/pair_low[23]``) and fast hold
(+0.027 ns) are sign-off's own figures for ``eco2``. The comparison fails on a
difference over 1 ps of slack or 0.1% of capacitance, on any SPEF warning, or on fewer
than 20 endpoints. Run first on the files with ``/`` as the divider it failed
(``build/compare/eco2-slash-divider``): up to 0.45 ns apart, and endpoints of one side's
worst 30 missing from the other's worst 200.

The split net
-------------

Sign-off's extraction of ``eco2``, and this stage's, give
``u_velocity/u_arctan2/net31358`` (a ``buf_1`` with eight loads) as two resistor
networks: the driver with ``_6176_/B``, and the other seven loads. The routing check
and LVS find it whole. Its DEF routing is 12 wires, 14 vias and 5 patches:

.. list-table::
   :header-rows: 1

   * - Shape
     - Metal2, from (um)
     - to (um)
   * - driver's branch
     - (4116.96, 964.74), Via1 down to the driver
     - (4117.44, 964.74)
   * - upper trunk
     - (4117.44, 962.22)
     - (4117.44, 964.74)
   * - riser to ``_6176_/B``
     - (4117.44, 964.74)
     - (4117.44, 965.58), then to (4117.92, 965.58)
   * - lower trunk
     - (4117.44, 958.02)
     - (4117.44, 962.22)
   * - branch to ``_6230_/A1``
     - (4117.44, 962.22)
     - (4118.40, 962.22)

At (4117.44, 962.22) the upper trunk's end meets the lower trunk's end, the branch to
``_6230_``, a Via1 down to ``_6229_/A2``, a Via2 up to a Metal3 run west, and a patch
0.20 x 0.57 um below the point. The wiring is continuous there, and the break is at
this point, not at (4117.44, 964.74): in the SPEF the upper trunk ends in a node 1.2 ohm
below the driver's branch that no other resistor reaches.

``extract_parasitics`` first orders every net's wires (``odb::orderWires``), and that
step joins shapes depending on the order in which they are stored. Written as the
router stored them, the net ordered into two trees. The same shapes written in reverse
order, longest first, with the upper trunk first, or with the two collinear trunk
pieces as one wire, each ordered into one tree. The extractor is therefore wrong on
legal wiring, and the pending row's reason now starts with ``tool:``.

The flow works around it. After each extraction, ``flow/spef_parts.py`` lists every net
whose resistor network has pins in more than one part. Those nets are written again in
reverse order (``flow/scripts/rewire.py``), from the DEF writer's statements so that the
patches keep their offsets, and the database is extracted again. The check then fails
on any net still in parts. On ``eco2``:

.. list-table::
   :header-rows: 1

   * - Database
     - ``flow/spef_parts.py``
   * - ``eco2`` as built
     - fail: 1 of 54,593 nets in two parts (``u_velocity/u_arctan2/net31358``)
   * - ``eco2`` with the net written again
     - pass: 0 of 54,593; the net is one network of 13 resistors, 4.017 fF as before
   * - partition ``eco`` (``make parasitics-partition VARIANT=eco``)
     - pass: 0 of 33,440

The rewrite changes no shape. The DEF of the rewritten database holds the same 31
routing statements for the net in another order, and every other line of it equals the
DEF of ``eco2``. The script also compares the decoded points and vias before and after.

Rounds and clock taps
---------------------

The third round is no longer in the flow. Sign-off's timing checks found it worse than
the second:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eco2``
     - ``eco3``
   * - hold
     - +0.027 ns
     - -0.108 ns (fast, 2 endpoints)
   * - slew
     - every pin within its limit
     - 4 pins, worst 1.031 ns against 1.0 ns at a new tap buffer
   * - ``capture_clk`` port-register skew, func
     - 1.353 ns
     - 0.967 ns, against 0.75 ns

Its additions, the clock-gate moves and the shift-mode search, are off in
``flow/vfb_top/config.mk`` (``VFB_ECO_GATE_MOVE_MAX`` = 0, empty
``VFB_ECO_SHIFT_PORT_SKEW``). An empty ``VFB_ECO_PORT_SKEW`` leaves out the clock taps
altogether. A round then resizes for setup, upsizes the drivers of pins near the slew
limit, repairs hold with buffers and delay cells, and routes the changed nets again.

A round without clock taps
--------------------------

One round was run from ``eco2`` with the committed flow and the taps left out, to see
what a round does without them and to run the new stages end to end (variant ``ecoN``,
52 minutes at three threads, about 8 GB)::

   make eco-round-top FROM=eco2ref TO=ecoN VFB_ECO_PORT_SKEW= NUM_CORES=3
   make parasitics-top VARIANT=ecoN NUM_CORES=3

The round's start wrote the split net again, and its extraction then had no net in
parts. In the round, setup resizing took 3 cells and moved the 2 endpoints under the
0.2 ns margin from +0.087 to +0.223 ns. The slew step upsized 3 drivers and buffered 26
loads, and the hold repair added 4 buffers for 3 endpoints (+0.027 to +0.050 ns), with
no delay cell. 36 cells were added, resized or moved and 59 nets routed again, with 0
router markers and the 2 antenna nets repaired. The rewritten net stayed whole through
the round's routing (0 of 54,623 nets in parts).

The result was timed against its starting database, each with its own extraction, by
``verify/extraction_compare.py`` with ``--other-odb`` (``build/compare/ecoN-eco2``; the
comparison fails there, as it should, since the databases differ):

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco2``
     - ``ecoN``
   * - setup, slow, func and mbist
     - +0.087 ns (``u_line_sum/pair_low[23]``)
     - +0.020 ns (``u_velocity/u_arctan1/re_q[24]``, +0.284 ns in ``eco2``)
   * - setup, slow, shift
     - +0.275 ns
     - +0.275 ns
   * - hold, fast, every mode
     - +0.027 ns
     - +0.050 ns
   * - hold, slow
     - +0.172 ns
     - +0.167 ns
   * - total net capacitance, slow
     - 1018.968 pF
     - 1018.882 pF

The round met its hold margin on the extracted result, but its setup repair did not
hold: ``re_q[24]``, which the round had at +0.223 ns before routing, came out at +0.020
ns once its changed nets were routed and extracted. Why was not traced.

The partition's round
---------------------

``make -o finish-partition eco-partition NUM_CORES=3`` ran the partition's round from a
copy of its routed ``base`` database, with the partition's flow unchanged, in 26
minutes. Its extraction read the 398 escaped names plain, and neither the starting nor
the final database had a net in parts (0 of 33,293 and 0 of 33,462). On these
parasitics the hold repair found 176 endpoints (worst -0.09 ns) where the main build's round,
on the final report's extraction and an earlier script, had found 153 (-0.08 ns), and added 7 buffers. The
round changed 170 cells, routed 339 nets with 0 router markers and no antenna
violation, and ended at +0.05 ns of hold in the flow's view. The final report, on its
own extraction, reads setup +0.719 ns and hold +0.018 ns. The partition's sign-off modes
were not timed on the new database.

What is open
------------

- ``make eco-top`` has not run from ``base`` in one piece with these scripts. Its
  stages ran on ``eco2`` as above.
- Sign-off has not judged ``ecoN`` or a database whose split net was written again; the
  figures above come from the flow's extraction, which equals sign-off's on ``eco2``.
- The final report's own ``6_final.spef`` (technology LEF cut resistance, nominal, ``/``
  divider) is still written beside each variant, and ``verify/flat_timing.py`` reads it.
- Written in reverse order, a net could meet the same ordering fault again. The check
  would then fail the build rather than pass it.
