Testbench bring-up
==================

The top-level testbench was run on the RTL through ``signoff run signoff/vfb_top.toml
--only lock,design,bench``. On the first full run two of twelve runs failed.

``test=workload`` dropped its second trigger (``DROPPED`` read 2, and result 0 of 2,048
did not arrive). The testbench spaced emissions by the specification's 0.2 us of
handshakes, but the RTL needs the pass plus 0.46 us from window-full to ``bank_busy``
low, and capture about 0.1 us more. The specification had left out the drain from the
last pixel's issue to its state write (43 cycles). It now derives 0.6 us, and the
testbench uses that figure.

``test=reset_min`` read 0 from ``ENSEMBLE`` when the core reset hit the access in ring
cycle 10 or 11: ``ff 03 00000000 01``. The register port reset its held read data while
the ring node still saw the acknowledge of the access already made. The held outcome
now has no reset, so the node takes the outcome of the access that was made, as the
interface manual now states.

After both fixes every run passes at both levels (the partition is tested where it
stands, as ``dut.u_subaperture0`` to 3): 12 of 12 runs, 11.4 s of simulation, figures
``bench_pixel_cycles = 8`` and ``bench_lanes = 1``.

The mutation check then caught 19 of 30 mutants over all modules at the top, below the
bar of 26. No case had a channel delay outside the window or a pixel deeper than 128 u,
so several datapath mutants stayed silent. The cases were then widened: the half-aperture
case has rows from -40 u to 140 u (delays before and beyond the window), a disarm during
the last pass and a second ensemble of three emissions with a dropped trigger; the motion
case sits at 150 u with ``SKIP = 150`` and varies steering and demodulation per
ensemble, so almost every entry of the coefficient table is used. The ring run reads
every register back after refused and served writes. With these, 26 of 30 and 17 of 20
were caught (commit ``13281a5``), exactly the bar in the first draw.

Four survivors in the first draw are not observable at any output as far as could be
found: a pipeline register of the square root that loses its reset (its value travels
with valid low), a read flag of a state macro that loses its reset (always overwritten
before use; the same mutant in another column was proved equivalent), the top's
synchronized ``ring_pending`` stuck at 1 (the core gate only stays open, which costs
power), and a register access pulse of two cycles (the repeat performs the same access).
In control logic, a partition's ``pixel_x`` register loaded every cycle, a pass start
that ignores ``bank_busy`` for the few cycles while the request drains, and the held read
data of a partition's register port captured outside its access cycle survive. The last
shows only if a core reset ends within about 15 ns of the ring node taking its reply,
which the reset sweep did not reach. These are listed as weaknesses of the tests.
