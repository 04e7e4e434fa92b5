Flat timing across both levels on joined parasitics
===================================================

Flat timing (design review, DR9) times the top's netlist with the four partitions'
netlists linked in, in every mode at the slow and fast corners. It read each level's
SPEF on its own, the partition's once per instance with ``read_spef -path``. A net that
crosses a partition edge then came in two parts that sta did not join. sta found 181
drivers partially annotated, and the script, which counted their loads among them,
failed on 54 top and 296 boundary names against its limit of 50.

Method
------

``verify/flat_spef.py`` writes one SPEF a corner for the whole design, and the check
reads that file alone. Each top net that reaches a partition pin is written as one
network: the pin becomes an internal node, and the partition's net on that port hangs
from it with its own resistors, capacitors and connections under the instance's name.
The other nets of each partition are written once per instance under its name.

Two further changes keep each network whole:

- The final netlists leave out the antenna diodes while the extraction routes wires
  through their pins, so a diode that sits mid-wire cut the network in two. Each such
  diode pin is now an internal node and carries the diode's pin capacitance from the
  corner's Liberty (1.12 fF at slow).
- Coupling capacitance is written to ground at the node of the net that holds it, at a
  factor of 1 as sta applies on reading, so no node of another net is named.

The check fails on any unannotated or partially annotated driver that has loads, on
any unannotated load, on any SPEF or SDC warning other than a pin diode's, and on any
setup or hold miss. Drivers without loads are listed apart, because there is no wire to
annotate. It also reports the core clock's boundary skew against 0.6 ns.

The inputs were the top's ``eco2`` (``6_final.v``, ``6_final.spef``) and the partition's
``eco`` views. Both levels have one flow extraction at nominal RC, so both corners read
the same wires. Where a variant holds its own SPEF per corner, the check takes it.

Run
---

``make flat-timing`` (``verify/flat_timing.py --jobs 2``), results in
``build/verify/flat``, on commit ``9331ee5``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst core_clk boundary skew (ns)
   * - func, slow
     - +0.374
     - +0.176
     - -0.450 (``u_subaperture3``)
   * - func, fast
     - +2.648
     - +0.050
     - +0.127 (``u_subaperture1``)
   * - shift, slow
     - +0.472
     - +0.177
     - -0.450
   * - shift, fast
     - +2.239
     - +0.050
     - +0.127
   * - mbist, slow
     - +0.374
     - +0.176
     - -0.450
   * - mbist, fast
     - +2.648
     - +0.050
     - +0.127

TNS is 0 for setup and hold in every session. Every session fails on one net, below.
The worst path through the partition pins is a hold path out of ``u_subaperture2``
at fast (``psum_left_i[10]`` to ``u_line_sum/left_i_q[58]``), +0.095 ns.

Before and after
----------------

Counts of sta's annotation report (``func``, slow; the same in every session):

.. list-table::
   :header-rows: 1

   * - Item
     - Two SPEF per level
     - Joined SPEF
   * - partially annotated drivers
     - 181
     - 1
   * - unannotated loads of those drivers
     - 193
     - 7
   * - unannotated drivers with loads
     - 0
     - 0
   * - unannotated drivers without loads
     - 1,006
     - 1,010
   * - SPEF warnings (all on pin diodes)
     - 8,321
     - 0
   * - hold WNS at fast (ns)
     - +0.020
     - +0.050

The worst fast hold before was ``u_capture/data_q[60]`` to ``u_capture/write_data[60]``
at +0.020 ns. The driver ``u_capture/place32898`` was one of the partial drivers, and its
load had no wire delay. With the whole wire the load sees 0.111 ns of wire and 0.272 ns
of slew, and the path has +0.155 ns.

The four more drivers without loads are the partitions' ``psum_valid`` output buffers,
whose port is open at the top. The rest are clock-tree dummy loads (750) and unused SRAM
outputs (256).

Open
----

The one partially annotated driver is
``u_velocity/u_arctan2/place31359/X`` with 7 unannotated loads. Its net is the one the
top's extraction splits into two parts (listed in the pending items of the top), so the
check fails until the top's extraction gives it whole.

The self-test (``make check-flat-timing``, ``build/verify/flat/self_test``) passes. It
catches a missing netlist, a partition netlist without ``vfb_subaperture``, halved
clock periods (setup -4.481 ns), and the top net on ``u_subaperture0/pixel_x[0]``
(``net31872``) left out of the joined SPEF, which leaves its driver
``place31873/X`` unannotated across the boundary.

Not seen
--------

- Crosstalk, because coupling capacitance is taken to ground.
- Coupling between the top's wires and a partition's, since each level is extracted on
  its own and the two meet only at the partition pins.
- Differences between the four partitions' surroundings, as all four take one
  extraction.
- Supply drop on delay, as each corner is timed at its nominal supply.
- Minimum and maximum RC, since both levels have one extraction at nominal RC.
- Paths inside the SRAM macros, which only their Liberty models time.
