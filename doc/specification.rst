Vercelli-VFB specification
==========================

Vercelli-VFB is the receive beamformer of a 32-channel plane-wave vascular scanner. It
stores one emission's demodulated I/Q echoes, forms two laterally oscillating receive
lines for every pixel of a region of up to 2,048 pixels, and accumulates the lag-one
autocorrelation of the two spatial-quadrature signals over an ensemble of emissions. At
the end of the ensemble it returns the axial and lateral phase per emission for every
pixel, from which the host forms the two velocity components.

The block is built in IHP SG13G2 as a top level, ``vfb_top``, that holds four hardened
copies of one sub-aperture partition, ``vfb_subaperture``. Each partition serves eight
channels. Ports, registers and the ring protocol are in the interface manual.

Size and lane count
-------------------

``LANES`` is a parameter of ``vfb_subaperture`` with the legal values 1 and 2, and it
is set to the value whose synthesized partition is nearest 18,000 cells. The first
synthesis in the project's flow gave the partition 55,920 cells at ``LANES = 2`` (52,067
logic cells, 3,784 flops, 59 clock gates, 10 ties, with 2,838 buffers counted apart) and
30,034 cells at ``LANES = 1`` (27,523 logic cells, 2,442 flops, 59 clock gates, 10 ties,
with 1,551 buffers apart). ``LANES`` is therefore 1. That lane rotated each sample and
then weighted it, with ten multipliers (two squares, four rotation products and four
weight products), so no lane count reaches the estimate of 18,000.

``LANES = 1`` has three consequences. A pixel takes 8 core cycles, so a pass of 2,048
pixels takes 16,384 cycles (159.1 us) and the shortest emission interval is about
185.3 us plus 0.1 us per skipped sample. The throughput figure, core cycles per pixel
times lanes, is 8 against the limit of 8.16. A slot spans eight bank addresses, so only
two stages may follow the read register if the fixed latency is to stay within the
requirement's 10 cycles. The lane therefore multiplies each sample once, by combined
coefficients that a pipeline ahead of the bank address forms from the delay and the
lateral offset, and the last addition of a slot falls at cycle 10 (see Beamforming pass).
Such a lane holds fourteen multipliers: two squares, four coefficient products and eight
sample products. Both groups of products are written as radix-4 Booth rows in the RTL,
because the flow's synthesis maps a plain product to an array with about 1.4 times the
cells.


RTL freeze
----------

The RTL is frozen at ``LANES = 1``. From the freeze on, an RTL change needs a reason
from a run report, a design review finding or a failing test, and continuous integration
runs coverage with the testbench on every landing.

One change was made after the freeze, for the fixed-latency requirement. The frozen lane
took 13 cycles from a slot's first bank address to the registered partial sum, against 10,
because no pipeline with a macro read and four multiplier stages meets 10 with eight
addresses a slot. The combined coefficients of the datapath below replaced the rotation and
the weighting, and the new partition latency moved the top's schedule with it.

The cell counts below come from the flow's synthesis of the changed RTL, with the buffers
that synthesis leaves before placement counted apart. The outlines are those that
``flow/floorplan.py`` derives from that synthesis for 54% utilization in the partition and
52% at the top. The frozen RTL gave the partition 28,920 cells (2,442 flops, 59 clock
gates, 1,524 buffers apart) on a die of 1431.36 x 1304.10 um, and the top 31,994 cells on
6296.64 x 3163.86 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Buffers apart
     - Core
     - Die
     - Die area
   * - partition
     - 27,794
     - 2,287
     - 60
     - 1,746
     - 1411.20 x 1270.08 um
     - 1431.36 x 1292.76 um
     - 1,850,405 um2
   * - top
     - 31,996
     - 5,651
     - 118
     - 1,937
     - 6256.80 x 3129.84 um
     - 6276.96 x 3152.52 um
     - 19,788,242 um2

The block as a whole holds 143,172 cells before placement (four partitions and the top)
and 16 SRAM macros. The top's die has an aspect ratio of 1.99. Both dies lie within the
die-area goals of the locked limits (1,866,700 um2 and 19,921,700 um2).
Units and formats
-----------------

