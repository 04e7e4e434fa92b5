Partition clock insertion
=========================

The partition's core clock must reach its registers within 1.5 ns of the pin, root gate
included. This record follows the tree's structure from the pin to the registers, the
fixes that came out of it, and the figure that is left. All runs repeat only the clock
tree stage, with its repair, on the placed partition of the main build (same
``floorplan.mk`` and ``3_place`` results). Latencies come from
``make clock-levels-partition STAGE=4_cts`` (``flow/scripts/clock_levels.tcl``), which
reads each corner in a session of its own and writes, per clock, the sinks by depth,
the tree cells by level with their wire and delay, every clock gate with the sinks
behind it, and the path of the latest sink at each depth. It fails, as it should, when
more than one corner is loaded (``FLW-0983``).

Structure before
----------------

The latest core register (slow corner, placement parasitics) sat behind two clock
gates and nine cells:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire to its input (um)
     - Arrival (ns)
   * - port tree root
     - ``sg13g2_buf_16``
     - 387
     - 0.155
   * - port tree branch
     - ``sg13g2_buf_16``
     - 60
     - 0.266
   * - root gate, two loads
     - ``sg13g2_slgcp_1``
     - 125
     - 0.604 (slew 0.29)
   * - gated macro tree root
     - ``sg13g2_buf_16``
     - 76
     - 0.849
   * - gated macro tree branch
     - ``sg13g2_buf_16``
     - 183
     - 1.060
   * - register group gate
     - ``sg13g2_slgcp_1``
     - 517
     - 1.365
   * - group tree root, split, leaf
     - ``sg13g2_buf_16`` (3)
     - 15, 18, 112
     - 1.861

The root gate drove the roots of both gated trees (the macro tree of 53 gates and bank
pins, and the register tree of 1,459 registers) and took 0.33 ns. Its output slew of
0.29 ns cost the next stage another 0.14 ns. The capture clock's root gate was worse:
0.60 ns with a slew of 0.68 ns.

The builder then padded every branch to the latest one. The bulk registers passed a
delay buffer right after the root gate (0.22 ns), the register port group ten, and the
eight free-running registers 15, so the fall edge, which each delay buffer stretches by
about 8 ps, was latest on the free-running registers (1.98 ns). Setting aside the gates,
the register tree itself spends 0.85 to 0.9 ns in five buffer levels, each with 150 to
280 um of wire and 0.18 to 0.2 ns of delay.

Trials
------

Each trial changes one setting against the committed clock tree settings (one thread
each; core clock at the slow corner).

.. list-table::
   :header-rows: 1

   * - Trial
     - Rise min / mean / max (ns)
     - Fall max (ns)
     - Capture rise max (ns)
   * - committed settings
     - 1.585 / 1.751 / 1.863
     - 1.981
     - 2.216
   * - ``-root_buf sg13g2_buf_8``
     - 1.499 / 1.672 / 1.789
     - 1.882
     - 2.096
   * - ``-root_buf sg13g2_buf_4``
     - 1.789 / 2.018 / 2.324
     - 1.980
     - 2.212
   * - ``-buf_list`` with ``buf_4``, ``buf_8``, ``buf_16``
     - same as committed
     - 1.981
     - 2.216
   * - ``-sink_clustering_levels 2``
     - same as committed
     - 1.981
     - 2.216
   * - ``-delay_buffer_derate 0.8``
     - same as committed (37 delay buffers either way)
     - 1.981
     - 2.216
   * - repeaters every 500 um
     - 1.565 / 1.737 / 1.846
     - 1.981
     - 2.216
   * - buffer after multi-load gates, delay buffers trimmed
     - 1.465 / 1.633 / 1.831
     - 1.981
     - 1.457
   * - the same with ``-root_buf sg13g2_buf_8``
     - 1.466 / 1.640 / 1.789
     - 1.882
     - 1.435

Trials with ``-balance_levels`` and a 100 um register cluster diameter were stopped
before their figures, to keep within the thread budget, and were not measured.

Fixes
-----

Both are set for the partition only, in ``flow/vfb_subaperture/config.mk``. The top's
trees are unchanged.

- The gated trees' root buffers are ``sg13g2_buf_8`` (``-root_buf``). They are the loads
  of a size-1 gate, and the 8 fF input of a ``buf_8`` against 16 fF took the root gate
  from 0.33 to 0.27 ns.
