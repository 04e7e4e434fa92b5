``make signoff`` from a clean checkout of ``37ed784``
=====================================================

``make signoff`` ran on a fresh clone of ``37ed784`` with an empty build folder, started
at 18:00:22 UTC on 25 December, at the pinned thread counts (partition 5, top 10). It is
the first run of the shortened recipe that ``make-signoff.rst`` (The next run) describes:
five top ECO rounds, the fifth merging the records' fifth and sixth (``TOP_LAST_ROUND``),
the flow's final report and GDS after each level's last round only, and the top's
sign-off run at two jobs with the strict antenna count beside it. Both levels end with
SIGNOFF PASS, and every own check of the project passes, on databases that this run
built from the committed files alone. ``make`` ended with status 0 at 23:28:20, after
5 h 28 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - partition synthesis to the flow's final report
     - 18:27
     -
   * - partition ECO, final database and views (one session a corner)
     - 18:35
     -
   * - partition ``signoff run`` (4 jobs, beside the top's build) and its own checks
     - 18:58
     - SIGNOFF PASS, 30 checks; setup +0.550 ns, hold +0.034 ns, 13.07 mW, the figures of
       the records' build; ``scan-partition`` (16 chains, 2,275 flops),
       ``four-state-partition`` (4 outputs) and ``antenna-partition`` (0 items) passed
   * - top synthesis to the flow's final report
     - 19:35
     -
   * - top ECO rounds ``eco``, ``eco2``, ``eco3`` and ``eco4``
     - 20:52
     - after ``eco``: setup +0.21 ns and hold +0.05 ns on the flow's extraction (from
       -1.16 ns and -0.60 ns); ``eco4`` gave one capture-clock port register a tap of
       its own
   * - top ECO round ``eco5`` (buffers at partition outputs and slew), final report, GDS
       and extraction
     - 21:22
     - 620 partition outputs drive their loads through a buffer near the pin; one driver
       upsized for slew
   * - top strict antenna count (beside the sign-off run)
     - 22:12
     - ``antenna-top``: 0 items, PASS
   * - top ``signoff run`` (2 jobs)
     - 23:00
     - SIGNOFF PASS, 31 checks (``levels`` among them, on the partition's run above),
       5,877 s
   * - top own checks, three at a time
     - 23:28
     - all passed: ``four-state-top`` (19 outputs), ``gating-share`` (98.88% of 14,702
       flops), ``scan-top`` (80 chains), ``flat-timing`` (setup +0.204 ns, hold +0.013 ns
       at fast, core-clock boundary skew -0.589 ns), ``pin-order``, ``views`` and
       ``activity-power`` (idle 10.0%, half 33.3%, no SRAM enable without an access; drop
       0.417% and 0.415% at full load, 0.610% and 0.700% across both levels at 1.25 x)

The machine read at most 39.0 GB in use during the top's sign-off run and the strict
antenna count beside it (a log of ``free`` every 30 s from 21:38).

The top's sign-off run
----------------------

::

    PASS  clocks       42 of 42 items passed, 5874 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vfb_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - this run (``eco5`` of the merged chain)
     - the records' ``eco6``
   * - setup at slow
     - +0.204 ns (``u_autocorr/r2_sum_im[8]`` to ``u_velocity/u_arctan2/im_q[24]``)
     - +0.132 ns
   * - hold at fast
     - +0.010 ns (``scan_in[32]`` to ``u_subaperture1/scan_in[0]``)
     - +0.007 ns
   * - slew, worst pin (limit 1 ns)
     - 0.962 ns (``portbuf_56/A``)
     - 0.962 ns
   * - port registers, ``func`` at slow, capture_clk and core_clk (0.75 and 0.5 ns)
     - 0.458 and 0.489 ns
     - 0.461 and 0.488 ns
   * - port registers, ``shift``, worst (1.2 ns)
     - 0.905 ns (tck)
     - 0.905 ns
   * - static drop, VDD
     - 0.355%
     - 0.355%
   * - power, sign-off's workload
     - 70.73 mW
     - 70.73 mW
   * - cell area
     - 928,731 um2
     - 930,143 um2
   * - wire length
     - 5,708,557 um
     - 5,712,303 um

DRC and LVS are clean, the router left no marker, gate-level simulation passes 24 of 24,
coverage is 99.85% of lines and 99.74% of branches, and mutants 27 of 30 and 19 of 20,
with the survivors of ``bench-latency.rst``. ``record`` compares every figure with
``runs/signoff.csv``, which holds ``eco6``'s, and all lie within its bounds.

The path that set ``eco6``'s setup margin, ``u_line_sum/step[2]`` to ``pair_low[16]``, is
not the worst here: the merged round did not lose the 72 ps that the sixth round lost on
the records' build (``top-pin-buffers.rst``). The whole target took 5 h 28 min, 5 h 0 min to the end of
the top's sign-off run, against the estimate of 6 h 20 min, since the top's rounds took
11 to 29 minutes each, not 31, with the report and GDS left out of all but the last.

Release bars
------------

The partition's ``signoff run --release`` (commit ``37ed784``, the records' build, whose
partition has this run's figures; 4 jobs, 18:03 to 18:17) ends SIGNOFF PASS with 30
checks, so the release bars pass with the partition's own pending row on its clock
insertion. The top's ``signoff run --release`` on this run's build (commit ``37ed784``, 2
jobs, 23:30 to 01:13 on 26 December, 6,185 s, after the target ended) ends SIGNOFF
PASS with 31 checks, so the top meets the release bars too. ``make signoff
SIGNOFF_ARGS=--release`` now runs both levels that way.