Distances are measured in ``u``, the path length that sound travels in one sample period
(``c / f_s`` = 0.154 mm at 1540 m/s and 10 MS/s), so a round-trip path of ``L`` units
arrives ``L`` samples after the emission. Positions carry 6 fraction bits. All fixed-point
quantities are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Fraction bits
     - Range
   * - sample I or Q
     - 16
     - 0
     - as delivered
   * - ``x``, ``z``, ``x_c``, ``x0``, ``z0``, steps
     - 16
     - 6
     - -512 to 511.98 u
   * - ``cos_theta``, ``sin_theta``
     - 16
     - 14
     - -2 to 2
   * - transmit delay, delay offset
     - 18
     - 6
     - -2048 to 2047.98 samples
   * - ``dx = x_c - x``
     - 17
     - 6
     -
   * - receive path ``r``
     - 17 (unsigned)
     - 6
     -
   * - delay ``tau``
     - 19
     - 6
     -
   * - ``k_d``
     - 16 (unsigned)
     - 16
     - turns per sample
   * - rotation phase
     - 10 (unsigned)
     - 10
     - turns
   * - cosine and sine
     - 16
     - 15
     -
   * - apodization weights
     - 14
     - 0
     -
   * - combined coefficients
     - 18
     - 4
     -
   * - lane terms
     - 20
     - 0
     -
   * - partial sums
     - 24
     - 0
     -
   * - four-partition line sums
     - 26
     - 0
     -
   * - stored lines ``r1``, ``r2``
     - 16 per component
     - 0
     -
   * - autocorrelation sums ``R1``, ``R2``
     - 48 per component
     - 0
     -
   * - phase angles
     - 16
     - 16
     - turns, -0.5 to 0.5

Datapath
--------

The definitions below are exact. The reference model (``model/vfb_model.py``) computes
them bit for bit, and every shift is arithmetic (rounding towards minus infinity) unless
stated. ``sat(v, n)`` limits ``v`` to the range of an ``n``-bit signed number.

Pixel sequence
~~~~~~~~~~~~~~

A region has 32 columns and ``rows`` rows (``REGION``; 0 means 64), so up to 2,048
pixels. Pixel ``p`` has column ``p mod 32`` and row ``p div 32``. Its position is

- ``x = x0 + (p mod 32) * x_step`` and ``z = z0 + (p div 32) * z_step``, each kept to 16 bits,
- transmit delay ``t = ((z * cos_theta + x * sin_theta) >> 14) - delay_offset``, kept to 18 bits.

The products are full width, so ``t`` is the plane-wave path to the pixel in samples less
the offset. The host sets ``delay_offset`` to ``SKIP`` (as a 6-fraction-bit value) plus
any system delay.

Channel delay
~~~~~~~~~~~~~

For channel position ``x_c`` of the channel:

- ``dx = x_c - x`` (17 bits),
- ``r = isqrt(z*z + dx*dx)``, the integer square root (floor) of the 34-bit sum, 17 bits,
- ``tau = t + r`` (19 bits),
- sample index ``n = (tau + 32) >> 6``, the delay rounded to the nearest sample.

The channel contributes only if ``0 <= n <= 255``. Otherwise its bank is not read and its
products are zero.

Phase
~~~~~

The phase is ``phi = ((tau * k_d) >> 12) mod 1024``, the fraction of a turn to 10 bits
(``tau`` signed, ``k_d`` unsigned). Its cosine and sine are
``C = round(32767 cos(2 pi phi / 1024))`` and ``S = round(32767 sin(2 pi phi / 1024))``.
The table has 1,024 entries and is held as a quarter-wave table of 257 entries generated by
``rtl/gen_sine_rom.py``; the quarter-wave symmetry gives exactly these values.

Apodization
~~~~~~~~~~~

The half-window table ``h[0..31]`` holds 12-bit unsigned weights. For a distance ``d``
(6 fraction bits, unsigned), ``H(d) = h[d >> apod_shift]`` if ``d >> apod_shift < 32`` and
0 otherwise. With ``dx`` from the delay and peak offset ``p``:

