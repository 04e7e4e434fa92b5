``make signoff`` from a clean checkout of ``761d1cd``
=====================================================

``make signoff`` ran on a fresh clone of ``761d1cd`` with an empty build folder, started
at 04:41:33 UTC on 27 December, at the pinned thread counts (partition 5, top 10), with
``SIGNOFF_ARGS="--release --record"``. It is the first run from a clean checkout of the
mends of the five functional faults and of DR14 (``functional-mends.rst``) and of the
eight top ECO rounds (``top-hold-round.rst``).

``signoff`` refuses that pair of options: the partition's run ended at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``, and the top's would have too. The recipe's shell was ended at 05:41, while
the top was being placed; the top's build, ``make eco-top``, which the recipe had
started, ran on to its end. The recipe's other steps were then run by hand in its order,
with ``--release`` alone, as ``make signoff SIGNOFF_ARGS=--release`` runs them: the
partition's sign-off run, the top's strict antenna count beside the top's sign-off run
(2 jobs), and the top's own checks. The partition's own checks had already run within
the recipe. ``make``'s own status is therefore not a verdict of this run; the verdicts
below are.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - partition synthesis to the flow's final report
     - 05:16
     - worst slack +0.68 ns (flow's final report)
   * - partition ECO, final database and views (one session a corner)
     - 05:32
     - the ECO added, resized or moved 73 cells; worst slack +0.64 ns, hold +0.05 ns on
       its extraction
   * - partition own checks, within the recipe
     - 05:40
     - ``scan-partition`` (16 chains, 2,275 flops), ``four-state-partition`` (4
       outputs) and ``antenna-partition`` (0 items) passed
   * - partition ``signoff run --release`` (4 jobs, by hand, beside the top's build)
     - 06:03
     - SIGNOFF PASS, 30 checks; setup +0.645 ns, hold +0.033 ns, 13.24 mW; ``record``
       17 of 17, every figure equal to the rebuild's in ``runs/signoff.csv``
   * - top synthesis to the flow's final report
     - 06:40
     - worst slack -0.13 ns, TNS -0.47 ns (flow's final report), as on the rebuild
   * - top ECO rounds ``eco`` to ``eco4``
     - 08:10
     - ``eco``: 498 cells added, resized or moved, from -0.46 ns setup and -2.11 ns hold
       on its extraction to +0.01 ns and +0.05 ns; ``eco2`` to ``eco4``: 43, 8 and 8
       cells, +0.07 ns at each start
   * - top ECO rounds ``eco5`` to ``eco8``, final report, GDS and extraction
     - 09:36
     - ``eco5``: 620 buffers at partition outputs; ``eco6``: 354 input ports' minimum
       delay lowered by 0.1 ns, hold from -0.12 ns to +0.05 ns, diodes beside 2,269
       state macro inputs (1,826 nets routed again) and beside 8 more gates;
       ``eco7``: setup from -0.99 ns (TNS -12.10 ns) to +0.05 ns; ``eco8``: setup from
       -0.08 ns (TNS -0.98 ns) to +0.05 ns, one load moved ahead of its delay cells
       (``u_line_sum/pair_low[23]``, hold 0.333 ns); final report +0.09 ns, TNS 0
   * - top strict antenna count (beside the sign-off run)
     - running at this writing
     - running at this writing
   * - top ``signoff run --release`` (2 jobs, by hand, from 09:36)
     - running at this writing
     - running at this writing
   * - top own checks, one at a time after the strict antenna count, beside the sign-off
       run
     - running at this writing
     - running at this writing

The build repeats the rebuild of ``functional-mends.rst`` and ``top-hold-round.rst`` as
far as their records go, with three small differences from ``eco7`` on. The records'
``eco7`` started at -1.01 ns (TNS -12.50 ns) and ended at +0.06 ns, and their ``eco8``
started at -0.09 ns and moved the same load at a hold of 0.338 ns; their final report
read +0.10 ns. The records' rounds ``eco6`` and ``eco7`` came from a second start of
the rounds after a first had stopped in ``eco6``'s ECO step (``top-hold-round.rst``),
which may be where they part; that was not traced. The partition's figures are the
rebuild's to the last digit.
