Five functional faults and DR14, mended and laid out again
==========================================================

Five faults were shown through the top's ports on release 1.1 (commit ``37ed784``), and
design review DR14 became reachable through one of them. Each was mended in the RTL at
its cause, each has a check in the testbench that fails on the RTL before the mend and
passes after it, and both levels were then built again from synthesis and run through
sign-off. The partition gives SIGNOFF PASS. The top misses hold by 0.012 ns on one
endpoint, and its flat timing and strict antenna count fail, so it is not signed off.
The records' earlier ECO rounds and scripts are all still part of the flow, so nothing
was set aside.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A drop during an ensemble's first window was lost from its results
     - the sequencer overwrote the ensemble's ``dropped`` flag when emission 0's pass
       started
     - the flag is cleared when the ensemble's last pass starts and on a new arm. Drops
       that reach the core while the last pass is in flight, and for 16 core cycles after
       it releases the banks, mark no ensemble (``vfb_sequencer``)
   * - Setting arm during a pass did not start a new ensemble
     - the arm rise was taken only while ``bank_busy`` was low, and lost otherwise
     - a rise during a pass is held and applied when the pass ends, so the index is 0
       afterwards (``vfb_sequencer``)
   * - A capture or TAP reset made the core see a drop or a BIST start
     - the sending domain's reset cleared its toggle while the core's copy kept its value
     - each of ``capture_rst_n`` and ``trst_n`` has a reset synchronizer on ``core_clk``
       (``u_capture_live``, ``u_tap_live``), and while the core sees that reset its copy
       follows the toggle without an event (``vfb_top``)
   * - A strobe sampled just before a partition's gate closed was kept until it next
       opened: a left-out partition later ran a slot, and a BIST start reached an
       engine (DR14)
     - ``pixel_valid`` and ``mbist_start`` were registered on the gated branch
     - both are registered on the free-running branch (``vfb_subaperture``), and the TAP
       issues a start only when it writes 0b11 while ``mbist_mode`` is already set
       (``vfb_tap``)
   * - A trigger in the first two cycles after the arm reached capture was counted in
       ``DROPPED``
     - capture counted every rise not taken while armed, and it takes one only after two
       ready cycles
     - a rise in the first two armed cycles is neither taken nor counted (``vfb_capture``)

The crossing reasons for the held read words (``crossings.sdc`` of both levels) now state
that the words are loaded on the edge that raises the acknowledge and taken by the node a
``ring_clk`` cycle after its second synchronizer stage shows it.

The first version of the ``dropped`` mend (commit ``de7f35d``) discarded drops only while
``bank_busy`` was high. A probe bench then showed a trigger 55 to 75 ns before the core's
``bank_busy`` fell being dropped by capture, which still saw ``bank_busy`` high, and its
toggle reaching the core after the fall, where it marked every result of the next
ensemble. Commit ``1fb5a93`` holds the discard for 16 core cycles after the fall. The
latest such drop reaches the core about 130 ns after the fall and the window ends about
155 ns after it, a margin of two to three core cycles at the specified clock periods.

Checks in the testbench
-----------------------

No run was added: the bench has the twelve runs that the sign-off command allows, so each
check is a phase of an existing run. Each was run on the RTL before its mend with the
sign-off command's bench check (``--only design,bench``), and each failed there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and phase
     - On the RTL before the mend
   * - first-window drop
     - ``test=trigger``: a drop in emission 0's window and another in the last pass; the
       next ensemble must be clear
     - ``BENCH FAIL test=trigger phase=triggers in the first window and in the last pass
       of an ensemble ...: result words differ from expect.hex`` (``bef6224``)
   * - trigger racing the end of the last pass
     - ``test=trigger``: one trigger at -80, -55, -30, -5 and +20 ns from the fall of
       ``bank_busy``, placed from the first result's arrival; every next ensemble clear
     - ``BENCH FAIL test=trigger phase=triggers racing the end of an ensemble's last pass
       ...: 4 errors`` (``de7f35d``, 4 of 5 offsets)
   * - arm during a pass
     - ``test=beats``: ``CONTROL`` cleared in a window and set again in emission 0's pass;
       ``STATUS`` index 0 after the pass and the next two emissions give the expected
       results
     - ``BENCH FAIL test=beats phase=arm set again during the first pass of an ensemble
       ...: STATUS 00000101 after a pass in which CONTROL.arm rose, expected emission index
       0`` (``bef6224``)
   * - trigger racing the arm
     - ``test=stall``: the arm written with a trigger 275 ns after the frame's first byte
       and 12.5 ns later on each attempt; ``DROPPED`` must not change
     - ``BENCH FAIL test=stall phase=triggers racing the arm ...: DROPPED 1 after a trigger
       350.0 ns after the first byte of the arm, expected 0`` (``bef6224``)
   * - capture reset
     - ``test=reset_capture``: a 4-cycle capture reset while idle after one drop, and one
       400 ns after an ensemble's first emission; ``DROPPED`` stays 1, no result marked
     - ``BENCH FAIL test=reset_capture phase=capture reset while idle after an odd number
       of drops ...: read hop 0 address 0b returned 00000002, expected 00000001``
       (``bef6224``)
   * - TAP reset and DR14
     - ``test=mbist``: three BIST runs, each followed by a read of ``u_subaperture2`` with
       ``trst_n`` low for 4 ``tck`` cycles at 1440.0, 1443.5 and 1447.0 ns into it, then
       eight 0b10 updates; ``MBIST_STATUS`` must read 0b11111 with the expected signatures
     - ``BENCH FAIL test=mbist phase=tap reset during a partition read after an odd number
       of starts ...: done bits 10111 after a tap reset 1440.0 ns into a partition read,
       expected 11111`` (``bef6224``; all three offsets hit)
   * - stray slot
     - ``test=ring``: 16 passes with ``APERTURE`` = 0xB and a read of ``u_subaperture2``
       in each, its end moved through the slot; then ``APERTURE`` = 0xF and another read
     - ``%Error: vfb_subaperture.sv:457: Assertion failed in vfb_tb.dut.u_subaperture2``
       (``bef6224``; stray slots after 4 of the 16 passes)