- ``h1 = H(|dx - p|)`` and ``h2 = H(|dx + p|)``,
- even weight ``we = h1 + h2`` and odd weight ``wo = h1 - h2`` (14 bits each).

The even profile has two equal peaks at ``dx = -p`` and ``dx = +p``, and the odd profile
the same peaks with opposite signs, positive at ``dx = +p``. Both profiles follow the
pixel, because they depend only on ``x_c - x``.

Combined coefficients
~~~~~~~~~~~~~~~~~~~~~

Each weight is joined with the phase into one complex coefficient, rounded half up to
18 bits:

- ``c_even = ((we*C + 1024) >> 11, (we*S + 1024) >> 11)``,
- ``c_odd = ((wo*C + 1024) >> 11, (wo*S + 1024) >> 11)``.

A component lies within -131,036 and 131,036, so no limit is applied. A channel that does
not contribute has both coefficients zero.

Partial sums
~~~~~~~~~~~~

For a stored sample ``(I, Q)`` and a coefficient ``(c_re, c_im)`` the lane term is the
complex product, rounded half up to 20 bits:

- ``t_i = (I*c_re - Q*c_im + 8192) >> 14``,
- ``t_q = (I*c_im + Q*c_re + 8192) >> 14``.

Both fit 20 bits. Over the partition's eight channels ``c`` that contribute, ``left_i``
and ``left_q`` are the sums of the terms with ``c_even``, and ``right_i`` and ``right_q``
the sums of the terms with ``c_odd``, each kept to 24 bits. A term differs from the
exact product ``(I + jQ) w (C + jS) / 2^25`` by at most 2.5.

Quadrature lines and autocorrelation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top adds the partial sums of the enabled partitions (a disabled partition adds 0):
``E = sum(left)``, ``O = sum(right)``, complex, 26 bits per component. Then

- ``r1 = sat((E + O) >> line_shift, 16)`` and ``r2 = sat((E - O) >> line_shift, 16)``, per component.

For emission ``e`` of an ensemble of ``L`` (``e`` = 0 to ``L - 1``), with the stored lines
``r1'`` and ``r2'`` of emission ``e - 1``:

- ``e = 0``: store ``r1`` and ``r2``, set ``R1 = R2 = 0``;
- ``e >= 1``: ``R1 += r1 * conj(r1')`` and ``R2 += r2 * conj(r2')``, then store ``r1`` and ``r2``.

``a * conj(b)`` has real part ``a_re b_re + a_im b_im`` and imaginary part
``a_im b_re - a_re b_im``. The sums are 48 bits and wrap (an ensemble of 256 needs 42).

Velocity
~~~~~~~~

During emission ``L - 1`` the updated ``R1`` and ``R2`` go to two arctangent units. Each
computes ``theta = atan2(im, re)`` as 16 bits of a turn:

1. ``m`` is the larger bit length of ``re`` and ``im``, where the bit length of a negative
   ``v`` is that of ``-v - 1``. With ``k = max(0, m - 22)``, both are shifted right by ``k``.
2. If ``re < 0``, both are negated and ``theta`` starts at ``-32768`` (half a turn); else at 0.
3. Sixteen iterations ``i = 0`` to ``15`` with ``A[i] = round(65536 atan(2^-i) / (2 pi))``: if
   ``im >= 0`` then ``re, im = re + (im >> i), im - (re >> i)`` and ``theta += A[i]``, else
   ``re, im = re - (im >> i), im + (re >> i)`` and ``theta -= A[i]``. ``re`` and ``im`` are
   26 bits, and ``theta`` wraps at 16 bits.

