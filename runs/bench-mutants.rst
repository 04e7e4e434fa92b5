Mutants that survived the bench
===============================

``signoff run --only mutants -j 3`` on each level, on the frozen RTL. Before the bench
change (commit ``ef063f3``) the partition caught 29 of 30 and 19 of 20, with mutants 27
and 101 surviving, and the top caught 28 of 30 and 17 of 20, with mutants 5, 20, 91, 97
and 108 surviving. With the bench of commit ``fdd0003`` the partition catches 30 of 30
and 19 of 20 and the top 29 of 30 and 18 of 20. The draw is the same in both runs. The
function checks still pass at both levels, with 12 of 12 bench runs and coverage
unchanged (partition 99.71% of lines and 99.52% of branches, top 99.84% and 99.74%).

Caught by new checks
--------------------

Partition 27 raises ``ring_pending`` one ring cycle after the request instead of with
it, so an access made while the core is idle waits one ring cycle longer for the top's
core gate. Top 20 holds the synchronized ``ring_pending`` of ``u_subaperture0`` high,
so the top's core gate never closes. Both show in the latency of a partition register
read. ``test=stall`` reads the partition ID from eight core phases while waiting
results hold the gate open, and again from the same phases while the core is idle.
The idle gate opens three core cycles after the request, through the pending
synchronizer and the gate-enable register, so each idle read may take at most one ring
cycle more than its open-gate twin, and at least one of them must take that cycle. On
the RTL every idle read takes 56 ring cycles against 55. Mutant 27 gives 57 and mutant
20 gives 55.

Top 108 loads a partition's held read data in every cycle but the access cycle. A read
then returns the reset value when a core reset ends just before the node takes the
reply, although the access was made before the reset. ``test=reset_min`` searches, from
one clock phase, for the core reset offset at which a read of ``DEMOD`` stops returning
the reset value. A read that returns the reset value was performed after the reset and
needs a whole handshake after the release, so its reply must come back later than that
of a reset at most 0.3 ns later. On the RTL the two replies take 59 and 54 ring cycles.
With the mutant the edge moves by 6 ns and both take 54.

That catch needed a core reset of 4 ``core_clk`` cycles. The least core reset is now the
longer of 4 ``core_clk`` cycles and 2 ``ring_clk`` cycles (80 ns, interface manual,
Resets), and the bench's least resets follow it from commit ``cb52ab5``. The node takes
the held data two ring cycles after its first stage samples the acknowledge, so a legal
reset that starts after that sample always ends after the take, and 108 survives again
(``signoff run --only mutants`` on the merged bench, 27 of 30 and 18 of 20). A scratch
bench, not committed, compared the mutant with the RTL on 3,750 ``DEMOD`` reads with
resets of 80 to 98.6 ns stepped 0.613 ns across the frame, and on 3,750 resets of exactly
80 ns stepped 13 ps across the edge: every reply was the same.

Both checks start every frame on a ring edge a whole number of 38.84 us periods after a
reference edge, where the core and ring clocks are back at the same phase, so the
outcomes do not depend on the drift between the clocks. The twelve runs take about 9 s
in the sign-off bench check.

Survivors that no port can show
-------------------------------

Partition 101 clears bit 0 of the node's byte count when ``ring_in_valid`` is low in
the middle of a frame. A partition only ever receives frames from another node, which
sends the seven bytes in consecutive cycles (interface manual, Register ring, Frames),
and a ring reset clears every node at once through the same synchronizer, so no
partition sees a gap inside a frame. ``test=ring`` sends gapped frames at the top's
``ring_in``. The same change made by hand in every node fails that run at its first
gapped frame, a write to ``u_subaperture0`` that never returns.

Top 5 takes the reset off ``radicand_3`` in the channel delay of ``u_subaperture1``.
The register loads in every cycle of the gated clock, so only the first edge after a
core reset passes the old value on, and it travels through the square root with the
valid bit of its payload low. The window flag needs that bit, the bank is read and the
apodizer gives a non-zero term only inside the window, and the partial sums add only
valid terms.

Top 91 takes the reset off ``read_taken`` of the state macro in row 1, column 2. After
a core reset the first edge may reload the read data register from the macro's held
output. The pass and the memory BIST use that register only in the cycles after a read
of their own, which reloads it first. The same change in column 1, mutant 17 of this
draw, was proved equivalent.

Top 97 loads ``pixel_x_q`` of ``u_subaperture1`` in every cycle instead of with
``pixel_valid``. The sequencer loads ``pixel_x`` on the edge at which it raises
``pixel_valid`` and at no other, so ``pixel_x`` is steady between slot strobes and the
register holds the same value either way. A like change in this draw, mutant 98, loads
a line-sum input register in every cycle instead of with ``take`` and was proved
equivalent.

Bench weaknesses
----------------

Both new checks assume the 9.71 ns core period that every run applies, and the reset
search assumes that every clock edge falls on a whole multiple of 5 ps. The idle-read
check needs the gate's three-cycle wait to cross a ring edge at one of its eight phases
at least. On this RTL it does at all of them, but the specification does not promise it
for every timing of the handshake.

No run lets a frame reach a node while an acknowledge from before a ring reset is still
high, so the wait in the node's settle state stays uncovered at both levels, beside the
node's unreachable default state.