Not covered: the 0b10 updates never land on the partition's window in this bench,
because ``tck`` and ``ring_clk`` both run at 40 ns, 12.54 ns apart, so they check only the
TAP's rule, and the partition's side of DR14 rests on the ``trst_n`` rounds. A stray slot
shows only through the partition's RTL assertions, which gate-level and mutant runs do
not have. The timed phases depend on today's ring and handshake latencies, and a change
of a cycle there could move them off their windows while they still pass.

Layout and sign-off
-------------------

Both levels were built again from synthesis in one build folder, at the pinned thread
counts: the partition from ``4c7d4a0`` (15:07 to 15:55 UTC on 26 December, ``make
eco-partition abstract-partition``) and the top from ``1fb5a93`` (15:55 to 19:35, ``make
eco-top`` with its five rounds). The partition's RTL and constraints are the same in both
commits, and no later commit changes the RTL, constraints or flow. The sign-off runs used
the bench of ``13a1ed1``.

.. list-table::
   :header-rows: 1

   * - Item
     - rebuild
     - release 1.1
   * - partition ``signoff run --record`` (3 jobs)
     - SIGNOFF PASS, 29 checks; setup +0.645 ns, hold +0.033 ns, 13.24 mW
     - SIGNOFF PASS, 30 checks; +0.550 ns, +0.034 ns, 13.07 mW
   * - partition clock insertion, slow, tree stage
     - 1.742 ns rising, 1.867 ns falling
     - 1.722 ns, 1.860 ns (records' build)
   * - partition own checks
     - scan 16 chains, four-state 4 outputs, strict antenna 0 items
     - the same
   * - top flow, final report of ``base`` and of ``eco5``
     - worst slack -0.13 ns, then +0.11 ns
     -
   * - top ``signoff run --record`` (2 jobs, from 19:35), not finished when the session
       ended
     - ``slack`` FAIL: hold -0.012 ns at fast in ``func``, ``shift`` and ``mbist``,
       ``scan_in[16]`` to ``u_subaperture0/scan_in[0]``, 1 endpoint; 19 checks passed,
       among them LVS 11 of 11, electrical 28 of 28, gatesim 24 of 24, coverage and power;
       routing, DRC, ``clocks``, IR and mutants unfinished
     - SIGNOFF PASS, 31 checks; hold +0.010 ns on the same family of paths
   * - top own checks
     - scan 80 chains (14,715 flops), four-state 19 outputs, gating 98.84% of 14,715,
       pin order, views; strict antenna FAIL, 28 items on 6
       gate shapes, worst 238.5, not yet traced
     - all passed, strict antenna 0 items
   * - activity and power
     - idle 9.6% (9.97 of 104.14 mW of standard cells), half 33.1% (36.88 of 111.48
       mW); no SRAM enable without an access; drop at full load 0.422% VDD and 0.372% VSS
       at the top; 0.643% VDD and 0.552% VSS across both levels at 1.25 x
     - 10.0%, 33.3%; 0.417% and 0.415%; 0.610% and 0.700%
   * - flat timing
     - FAIL: removal -0.037 ns in ``shift`` at fast (4 endpoints, TNS -0.143 ns);
       setup +0.072 ns in ``func`` at slow, hold +0.010 ns in ``func`` at fast, boundary
       skew -0.506 ns
     - PASS: +0.204 ns, +0.013 ns, -0.589 ns

The flat timing miss is a removal check in ``shift`` mode, where ``test_mode`` hands the
reset pin straight to the registers: ``core_rst_n`` reaches the resets of
``u_result_fifo/result_data[44]`` to ``[47]`` through its pin buffer, the synchronizer's
select gates and one hold delay cell of 0.249 ns, against those registers' clock arrival
behind the FIFO's chain of balancing buffers. Flat timing puts the port reference at the
mean clock arrival over both levels, 0.099 ns earlier than the mean over the top's own
registers. The path stands in ``signoff/pending``, and the next top ECO
round needs hold margin on these reset pins and at the partitions' scan inputs, a trace
of the six gates over the antenna limit, and a sign-off run of its own.

Those rounds, ``eco6`` to ``eco8``, and the trace of the six gates are in
``top-hold-round.rst``.
