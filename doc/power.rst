Vercelli-VFB power and static drop
==================================

The block runs from one 1.2 V supply. Its power is dominated by the four partitions'
lanes and banks and by the clock trees of both levels, while the SRAM macros draw about
6% of it. The top feeds each rail at six TopMetal2 taps, and each partition takes its
supply from the top's TopMetal2 straps through its own TopMetal1 straps.

Power is computed by OpenSTA at the typical corner (1.20 V, 25 C) on the routed netlists
of both levels with the flow's extracted parasitics, using the switching activity of
three testbench runs on the same netlists. The static drop is solved by PDNSim on each
level's grid with those instance powers. ``verify/power_report.py`` (``make
power-report``) does both.

The figures on this page come from one run of ``make power-report`` with
``verify/power_report.py`` at commit ``2769af2``, on the top's ``eco2`` database (commit
``07b54c4``) and the partition's ``eco`` database (commit ``03de958``). The activity
files come from ``make activity`` on the same two netlists (commit ``07b54c4``). This
run is called the power run below.

Loads
-----

.. list-table::
   :header-rows: 1

   * - Run and testbench case
     - Contents
     - Use
   * - ``workload``
     - an ensemble of four emissions over 2,048 pixels with every partition enabled
     - full load, sustained beamforming with ensemble accumulation
   * - ``idle``
     - armed, with no trigger
     - idle limit
   * - ``half``
     - a region of 128 pixels, one ensemble of four emissions with every partition
       enabled, then one of three with ``APERTURE`` at 0b0101, so that
       ``u_subaperture1`` and ``u_subaperture3`` are idle
     - half-aperture limit

Power by level
--------------

Standard cells include the clock network. The clock column is the part of the standard
cells whose every output is on a clock network, the rule of report_power's Clock group,
and the power run fails if the sum over the levels differs from that group. Leakage
includes the macros' own leakage.

.. list-table:: Power by level in mW (power run)
   :header-rows: 1

   * - Run
     - Level
     - Total
     - Standard cells
     - Clock
     - Macros
     - Leakage
   * - workload
     - top, own cells
     - 27.195
     - 26.109
     - 16.024
     - 1.086
     - 0.0219
   * - workload
     - each partition
     - 22.98 to 23.71
     - 21.42 to 22.14
     - 6.911
     - 1.562 to 1.564
     - 0.0077
   * - workload
     - block
     - 120.665
     - 113.327
     - 43.669
     - 7.339
     - 0.0529
   * - idle
     - top, own cells
     - 10.921
     - 10.915
     - 6.988
     - 0.006
     - 0.0219
   * - idle
     - each partition
     - 0.280
     - 0.279
     - 0.247
     - 0.001
     - 0.0077
   * - idle
     - block
     - 12.042
     - 12.031
     - 7.977
     - 0.011
     - 0.0527
   * - half
     - top, own cells
     - 16.008
     - 15.919
     - 10.315
     - 0.088
     - 0.0219
   * - half
     - ``u_subaperture0``, ``u_subaperture2``
     - 8.142, 8.087
     - 6.921, 6.871
     - 2.340
     - 1.221, 1.216
     - 0.0077
   * - half
     - ``u_subaperture1``, ``u_subaperture3``
     - 5.535, 5.506
     - 4.328, 4.297
     - 1.554
     - 1.207, 1.209
     - 0.0077
   * - half
     - block
     - 43.277
     - 38.336
     - 18.104
     - 4.941
     - 0.0529

The SRAM figures come from the kit's typical Liberty models of the macros and are
estimates. Sign-off's own power check on ``eco2``, with its own activity, gives 78.78 mW
for the block and 14.74 mW for each partition.

Limits
------

.. list-table:: Power limits (power run and ``make gating-share``, ``make activity``)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - idle standard-cell power over full load
     - at most 15%
     - 10.6% (12.031 of 113.327 mW)
   * - half-aperture total power over full load
     - at most 70%
     - 35.9% (43.277 of 120.665 mW)
   * - flops behind clock gates
     - at least 90%
     - 98.92% of 15,324 (top 97.98% of 5,604, partition 99.05% of 2,430)
   * - SRAM enabled only in a cycle that reads or writes
     - every cycle
     - no enable without an access in any of the 16 macros over the three runs

