Top clock tree: balancing buffers
=================================

The top built from the RTL of ``bd7de9d`` (the core root gate closed while armed and
idle) has, after its clock tree, 2,253 tree buffers and 656 balancing buffers, every
one of them ``sg13g2_buf_16``. The tree builder's log of the clock tree stage::

   [INFO CTS-0033] Balancing latency for clock tck
   [INFO CTS-0036]  inserted 43 delay buffers
   [INFO CTS-0033] Balancing latency for clock ring_clk
   [INFO CTS-0036]  inserted 51 delay buffers
   [INFO CTS-0033] Balancing latency for clock capture_clk
   [INFO CTS-0036]  inserted 234 delay buffers
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 525 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 853

The balancing buffers equalize every gated and free-running subtree against the
partitions' clock pins, whose Liberty views put 2.42 ns of insertion behind the pin at
the slow corner. The partitions' pins are up to 2.9 mm from the root, and the top's
registers are clocked as late as 7.8 ns after the clock pin at the slow corner. The
free-running branches come last: the capture reset synchronizer is clocked at 7.80 ns, while the
capture data registers, behind their gate, are clocked at 4.94 ns. The scan chain joins
the two, and that path held the worst hold miss of the routed top (-0.99 ns at the slow
corner in the flow's final report), which the hold ECO then mended with delay cells.

Two trials repeated only the clock tree stage on the same placed database, at two
threads, and were judged by the cells that the stage leaves:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree buffers
     - Balancing buffers
     - Slack after repair (setup, hold)
   * - committed flow (``CTS_BUF_DISTANCE = 100``)
     - 2,253
     - 656
     - +0.05, +0.08 ns
   * - buffer list ``sg13g2_buf_16`` down to ``sg13g2_buf_1``
     - 2,253
     - 656
     - same; the builder characterizes and uses ``sg13g2_buf_16`` alone
   * - ``CTS_BUF_DISTANCE = 200``
     - 1,787
     - 596
     - +0.04, +0.07 ns

Neither trial changes the structure. The balancing delay follows from the partitions'
insertion, which is over its 1.5 ns budget, and from a tree that balances each gated
subtree separately with chains of the largest buffer. Both settings were left as they
are, and the committed flow is unchanged. The next top build needs a partition tree
within its budget and the delay placed once, ahead of the top's register trees, rather
than in every subtree.
