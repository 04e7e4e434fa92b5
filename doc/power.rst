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

The figures on this page come from one run of ``make activity-power`` (``make activity``
then ``make power-report``) at commit ``ad36291``, on the top's ``eco3`` database and the
partition's ``eco`` database of the build recorded in ``runs/top-final.rst``. This run is
called the power run below. The same run on the top's ``eco4`` (commit ``228c6c4``) and
``eco5`` (commit ``ef918c9``) gives the same ratios and drops to the precision shown here,
and full-load power within 0.01 mW.

The final database, ``eco6`` (commit ``c7ca4c8``), adds a buffer near the pin of 620
partition outputs (``runs/top-pin-buffers.rst``). The same run on it gives these
figures, which the tables below do not repeat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power run (``eco3``)
     - ``eco6``
   * - full load, total
     - 110.267 mW
     - 110.533 mW
   * - idle / full load, standard cells
     - 10.0% (10.289 of 102.929 mW)
     - 10.0% (10.286 of 103.196 mW)
   * - half aperture / full load, total
     - 33.4% (36.784 of 110.267 mW)
     - 33.3% (36.814 of 110.533 mW)
   * - top drop at full load, VDD and VSS
     - 0.416% and 0.413%
     - 0.417% and 0.415%
   * - both levels at 1.25 x full load, VDD and VSS
     - 0.608% and 0.698%
     - 0.610% and 0.700%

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
     - 25.146
     - 24.060
     - 14.148
     - 1.085
     - 0.0209
   * - workload
     - each partition
     - 20.446 to 22.053
     - 18.883 to 20.491
     - 5.545
     - 1.562 to 1.564
     - 0.0074
   * - workload
     - block
     - 110.267
     - 102.929
     - 36.328
     - 7.338
     - 0.0505
   * - idle
     - top, own cells
     - 9.766
     - 9.760
     - 6.137
     - 0.006
     - 0.0209
   * - idle
     - each partition
     - 0.134
     - 0.132
     - 0.101
     - 0.001
     - 0.0074
   * - idle
     - block
     - 10.301
     - 10.289
     - 6.539
     - 0.011
     - 0.0504
   * - half
     - top, own cells
     - 14.357
     - 14.273
     - 8.952
     - 0.084
     - 0.0209
   * - half
     - ``u_subaperture0``, ``u_subaperture2``
     - 6.625, 6.692
     - 5.403, 5.472
     - 1.789
     - 1.222, 1.220
     - 0.0074
   * - half
     - ``u_subaperture1``, ``u_subaperture3``
     - 4.600, 4.512
     - 3.391, 3.303
     - 1.136
     - 1.208, 1.209
     - 0.0074
   * - half
     - block
     - 36.784
     - 31.841
     - 14.801
     - 4.943
     - 0.0505

The SRAM figures come from the kit's typical Liberty models of the macros and are
estimates. Sign-off's own power check on ``eco3``, with its own activity, gives 70.59 mW
for the block and 13.07 mW for each partition.

Limits
------

.. list-table:: Power limits (power run and ``make gating-share``, ``make activity``)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - idle standard-cell power over full load
     - at most 15%
     - 10.0% (10.289 of 102.929 mW)
   * - half-aperture total power over full load
     - at most 70%
     - 33.4% (36.784 of 110.267 mW)
   * - flops behind clock gates
     - at least 90%
     - 98.88% of 14,702 (top 97.98% of 5,602, partition 98.99% of 2,275)
   * - SRAM enabled only in a cycle that reads or writes
     - every cycle
     - no enable without an access in any of the 16 macros over the three runs

The gated-flop share is from ``make gating-share`` on the same netlists. A flop counts as
gated when a clock gate lies on its clock path, and each partition counts four times.
The SRAM check is from the power run's ``make activity``, whose monitors compare every
macro enable with the access that the wrapper makes in that cycle. The macro ports were
enabled in 360,448 cycles of the workload run, 78,114 of the half run and none of the
idle run, each time for an access.

Static drop
-----------

The limit of 2% per rail at 1.25 times full load is 1.6% at full load, shared as 1.1%
for the top (taps to the partitions' pins and the top's own cells) and 0.5% inside a
partition (specification, Power grid and drop). The top's grid carries every partition
as one load at its own power. The partition's grid is solved with the instance powers
of the partition that draws most in that run (``u_subaperture1`` at full load and
idle, ``u_subaperture2`` in the half run).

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
     - 110.267
     - 4.99 mV (0.416%)
     - 4.96 mV (0.413%)
     - 1.1%
   * - full
     - partition
     - 22.053
     - 0.851 mV (0.071%)
     - 1.740 mV (0.145%)
     - 0.5%
   * - idle
     - top
     - 10.301
     - 2.85 mV (0.238%)
     - 2.12 mV (0.177%)
     -
   * - half
     - top
     - 36.784
     - 3.44 mV (0.287%)
     - 2.81 mV (0.234%)
     -
   * - 1.25 x full
     - top
     - 137.834
     - 6.24 mV (0.520%)
     - 6.20 mV (0.517%)
     -
   * - 1.25 x full
     - partition
     - 27.566
     - 1.06 mV (0.088%)
     - 2.17 mV (0.181%)
     -

Across both levels at 1.25 times full load the drop is 0.608% on VDD and 0.698% on VSS,
against the limit of 2%. Sign-off's own IR check on ``eco3`` (commit ``ad36291``) gives
0.354% at its own load.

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
     - x 2092.32
     - 31.88
   * - VDD
     - north
     - x 4184.64
     - 30.85
   * - VDD
     - west
     - y 1024.38
     - 7.60
   * - VDD
     - west
     - y 2113.02
     - 6.64
   * - VDD
     - east
     - y 1024.38
     - 7.72
   * - VDD
     - east
     - y 2113.02
     - 7.19
   * - VSS
     - north
     - x 2092.32
     - 28.07
   * - VSS
     - north
     - x 4184.64
     - 28.74
   * - VSS
     - west
     - y 1054.62
     - 9.32
   * - VSS
     - west
     - y 2082.78
     - 9.51
   * - VSS
     - east
     - y 1054.62
     - 7.91
   * - VSS
     - east
     - y 2082.78
     - 8.34

Each rail carries 91.89 mA at full load (110.267 mW at 1.2 V), and the taps sum to
91.887 mA on VDD and 91.896 mA on VSS. The drop is linear in the load, so at 1.25
times full load every current scales by 1.25 (114.86 mA a rail). Positions are measured
from the die's west end along the north edge and from its south end along the west and
east edges. The same taps are listed in ``doc/pin_order.rst``.

Drop maps
---------

Each picture shows the VDD drop above the VSS rise at full load. A pixel holds the worst
instance terminal in its area, on one scale from 0 (blue) to the worst of both rails
(red). Grey areas hold no standard cell. The pictures are generated by
``verify/drop_map.py`` in the power run.

.. figure:: drop_map_top.png

   Top at full load, 0 to 4.99 mV. The partitions (north row) and the state macros are
   grey, with one point for each of their loads. The taps on the west and east edges
   show as the lowest drop.

.. figure:: drop_map_partition.png

   Partition (``u_subaperture1``) at full load, 0 to 1.738 mV. The banks fill the grey
   band along the north edge.

What was not run
----------------

Power and drop were computed at the typical corner only. The activity covers 99.9% of
the pins in every run, and the remaining pins take the tool's default activity. Dynamic
drop and electromigration limits were not checked.