With ``theta1`` from ``R1`` and ``theta2`` from ``R2``, axial phase is
``wrap16(theta1 + theta2) >> 1`` and lateral phase ``wrap16(theta1 - theta2) >> 1``, where
``wrap16`` keeps 16 bits as a signed number. The magnitude field is ``min(15, m1 >> 2)``,
with ``m1`` the bit length of step 1 for ``R1``. The host turns phases into velocity by
``v_z = axial * c f_prf / (2 f_0)`` and ``v_x = lateral * lambda_x f_prf``, where
``lambda_x`` is the lateral oscillation period; these are outside the block. With ``k_d = f_0 / f_s``,
motion away from the array gives a negative axial phase and motion towards higher channel
numbers a positive lateral phase. A zero sum has no angle; the algorithm still gives a
defined value (``theta = 18182`` for ``(0, 0)``), which the results carry.

Memory BIST signature
~~~~~~~~~~~~~~~~~~~~~

The signature register is a 32-bit MISR with the polynomial x^32 + x^22 + x^2 + x + 1.
One step with input word ``d`` is ``s' = ((s << 1) ^ (s[31] ? 0x0040_0007 : 0) ^ d) mod 2^32``.
It is reset to 0 when ``mbist_start`` arrives. Each engine runs March C- over 1,024 addresses:
``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``, one operation a
cycle, with all-zero and all-one words and every mask bit set. For every read cycle the
MISR takes one step per 32-bit word read, in a fixed order, so no bits are folded
together:

- partition: bank 0 word, then bank 1 word (both banks run the same March together;
  writes go through port A's BIST pins and reads through port B's);
- top: for macros 0 to 7 in turn, the low 32 bits then the high 32 bits (all eight run
  together).

A row that always reads zeros, or a macro that is never written, changes the read words
of some elements and therefore the signature.

Operation
---------

Arming and capture
~~~~~~~~~~~~~~~~~~

The host configures the registers and sets ``CONTROL.arm``. The armed level crosses to the
capture domain through a synchronizer. While armed, with no window open and the
synchronized ``bank_busy`` low, a synchronized trigger rise starts an emission: at the next
beat 0 the capture unit begins to count ``SKIP`` sample periods and then writes 256 sample
periods. On beat ``k`` of sample period ``n`` it writes, for each partition ``s``, word
``2s`` to bank 0 and word ``2s + 1`` to bank 1 at address ``256k + n``. A window is 1,024
beats (25.6 us at 40 MHz), plus ``4 * SKIP`` beats before it.

At the end of the window the capture unit raises a window-full request level, which the
core takes through a synchronizer. The core accepts it by setting ``bank_busy``, and
capture drops the request when it sees ``bank_busy``.

While armed, a trigger rise that is not taken (during a window, while the window-full
request is pending or ``bank_busy`` is high, or while a start is pending) is dropped. The
drop crosses to the core as a toggle, and the core counts it in ``DROPPED``. A rise in the
first two ``capture_clk`` cycles after the synchronized arm has risen raced the arm, and
it is neither taken nor counted. A trigger that races the end of a pass may still be
counted.

A drop that reaches the core before the ensemble's last pass starts marks every result of
that ensemble (the ``dropped`` bit). A drop while the last pass of an ensemble is in
flight, or while a pass in flight closes an ensemble because ``arm`` rose, marks no
ensemble. Capture judges a trigger against its synchronized copy of ``bank_busy``, so its
drop can reach the core up to about 13 core cycles after ``bank_busy`` has fallen. The
sequencer therefore discards drops for 16 core cycles after a closing pass releases the
banks, and keeps the core gate open for that time. The next ensemble's first drop cannot
come sooner than 12 capture cycles after the release (its first trigger is taken two
cycles after capture sees ``bank_busy`` low, and the next rise follows at least 10 cycles
later). Each ensemble starts clear.

Setting ``CONTROL.arm`` starts a new ensemble, so the emission index returns to 0. Only a
change of ``arm`` from 0 to 1 does so. A write of 1 while armed, and a disarm, keep the
index. A rise during a pass takes effect when that pass ends. The pass in flight
completes, its results leave if it was the ensemble's last pass, and the index is 0
afterwards. The index also returns to 0 after the last emission of an ensemble.

Beamforming pass
~~~~~~~~~~~~~~~~