- After the tree is built, every clock gate with more than one load drives them through
  a ``buf_8`` placed beside it (``VFB_CLOCK_GATE_BUFFER``, ``flow/scripts/post_cts.tcl``).
  The gate then sees one small load. The branches that are not behind such a gate (the
  free-running registers and the register port group) arrive late afterwards, so, while
  a clock's latest sink is behind a delay buffer and removing that buffer makes the
  clock's latest arrival earlier, the buffer is removed. The step selects gates by the
  flow's clock gate cell and the tree by net type, so it does not depend on instance
  names.

The final run repeated the clock tree stage with two threads and was read by
``make clock-levels-partition``, ``clock-report-partition`` and ``timing-partition``
with ``STAGE=4_cts``. It gave two gate buffers and removed 9 delay buffers, of the 56
that the builder placed (63 before).

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Before
     - After
   * - core clock, slow, rise min / mean / max
     - 1.585 / 1.751 / 1.863 ns
     - 1.466 / 1.635 / 1.723 ns
   * - core clock, slow, fall min / mean / max
     - 1.544 / 1.694 / 1.981 ns
     - 1.452 / 1.608 / 1.882 ns
   * - core clock, fast, rise / fall max
     - 0.929 / 0.901 ns
     - 0.836 / 0.832 ns
   * - core clock skew, slow rise
     - 0.278 ns
     - 0.257 ns
   * - capture clock, slow, rise / fall max
     - 2.216 / 2.425 ns
     - 1.435 / 1.535 ns
   * - capture clock, fast, rise / fall max
     - 0.999 / 1.075 ns
     - 0.762 / 0.756 ns
   * - ring clock, slow, rise max
     - 0.773 ns
     - 0.749 ns
   * - setup / hold after the tree's repair (flow)
     - +0.71 / +0.08 ns
     - +0.71 / +0.08 ns
   * - ``timing-partition``, slow setup / hold, fast hold
     - not rerun
     - +0.710 / +0.222 / +0.079 ns

What limits it
--------------

The core clock still misses 1.5 ns by 0.22 ns rising and 0.38 ns falling at placement.
The latest registers are now the bulk registers behind the root gate alone::

   u_core_gate/u_gate                   sg13g2_slgcp_1   arr 0.440 slew 0.079
   clkgate_110927                       sg13g2_buf_8     arr 0.582
   clkbuf_regs_1_core_clk               sg13g2_buf_8     arr 0.690
   clkbuf_0_core_gated_clk_regs         sg13g2_buf_8     arr 0.860 slew 0.139
   clkbuf_2_2_0_core_gated_clk_regs     sg13g2_buf_16    arr 1.074   (276 um)
   clkbuf_3_5_0_core_gated_clk_regs     sg13g2_buf_16    arr 1.257   (271 um)
   clkbuf_5_22__f_core_gated_clk_regs   sg13g2_buf_8     arr 1.502   (150 um, slew 0.175)
   clkbuf_leaf_102_core_gated_clk_regs  sg13g2_buf_16    arr 1.701

The register tree spans the partition (1.43 by 1.30 mm) with leaves of at most eight
registers, and its H-tree splits in two at every level, so 1,459 registers take four
buffer levels after the root, each 0.18 to 0.25 ns. Three cells stand between the root
gate and that tree (the gate buffer, the builder's separation buffer and the root), and
the port tree adds 0.26 ns before the gate. The falling edge is latest on the eight
free-running registers, behind a chain of 15 delay buffers that the trim, which works on
the rising edge, leaves alone. ``-root_buf`` also turns some branch buffers into
``buf_8`` cells, whose slew (0.14 and 0.18 ns above) costs part of what the lighter gate
load gains. The routed figures were 0.1 ns below the placed ones in the previous build,
which is not enough to close the gap.

Open
----

- The partition was not routed with these settings, since the insertion still misses,
  and no view was written, so the view's insertion is not known.
- A shallower register tree (branches of four or eight rather than two, or one tree per
  quadrant fed from the root gate) and a trim that also looks at the falling edge were
  not tried.
- The delay buffers left in the macro tree and the register port group's port-register
  skew were not checked against sign-off's clock limits.
