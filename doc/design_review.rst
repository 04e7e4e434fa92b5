Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. A second review added cases R1 to R5. Each finding below holds for the
plan as it was, names its fix, and names the test or run that shows the fix. Test names
are runs of the top-level testbench (``test=...``) or of the reference model's tests.

The plan's revision for the fixed latency (combined coefficients, one product stage) was
reviewed in the same way (DR10 and DR11), and the lane change that carries it out was
reviewed against the specification, the RTL and the model before it landed (DR12 and
DR13). The runs of that review are described in ``runs/lane-review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Lines formed with real left and right weights and ``r1 = left + j right`` carry no
       lateral phase, so a scatterer moving laterally reads zero lateral velocity.
     - high
     - Even and odd two-peak profiles that follow the pixel, ``r1 = even + odd`` and
       ``r2 = even - odd``, axial phase from ``R1 R2`` and lateral phase from
       ``R1 conj(R2)``.
     - model test of lateral, axial and combined motion at a centred and an off-centre
       pixel; ``test=motion`` bit-exact against the model
   * - DR2
     - Every beat is valid, so valid marks no sample boundary. A trigger that resolves one
       cycle late opens the window on beat 1 and rotates every bank's channels.
     - high
     - Beats counted modulo 4 from the capture reset release; a window opens only at
       beat 0.
     - ``test=trigger``
   * - DR3
     - Root gates that open only for a window or pass stop the trigger synchronizer, the
       handshakes, BIST and the FIFO's output, so the block never leaves idle and a stalled
       last result repeats.
     - high
     - Free-running branches for synchronizers, handshakes, gate enables and the FIFO's
       read side; gate enables include a pipeline not drained, a non-empty FIFO, a
       handshake not idle, ``mbist_mode`` and ``test_mode``.
     - ``test=stall``, ``test=mbist``, ``test=idle``
   * - DR4
     - Counted from a slot's first address, a channel-by-channel fetch takes 11 cycles to
       the registered partial sum, over the limit of 10.
     - high
     - Latency counted from the bank's sampling of the first address, lane sums added
       straight into the port register: 9 cycles at ``LANES = 2``. ``LANES = 1`` misses.
     - RTL assertion on the partition's fixed latency in every run
   * - DR5
     - A core reset in mid-pass leaves capture waiting for a release that never comes; a
       capture reset in mid-pass lets capture overwrite banks being read.
     - high
     - Bank ownership is the level ``bank_busy``, set by the core on accepting a window and
       cleared at pass end or by core reset; capture opens a window only while its
       synchronized copy is low.
     - ``test=reset_core``, ``test=reset_capture``
   * - DR6
     - A ring reset or a disarm in mid-pass changes configuration read without
       synchronizers; partition nodes cannot tell that the block is armed.
     - high
     - Registers live in the domain that uses them and are reset only by its reset; access
       by request and acknowledge; beamforming writes refused while armed or busy;
       partitions receive ``pixel_armed``.
     - ``test=ring``
   * - DR7
     - At half aperture the top keeps adding the disabled partitions' last partial sums.
     - medium
     - Sums masked by a registered copy of each enable bit, timed from the sequencer's
       fixed latency.
     - ``test=half``
   * - DR8
     - The emission interval left out the skip, so a scanner at that interval loses every
       second trigger and doubles the reported velocity unmarked.
     - medium
     - Interval stated with 100 ns per skipped sample; a dropped trigger is counted and
       marks every result of its ensemble.
     - ``test=ring``
   * - DR9
     - Budgets between levels used the whole period, leaving nothing for boundary skew,
       OCV on unshared clock paths or hold.
     - medium
     - About 0.6 ns reserved at each core boundary, 0.4 ns minimum arrival at the fast
       corner, ring budgets of 19 ns, core tree root at the die centre.
     - flat timing of both levels at slow and fast in every mode, on parasitics joined at
       the partition pins (``runs/flat-timing.rst``)
   * - DR10
     - The revision expected the lane to grow from ten multipliers to about fourteen, the
       partition by about 2,400 cells and its outline by about 3%, so the frozen outlines
       and cell counts would no longer describe the design.
     - medium
     - The changed lane is synthesized first and its figures replace the frozen ones. The
       Booth-row form shrank the partition instead: 27,794 cells (2,287 flops, 1,746
       buffers apart) against 28,920, and a die of 1431.36 x 1292.76 um against
       1431.36 x 1304.10 um. The top gives 31,996 cells on 6276.96 x 3152.52 um. The
       specification's RTL freeze table now holds these figures.
     - ``make synth-partition`` and ``make floorplan-partition`` of the lane change
       (``runs/lane-change.rst``, repeated in ``runs/lane-review.rst``), and the top's
       synthesis and floorplan with the new partition's views in the top build of the
       lane change (``runs/lane-rebuild.rst``).
   * - DR11
     - A partition core gate that opens only for an enabled pass, ``mbist_mode`` and
       ``test_mode`` hangs a ring access to a partition register while idle, stops the last
       pixel's sum before it leaves, and gives bank writes no clock.
     - high
     - The partition core gate also opens for a pipeline not drained (a counter reloaded
       with 18 by every issued channel, up to the edge that clears ``psum_valid``) and for
       a register access not yet acknowledged. The capture gate opens for a bank write.
     - Every run compares every result, the last pixel's included, and an assertion in the
       partition fails when the gate closes with a slot in flight. ``test=ring`` and
       ``test=stall`` read partition registers while idle. A drain count one short fails
       11 of 12 runs on that assertion. Read: ``vfb_subaperture.sv``,
       ``vfb_sequencer.sv``, the testbench's ring and stall runs (``runs/lane-review.rst``).
   * - DR12
     - A drain counter that never returns to zero after a pass keeps every enabled
       partition's core gate open while armed and idle. All 12 testbench runs pass with
       that fault, because no port shows it and the idle case never runs a pass before its
       idle window, so the idle power ratio would not show it either.
     - medium
     - None in the RTL, which is correct. A partition assertion that the counter is zero
       whenever no slot taken at the pins is still in flight (``drain_count == 0`` or
       ``schedule_q`` not zero) catches the fault in 11 of 12 runs and passes on the
       change as it is. The idle power run should start its window after one emission.
     - The assertion now stands in ``vfb_subaperture`` and runs in every testbench run.
       The fault was run against it on copies of the RTL only (``runs/lane-review.rst``).
       The idle power run still starts its window without a pass before it.
   * - DR13
     - The specification's table of quantities gives the apodization weights 0 fraction
       bits and the lane terms 0, while the lane term ``(I*c_re - Q*c_im + 8192) >> 14``
       with 4 fraction bits in ``c`` treats the weights as 10-fraction-bit values. The
       gating paragraph also has a sentence that does not parse (after the last channel
       of a slot, the gate stays open up to the edge that clears ``psum_valid``).
     - low
     - The formulas are exact and the model and RTL follow them, so only the text needs
       to change: weights with 10 fraction bits and coefficients with 14, or a note that
       the table's scaling differs from the formulas.
     - No test is needed. The formulas are checked by the model's tests and by the
       review's comparison of ``vfb_coefficient`` and ``vfb_term`` with them. Read: the
       specification's Datapath and gating sections. The gating sentence has been
       reworded; the table's fraction bits still read as before.
   * - DR14
     - Found by reasoning while the lane change's mutant survivors were examined, not by a
       run. A BIST start sent while ``mbist_mode`` is low is outside the specification,
       but a partition that samples that pulse on the last edge before its core gate
       closes keeps it, and would run March C- unasked the next time ``mbist_mode`` is
       set.
     - low
     - The TAP issues a start only while ``mbist_mode`` stays set, a TAP reset starts no
       engine, and the partition registers ``mbist_start`` on the free-running branch.
     - ``test=mbist``, which holds the sequences that reach the case: a TAP reset, and a
       start written with ``mbist_mode`` low, each timed against a partition register
       read.
   * - R1
     - The beat counter stops while the capture root gate is shut, so after an idle gap of
       4m + 2 beats channel 4w + 2 is stored as channel 4w.
     - high
     - The beat counter and the registered ``capture_valid`` that feeds it run on the
       capture domain's free-running branch.
     - ``test=beats``
   * - R2
     - A trigger near the capture edge that decides between two sample periods shifts one
       emission's window by a whole sample, 77 um of depth.
     - high
     - The trigger must rise during beat 1 or beat 2; both synchronizer outcomes then open
       the window at the next period's beat 0.
     - ``test=trigger``
   * - R3
     - A 32-bit signature folded from 64-bit words gives 0 for both March backgrounds, so
       a dead row or a dead macro passes.
     - high
     - The MISR takes one step per 32-bit word read, low half then high half, so no bits
       are folded.
     - model test of a dead row and a dead macro; ``test=mbist`` against the model's
       signatures
   * - R4
     - Beats sent in the first cycle after ``capture_rst_n`` rises fall inside the
       synchronizer's delay and misalign every channel until the next reset.
     - high
     - The first transfer after any reset is allowed from the fourth clock edge after
       release.
     - ``test=reset_capture``, ``test=reset_min``
   * - R5
     - A partition register access while idle hangs, because neither the partition's nor the
       top's core gate opens for it.
     - high
     - Partition output ``ring_pending``, synchronized at the top on the free-running branch,
       keeps both core gates open until the handshake is idle.
     - ``test=ring``
   * - D1
     - The emission interval allowed 0.2 us around a pass, but the last pixel still needs
       43 cycles to reach its state write before ``bank_busy`` falls, so a scanner at that
       interval loses every second trigger.
     - medium
     - Interval derived with 0.6 us of handshake and drain (185.3 us plus the skip at
       ``LANES = 1``).
     - ``test=workload``
   * - D2
     - A core reset that falls while the ring node still sees the acknowledge of a read
       already made returns 0 instead of the value read.
     - low
     - The register port's held outcome has no reset.
     - ``test=reset_min``
   * - D3
     - The top's core root gate opened whenever the block was armed, so the whole gated
       core tree ran while armed and idle, and the idle standard-cell power came to 22% of
       the workload's in a trial after the clock tree (target 15%).
     - high
     - The gate opens only for a window or pass in progress, a pipeline not drained, a
       non-empty FIFO, a handshake not idle, BIST and test mode.
     - ``test=idle``; the power ratios on the final netlists (``make power-report``)
   * - D4
     - In a two-state gate-level run from a random start, a synchronized reset that starts
       low never falls, so registers behind a closed clock gate keep their start state, and
       the RTL's assertions fire before the reset has acted.
     - medium
     - The assertions wait for their reset. The testbench passes ``test_mode`` through the
       power-up reset before the first clock edge.
     - sign-off's gate-level runs from three random starts and from all ones

Held under the review of the lane change, each with its run in ``runs/lane-review.rst``:
the fixed latency is exactly 10 cycles at ``LANES = 1`` and 6 at ``LANES = 2`` (the checker
fails at 9 and 5), and every testbench run passes at ``LANES = 2`` in a copy of the RTL.
``vfb_coefficient`` and ``vfb_term`` give the specification's coefficients and terms bit
for bit on every phase and on about 300,000 random and extreme vectors. Against the exact
product a term is off by at most 2.35 in 800,000 random terms (rms 0.55, no bias), where
the frozen definition was off by up to 4.93 (rms 1.29, mean -0.49). Terms stay within 524,144 and partial sums
within 4,193,152, so neither wraps. The top's schedule, the read-modify-write phases, the
result credit and the emission interval pass every testbench run at the new latency. The
product stage's slack at the slow corner is +0.60 ns at placement with ideal clocks, well
below the plan's estimate of 2.5 ns, and it has not been timed after the clock tree or
routing.
