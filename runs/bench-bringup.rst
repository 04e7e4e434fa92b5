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
so several datapath mutants stayed silent. That is a weakness of the cases, and the
row stays in the pending list until the tests catch them.
