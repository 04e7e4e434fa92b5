Review of the lane change
=========================

The lane change (combined coefficients, one product stage, a partition latency of 26
cycles at the pins and the drain counter of the partition core gate) was reviewed on
``d8b5e9f`` against the requirements, the specification and the plan's fixed-latency,
clock and gating paragraphs. The findings are DR10 to DR13 of the design review. Every
run below was made in ``build/review`` of the build folder, and the copies of the RTL
that carry faults or other parameters were not committed.

Function at the new latency
---------------------------

``signoff run signoff/vfb_top.toml --only lock,design,bench -j 2 --out
build/signoff/review-top`` passed lock, design and 18 of 18 bench items, with the
committed latency checker at ``LIMIT = 10``::

   PASS  bench        18 of 18 items passed, 80 s
   figures: bench_pixel_cycles=8 bench_lanes=1

``python3 -m pytest -q tests`` passed 19 of 19.

The exact latency was found by changing ``LIMIT`` in copies of the RTL and running the
testbench built as sign-off builds it (``build/review/build_variant.sh``).

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - Outcome
   * - ``LANES = 1``, ``LIMIT = 9``
     - ``test=workload``, ``test=trigger``
     - both fail: ``no psum_valid within 9 cycles of the bank sampling a slot's first address``
   * - ``LANES = 2``, ``LIMIT = 10``
     - all 12
     - all pass
   * - ``LANES = 2``, ``LIMIT = 6``
     - ``test=workload``, ``test=trigger``
     - both pass
   * - ``LANES = 2``, ``LIMIT = 5``
     - ``test=workload``, ``test=trigger``
     - both fail at 5 cycles

The ``LANES = 2`` copies set the parameter in ``vfb_top`` and ``vfb_subaperture`` and
needed a copy of the testbench, because its register map holds both ID values with
``LANES = 1`` and a case script reads the top's ID. Both ID checks were widened in the copy.

Drain counter
-------------

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failing
     - First failure
   * - drain count one short (17 edges)
     - 11 of 12 (``test=idle`` has no slot)
     - ``vfb_subaperture.sv:456`` (gate closed with a slot in flight), 450,565 ns in ``test=trigger``
   * - drain count without its decrement
     - 0 of 12
     - none
   * - without decrement, with ``assert (drain_count == '0 || schedule_q != '0)``
     - 11 of 12
     - the new assertion, 450,575 ns in ``test=trigger``
   * - the change as it is, with that assertion
     - 0 of 12
     - none

The second row is the partition's mutant survivor 25 of the lane change's mutant run.
The gate then stays open after every pass, and ``test=idle`` arms without running a pass,
so neither the testbench nor the idle power ratio sees it (DR12). Sign-off's mutant runs
read the RTL without assertions, so the assertion would not catch that mutant there.

Arithmetic
----------

``build/review/gen.py`` writes vectors from the model's ``combine`` and ``weigh``, and
``build/review/harness.sv`` drives ``vfb_coefficient`` and ``vfb_term`` with them in
Verilator. Every one of the 1,024 phases with eight weight pairs at the extremes, 100,000
random coefficient cases, every pairing of extreme samples with extreme coefficients and
200,000 random terms gave no miss::

   coefficient vectors 108192 misses 0
   term vectors 202916 misses 0 (outside the coefficient range: 0)

With one output bit inverted, the harness reported 108,192 coefficient misses and 201,072
term misses. ``build/review/precision.py`` compares both definitions with the exact
product on 200,000 random cases for each weight range.

.. list-table::
   :header-rows: 1

   * - Weights
     - Definition
     - Mean error
     - RMS error
     - Largest error
   * - -4095 to 8190
     - frozen (rotate, then weigh)
     - -0.494
     - 1.291
     - 4.928
   * - -4095 to 8190
     - combined coefficients
     - 0.000
     - 0.553
     - 2.276
   * - -64 to 64
     - frozen
     - -0.494
     - 0.573
     - 1.027
   * - -64 to 64
     - combined coefficients
     - 0.000
     - 0.547
     - 2.350

Small weights lose more to the coefficient's rounding than before, within the bound of
2.5 that the specification gives.

Size
----

``make synth-partition NUM_CORES=2`` and ``make floorplan-partition NUM_CORES=2`` repeated
the lane change's partition figures: 27,794 cells (25,427 logic, 2,287 flops, 60 clock
gates, 20 ties), 1,746 buffers apart, and ``DIE_AREA = 0 0 1431.36 1292.76``.

Not done
--------

No gate-level simulation, coverage, mutant run, clock tree, routing or sign-off of the
changed lane was run in this review. The arithmetic harness and the fault copies are not
in the repository.
