``make signoff`` from a clean checkout of ``148baf1``
======================================================

``make signoff`` ran on a fresh clone of ``148baf1`` with an empty build folder, started
at 04:51:54 UTC on 25 December, at the pinned thread counts (partition 5, top 10). That checkout builds the top with three ECO rounds; the
fourth and fifth rounds of ``runs/top-port-round.rst`` came after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - partition synthesis to the flow's final report
     - 05:23
     - the flow's report as in the records' build
   * - partition ECO, final database and views
     - 05:29
     -
   * - partition ``signoff run`` (4 jobs, beside the top's build)
     - 05:50
     - SIGNOFF PASS, 30 checks; ``scan-partition``, ``four-state-partition`` and
       ``antenna-partition`` (0 items) passed
   * - top synthesis to the flow's final report
     - 06:40
     - setup -0.74 ns, TNS -6.65 ns (the records' build: -0.80 ns, -7.60 ns)
   * - top ECO rounds 1 to 3 (``eco``, ``eco2``, ``eco3``) and the final database
     - 08:27
     - setup +0.27 ns, TNS 0 after each round
   * - top ``signoff run`` (3 jobs)
     - 10:25
     - SIGNOFF OPEN, 30 checks passed, ``clocks`` open on its pending row:
       ``capture_clk`` 0.971 ns against 0.75 ns (``u_capture/beat[1]``, 2 of 260 over),
       ``core_clk`` 0.612 ns against 0.5 ns (4 of 73 over), at slow in ``func`` and
       ``mbist``; setup +0.206 ns, hold +0.012 ns, slew at most 0.958 ns, 70.58 mW, IR
       0.354%, DRC and LVS clean, gatesim 24 of 24, coverage 99.85% and 99.74%, mutants
       27 of 30 and 19 of 20
   * - top own checks, three at a time
     - 11:35
     - ``scan-top`` (80 chains), ``four-state-top`` (19 outputs), ``gating-share``
       (98.88%), ``flat-timing`` (setup +0.206 ns, hold +0.020 ns at fast, boundary skew
       -0.588 ns), ``activity-power`` (idle 10.0%, half 33.4%, drop 0.608% and 0.698% at
       1.25 times full load), ``views`` and ``pin-order`` passed; ``antenna-top`` failed, 46 items on 8 gate
       shapes, worst cumulative ratio 244.6 (231.0 on Metal2)

The top differs from the records' build from its routing stage on. The records' ``base``,
``eco`` and ``eco2`` were made before the diodes beside partition-driven gates joined the
routing stage and every ECO round (``5c4b3f3``), so this checkout's top is a database of
its own and its sign-off run judges it afresh.

The recipe's shell was held from 06:50 to 08:25 so that the top's sign-off run could not
start beside the sign-off run of ``eco4``, since each holds up to about 41 GB of the
machine's 47. The ECO rounds ran on meanwhile and ended at 08:27, so the hold delayed
nothing.

The run took 6 h 43 min of wall clock and ended with make's status 2, from
``antenna-top`` alone. Every other step passed or, for the top's sign-off, ended OPEN
with only its pending row open. It is the first ``make signoff`` to run in one piece, and
commit ``148baf1`` is release 1.0 (README). The partition's and the top's verdicts match
the README of that commit. Its top is not the database of the records' build, so its
figures differ from those of ``eco3`` in the last decimals, and its strict antenna count
found 8 gate shapes where the records' ``eco3`` had 4.

The next run
------------

The top's chain of ECO rounds has since grown from three to six, each about 31 minutes,
so the same recipe would now take about 8 hours. Three changes shorten it, and none has
yet run in ``make signoff``:

- Only the last round of each level gets the flow's final report and GDS, about 9
  minutes at the top. The others start from the filled database of the round before,
  which the report only copies after a ``global_connect``. One round
  (``make eco-round-top FROM=eco5m TO=eco5n``) ran this way on the records' build, and
  the final report and GDS on its database then ran as ``eco_final`` runs them, ending
  with status 0 (17:12 to 17:21 UTC).
- The fifth and sixth rounds are one (``TOP_LAST_ROUND``), as the trial ``eco5m`` in
  ``top-pin-buffers.rst`` shows.
- The top's strict antenna count, about an hour, runs beside the top's sign-off run,
  which then takes two jobs (the records' build read at most 40.1 GB in use with the two
  side by side), and the other own checks follow.

The estimate is then about 6 h 20 min: 38 minutes for the partition, 72 for the top's
build, about 2 h for five rounds, 2 h 10 min for the sign-off run and half an hour for the
checks that follow it.

That run is ``make-signoff-37ed784.rst``: the shortened recipe took 5 h 28 min in all, and
both levels gave SIGNOFF PASS.
