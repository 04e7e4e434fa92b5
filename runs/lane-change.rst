Lane change for the fixed latency
=================================

The frozen lane took 13 core cycles from a slot's first bank address to the registered
partial sum at ``LANES = 1``, against the requirement's 10. A slot spans eight addresses,
so only two stages may follow the read register, and that lane had four multiplier
stages after it (rotation products and sums, weight products and shift). The rotation and
both weights now join into the combined coefficients ``c_even`` and ``c_odd``, which
``vfb_coefficient`` forms ahead of the address while the address waits one cycle in its
own register. ``vfb_term`` multiplies the read sample by both coefficients on the next
edge, and the partial-sum register adds the term on the one after. The rounding is
defined in the specification (Datapath, Combined coefficients and Partial sums), and the
model and the cases follow it.

.. list-table::
   :header-rows: 1

   * - Stage
     - First channel
     - Last channel, ``LANES = 1``
     - Last channel, ``LANES = 2``
   * - bank samples the address
     - 0
     - 7
     - 3
   * - read data and coefficients registered
     - 1
     - 8
     - 4
   * - term register (three column sums)
     - 2
     - 9
     - 5
   * - ``psum_*`` port register
     - 3
     - 10
     - 6

At the pins the partition now takes 26 cycles from ``pixel_valid`` to ``psum_valid``
(28 before), and the top's ``PARTITION_LATENCY`` is ``18 + 8 / LANES``. The sequencer
drops ``pixel_pass`` after the last slot strobe, and the partition gate stays open for 18
edges after every issued channel, up to the edge that clears ``psum_valid``. An assertion
in the partition fails when the gate closes with a slot still in flight. With the drain
count one short, ``+test=trigger +case=small`` stopped on it at 450,565 ns
(``vfb_subaperture.sv:456``).

Product stage
-------------

The first form added each output's 18 Booth rows and the correction into one sum in the
product stage. After ``make place-partition`` it missed at the slow corner::

    slow  setup wns   -0.935 ns  tns   -19.037 ns  hold wns   -0.302 ns
    g_lane[0].u_lane/u_term/left_i[18]$_DFF_PN0_/D    9.06   10.00   -0.93 (VIOLATED)

The path runs from ``bank_select_q`` through the bank mux (1.49 ns), the sample's
fan-out to 72 row inputs (2.67 ns) and the tree, and ends in a 34-bit carry that ABC's
area mapping left nearly serial (about 4.7 ns). A registered carry-save pair from an
explicit 3:2 tree met timing (+1.50 ns in the product stage, worst path +0.525 ns in the
coefficient stage) but grew the partition by 2,664 cells and its die to
1,888,279 um2, over the locked die-area goal of 1,866,700 um2. The committed form adds
each output's rows in three column slices (bits 13:0, 23:14 and 33:24) with Yosys's own
trees and keeps only the carry out of the low slice. The sum stage joins the slices.

Every form was checked against the plain products on 200,000 random vectors, extremes
included, before the bench runs. Products are written as radix-4 Booth rows because the
flow maps a plain product to about 1.4 times the cells (``vfb_term``: 17,061 cells plain,
11,685 as rows, in a flat Yosys run of the module alone).

Results
-------

Synthesis with ``make synth-partition NUM_CORES=4``, buffers counted apart, outlines from
``flow/floorplan.py`` at 54% (partition) and 52% (top). The top was synthesized with
``make synth-top-early NUM_CORES=4``, and its cell report was written with the main
build's partition views, which only give the black box's pins. Its outline takes the new
partition outline.

.. list-table::
   :header-rows: 1

   * - Level and RTL
     - Cells
     - Flops
     - Clock gates
     - Buffers apart
     - Die
     - Placed WNS, slow
   * - partition, frozen
     - 28,920
     - 2,442
     - 59
     - 1,524
     - 1431.36 x 1304.10 um
     - +0.73 ns
   * - partition, one sum in the product stage (``4196936``)
     - 27,792
     - 2,255
     - 60
     - 1,808
     - 1431.36 x 1288.98 um
     - -0.935 ns
   * - partition, carry-save pair (``ffbe17c``)
     - 30,456
     - 2,339
     - 60
     - 1,963
     - 1431.36 x 1319.22 um
     - +0.525 ns
   * - partition, column slices (``bd398a0``)
     - 27,794
     - 2,287
     - 60
     - 1,746
     - 1431.36 x 1292.76 um (1,850,405 um2)
     - +0.600 ns
   * - top, frozen
     - 31,994
     - 5,653
     - 118
     - 1,941
     - 6296.64 x 3163.86 um
     -
   * - top, ``ffbe17c`` (its top RTL is that of ``bd398a0``)
     - 31,996
     - 5,651
     - 118
     - 1,937
     - 6276.96 x 3152.52 um (19,788,242 um2)
     - not placed

At placement (``make timing-partition STAGE=3_place``) the worst path of the partition is
the product stage, from ``bank_select_q`` through the bank mux and the sample's fan-out::

    slow  setup wns    0.600 ns  tns     0.000 ns  hold wns   -0.284 ns
    g_lane[0].u_lane/u_term/low_q[3]$_DFF_PN0_/D    9.08    8.48    0.60 (MET)

The coefficient stage has +0.85 ns (``u_coefficient/even_im[17]``) and the partial-sum
register +1.47 ns. Design area after placement is 956,836 um2 at 53%.

Function checks
---------------

On ``873ec60``, with a stand-in for ``vfb_latency_check`` that asserts exactly 10 cycles
(not committed), ``signoff run ... --only lock,design,bench`` passed at both levels (17 and
18 items), and ``--only coverage,mutants`` gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - partition
     - 99.73%
     - 99.53%
     - 28 of 30
     - 19 of 20
   * - top
     - 99.85%
     - 99.74%
     - 27 of 30
     - 18 of 20

Before ``873ec60`` the top caught 26 of 30. The survivor was a stuck bit of the upper
window index in ``u_subaperture0``, which no case reached, so the half case now spans
-40 to 37.5 u. Two survivors are in the new logic. ``read_valid`` and ``read_enable``
without their reset show only when the register starts at 1 and the gate first opens, and
the drain count without its decrement only keeps the partition gate open after a pass.
Both need a bench run, the second a partition register read while idle after a pass.

Not done here
-------------

The clock tree, routing and sign-off of the changed partition, and every stage of the
top after synthesis, are left to the rebuild of both levels. Gate-level simulation was
not run. The cell-count table of the specification's RTL freeze section still holds the
frozen figures. The hold figures above are before the clock tree and are not judged.
