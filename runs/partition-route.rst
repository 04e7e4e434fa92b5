Partition to GDS, first sign-off run and hold ECO
================================================

The partition was taken from synthesis to GDS with ``make finish-partition`` at eight
threads on the flow of commit ``5e6c42d`` (scan ports on their chains' clocks, port
buffers on the chains, global placement without the routability loop, 30% cap and slew
margin, 0.45 ns of hold uncertainty at the banks' clock pins). The run took 55 minutes,
22 of them in detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold (ns)
     - Other
   * - detailed placement
     - +0.73 (placed report before the constraints were read again)
     - not judged
     - 53% utilization
   * - clock tree and repair
     - +0.64
     - +0.08 (229 hold buffers)
     -
   * - global route
     - met
     - 28 more hold buffers
     - no overflow, 1,700,488 um of wire, 23 diodes
   * - detailed route
     - +0.70 (flow's own extraction)
     -
     - 0 markers after 7 iterations, 55% utilization

Sign-off, first run
-------------------

``signoff run signoff/vfb_subaperture.toml`` on that database passed lock, design,
size, structure, equivalence, antenna, placement, crossings, routing, coverage,
parasitics, electrical, corners, grid, bench, LVS, macros, power, constrained, clocks,
exceptions, sdc and IR. Slack failed at five items::

    fail hold/func/fast_1p32V_m40C: -0.062888 ns, write_data_q[63]$_DFF_PN0_/Q to
         u_mbist_mode_sync/q$_DFF_PN0_/SCD; 1 of 4579 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.090608 ns, subaperture_enable to enable_q$_DFF_PN0_/D;
         5 of 4355 endpoints miss
    fail hold/shift/slow_1p08V_125C and typ: the same port, -0.047 and -0.054 ns
    fail hold/mbist/fast_1p32V_m40C: as in func

The run was stopped before gate simulation, mutants and DRC had finished, because the
database was then replaced by the ECO below.

The scan-path miss is the capture chain's last link into the mode synchronizer, which
lost 0.06 ns between the tree's estimate and the extracted wires. The port misses come
from the free-running branch: the tree delays that branch by 19 buffers to meet the
gated one, so ``enable_q`` is clocked 0.19 ns after the mean register arrival from which
the port budgets count. The flow repaired the ports against the functional minimum
input delay of 0.4 ns, while shift mode holds every port to 0 ns.

ECO
---

``make eco-partition`` runs ``flow/scripts/eco_hold.tcl`` on the routed database in
the flow variant ``eco``: it reads the flow SDC with every core and capture input at a
0 ns minimum delay, reads the flow's SPEF, repairs hold to a 0.05 ns margin, legalizes
only the new cells, reroutes their nets and refills the rows. A first version extracted
the parasitics in its own session, which drops the router's patches, and detailed
routing then stopped on non-orthogonal wires (DRT-1010) at pins; reading the flow's SPEF
instead cured it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold WNS, flow's view, 0 ns port minimum
     - -0.07 ns, 136 endpoints, TNS -0.68
     - +0.05 ns (margin met)
   * - hold buffers added
     -
     - 25
   * - detailed route markers
     - 0
     - 0 (622 after the first pass, 5 iterations)

The partition's views (LEF, and Liberty at slow, typical and fast, each corner in a
session of its own) were then written from the ECO database. The slow view puts the
core clock's insertion at 2.42 ns and the fast view at 1.10 ns. This is over the
specification's budget of 1.5 ns. A register's clock passes two buffers, the root gate,
two balancing buffers and nine buffers of the gated tree (H-tree levels 0 to 5 with
repeaters every 100 um, ``CTS_BUF_DISTANCE``, and a leaf buffer for at most 8
registers), 14 stages in all. A shallower tree was not tried. The top's tree allows for the latency
that the views give, so the boundary stays timed, but the budget stays listed as a miss.

Sign-off of the ECO database with antenna repair
------------------------------------------------

The ECO was run again with antenna repair after its reroute (0 violations), and
``signoff run signoff/vfb_subaperture.toml`` was run on that database from a clean
checkout of commit ``66bbf8a``, whose bench passes ``test_mode`` through the power-up
reset and whose top-level assertions wait for their reset. Every check passed: design,
size, structure, equivalence, crossings, placement, grid, LVS, DRC (without the kit's
extra rules), bench, power (15.19 mW), routing, macros, coverage, parasitics,
electrical, slack (setup +0.678 ns, hold +0.042 ns), corners, IR, gate-level simulation
(24 of 24), clocks, constrained, exceptions, sdc, RTL and mutants. The run reported
antenna and gatesim as failed only because their rows still stood in the pending list
with nothing failing under them; those rows are removed. ``record`` stays open until a
run with ``--record`` writes the level's row in ``runs/signoff.csv``.

In the build this database was first the flow variant ``eco2``; ``make eco-partition``
with the committed script gives the same steps in the variant ``eco``.

Recorded sign-off
-----------------

The ``eco2`` database then became the build's ``eco`` result and final database, and
the views were written again from it, one corner a session. They came out identical to
the earlier views in every timing value and in the LEF. ``signoff run
signoff/vfb_subaperture.toml --record`` on commit ``f45d927`` (the RTL, flow and bench
of ``66bbf8a``) passed::

   PASS  gatesim      24 of 24 items passed, 1813 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixel_cycles=8 bench_lanes=1 synth_cells=30444 die_area_um2=1.8666e+06
   core_area_um2=1.8083e+06 cell_area_um2=4.7118e+05 wire_length_um=1.1922e+06
   power_mw=15.191 period_ns=9.71 setup_slack_ns=0.67807 hold_slack_ns=0.042338
   timed_endpoints=22756 exceptions=16 excepted_endpoints=3930 max_delays_ns=9.71
   SIGNOFF PASS vfb_subaperture: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record

The kit's extra DRC rules were not run (``extra_rules = false``, as a release does for
a block of over 10,000 cells), and density was not checked. The partition's clock
insertion (2.42 ns) and the fixed latency (13 cycles) are requirements that the
sign-off command does not judge, and both stay listed as misses.
