Setup uncertainty at the macros' clock pins after the tree
==========================================================

The tree stage (``post_cts.tcl``) sets a hold uncertainty of 0.45 ns on the macros'
clock pins. A pin's uncertainty takes the place of its clock's, so from that stage on the
flow timed the paths into the macros with no setup uncertainty, where the constraints
give 0.3 ns (``top-hold-round.rst``). The top's ``eco8`` round sets it again in its own
session; the flow's stages and reports at both levels do not.

Trial at the partition
----------------------

One line added to ``post_cts.tcl`` ahead of the hold uncertainty::

    set_clock_uncertainty -setup $::env(VFB_MACRO_SETUP_UNCERTAINTY) [get_pins -quiet */u_macro/*CLK]

with ``VFB_MACRO_SETUP_UNCERTAINTY = 0.3`` in ``flow/common.mk``. The partition was
built with it from synthesis to its views (``make eco-partition abstract-partition``,
5 threads, 06:37 to 07:45 UTC on 27 December, in a build folder of its own), beside the
build of ``make-signoff-761d1cd.rst``, which is the same commit without the line. A
first try wrote ``-setup`` and ``-hold`` in one command, which OpenSTA refuses
(STA-0567: the two are flags of one value), and stopped at the tree stage.

.. list-table::
   :header-rows: 1

   * - Item
     - without the line (``761d1cd``)
     - with it
   * - SDC written after the tree, pins of the banks' macros
     - ``-hold 0.45`` only
     - ``-setup 0.3`` and ``-hold 0.45``
   * - worst slack, flow's final report
     - +0.68 ns
     - +0.68 ns
   * - final netlist of the flow and of the ECO round
     - reference
     - identical (same SHA-1)
   * - ECO round
     - 73 cells added, resized or moved; +0.64 ns and +0.05 ns
     - the same
   * - final DEF of the ECO round, date line aside
     - reference
     - identical
   * - timing views (slow, fast, typical) and LEF
     - reference
     - identical

At the partition the line changes only the constraints that the flow writes and reads:
no repair at the tree stage or later came out different, since the netlists, the layout
and the views are the same. The slack of the paths into the banks under each set of
constraints was not reported. At the top it would change the tree
stage's repair of the state macros' paths, and with it every ECO round after, so it
lands with the top's next build from synthesis and its sign-off, not before. The line
is not in the flow of ``761d1cd`` or of the commits that record its runs.