On accepting the window the core starts a pass. The sequencer raises ``pixel_pass`` at
least 4 cycles before the first slot and issues one pixel every ``8 / LANES`` cycles to the
four partitions in lockstep, with ``pixel_valid`` on the slot's first cycle. In each
partition a lane serves one bank (``LANES = 2``) or both banks (``LANES = 1``) and handles
one channel a cycle, in channel order ``k = 0`` to ``3`` of bank 0 and then of bank 1.

The stages of one slot are counted from the edge at which a bank samples the slot's first
address:

.. list-table::
   :header-rows: 1

   * - Stage
     - First channel
     - Last channel, ``LANES = 1``
     - Last channel, ``LANES = 2``
   * - bank samples the address
     - 0
     - 7
     - 3
   * - read data registered at ``B_DOUT``, coefficients registered
     - 1
     - 8
     - 4
   * - sample times ``c_even`` and ``c_odd`` into the term register
     - 2
     - 9
     - 5
   * - term added into the ``psum_*`` port register
     - 3
     - 10
     - 6

``psum_valid`` rises with the register's last addition, 10 cycles after the first address
was sampled at ``LANES = 1`` and 6 cycles at ``LANES = 2``, against the limit of 10. The
channel delay with its square root runs ahead of cycle 0, and so does the coefficient
pipeline: the phase and the window indexes at cycle -1, the cosine, sine and weights at
cycle 0 and the combined coefficients at cycle 1, on the edge that registers the read data.
The address waits one cycle in its own register for them. None of this is part of the
count. The term register holds each term as three column sums of its Booth rows (bits 13:0,
23:14 and 33:24 of the unshifted product), and the sum stage joins them as it adds the term
into the partial sum. ``vfb_latency_check`` in the partition checks the count in every testbench run,
from the cycle in which the address register holds step 0 of a slot.

From ``pixel_valid`` at the partition's pins to ``psum_valid`` at its pins takes
``18 + 8 / LANES`` cycles (26 at ``LANES = 1``): one in the input register, 15 from issue
to cycle 0, and the stages above. The top's sequencer takes the partial sums that many
cycles after its own ``pixel_valid`` register.

The top registers the partial sums of all four partitions on the same edge, adds them,
forms the lines and performs one read-modify-write of the pixel's state: the read in one
slot phase and the write in another, so one single-port macro never sees two accesses in a
cycle. Pixel ``p`` lives at address ``p mod 1024`` of state row ``p div 1024``; column 0
holds ``r1`` and ``r2`` and columns 1 to 3 hold ``R1`` and ``R2``.

Column 0 holds ``{r2_im, r2_re, r1_im, r1_re}``, ``r1_re`` in bits 15:0. The sums form
the 192-bit vector ``V = {R2_im, R2_re, R1_im, R1_re}``, ``R1_re`` in bits 47:0, and column
``c`` (1 to 3) holds ``V[64c - 1 : 64c - 64]``.

During the last emission of an ensemble the updated sums go on to the velocity unit and the
result FIFO (32 words). The sequencer issues a pixel only when the FIFO has room for every
pixel in flight, so ``result_ready`` low stalls the pass without loss. The pass ends when
the last pixel has left the state pipeline; the core then clears ``bank_busy``.

A pass of 2,048 pixels takes 16,384 cycles at ``LANES = 1`` (159.1 us). Around it come
about 0.6 us of handshakes and drain: the window-full request and its synchronizer
(about 55 ns), the lead of ``pixel_pass`` (40 ns), the 41 cycles from the last pixel's
issue to its state write (398 ns), and ``bank_busy`` back through the capture
synchronizer (75 ns). The shortest emission interval is therefore 25.6 us + 159.1 us +
0.6 us, about 185.3 us, plus 0.1 us per skipped sample. At ``LANES = 2`` the pass is
79.5 us and the interval about 105.7 us plus the skip.

Clocks, resets and gating
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 9.71 ns
     - sequencer, lanes, state pipeline, velocity, result FIFO, core registers, BIST engines
   * - ``capture_clk``
     - 25 ns
     - capture unit, bank port A, ``SKIP``
   * - ``ring_clk``
     - 40 ns
     - ring nodes
   * - ``tck``
     - 40 ns
     - TAP

