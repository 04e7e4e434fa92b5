Five functional faults and DR14, mended and laid out again
========================================================

Five faults were shown through the top's ports on release 1.1 (commit ``37ed784``), and
design review DR14 became reachable through one of them. Each was mended in the RTL at
its cause, each has a check in the testbench that fails on the RTL before the mend and
passes after it, and both levels were then built again from synthesis and signed off.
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
