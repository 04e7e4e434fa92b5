Strict antenna ratios
=====================

``make antenna-partition`` and ``make antenna-top`` run the kit's antenna deck with a
diode counted only from the metal layer that joins it to the gate. On the partition of
``03de958`` it found 54 items on 10 gate shapes (worst cumulative ratio 257.3 against
200), and on the top's ``eco2`` 74 items on 14 gate shapes (worst 274.9). The router's
own check passed both.

Cause
-----

Five nets carried the partition's items. The router's figures come from
``check_antennas -verbose`` on the same database.

.. list-table::
   :header-rows: 1

   * - Gate
     - Router
     - Strict deck
     - What the router leaves out
   * - bank 1, ``B_ADDR[4]``
     - 182.7 (Metal3)
     - 257.3
     - the macro's own Metal2 behind the pin (``ANTENNAPARTIALMETALAREA`` 14.7 um2,
       73 of the ratio)
   * - bank 1, a second address input
     - not taken
     - 213.6
     - the same
   * - bank 0, an input at x = 577.7 um
     - not taken
     - 207.8
     - the same
   * - delay cell ``hold11119`` in bank 0's read path
     - 199.9 (Metal2)
     - 203.8
     - the cell's own Metal1 (3.9) and the vias (0.7)
   * - delay cell on ``pixel_x[4]``
     - 198.2 (Metal3)
     - 202.1
     - the same, on an input pin that nothing drives inside the partition

The bank macros' LEF gives metal areas of up to 16 um2 behind an input, about 80 of
the ratio for a gate of 0.2 um2, and the router counts none of it. A delay cell's input
gate is among the library's smallest (0.109 um2), so its own Metal1 and vias add 4.5 to
the ratio. At the top, 30 of the items lay on three gates behind partition inputs (the
``pixel_x[4]`` delay cell in two partitions at 203.4, and one at 274.9). There the
top's wiring adds to the partition's, and the top's diodes below each partition were
not in the gate's Metal3 piece.

``repair_antennas -ratio_margin`` was tried first as the remedy for the small gates. It
applies the margin to partial ratios only, and the kit gives its metal layers
cumulative limits alone, so on the finished database it found no violation even at a
margin of 50%.

Fix in the flow
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Action
   * - before global routing (partition)
     - ``flow/scripts/pin_diodes.tcl``
     - an ``sg13g2_antennanp`` beside every input of a block macro and every input
       port, then legalization
   * - after detailed routing (both levels)
     - ``flow/scripts/antenna_margin.tcl``
     - reads every gate's ratios from ``check_antennas -verbose``, puts a diode beside
       each gate within 10% of its limit, routes the touched nets again; at most three
       rounds; the flow's own repair after detailed routing is turned off
   * - after each ECO round (both levels)
     - ``flow/scripts/antenna_eco.tcl``
     - the same on the ECO's database, ahead of its final report and GDS

Every diode that these steps add is named ``antenna_N_in``, as at the top, so that
flat timing counts them apart. Both scripts pick their pins and gates from the netlist
and the checker's report, not from net names.

Partition run
-------------

The partition's routing and finishing ran from the main build's ``4_cts`` database
(``make do-route do-finish do-gds`` of the flow at three threads), then
``make -o finish-partition eco-partition`` and ``make antenna-partition``. The routing
stage ran with an earlier form of the margin step, which called ``repair_antennas``
with the margin and so repaired only at the limit. The margin step of
``antenna_margin.tcl`` then ran as the ECO's stage on the ECO database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - diodes before routing
     - 624 at bank inputs, 164 at input ports; after legalization a port's diode lies
       14 um from its pin at the median and 108 um at most, a bank input's 31 um
       (beyond the 20 um halo) and 50 um at most
   * - global route
     - the flow's repair found 36 violations: 30 jumpers on 29 nets, 8 diodes (57, 40
       and 18 before); ``repair_design`` found 9 fanout violations, which the diodes
       cause, and inserted 78 buffers (39 before)
   * - detailed route
     - 0 markers; repair at the limit found 7 then 1 violation and added 15 diodes;
       the stage took 42.7 minutes at three threads
   * - ECO
     - 155 hold endpoints at -0.07 ns before repair (153 at -0.08 before), 7 hold
       buffers; its own antenna loop added 3 diodes
   * - strict deck on the ECO database
     - 24 items on 4 gate shapes, worst 203.7: the delay cells ``hold11119`` (202.9,
       router 199.0) and ``hold11400`` (203.7, router 199.8) in the banks' paths
   * - margin step on the ECO database
     - 16 gates within 10%, 16 diodes, 16 nets routed again
   * - margin step on the ECO database, second round
     - 1 gate, 1 diode; the third found none
   * - strict deck after the margin step
     - ``rules read 31, violations 0 on 0 gate shapes: PASS``

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``03de958``)
     - After
   * - strict antenna items, gate shapes, worst ratio
     - 54, 10, 257.3
     - 0, 0, none over 200
   * - diodes
     - 38
     - 831 (788 placed before routing)
   * - flow's final report, setup (slow)
     - +0.72 ns
     - +0.63 ns
   * - flow's final report, hold on ``capture_clk`` at bank 0's data input (fast)
     - +0.02 ns
     - 0.00 ns, marked VIOLATED (under 5 ps short)