The four clocks are mutually asynchronous. Crossings use only two-flop synchronizers
(``vfb_sync``) for levels and toggles, the window-full request against ``bank_busy``, the
request and acknowledge of register access, and data held stable under a synchronized
qualifier (ring address and data, BIST signatures). Besides the synchronizer of its own
clock, each of ``capture_rst_n`` and ``trst_n`` has a two-flop reset synchronizer of
``core_clk`` (``u_capture_live`` and ``u_tap_live`` in ``vfb_top``), released two
``core_clk`` edges after the pin. Through them the core follows the toggles that those
resets clear, so a capture or TAP reset makes no event in the core.

Each level has root clock gates (``vfb_clock_gate``) for its core and capture domains. At
the top, a free-running branch ahead of each gate clocks the reset, trigger and handshake
synchronizers, the gate-enable registers, the beat counter with its registered valid, and
the result FIFO's read side with the output registers. In the partition, the free-running
branch clocks the register handshake and the registers of ``subaperture_enable``,
``pixel_pass``, ``pixel_armed``, ``mbist_mode``, ``pixel_valid`` and ``mbist_start``, so
``pixel_valid`` and ``mbist_start`` are each taken for exactly one cycle whether or not
the partition's gate is open. The top core gate opens for an armed window or pass in
progress, a pipeline not drained, a non-empty FIFO, a handshake not idle (including any
partition's ``ring_pending``), ``mbist_mode`` and ``test_mode``. The top capture gate
opens for a window in progress or about to start and ``test_mode``. The partition core
gate opens for ``subaperture_enable`` with ``pixel_pass``, a pipeline not drained, a
register access in progress, ``mbist_mode`` and ``test_mode``; its capture gate for
``capture_wen`` and the registered write and ``test_mode``. Registers with load enables
are gated by cells inferred at synthesis.

The sequencer holds ``pixel_pass`` high for a pass through the cycle after its last slot
strobe, and the partition's pipeline then keeps its clock by itself. Every issued channel
holds the gate open for 18 more edges at either lane count, so after the last channel of a
pass the gate stays open up to the edge that clears ``psum_valid`` again, one cycle after
the last partial sum has left. Assertions in the partition check that the gate never
closes while a slot taken at its pins has not yet left, and that the drain count is zero
once no slot is in flight.

Both levels' clock trees are built of ``sg13g2_buf_16``, except that in the partition the
tree roots, and the buffer beside each clock gate with more than one load, are
``sg13g2_buf_8``, a lighter load for the size-1 gates. At the top, the port registers' own
branches, added after the tree, use ``sg13g2_buf_8`` taps and ``sg13g2_buf_2`` delay
stages. Leaves hold at most eight registers within 60 um, clock gates and macro pins are
clustered in fours within 100 um, repeaters stand every 300 um, and a tree driver with
more than eight loads is split after the tree is built, so that every sink below it gains
the same stage. The top's tree allows for the partitions' insertion delay from their
timing views, so a partition's clock pin is reached earlier than the top's registers by
about that delay. The top's root gates are placed at the mean position of their loads
before the tree is built, because the tree's root buffer stands there and a size-1 gate
cannot drive a long wire to it. The core root gate therefore sits about 600 um south of
the die centre, which the plan named for it. The latencies that result are in the run
records.

A designed top tree is selected by ``VFB_CLOCK_DESIGN = 1``. The core and capture
clocks then run up spines of buffers, one every 300 um, to root gates at the die centre,
the partitions' core and capture pins hang on an H-tree of the flow's own from each root
gate (a trunk to the band below the partition row, arms to the middle of each partition
pair, then one branch to each pin), and the builder makes the other trees without
balancing them. Chains of ``sg13g2_buf_2`` then raise each register group below a gate
to the latest mean arrival of its clock at the slow corner, with a partition's pins
counted with the insertion of its timing view. Its first build did not close, as the run
records describe, so it is not the default.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - sample bank
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 2 per partition
     - 4 channels x 256 samples; port A writes on ``capture_clk``, port B reads on ``core_clk``
   * - pixel state
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 8 at the top
     - 2 rows x 4 columns, one word per pixel and column

Each macro sits behind a wrapper (``vfb_bank_ram``, ``vfb_state_ram``) that ties
``A_DLY`` and ``B_DLY`` high and the bit masks to all ones outside BIST, and asserts
``MEN`` only in a cycle that reads or writes. The clock-to-output time is 7.5 ns at the
slow corner, so read data goes straight into a register at the macro's pins, leaving
about 1.5 ns for the wire and the register's setup.

Floorplan
---------

The partition is placed once and used four times at R0. Its two banks sit side by side
against the north edge with their pins facing south. The strip below them holds the read
data registers, the port A write registers and the BIST engine, and the lanes, the
partial-sum registers and the ring node fill the area below, towards the pins. Every
partition pin is on the south edge: bank 0's write data in the west third, bank 1's in
the east third, and all other pins in the middle third.

The top places the partition row along its north edge, ``u_subaperture0`` to
``u_subaperture3`` from west to east with 30 um channels, centred on the die. Below the
row lies the tree band with the partial-sum adders, the quadrature stage and the
sequencer. The eight state macros stand at the centre in two rows of four around a
cross-shaped channel: row 0 faces down (R0) and row 1 faces up (MX), so both rows' pins
face the horizontal arm, which holds the read-modify-write datapath. The horizontal arm
is 320 um high and the vertical arm 300 um wide. The two macros of a pair stand a macro
halo (20 um) apart, because their own Metal1 and N-well shapes reach their edges. The
gap clears the kit's Metal1 space (M1.b, 0.18 um) and N-well spacing (NW.b1, 1.8 um)
and leaves room for a TopMetal1 strap of the top's grid (2.2 um wide, with 1.64 um of
space on each side). Rows stop a halo short of every macro, so no cell stands in the gap. Neither macro passes vertical wires,
because both block Metal2 and Metal4, so every net between the south strip and the
north half that does not go round the block uses the vertical arm, the capture wires of
the two middle partitions among them. The macros' 2,000 signal pins all sit on Metal2 at
the horizontal arm's edges. At 120 um and 160 um both arms overflowed in global routing
(see the run records). The ring node,
configuration registers, TAP, BIST control and the reset and trigger synchronizers sit
west of the state block. Capture input registers line the south edge next to their pins,
with the result FIFO and output registers at its centre. The ``capture_data`` pins run
west to east in the front end's order, the result, ``core_clk`` and ``capture_clk`` pins
sit at the centre of the south edge, and ring, trigger, TAP, scan and reset pins are on
the west edge.

