Both levels rebuilt on the changed lane
=======================================

The lane change (``lane-change.rst``) and the day's flow changes were built together on
the integration branch: the partition's clock-gate buffers and delay trim
(``partition-clock-insertion.rst``), diodes at the partition's inputs and the antenna
margin step after routing (``antenna-strict.rst``), the ECO rounds on the flow's own
extraction (``top-eco-extraction.rst``), the state-macro gap and the port-register
branches at the top's tree stage (``top-clock-design.rst``). Every stage ran from
synthesis with the Makefile's targets at 4 to 8 threads.

Partition
---------

The first build (integration branch at ``bb24689``) routed with 0 router markers and no
antenna violation, and its ECO added 90 cells. Its sign-off run passed 28 checks and
failed ``electrical`` on one pin in every mode and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__1122_/X 16 (at most 8)

The tree root of the core gate's branch is ``sg13g2_buf_8`` since the partition's tree
roots were made smaller, and the step that splits clock drivers over eight loads looked
only at ``sg13g2_buf_16``. It now looks at every buffer size and splits with the
driver's own size (``e8eee37``), and the delay-buffer trim no longer leaves a driver over
eight loads. The partition was built again from synthesis on that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane (``03de958``)
     - Changed lane, first build
     - Changed lane, final build
   * - sign-off verdict
     - SIGNOFF PASS
     - FAIL (electrical, fanout 16)
     - SIGNOFF PASS, 29 checks
   * - setup / hold, every mode and corner
     - +0.699 / +0.049 ns
     - +0.579 / +0.031 ns
     - +0.550 / +0.034 ns
   * - power (workload)
     - 14.74 mW
     - 13.06 mW
     - 13.07 mW
   * - cells after synthesis (sign-off's count)
     - 30,444
     - 29,540
     - 29,540
   * - die area (goal 1,866,700 um2)
     - 1,866,637 um2
     - 1,850,405 um2
     - 1,850,405 um2
   * - core clock, latest register at the tree stage, slow (limit 1.5 ns)
     - 1.86 ns rise, 1.98 ns fall
     -
     - 1.722 ns rise, 1.860 ns fall
   * - strict antenna check (``make antenna-partition``)
     - 54 items, worst 257
     -
     - 0 items, PASS (827 diodes)

The final build's figures come from ``signoff run signoff/vfb_subaperture.toml -j 4
--record`` on commit ``bf3e860`` (recorded in ``signoff.csv`` by ``67183d5``) and from
``make clock-levels-partition STAGE=4_cts``. The function checks pass with the latency
checker at 10 cycles in every run, gate-level simulation passes 24 of 24, and the
mutants reach 28 of 30 and 19 of 20. The clock report at ``STAGE=6_final`` crashed in
OpenROAD (segmentation fault), so the routed insertion is not given here.

Top
---

The top was synthesized (31,996 cells, 5,651 flops, 118 clock gates) and placed with the
first partition build's views, before the fanout fix. The fix changes only the
partition's clock tree, so the pins and the outline are the same, but the top's database
is not the one that ``make`` gives on the final partition, and no sign-off run was made
on it.

- Floorplan: die 6276.96 x 3152.52 um (19,788,242 um2, goal 19,921,700 um2), 20 um
  between the state macros of each pair. Placement reached 53% and the placed worst slack
  -3.9 ns in the timing-driven placer's estimate.
- Tree stage: the port-register branches made 89 cells. The project's own check of the
  tree stage gave, at slow, ``capture_clk`` 260 port registers within +0.299 ns of their
  mean (limit 0.75 ns), ``core_clk`` 73 within -0.176 ns (0.5 ns), ``ring_clk`` +0.429
  and ``tck`` +0.233 ns (1.2 ns), and in shift every clock within 0.521 ns (1.2 ns).
  Setup -0.21 ns and hold +0.06 ns after the tree's repair.
- Global route: no overflow, 6,645,808 um of wire, 1,033 hold endpoints repaired with 34
  buffers in 8 minutes, setup left at -0.529 ns on the state macros' read data.
- Detailed route: 34 minutes at 8 threads, 0 markers. The antenna margin step added
  diodes beside 78, 5 and 3 gates in three rounds and left 2 nets over the router's
  own antenna limit (``FLW-0996``).
- Final report of the flow: setup -0.29 ns, TNS -7.87 ns (the flow's nominal
  extraction).

The first ECO round stopped in setup repair on RSZ-0074 (``u_autocorr/net33745``, whose
stored guides the resizer could not follow), after 11 resizes had taken the worst slack
from -0.587 to -0.288 ns. The round now keeps those resizes, warns, and goes on.

Open
----

- The top must be built again on the final partition, then its ECO rounds, the own checks
  and a complete sign-off run. Sign-off's ``clocks`` check has not judged a tree with
  port-register branches, and the kit's decks have not run on a top with the state-macro
  gap.
- The cause of RSZ-0074 on a routed net with guides is not known.
- The partition's clock insertion stays over 1.5 ns after the third attempt.