The gated-flop share is from ``make gating-share`` at commit ``2769af2`` on the same
netlists. A flop counts as gated when a clock gate lies on its clock path, and each
partition counts four times. The SRAM check is from ``make activity`` at commit
``07b54c4``, whose monitors compare every macro enable with the access that the
wrapper makes in that cycle. The macro ports were enabled in 360,448 cycles of the
workload run, 77,107 of the half run and none of the idle run, each time for an access.

Static drop
-----------

The limit of 2% per rail at 1.25 times full load is 1.6% at full load, shared as 1.1%
for the top (taps to the partitions' pins and the top's own cells) and 0.5% inside a
partition (specification, Power grid and drop). The top's grid carries every partition
as one load at its own power. The partition's grid is solved with the instance powers
of the partition that draws most in that run (``u_subaperture1`` at full load).

.. list-table:: Worst static drop (power run)
   :header-rows: 1

   * - Load
     - Level
     - Power (mW)
     - VDD drop
     - VSS rise
     - Limit
   * - full
     - top
     - 120.665
     - 6.48 mV (0.540%)
     - 7.54 mV (0.628%)
     - 1.1%
   * - full
     - partition
     - 23.706
     - 0.817 mV (0.068%)
     - 0.964 mV (0.080%)
     - 0.5%
   * - idle
     - top
     - 12.042
     - 3.91 mV (0.326%)
     - 3.67 mV (0.306%)
     -
   * - half
     - top
     - 43.277
     - 4.66 mV (0.388%)
     - 4.46 mV (0.372%)
     -
   * - 1.25 x full
     - top
     - 150.832
     - 8.10 mV (0.675%)
     - 9.42 mV (0.785%)
     -
   * - 1.25 x full
     - partition
     - 29.633
     - 1.02 mV (0.085%)
     - 1.20 mV (0.100%)
     -

Across both levels at 1.25 times full load the drop is 0.760% on VDD and 0.885% on VSS,
against the limit of 2%. Sign-off's own IR check on ``eco2`` (commit ``07b54c4``) gives
0.378% on VDD and 0.346% on VSS at its own load.

Supply taps
-----------

Every tap is a 10 um length of a TopMetal2 strap. The current through a tap is the sum
of the currents in the grid resistors that leave the tap's shape, and the power run
fails when the six taps of a rail do not carry the rail's current within 1%. The north
taps carry about two thirds of the current, because the partitions, which draw about
four fifths of the power, lie along the north edge.

.. list-table:: Tap currents of the top at full load (power run)
   :header-rows: 1

   * - Rail
     - Edge
     - Position (um)
     - Current (mA)
   * - VDD
     - north
     - x 2098.88
     - 34.39
   * - VDD
     - north
     - x 4197.76
     - 33.23
   * - VDD
     - west
     - y 1084.86
     - 8.76
   * - VDD
     - west
     - y 2113.02
     - 7.94
   * - VDD
     - east
     - y 1084.86
     - 8.34
   * - VDD
     - east
     - y 2113.02
     - 7.91
   * - VSS
     - north
     - x 2098.88
     - 30.13
   * - VSS
     - north
     - x 4197.76
     - 29.88
   * - VSS
     - west
     - y 1054.62
     - 9.74
   * - VSS
     - west
     - y 2082.78
     - 10.76
   * - VSS
     - east
     - y 1054.62
     - 9.32
   * - VSS
     - east
     - y 2082.78
     - 10.72

Each rail carries 100.55 mA at full load (120.665 mW at 1.2 V), and the taps sum to
100.563 mA on VDD and 100.553 mA on VSS. The drop is linear in the load, so at 1.25
times full load every current scales by 1.25 (125.69 mA a rail). Positions are measured
from the die's west end along the north edge and from its south end along the west and
east edges. The same taps are listed in ``doc/pin_order.rst``.

Drop maps
---------

Each picture shows the VDD drop above the VSS rise at full load. A pixel holds the worst
instance terminal in its area, on one scale from 0 (blue) to the worst of both rails
(red). Grey areas hold no standard cell. The pictures are generated by
``verify/drop_map.py`` in the power run.

.. figure:: drop_map_top.png

   Top at full load, 0 to 7.54 mV. The partitions (north row) and the state macros are
   grey, with one point for each of their loads. The taps on the west and east edges
   show as the lowest drop.

.. figure:: drop_map_partition.png

   Partition (``u_subaperture1``) at full load, 0 to 0.964 mV. The banks fill the grey
   band along the north edge.

What was not run
----------------

Power and drop were computed at the typical corner only. The activity covers 99.9% of
the pins in every run, and the remaining pins take the tool's default activity. Dynamic
drop and electromigration limits were not checked.