``flow/floorplan.py`` derives both outlines from the synthesized cell area, so the
numbers below follow the netlist. The top's die is held within the die-area goal: where
the area would exceed it, the width gives way first, down to the partition row, and the
utilization rises instead.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization target
     - Die
     - Rule
   * - partition
     - 54%
     - 1431.36 x 1304.10 um
     - width from the two banks and a 40 um gap, height from the area
   * - top
     - 52%
     - 6296.64 x 3163.86 um
     - 2:1 from the area, wider than the partition row (5,815 um)

Utilization counts standard cells, SRAM macros and partition outlines over the core area.

Power grid and drop
-------------------

Both levels route signals on Metal1 to Metal5. The partition's grid has Metal1 rails,
Metal5 straps that cross the banks' Metal4 supply pins, and TopMetal1 straps, which are
its supply pins. The top adds TopMetal2 straps over the partitions' TopMetal1. The chip
feeds each rail at six TopMetal2 taps, two on the north edge and two on each of the west
and east edges, which are the top's only supply pins.

The static drop limit of 2% per rail at 1.25 times full-load power is 1.6% at full-load
power. It is shared as 1.1% for the top (taps to partition pins and the top's cells) and
0.5% inside a partition, because the two drops add. Full load is the testbench's
workload run, an ensemble with every partition active.
