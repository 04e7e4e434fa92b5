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
     - 10:46
     - ``antenna-top`` FAIL: 31 rules read, 8 items on 2 gate shapes, worst cumulative
       ratio 201.2 against 200
   * - top own checks, one at a time after the strict antenna count, beside the sign-off
       run, each started with at least 16 GB available
     - 11:35
     - all passed: ``scan-top`` (80 chains), ``four-state-top`` (19 outputs),
       ``flat-timing`` (setup +0.054 ns at slow, hold +0.027 ns at fast, core-clock
       boundary skew -0.498 ns), ``gating-share`` (98.84% of 14,715 flops),
       ``activity-power`` (idle 9.6%, half 33.1%, no SRAM enable without an access; drop
       0.422% VDD and 0.372% VSS at full load, 0.644% and 0.552% across both levels at
       1.25 x), ``views`` and ``pin-order``
   * - top ``signoff run --release`` (2 jobs, by hand, from 09:36)
     - 11:32
     - SIGNOFF FAIL, 6,954 s: 30 checks passed, ``record`` failed (17 of 18 items)

The build repeats the rebuild of ``functional-mends.rst`` and ``top-hold-round.rst`` as
far as their records go, with three small differences from ``eco7`` on. The records'
``eco7`` started at -1.01 ns (TNS -12.50 ns) and ended at +0.06 ns, and their ``eco8``
started at -0.09 ns and moved the same load at a hold of 0.338 ns; their final report
read +0.10 ns. The records' rounds ``eco6`` and ``eco7`` came from a second start of
the rounds after a first had stopped in ``eco6``'s ECO step (``top-hold-round.rst``),
which may be where they part; that was not traced. The partition's figures are the
rebuild's to the last digit.

The top's sign-off run
----------------------

::

    PASS  lvs          11 of 11 items passed, 4762 s
    PASS  drc          3 of 3 items passed, 5861 s
    PASS  ir           2 of 2 items passed, 6012 s
    PASS  slack        63 of 63 items passed, 6410 s
    PASS  routing      6 of 6 items passed, 6485 s
    PASS  mutants      2 of 2 items passed, 6952 s
    PASS  clocks       42 of 42 items passed, 6952 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 2872, recorded as 2840 (within 0.02)
    SIGNOFF FAIL vfb_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check of the design passes: setup +0.054 ns at slow in ``func`` and ``mbist``,
hold +0.051 ns at fast, electrical 28 of 28, ``clocks`` 42 of 42, no DRC marker, no
router marker, LVS 11 of 11, static drop 0.346%, 71.25 mW on sign-off's workload,
coverage 99.85% of lines and 99.74% of branches, mutants 27 of 30 and 18 of 20 with
survivors 4, 6, 19, 91 and 108 (``bench-mutants.rst``, ``bench-latency.rst``).

The one fail is ``record``. ``runs/signoff.csv`` holds the top's figures from the
records' ``eco6``, on the RTL before the mends, since no top run with ``--record`` has
finished on the mended RTL. The excepted endpoints are 2,872 against the recorded 2,840,
outside the record's bound; the mends changed the registers of the sequencer, capture,
TAP and top, and which endpoints the 32 are was not listed. Every other figure lies within it (setup +0.054 ns
against +0.132 ns, hold +0.051 ns against +0.007 ns, 71.25 mW against 70.73 mW, cell
area 932,502 um2 against 930,143 um2). The record is renewed only by a run of its own
with ``--record``. ``signoff run signoff/vfb_top.toml --record --only exceptions`` (4
jobs, 11:36 to 12:05, 1,715 s) on this build passed ``exceptions`` (3 of 3) and wrote
``exceptions`` 44, ``excepted_endpoints`` 2,872 and ``max_delays_ns`` 79.71 to
``runs/signoff.csv``; the top's other figures there are still the records' ``eco6``'s,
which this run's ``record`` found within the bound. No release run has followed, so the
top is not signed off.

The strict antenna count
------------------------

The 8 items are four layers of two gate shapes inside the state macro
``g_row[0].g_column[0].u_state_ram/u_macro``, at x = 1775.4 um: Metal2 adds 62.2 and
Metal4 136.9 to a cumulative ratio of 201.2. They were first put down to the nearest
pin, ``A_ADDR[6]``, 0.4 um away. A trace of the GDS (``top-antenna-round.rst``) puts them
on ``A_BIST_ADDR[7]`` (net ``net32439``), whose top-level wiring holds 282 um of Metal4
and reaches both its driver and its diode, ``antenna_1724_in``, only through Metal5, so
the deck counts no diode up to Metal4. The router's check read that pin at 139.5, since
it leaves out the macro's own Metal2 behind the pin (``ANTENNAPARTIALMETALAREA``, a ratio
of 60.5). The records' ``eco8`` of the same rounds read 0 items; this build's rounds part
from the records' at ``eco7`` (above), and how this net's routing differs from theirs was
not traced. ``signoff``'s own ``antenna`` check passes on this build. A ninth round mends
the count (``top-antenna-round.rst``).

Memory and time
---------------

The machine read at most 39.6 GB in use (a log of ``free`` every 30 s). From the start
to the top's verdict took 6 h 51 min; the top's rounds took 12 to 31 minutes each.
