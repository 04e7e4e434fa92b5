First placement of both levels
==============================

Both levels were taken from synthesis through detailed placement at 9.71 ns with
``make place-partition`` and ``make place-top`` on the RTL of commit ``c71ac66`` and the
flow of ``7a205c0`` (four threads, ``CORNERS = slow fast``, scan flops swapped in before
the grid, chains stitched after global placement, clock gates inferred). The top read
the partition's views written from its placed database.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Setup WNS, slow
     - TNS
     - Setup WNS, fast
   * - ``vfb_subaperture``
     - 1431.36 x 1304.10
     - 53%
     - 0.00 (worst slack +0.73)
     - 0.00
     - met
   * - ``vfb_top``
     - 5835.84 x 3413.34
     - 52%
     - -0.47
     - -1.68
     - +2.36

Both are within the target of 5% of the period (-0.49 ns). The top's worst path is a
16 x 16 product of the autocorrelation in one cycle::

    Startpoint: u_autocorr/operand_b2[6]$_DFF_P_
    Endpoint: u_autocorr/product2[23]$_DFF_P_
    Path Group: core_clk
                                     -0.47   slack (VIOLATED)

Its eight fellows in the same stage fail by less. The cure, when timing is closed after
the clock tree, is to split the product into partial products registered before the
final addition; the fixed latency of the top is free to grow by one cycle.

The partition placed at 53% against the plan's 54%, 1431 x 1304 um against the planned
1,450 x 1,110 um, because its logic is 30,000 cells rather than 18,000. The top's outline
follows the partition row: four partitions and three 30 um channels set the width, and
52% utilization sets the height, so the top is 1.71:1 rather than about 2:1. The
generator now widens the die to 2:1 and centres the partition row (commit ``622a06d``):
6297.12 x 3163.86 um at 51.9%. On that outline the floorplan, macro placement (12
macros legal) and grid stages passed, but its global placement had not converged when
this record was written (overflow still 0.54 after 1,940 iterations of the routability
loop), so no slack is quoted for it.

The partition's sixteen chains hold 77 capture flops, 14 core chains of 160 or 161 flops
and 105 ring flops. Hold is not judged before the clock tree. Not run: clock tree,
routing, parasitics, and sign-off timing.
