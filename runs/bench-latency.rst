Latency checker, gate closing and the register map walk
=======================================================

This record covers the assertion module that measures the partition's fixed latency,
the testbench checks for design review finding DR11 (a partition core gate that closes
before the last pixel's sum has left, or stays shut for a ring access while idle), and a
walk of the ring register map at every node. Every run below used the frozen lane, whose latency is 13 cycles.

Latency checker
---------------

``rtl/vfb_latency_check.sv`` matches slots to ``psum_valid`` in issue order and counts
the core cycles from the edge at which bank port B samples a slot's first address to the
edge that sets ``psum_valid``. It fails above ``LIMIT``, on a ``psum_valid`` with no slot
waiting, and on a slot that gets no ``psum_valid`` within ``LIMIT`` cycles. It has no
outputs. Yosys (``read_slang``, ``synth``, ``chformal -remove``, ``opt -purge``) leaves
no cell.

The module is not instantiated on this branch. For the runs below it was placed in
``vfb_subaperture`` for a while, with its strobe taken from lane 0's address register
(valid, step 0), and added to both file lists. Each row is a
``signoff run signoff/vfb_top.toml --only design,bench -j 2`` into the folder named.

.. list-table::
   :header-rows: 1

   * - ``LIMIT``
     - Strobe
     - Folder
     - Outcome
   * - 10
     - address register at step 0
     - ``build/signoff/lat10``
     - 11 of 12 runs fail at line 39 (``test=idle`` has no slot)
   * - 12
     - address register at step 0
     - ``build/signoff/lat12``
     - the same 11 runs fail at line 39
   * - 13
     - address register at step 0
     - ``build/signoff/lat13``
     - 12 of 12 pass, so the measured latency is exactly 13
   * - 13
     - tied low
     - ``build/signoff/latnone``
     - 11 of 12 fail at line 37

The first failure of ``test=workload`` at ``LIMIT = 10``::

   [448943000] %Error: vfb_latency_check.sv:39: Assertion failed in
   vfb_tb.dut.u_subaperture0.u_latency_check: no psum_valid within 10 cycles of the
   bank sampling a slot's first address

The runs at 12 and with the strobe tied low used the first version of the file, whose
assertions also tested ``rst_n``. That test was taken out because both inputs are reset
by the same reset. The runs at 10 and 13 were repeated on the final file. Coverage with
the checker in place (``build/signoff/latcov``) was 99.84% of lines and 99.74% of
branches, with no line of the checker uncovered.

Last pixel and idle register access (DR11)
------------------------------------------

Both checks already existed, so nothing was added for them. Every run compares every
result word with the case, and the result of the last pixel of a region carries that
pixel's sums from every pass of the ensemble. Every script writes the partition
registers while disarmed and idle before it arms, ``test=ring`` writes and reads
``APOD_TABLE31`` in each partition after its passes, and ``test=stall`` times partition
reads while the core is idle. Two faults, each built into a copy of the RTL and run
without sign-off, show that the checks see a gate that closes too early.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - ``pixel_pass`` falls after the last issue, not after the last take
     - ``test=workload``, ``test=motion`` (assertions passed over)
     - ``result 2047 is 57ff003fffab ..., expected 57ffff1f006b``, and results 60 to 63
       of ``motion``
   * - partition core gate without the register port's busy level
     - ``test=ring``, ``test=stall``
     - ``read hop 1 address 09 returned 00000000, expected 00008000``

Register map walk
-----------------

``test=ring`` now begins with a walk of the register map in the interface manual, which
gained the width, access, domain and the outcome of a write while armed or busy for
every register. The bench holds the map as its own table. At every node it reads each
register at reset, ID included (``LANES = 1``), then writes every address with a value
that differs by node and address and has bits set outside the fields, all before any is
read, then the complement. Core and capture resets restore the reset values. While armed,
every guarded register takes a refused write, whose reply must carry status bit 1, and
must read back unchanged. The first refusal of each row must set ``STATUS`` bit 3, and a
served write to ``ID`` must clear it, so that a ``SKIP`` refusal shows that it leaves the
top's bit alone. The walk replaces the pattern loops that ``test=ring`` ran after its
passes. In copies of the RTL, an ``APERTURE`` reset of 0x7 failed at the reset reads,
and a ``SKIP`` that was not locked while armed failed at its refusal.

The walk moved the rest of the run, and mutant 16 of the top's draw then survived. It
holds ``u_subaperture2``'s access pulse for two cycles, so a write whose first access
cycle is the last before the registers lock is stored and still reported refused. The
refusal-edge search had reached that cycle only by chance, because gaps between frame
bytes moved each access by up to 25 core cycles. The search now runs without gaps and
ends with eight more writes that start 20 ns before the last served offset, with the
window moved by 0 to 7 capture cycles against the ring clock. In ``u_subaperture2``
these accesses fell from five cycles before the locking edge to one before it. The
mutated netlist of ``build/signoff/mut-top`` then fails ``test=ring``::

   partition 2 DEMOD 0000df3a after a write refused -1294.2 ns from the last beat,
   expected 00001c8b

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Command (``signoff run ... -j 2``)
     - Folder
     - Outcome
   * - ``signoff/vfb_top.toml --only lock,design,bench``
     - ``build/signoff/fn-top``
     - lock, design, 12 of 12 runs, 12.2 s of simulation
   * - ``signoff/vfb_subaperture.toml --only lock,design,bench``
     - ``build/signoff/fn-partition``
     - lock, design, 12 of 12 runs, 14.2 s of simulation
   * - ``signoff/vfb_top.toml --only coverage,mutants``
     - ``build/signoff/mut-top``
     - 99.84% of lines, 99.74% of branches, mutants 29 of 30 and 18 of 20

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the walk (``bench-mutants.rst``)
     - Walk only
     - Walk and edge repeats
   * - ``test=ring`` simulated time
     - 3.8 ms
     - 5.2 ms
     - 6.4 ms (watchdog 9 ms)
   * - top mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - top survivors
     - 5, 91, 97
     - 5, 16, 91, 97
     - 5, 91, 97

The three survivors are those that ``bench-mutants.rst`` explains. Coverage and mutants
were not run at the partition level here, and no gate-level simulation was run. On the
changed lane, with ``LIMIT`` at 10, all twelve runs pass at both levels
(``signoff run --only lock,design,bench``, integration branch at ``d8b5e9f``).

Survivors of the lane change
----------------------------

The lane change left partition mutants 1, 25 and 101 alive (``lane-change.rst``,
Function checks). None of them changes the top's outputs under any traffic that the top
can give a partition, so no test was added and the bench is unchanged. Each was checked
by reasoning and by a run of a copy of the RTL in which ``u_subaperture0`` alone carries
the change, switched on by a plusarg, with the partition's assertions and the latency
checker taken out as the mutant runs take them out of the mutated RTL. A copy of the
bench printed every change of the top's outputs and of partition 0's ``psum_*`` outputs.
All twelve runs of each change passed, and every trace matched that of the unchanged RTL
line for line. As a control, the same copy with the drain count loaded four short
(``DRAIN_CYCLES - 4``) failed the 11 runs that make a pass. ``test=workload`` stopped at 607,964 ns on the top's ``psum_valid == take`` assertion (``vfb_top.sv:713``), and its
traces differed from the first pass on. The copies are not committed.

Mutant 1 takes ``read_valid`` out of the lane's reset. A core reset made while a slot
issues leaves it at 1, and the first gated edge after the reset puts a term flag at step
0 into the flag pipeline. Three edges later the partial-sum registers load the lane's
terms as the first of a slot, with ``psum_valid`` low. Every lane register up to the term
register is reset and the apodizer gives zero weights outside the window, so those terms
are 0 and the sums keep their reset value. The next real slot starts its sums afresh at
least 15 edges later, and the top reads the sums only at ``take``. ``test=reset_core``
meets the condition (``read_valid`` is 1 when partition 0's core reset falls at
478,397 ns), and neither trace changes. A start state of 1 gives the same zero terms at
the first gated edge, and a mutant run starts the RTL from zeros. With its assertions
kept, the copy fails ``test=reset_core`` at 478,889 ns on ``vfb_latency_check.sv:39``,
which takes the stray flag for a slot's first address, but that check does not reach
the mutant runs.

Mutant 25 holds the drain count at 18 after the first slot, so the partition's core gate
stays open whenever the top's core clock runs. The extra edges move only state that no
valid flag carries. With no slot issuing every lane flag is low, the partial sums load
only with a term flag, the register block loads only on an access and the BIST engine
ignores a start while ``mbist_mode`` is low. The top's own gate still decides when the
partition's clock runs, and a register access opens the partition's gate through
``port_busy`` one edge before the access edge, so an open gate shortens no reply.
``test=stall`` already times partition reads while idle after a pass, as the lane's
author proposed, and each idle read still waits for the top's gate. In that run the copy
gave partition 0 6,184 gated edges outside a pass, an access or the BIST, against 96
without the change, and both traces were unchanged.

Mutant 101 clears bit 0 of the node's byte count when ``ring_in_valid`` is low in the
receive state. This is the survivor that ``bench-mutants.rst`` explains. The count is 0
in that state except inside a frame, a partition receives every frame from the node
before it in seven consecutive cycles, and one synchronizer resets every node. No run of
the copy found partition 0's node in the receive state with a non-zero count and its
input low.

The sign-off runs below used this branch's bench, which the lane change's runs predate.
Each is ``signoff run ... --only lock,design,bench,coverage,mutants -j 2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lane change, all and control
     - This bench, all and control
     - Survivors now
     - Folder
   * - partition
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 1, 25, 101
     - ``build/signoff/mut-part``
   * - top
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 4, 6, 19, 97
     - ``build/signoff/mut-top``

Both levels passed every item, with 12 of 12 runs in 13.1 s (partition) and 15.2 s (top)
of simulation. Coverage was 99.73% of lines and 99.52% of branches at the partition and
99.85% and 99.74% at the top. At the top, mutant 17 is now caught by ``test=ring``. Mutant 91 was proved equivalent this time and its twin in column 1,
mutant 19, was left undecided and survives, so the top's control count moved by the prover
and not by the bench. No gate-level simulation was run.
