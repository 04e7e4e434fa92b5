``make signoff`` from a clean checkout of ``148baf1``
======================================================

``make signoff`` ran on a fresh clone of ``148baf1`` with an empty build folder and
``../shared`` beside it, started at 04:51:54 UTC on 25 December, at the pinned thread
counts (partition 5, top 10). That checkout builds the top with three ECO rounds; the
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

The top differs from the records' build from its routing stage on. The records' ``base``,
``eco`` and ``eco2`` were made before the diodes beside partition-driven gates joined the
routing stage and every ECO round (``5c4b3f3``), so this checkout's top is a database of
its own and its sign-off run judges it afresh.

The recipe's shell was held from 06:50 to 08:25 so that the top's sign-off run could not
start beside the sign-off run of ``eco4``, since each holds up to about 41 GB of the
machine's 47. The ECO rounds ran on meanwhile and ended at 08:27, so the hold delayed
nothing.
