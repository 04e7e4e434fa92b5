Vercelli-VFB integration notes
==============================

``vfb_top`` is delivered as one hard block of 6276.96 x 3152.52 um for the chip to place
once. It contains four placed copies of the ``vfb_subaperture`` partition
(``u_subaperture0`` to ``u_subaperture3``, R0, in a row along its north edge) and eight
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` state macros. Every signal pin is on the south or
west edge, every supply pin is a TopMetal2 tap, and the block routes signals on Metal1
to Metal5. The design is not signed off, and the limits that are still missed are
listed at the end of this page.

Views
-----

``make views`` writes the views of both levels from their final databases into
``build/views/vfb_top`` and ``build/views/vfb_subaperture``, and ``make signoff``
writes them too. Each folder holds a ``manifest.tsv`` with every file's size, SHA-256,
source stage and the commit of the checkout that wrote it. Nothing in these folders is
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the partition's cell, the SRAM macros and the standard
       cells in full
   * - ``LEVEL.lef``
     - abstract with pins and obstructions over the occupied layers
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V
       and -40 C, each written in a session of its own
   * - ``LEVEL.v``, ``LEVEL_supplies.v``
     - netlists without and with supply pins, both without fill, tap and antenna cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the flow's extraction of the final database at each corner, made with sign-off's
       rules, cut resistances and corner scales and written with ``|`` as the hierarchy
       divider, which the reading tool must be set to
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - constraints of each mode as resolved on the final database, port delays given
       against the register nearest the clock's mean arrival (``-reference_pin``)
   * - ``LEVEL_clock_latency_CORNER.rpt``
     - insertion delay of each clock at the level's registers in the functional mode

The partition's Liberty and LEF are the files that the top was built with, copied
unchanged. Every other view is written from the final database and the flow's own
extraction of each corner.

Instantiation
-------------

The block is instantiated as ``vfb_top`` with the ports of the interface manual (Top-level
ports). For timing at chip level the top's Liberty is enough. A flat analysis reads
``vfb_top.v`` and ``vfb_subaperture.v`` with the SPEF of both levels, the partition's
SPEF read once for each of its four instances. A gate-level
simulation needs both netlists, the kit's standard-cell models and the kit's Verilog
models of both SRAM macros. ``test_mode`` and ``scan_en`` must be held at 0 in
operation. The host configures the block through the register ring, whose frames and
register map are given in the interface manual (Register ring).

Clocks
------

The four clocks are mutually asynchronous and enter at the block's pins. Each level
gates its core and capture domains behind root gates (``u_core_gate/u_gate``,
``u_capture_gate/u_gate``), with short free-running branches ahead of the top's gates.
The chip supplies each clock at its pin with no skew requirement between clocks.

.. list-table:: Insertion from the top's clock pins in ns, mean at the top's own registers (earliest and latest sink)
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 9.71 ns
     - south, centre
     - 5.062 (2.742 to 6.500)
     - 3.261 (1.799 to 4.247)
     - 2.262 (1.251 to 2.967)
   * - ``capture_clk``
     - 25 ns
     - south, centre
     - 4.333 (3.747 to 6.206)
     - 2.837 (2.465 to 4.005)
     - 1.982 (1.715 to 2.815)
   * - ``ring_clk``
     - 40 ns
     - west
     - 3.061 (2.735 to 3.910)
     - 1.998 (1.796 to 2.516)
     - 1.400 (1.261 to 1.758)
   * - ``tck``
     - 40 ns
     - west
     - 2.821 (2.364 to 3.915)
     - 1.823 (1.530 to 2.541)
     - 1.262 (1.058 to 1.789)

The mean leaves out the partitions' and macros' clock pins and is the arrival that the
port budgets count from. The range is that of the rising edge at every sink with the
mode's derates. The earliest sink of ``core_clk`` at every corner is a partition's
clock pin, which the top's tree reaches early by about the partition's own insertion,
given below from its clock pins; the latest are the state macros' read registers, which
sit late on purpose to match the macros' read timing. The earliest sink of
``capture_clk`` is a capture data register on the south edge, its latest the capture
owner's held read data. The figures come from ``LEVEL_clock_latency_CORNER.rpt`` of the views run named under Runs.

.. list-table:: Insertion from the partition's clock pins in ns, mean (earliest and latest register)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 1.615 (1.340 to 1.843)
     - 1.023 (0.847 to 1.153)
     - 0.686 (0.567 to 0.788)
   * - ``capture_clk``
     - 1.359 (1.204 to 1.615)
     - 0.850 (0.752 to 1.001)
     - 0.569 (0.504 to 0.676)
   * - ``ring_clk``
     - 0.736 (0.656 to 0.825)
     - 0.461 (0.409 to 0.517)
     - 0.308 (0.277 to 0.344)

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop synchronizer of
its own clock. ``capture_rst_n`` and ``trst_n`` also reach two-flop synchronizers of
``core_clk`` (``u_capture_live`` and ``u_tap_live``). The pin must stay low for at least
the minimum length below, and the first transfer on the domain's ports is allowed in the
fourth cycle after the release (the first cycle whose rising edge is the fourth after the
pin rises). What each reset clears and what the other domains then do is given in the
interface manual (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - First legal transfer
   * - ``core_rst_n``
     - ``core_clk``
     - the longer of 4 cycles and 2 ``ring_clk`` cycles (80 ns)
     - the result stream from the fourth cycle
   * - ``capture_rst_n``
     - ``capture_clk``
     - 4 cycles (100 ns)
     - beat 0 of the capture bus at the fourth edge
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles (160 ns)
     - a frame byte on ``ring_in_data`` in the fourth cycle
   * - ``trst_n``
     - ``tck``
     - 4 cycles (160 ns)
     - ``tms`` and ``tdi`` sampled in the fourth cycle

``trst_n`` must be asserted at power-up with the other resets, and held low while the TAP
is unused.

The trigger is asynchronous but must rise while beat 1 or 2 of a sample period is on the
capture bus, stay high for at least 8 ``capture_clk`` cycles, and low for at least 2
``capture_clk`` cycles between rises.

Port budgets
------------

Every input and output delay is measured from the clock edge at the mean arrival of the
top's own registers, which follows the edge at the clock pin by the mean insertion in
the clocks table (5.062 ns for ``core_clk`` and 4.333 ns for ``capture_clk`` at the slow
corner). The delivered SDC expresses this with ``-reference_pin``. The full table, with
the partition's own budgets, is in the interface manual (Port timing). Minimum input
delays are 0 ns at every pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - capture
     - ``capture_valid``, ``capture_data``
     - ``capture_clk``
     - 11.0 ns
     -
   * - results
     - ``result_ready``
     - ``core_clk``
     - 4.9 ns
     -
   * - results
     - ``result_valid``, ``result_data``
     - ``core_clk``
     -
     - 4.4 ns
   * - ring
     - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 18.0 ns
     -
   * - ring
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 18.0 ns
   * - TAP
     - ``tms``, ``tdi``
     - ``tck``
     - 16.0 ns
     -
   * - TAP
     - ``tdo``, launched on the falling edge
     - ``tck``
     -
     - 16.0 ns
   * - scan, functional and BIST modes
     - ``scan_in``, ``scan_out``
     - the clock of the register next to the port
     - 40% of the period
     - 40% of the period
   * - every port in shift mode
     - all
     - every clock at 40 ns
     - 16.0 ns
     - 16.0 ns

Pin order
---------

``doc/pin_order.rst`` lists every pin of both levels as built, with its edge, layer and
position, and is generated from the final databases by ``make pin-order``. On the
south edge the 256 ``capture_data`` pins run west to east in the front end's order, pin
``p`` carrying ``capture_data[32 (p mod 8) + (p div 8)]``, split into two groups of 128
on either side of a central group that holds ``capture_rst_n``, ``capture_valid``,
``capture_clk``, ``result_data``, ``result_valid``, ``result_ready``, ``core_rst_n`` and
``core_clk``. The west edge holds, from south to north, the top's own scan ports, the
ring, the trigger, the TAP, ``scan_en`` and ``test_mode``, then the partitions' scan
ports. Signal pins are on Metal2 (south) and Metal3 (west).

Supply
------

Each rail is fed at six TopMetal2 taps of 10 um, two on the north edge at a third and
two thirds of the width, and two on each of the west and east edges at a third and two
thirds of the height. The taps are the block's only supply pins. The north taps lie on
the northernmost TopMetal2 strap, 7.3 um (VDD) and 37.6 um (VSS) inside the die edge.
The chip grid must reach all twelve.

.. list-table:: Tap currents at full load, 110.267 mW (mA)
   :header-rows: 1

   * - Tap
     - VDD
     - VSS
   * - north, x 2092.32 um
     - 31.88
     - 28.07
   * - north, x 4184.64 um
     - 30.85
     - 28.74
   * - west, lower
     - 7.60
     - 9.32
   * - west, upper
     - 6.64
     - 9.51
   * - east, lower
     - 7.72
     - 7.91
   * - east, upper
     - 7.19
     - 8.34

Every current scales with the load, by 1.25 at the static drop limit's load. Inside the
block the drop at full load is 0.416% on VDD and 0.413% on VSS for the top and a further
0.071% and 0.145% inside a partition, against the shares of 1.1% and 0.5%. The power and
drop figures, the loads behind them and the drop maps are in the power manual.

Test access
-----------

Scan
~~~~

``test_mode`` opens every clock gate, bypasses the reset synchronizers and holds every
``MEN`` low. ``scan_en`` selects the scan inputs. In shift mode every clock pin runs at
40 ns with both held at 1. Outside shift mode both are held at 0, except that
``test_mode`` may change while every reset pin is low or before the first clock edge
after power-up.

.. list-table:: Scan chains (80 chains, 14,702 flops)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops each
   * - 0, 1
     - top
     - ``capture_clk``
     - 310
   * - 2 to 13
     - top
     - ``core_clk``
     - 386 (chains 2, 6 and 10), 387
   * - 14
     - top
     - ``ring_clk``
     - 131
   * - 15
     - top
     - ``tck``, falling-edge flops first
     - 210
   * - 16 + 16 s
     - ``u_subaperture<s>``
     - ``capture_clk``
     - 77
   * - 17 + 16 s to 30 + 16 s
     - ``u_subaperture<s>``
     - ``core_clk``
     - 149 or 150
   * - 31 + 16 s
     - ``u_subaperture<s>``
     - ``ring_clk``
     - 105

A chain is driven on ``scan_in[n]`` and observed on ``scan_out[n]``. The longest chain
holds 387 flops, so a full load takes 387 shift cycles.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. Data
registers shift least significant bit first, and unlisted codes select ``BYPASS``. Only
``trst_n`` and Test-Logic-Reset clear ``MBIST_CTRL``, and ``core_rst_n`` leaves
``mbist_mode`` as the TAP holds it. A power-up value with ``mbist_mode`` set would keep
every macro in BIST, and no result would ever leave.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x1564_6001
   * - 0b1000
     - ``MBIST_CTRL``
     - 2 bits, bit 0 ``mbist_mode``, bit 1 start at Update-DR
   * - 0b1001
     - ``MBIST_STATUS``
     - 165 bits, done of the top and ``u_subaperture0`` to 3 in bits 4:0, then their
       signatures from bit 5
   * - 0b1111
     - ``BYPASS``
     - 1 bit

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on every macro at core speed, with ``core_clk`` at 9.71 ns and
``tck`` at 40 ns, no functional traffic and ``test_mode`` at 0. The sequence is:

1. Load ``MBIST_CTRL`` and update it with 0b01 (``mbist_mode`` set).
2. Wait at least 8 ``tck`` cycles.
3. Update ``MBIST_CTRL`` with 0b11 to start every engine. A start is issued only while
   ``mbist_mode`` is already 1, so one written with ``mbist_mode`` low, or with bit 0
   cleared by the same update, is ignored and leaves the done bits as they were.
4. Load ``MBIST_STATUS`` and capture it until bits 4:0 are all 1.
5. Compare the five signatures with the table below.
6. Update ``MBIST_CTRL`` with 0b00. The macros return to functional use 8 ``tck``
   cycles later.

.. list-table:: Expected signatures of fault-free macros
   :header-rows: 1

   * - Bits of ``MBIST_STATUS``
     - Engine
     - Signature
   * - 36:5
     - top, eight state macros
     - 0xCE53_48CC
   * - 68:37, 100:69, 132:101, 164:133
     - ``u_subaperture0`` to ``u_subaperture3``, two banks each
     - 0x05B0_DD36

The signatures are computed by the reference model (``tests/cases/mbist.hex``, written
by ``tests/cases/generate.py``). Gate-level simulation of both final netlists with the
testbench's ``mbist`` test reads exactly these values (sign-off's ``gatesim`` on the
top's ``eco4``, commit ``228c6c4``, and on the partition, commit ``bf3e860``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
   * - views, insertion delays
     - ``make views`` at commit ``c7ca4c8``, on the top's ``eco6`` database and the
       partition's ``eco`` database of the same build (``runs/top-pin-buffers.rst``); the
       same run on ``eco5`` gave the same insertion delays
   * - scan chains
     - ``make scan-top`` on the same netlists, every chain passes
   * - tap currents and drop
     - ``make power-report`` on the top's ``eco3`` and ``eco4``, which give the same
       figures, see the power manual
   * - pin order
     - ``make pin-order`` at the commit named in ``doc/pin_order.rst``

Known limits and open items
---------------------------

These are the misses that stand in ``signoff/pending``, and what else the top's build
means for integration. The hand-off databases are the partition's ``eco`` and the top's
``eco9`` of ``make signoff``'s build of ``761d1cd`` (``runs/make-signoff-761d1cd.rst``,
``runs/top-antenna-round.rst``). Both give SIGNOFF PASS with the release bars, and every
own check of both levels passes on them, flat timing across both levels among them. The
top's ninth round and its checks ran on that build after ``make signoff`` had ended, so
no single ``make signoff`` from a clean checkout has yet given this result. Release 1.1
(commit ``37ed784``, ``runs/make-signoff-37ed784.rst``) is the last build signed off from
a clean checkout, on the RTL before the mends.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - What it means for integration
   * - partition clock insertion
     - 1.742 ns rising and 1.867 ns falling at the slow corner at the tree stage, against
       1.5 ns
     - none at chip level, since the top's tree allows for it
   * - top sign-off
     - SIGNOFF PASS with the release bars on ``eco9`` (setup +0.055 ns, hold +0.051 ns),
       not yet from one clean ``make signoff``
     - none known; flat timing on ``eco9`` passes in every mode at both corners
   * - state macro inputs
     - each signal input of the eight state macros has a diode, placed at its pin and
       moved up to 58.5 um by legalisation where the rows beside the macro were full; two
       BIST address inputs have a second one from the ninth round
     - a state macro moved at another level needs the same diodes, since the router's
       antenna check leaves out the metal behind the macro's pins unless
       ``VFB_ANTENNA_MACRO_METAL`` is set
   * - partition outputs
     - each output with a load more than 20 um from its pin drives one ``sg13g2_buf_4``
       near the pin, 20 to 133 um away beyond the partition's halo, so that no small gate
       sits on a partition's net (the strict antenna count, ``runs/top-pin-buffers.rst``)
     - a partition placed at another level needs the same buffers, since its abstract
       carries no antenna areas
