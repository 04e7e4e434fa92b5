The top's antenna round, ``eco9``
=================================

The strict antenna count of ``make signoff`` on ``761d1cd`` failed on the top's ``eco8``
with 8 items on 2 gate shapes inside ``g_row[0].g_column[0].u_state_ram/u_macro``,
worst cumulative ratio 201.2 against 200 (``make-signoff-761d1cd.rst``). A ninth round,
on that build's ``eco8``, repairs antennas alone.

Cause
-----

The deck's items give the gate's ratios layer by layer::

    m1_ratio 0.91  m2_ratio 62.23  m3_ratio 1.20  m4_ratio 136.88  m5_ratio 0
    sum_m1_m4 201.22

The two gate shapes lie at x = 1775.4 um, between the pins ``A_ADDR[6]`` and
``A_BIST_ADDR[7]``, and the record first named the nearer one. A clip of the GDS round
the macro's south edge, run through the deck with its cumulative limit lowered to 20,
gave the same items with Metal4 cut at the clip's edge (89.7 in place of 136.9), so the
Metal4 is top-level wiring. The DEF holds no Metal4 on ``A_ADDR[6]``; it holds 282 um on
``net32439``, which drives ``A_BIST_ADDR[7]`` of this macro and the address buffer of the
macro below it:

.. code-block:: text

    - net32439 ( antenna_1724_in A ) ( ...place32439 A ) ( ...u_macro A_BIST_ADDR[7] ) ( place32440 X )
      NEW Metal4 ( 1776480 1047480 ) ( * 1088640 )
      NEW Metal4 ( 1776960 806820 ) ( * 1047480 )
      NEW Metal5 ( 1814880 1047480 ) ( 1828800 * )
      NEW Metal5 ( 1761120 1063440 ) ( 1776480 * )

The driver ``place32440`` joins the macro's side of the net only through the Metal5 hop
at x = 1814.9 um, and the diode ``antenna_1724_in``, which ``eco6`` placed for this pin
and legalisation moved about 30 um off, only through the Metal5 hop at y = 1063.4 um. Up
to Metal4 the gate has neither, so the deck counts all of Metal2 and Metal4.

The router's check read this pin at a cumulative 139.5 on Metal4, inside the flow's 10%
margin, because it leaves out the macro's own Metal2 behind the pin. The macro's LEF
gives it as ``ANTENNAPARTIALMETALAREA 12.151`` over a gate area of 0.20085, a ratio of
60.5; 139.5 and 60.5 make 200.0, and the deck adds the vias and the cell's Metal1.

Mend
----

``antenna_margin.tcl`` adds each macro input's own metal ratio, read from the LEFs in
``ADDITIONAL_LEFS``, to every cumulative metal ratio of that pin before the margin test,
when ``VFB_ANTENNA_MACRO_METAL`` is 1. The round ``eco9`` (``make eco-antenna-top``) starts
from ``eco8``'s filled database, runs the flow's antenna repair with that setting, and
then the final report, GDS and extraction. Timing repair does not run again. The earlier
rounds keep the check as it was, so that ``make`` rebuilds them as recorded; the next
build from synthesis should set it in every round of both levels.

With the macros' metal counted, the top's ``eco8`` has two inputs within the margin,
both on this macro: ``A_BIST_ADDR[7]`` at 200.0 and ``A_BIST_ADDR[5]`` at 193.0. The
next highest is 107.0. At the partition, the same sum on its final database is at most
114.9, so nothing there comes within the margin.

.. code-block:: text

    [INFO FLW-0963] 286 macro input pins with their own metal counted
    [INFO FLW-0993] 2 gates within 10% of an antenna limit
    [INFO FLW-0995] diodes beside 2 gates, 2 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0993] 0 gates within 10% of an antenna limit

Each net got a second diode (``antenna_3731_in``, ``antenna_3730_in``) and was routed
again. ``net32439`` now runs on Metal2 and Metal3 with 37 um of Metal4, and the router's
check counts the new diodes from Metal3 up, so with the macros' own metal the two pins
read 91.2 and 97.3, on Metal2. The round took 21 minutes at 10 threads (12:59 to 13:21
UTC on 27 December), the final report, GDS and extraction included.

Checks on ``eco9``
------------------

The top's sign-off run and the strict antenna count started together at 13:21 UTC, as
``make signoff`` runs them; the own checks ran one at a time beside them. The first
``activity-power`` was stopped while the machine had 3 GB free, and ran again
once the antenna count had ended. The partition was not run again: its database, views
and sign-off are those of ``make-signoff-761d1cd.rst``.

.. code-block:: text

    $ signoff run signoff/vfb_top.toml --release -j 2 --out build/signoff/vfb_top
    PASS  slack        63 of 63 items passed, 5880 s
    PASS  clocks       42 of 42 items passed, 6298 s
    PASS  drc          3 of 3 items passed, 6562 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    real    123m55.503s

    $ make antenna-top
    rules read 31, violations 0 on 0 gate shapes: PASS

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco8`` (``make-signoff-761d1cd.rst``)
     - ``eco9``
   * - sign-off verdict with ``--release``
     - FAIL, ``record`` alone
     - PASS, 31 checks
   * - setup at slow, hold at fast
     - +0.054 ns, +0.051 ns
     - +0.055 ns, +0.051 ns
   * - ``clocks`` in ``func`` at slow: capture_clk, core_clk, ring_clk, tck
     - 0.519, 0.338, 0.581, 0.771 ns
     - 0.518, 0.338, 0.580, 0.771 ns
   * - static drop, power
     - 0.346%, 71.25 mW
     - 0.346%, 71.25 mW
   * - cell area, wire length
     - 932,502 um2, 5,646,375 um
     - 932,513 um2, 5,646,370 um
   * - strict antenna count
     - 8 items on 2 gate shapes, 201.2
     - 0 items
   * - flat timing: setup, hold, core-clock boundary skew
     - +0.054, +0.027, -0.498 ns
     - +0.055, +0.027, -0.498 ns
   * - scan, four-state, gating, idle and half power, drop at 1.25 x
     - 80 chains, 19 outputs, 98.84%, 9.6%, 33.1%, 0.644% VDD
     - the same
   * - mutants, coverage
     - 27 of 30 and 18 of 20, 99.85% and 99.74%
     - the same

A second full run, ``signoff run signoff/vfb_top.toml --record -j 2`` on ``eco9`` (15:31
to 18:11, 9,562 s), gave SIGNOFF PASS with 30 checks, ``record`` not applicable, and
wrote the top's figures to ``runs/signoff.csv``, where those other than the exceptions had
been the records' ``eco6``'s: setup +0.055 ns (was +0.132 ns), hold +0.051 ns (+0.007
ns), 71.25 mW (70.73 mW), 932,513 um2 of cells (930,143 um2), 41,671 timed endpoints
(41,564).

Not run on ``eco9``: a ``make signoff`` from a clean checkout of this commit, which would
build every round again. The build's rounds part from the records' at ``eco7``, for a
cause not traced (``make-signoff-761d1cd.rst``).