Top
---

The top was not routed again. Its items behind partition inputs are to be met inside
the partition, where each input now has its own diode. The top's wiring meets a pin on
Metal2, so a diode that the partition joins to the pin net on Metal3 or below is
already counted when the top's metal is. To show this without a top run, the new
partition was placed in a test cell that adds a stand-in for the top's wiring to each
of its 164 input pins: a Metal2 stub from the pin, a Via2 and a Metal3 strip of 300 by
0.2 um (60 um2, a ratio of about 550 on a delay cell's gate). The cell came from a
one-off layout script, not kept in the repository, and was checked with
``verify/antenna_strict.py``. As a control, the diode on ``pixel_x[4]`` was removed
from the partition's layout.

The check found 40 items on 8 gate shapes, on four nets. The control failed as
expected (761.3). Of the other 163 inputs, 160 passed, and three failed because the
router joined their diodes to the pin net only through Metal4:

.. list-table::
   :header-rows: 1

   * - Input
     - Gate behind it
     - Diode from the pin
     - Ratio
   * - ``capture_waddr[9]``
     - delay cell ``hold11401``
     - 21 um across, 30 um up
     - 658.2
   * - ``ring_in_data[3]``
     - ``input3047`` (``sg13g2_buf_1``)
     - 20 um across, 42 um up
     - 380.6
   * - ``scan_in[7]``
     - delay cell ``hold11239``
     - 3 um across, 30 um up
     - 721.1

A diode beside the pin is therefore not enough at the top. The next step is to place
each port diode beside the gates behind the pin, as the flow's own repair does, where
the router joins it to the gate's pin on Metal1 or Metal2. That change has not been
made or tried.

The top's build then needs:

- the partition built again with these scripts (``make eco-partition``, then
  ``make abstract-partition`` for its views); its pins do not move
- the port diodes beside the gates behind the pins (above), for the gates behind
  partition pins; its own routing stage and each ECO round take the margin step from
  ``flow/common.mk`` and the Makefile
- ``flow/scripts/partition_antennas.tcl`` as it is, for the top's gates that
  partitions drive; its diodes at the partitions' inputs are now redundant
- for the state macros, the same blind spot as the banks' (none failed on ``eco2``):
  ``flow/scripts/pin_diodes.tcl`` covers them if the top's hook before global routing
  sources it as well
- ``make antenna-top`` on the new database, which took 67 minutes at 15 threads on
  ``eco2``

Open
----

- The top has not been routed with the new partition, and ``make antenna-top`` has not
  run on it. In the test cell that stands in for its wiring, three partition inputs
  still leave their gates unprotected (above).
- The partition's routing stage ran with the first form of the margin step, which
  repaired only at the limit. The final form ran on the ECO database only, and the
  partition's next build will be the first to run it after detailed routing.
- The diodes count as loads in the flow's repair: global route found 9 fanout
  violations and inserted 39 more buffers than before. Sign-off leaves diodes out of
  the fanout.
- Setup in the flow's final report fell from +0.72 to +0.63 ns, and the hold of
  ``capture_clk`` at bank 0's data input reads 0.00 ns, marked VIOLATED. Sign-off has
  not run on this database.
