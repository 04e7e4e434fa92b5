Vercelli-VFB interface
======================

This manual gives everything that is seen at the ports and through the registers of
the two levels, ``vfb_top`` and ``vfb_subaperture``. The datapath that turns samples
into results is defined in the specification. All ports are active high unless the
name ends in ``_n``. Every output is driven from a register.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Domain
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     - core
     - south, centre
     - 103 MHz beamforming clock (9.71 ns)
   * - ``core_rst_n``
     - 1
     - in
     - core
     - south, centre
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``capture_clk``
     - 1
     - in
     - capture
     - south, centre
     - 40 MHz capture clock (25 ns)
   * - ``capture_rst_n``
     - 1
     - in
     - capture
     - south
     - capture reset
   * - ``capture_valid``
     - 1
     - in
     - capture
     - south
     - one beat of eight channel words
   * - ``capture_data``
     - 256
     - in
     - capture
     - south
     - word ``w`` in bits ``32w+31:32w``, I in the low half and Q in the high half
   * - ``result_valid``
     - 1
     - out
     - core
     - south, centre
     - result word offered
   * - ``result_ready``
     - 1
     - in
     - core
     - south, centre
     - result word taken when high with ``result_valid``
   * - ``result_data``
     - 48
     - out
     - core
     - south, centre
     - result word, see Result word
   * - ``ring_clk``
     - 1
     - in
     - ring
     - west
     - 25 MHz register ring clock (40 ns)
   * - ``ring_rst_n``
     - 1
     - in
     - ring
     - west
     - ring reset
   * - ``ring_in_valid``
     - 1
     - in
     - ring
     - west
     - one frame byte on ``ring_in_data``
   * - ``ring_in_data``
     - 8
     - in
     - ring
     - west
     - frame byte
   * - ``ring_out_valid``
     - 1
     - out
     - ring
     - west
     - one frame byte on ``ring_out_data``
   * - ``ring_out_data``
     - 8
     - out
     - ring
     - west
     - frame byte
   * - ``trigger``
     - 1
     - in
     - asynchronous
     - west
     - emission trigger from the scanner
   * - ``tck``
     - 1
     - in
     - tck
     - west
     - test clock, 25 MHz at most
   * - ``trst_n``
     - 1
     - in
     - tck
     - west
     - test reset
   * - ``tms``
     - 1
     - in
     - tck
     - west
     - test mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - 1
     - in
     - tck
     - west
     - test data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - 1
     - out
     - tck
     - west
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - 1
     - in
     - test
     - west
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - test
     - west
     - opens every clock gate, bypasses the reset synchronizers, holds every ``MEN`` low
   * - ``scan_in``
     - 80
     - in
     - test
     - west
     - chain inputs, see Scan chains
   * - ``scan_out``
     - 80
     - out
     - test
     - west
     - chain outputs

The ``capture_data`` pins run west to east in the front end's order: pin ``p``
(``p`` = 0 to 255, counted from the west) carries ``capture_data[32 (p mod 8) + (p div 8)]``.

Partition ports
---------------

Every partition port is on the south edge of ``vfb_subaperture``. Bank 0's write pins
occupy the west third, bank 1's the east third, and every other pin the middle third.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Domain
     - Function
   * - ``core_clk``, ``capture_clk``, ``ring_clk``
     - 1 each
     - in
     - each
     - clocks from the top's gated core and capture branches and the ring clock.
       ``core_clk`` may stop while no pass, drain, register access or BIST needs it. The
       partition needs one ``capture_clk`` edge after the edge that samples its last
       ``capture_wen``.
   * - ``core_rst_n``, ``capture_rst_n``, ``ring_rst_n``
     - 1 each
     - in
     - each
     - resets as released by the top's synchronizers
   * - ``capture_wdata``
     - 64
     - in
     - capture
     - bank 0 word in bits 31:0, bank 1 word in bits 63:32
   * - ``capture_waddr``
     - 10
     - in
     - capture
     - bank address ``256k + n``
   * - ``capture_wen``
     - 1
     - in
     - capture
     - write both banks at ``capture_waddr``
   * - ``pixel_valid``
     - 1
     - in
     - core
     - slot strobe, one cycle at the start of each pixel slot
   * - ``pixel_pass``
     - 1
     - in
     - core
     - high from at least 4 cycles before the first slot of a pass through the cycle after
       its last slot strobe
   * - ``pixel_x``
     - 16
     - in
     - core
     - lateral pixel position, signed, 6 fraction bits, unit ``u``, taken only with
       ``pixel_valid``
   * - ``pixel_z``
     - 16
     - in
     - core
     - pixel depth, signed, 6 fraction bits, unit ``u``, taken only with ``pixel_valid``
   * - ``pixel_tx_delay``
     - 18
     - in
     - core
     - transmit delay less the delay offset, signed, 6 fraction bits, in samples, taken
       only with ``pixel_valid``
   * - ``pixel_armed``
     - 1
     - in
     - core
     - the block is armed, so beamforming registers refuse writes
   * - ``subaperture_enable``
     - 1
     - in
     - core
     - this partition takes part in the pass. While low, no slot is taken and
       ``psum_valid`` stays low
   * - ``psum_valid``
     - 1
     - out
     - core
     - the partial sums hold a complete pixel
   * - ``psum_left_i``, ``psum_left_q``
     - 24 each
     - out
     - core
     - even-profile line partial sum, signed
   * - ``psum_right_i``, ``psum_right_q``
     - 24 each
     - out
     - core
     - odd-profile line partial sum, signed
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring
     - frame bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring
     - frame bytes to the next node
   * - ``ring_pending``
     - 1
     - out
     - ring
     - a register access waits for the partition's core domain
   * - ``mbist_mode``
     - 1
     - in
     - core
     - memory BIST owns the banks
   * - ``mbist_start``
     - 1
     - in
     - core
     - one-cycle pulse that starts March C-
   * - ``mbist_done``
     - 1
     - out
     - core
     - the engine has finished, held until ``mbist_start`` or reset
   * - ``mbist_signature``
     - 32
     - out
     - core
     - signature register
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - test
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - test
     - chain ports

The names ``left`` and ``right`` label the two adder trees. The left tree carries the
even apodization profile and the right tree the odd one.

Port timing
-----------

Budgets count from the mean clock arrival at the registers of the receiving or sending
level.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``capture_valid``, ``capture_data``
     - ``capture_clk``
     - 11.0 ns
     -
   * - ``result_ready``
     - ``core_clk``
     - 4.9 ns
     -
   * - ``result_valid``, ``result_data``
     - ``core_clk``
     -
     - 4.4 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 18.0 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 18.0 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 40% of the period
     -
   * - ``tdo``
     - ``tck``
     -
     - 40% of the period
   * - partition ``pixel_*``, ``subaperture_enable``, ``mbist_mode``, ``mbist_start``
     - ``core_clk``
     - 3.7 ns, at least 0.4 ns at the fast corner
     -
   * - partition ``psum_*``, ``mbist_done``, ``mbist_signature``
     - ``core_clk``
     -
     - 6.3 ns
   * - partition ``capture_w*``
     - ``capture_clk``
     - 12.0 ns, at least 0.4 ns
     -
   * - partition ``ring_*``
     - ``ring_clk``
     - 19.0 ns
     - 19.0 ns

Minimum input delays are 0 ns at the top's ports.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``axial``
     - axial phase per emission, signed, in units of 2^-16 turn
   * - 31:16
     - ``lateral``
     - lateral phase per emission, signed, in units of 2^-16 turn
   * - 42:32
     - ``pixel``
     - pixel index, 0 to 2047
   * - 43
     - ``dropped``
     - a trigger drop reached the core before the ensemble's last pass started. A drop
       while the last pass of an ensemble is in flight, or while a pass in flight closes
       an ensemble because ``arm`` rose, marks no ensemble, even when the trigger races
       the end of that pass, and each ensemble starts clear
   * - 47:44
     - ``magnitude``
     - bit length of the larger component of R1, divided by four

One result leaves for each pixel of the region, in pixel order, at the end of every
ensemble. ``result_data`` and ``result_valid`` hold while ``result_ready`` is low.

Register ring
-------------

Frames
~~~~~~

The ring carries frames of seven bytes, each byte with ``ring_in_valid`` high. Bytes of
one frame can be separated by idle cycles. The host sends a frame only after the
previous one has returned, so at most one frame is in the ring.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count: 0 for the top, 1 to 4 for ``u_subaperture0`` to ``u_subaperture3``,
       255 for a frame that has been served
   * - 1
     - bit 7 is 1 for a write and 0 for a read, bits 6:0 the register address
   * - 2 to 5
     - data, most significant byte first
   * - 6
     - status, sent as 0 by the host

Each node stores a frame whole. A node that receives hop count 0 performs the access, then
sends the frame on with hop count 255, the status byte set and in bytes 2 to 5 the read
data, or for a write the frame's data unchanged. A node that receives any other count
below 255 sends the frame on with the count less one. A served frame passes unchanged. A
frame leaves a node no earlier than one ``ring_clk`` cycle after its last byte arrived,
and its seven bytes leave in seven consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Meaning
   * - 0
     - served
   * - 1
     - write refused, because the block was armed or a pass was running
   * - 2
     - address not decoded; read data is 0

A node's ``pending`` output also stays high while an acknowledge from before a ring
reset is still high, so the core gates stay open until that handshake has ended. Status
bits 3 to 7 are 0, and an undecoded read returns 0.

The frame's path is ``ring_in``, the top's node, ``u_subaperture0`` to
``u_subaperture3``, and back through one register stage of the top to ``ring_out``.
A frame whose count is still below 255 at ``ring_out`` addressed no node.

Access and ownership
~~~~~~~~~~~~~~~~~~~~

Every register belongs to the core domain or the capture domain of its level and is
reset only by that domain's reset. The ring node holds the address and data stable and
raises a request level, which the owning domain takes through a two-flop synchronizer.
The owner performs the write or the read, records the outcome and raises its
acknowledge level, which returns through a two-flop synchronizer. The node then drops
the request, the owner drops the acknowledge, and the node sends the frame on once the
dropped acknowledge has arrived. ``ring_pending`` (and the same level inside the top)
is high from the request to the end of the handshake, and keeps the core root gates of
both levels open until then.

A write to a beamforming register is refused while the block is armed or a pass is
running, and the register keeps its value. The control register is never refused.

Top registers (hop count 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addresses 0x10 to 0x1F belong to the top's capture domain and every other address to its
core domain. Width counts the bits that a register holds. Its other bits read as 0 and
are ignored by a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Width
     - Reset
     - Access
     - Domain
     - Write while armed or busy
   * - 0x00
     - ``ID``
     - bits 31:16 0x5646, bits 15:8 node type 0 (top), bits 7:0 ``LANES``
     - 32
     - 0x5646_0000 + ``LANES``
     - read only
     - core
     - ignored, served
   * - 0x01
     - ``CONTROL``
     - bit 0 ``arm``
     - 1
     - 0
     - read, write
     - core
     - performed
   * - 0x02
     - ``STATUS``
     - bit 0 armed, bit 1 pass running, bit 2 bank busy, bit 3 last write refused,
       bits 15:8 emission index in the ensemble, advanced when a pass ends
     - 12
     - 0
     - read only
     - core
     - ignored, served
   * - 0x03
     - ``ENSEMBLE``
     - bits 8:0 emissions per ensemble, 2 to 256
     - 9
     - 8
     - read, write
     - core
     - refused
   * - 0x04
     - ``APERTURE``
     - bits 3:0 ``subaperture_enable`` of ``u_subaperture0`` to ``u_subaperture3``
     - 4
     - 0xF
     - read, write
     - core
     - refused
   * - 0x05
     - ``LINE_SHIFT``
     - bits 3:0 right shift of the quadrature lines before storage
     - 4
     - 0
     - read, write
     - core
     - refused
   * - 0x06
     - ``ORIGIN``
     - bits 15:0 ``x0``, bits 31:16 ``z0`` (signed, 6 fraction bits)
     - 32
     - 0
     - read, write
     - core
     - refused
   * - 0x07
     - ``STEP``
     - bits 15:0 ``x_step``, bits 31:16 ``z_step`` (signed, 6 fraction bits)
     - 32
     - 0
     - read, write
     - core
     - refused
   * - 0x08
     - ``ANGLE``
     - bits 15:0 ``cos_theta``, bits 31:16 ``sin_theta`` (signed, 14 fraction bits)
     - 32
     - 0x0000_4000
     - read, write
     - core
     - refused
   * - 0x09
     - ``DELAY_OFFSET``
     - bits 17:0 delay offset in samples (signed, 6 fraction bits)
     - 18
     - 0
     - read, write
     - core
     - refused
   * - 0x0A
     - ``REGION``
     - bits 5:0 rows in the region, 0 meaning 64
     - 6
     - 0
     - read, write
     - core
     - refused
   * - 0x0B
     - ``DROPPED``
     - bits 15:0 dropped triggers since core reset, saturating. ``DROPPED`` counts
       triggers dropped while armed, and a trigger while disarmed is ignored
     - 16
     - 0
     - read only
     - core
     - ignored, served
   * - 0x10
     - ``SKIP``
     - bits 15:0 samples skipped after the trigger before the window opens
     - 16
     - 0
     - read, write
     - capture
     - refused while armed or while a window is pending or open

For the core registers, armed or busy means that ``STATUS`` bit 0, 1 or 2 is set in the
access cycle. A refused write leaves the register as it was, returns status bit 1 and
sets ``STATUS`` bit 3. That bit holds the outcome of the last write to any core-domain
address of the top, so a served write clears it, and a write to ``SKIP`` leaves it
alone. ``SKIP`` is refused while the capture unit's synchronized copy of ``arm`` is high,
from a taken trigger to the window's first beat, and while the window is open. After a
disarm it is therefore writable during the pass, while the core registers are not.
``CONTROL`` is never refused. Writes to read-only registers change nothing and are
served. Addresses not listed are not decoded.

Partition registers (hop count 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Width
     - Reset
     - Access
     - Domain
     - Write while armed or busy
   * - 0x00
     - ``ID``
     - bits 31:16 0x5646, bits 15:8 node type 1 (partition), bits 7:0 ``LANES``
     - 32
     - 0x5646_0100 + ``LANES``
     - read only
     - partition core
     - ignored, served
   * - 0x01 to 0x08
     - ``CHANNEL_X0`` to ``CHANNEL_X7``
     - bits 15:0 lateral position ``x_c`` of the partition's channel 0 to 7 (signed, 6
       fraction bits)
     - 16
     - 0
     - read, write
     - partition core
     - refused
   * - 0x09
     - ``DEMOD``
     - bits 15:0 ``k_d``, demodulation phase per sample (unsigned, in units of 2^-16 turn)
     - 16
     - 0
     - read, write
     - partition core
     - refused
   * - 0x0A
     - ``APOD``
     - bits 15:0 peak offset ``p`` (unsigned, 6 fraction bits), bits 19:16 ``apod_shift``
     - 20
     - 0
     - read, write
     - partition core
     - refused
   * - 0x0B
     - ``STATUS``
     - bit 3 last write refused
     - 1
     - 0
     - read only
     - partition core
     - ignored, served
   * - 0x20 to 0x3F
     - ``APOD_TABLE0`` to ``APOD_TABLE31``
     - bits 11:0 half-window weight ``h`` (unsigned)
     - 12
     - 0
     - read, write
     - partition core
     - refused

A partition is armed or busy while its registered copy of ``pixel_armed`` or of
``pixel_pass`` is high. ``pixel_armed`` is high while the block is armed or the banks
are busy, so partition registers refuse writes from the acceptance of a window to the
end of its pass. A refused write leaves the register as it was, returns status bit 1
and sets ``STATUS`` bit 3, which holds the outcome of the last write to any address of
that partition. Addresses not listed are not decoded.

Partition channel ``c`` of ``u_subaperture<s>`` is scanner channel ``8s + c``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001.
Instructions not listed select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x1564_6001
   * - 0b1000
     - ``MBIST_CTRL``
     - 2 bits, bit 0 ``mbist_mode`` and bit 1 start
   * - 0b1001
     - ``MBIST_STATUS``
     - 165 bits, captured: bits 4:0 done of the top and ``u_subaperture0`` to 3, then five
       32-bit signatures in the same order from bit 5
   * - 0b1111
     - ``BYPASS``
     - 1 bit

Data registers shift least significant bit first. ``MBIST_CTRL`` reads back its last
update, and Test-Logic-Reset clears it, so ``mbist_mode`` falls. An Update-DR of
``MBIST_CTRL`` issues a start only when it writes 0b11 while ``mbist_mode`` is already 1.
A start while ``mbist_mode`` is low is ignored, and a TAP reset starts no engine. A start
whose update clears bit 0 is ignored too. From a start until its synchronized done bit has
been seen low, each done bit and its signature read as 0, so a poll never returns the
previous run's result. An ignored start does not make them read as 0. Memory BIST runs
only in ``mbist`` mode: set ``mbist_mode``, wait at least 8 ``tck`` cycles, issue start,
poll ``MBIST_STATUS`` until all five done bits are 1. Clearing ``mbist_mode`` returns the
macros to functional use after 8 ``tck`` cycles. Functional traffic during BIST is not
allowed; the outcome is undefined.

Scan chains
-----------

``scan_in[15:0]`` and ``scan_out[15:0]`` of the top are its own chains.
``scan_in[16 + 16s + c]`` and ``scan_out[16 + 16s + c]`` are chain ``c`` of
``u_subaperture<s>``. Each chain stays in one clock domain and holds at most 400 flops.
Outside ``shift`` mode ``scan_en`` and ``test_mode`` are held at 0, except that
``test_mode`` may rise and fall while every reset pin is held low (entry to and exit from
test before the resets are released), or at power-up before the first clock edge. Register accesses and transfers are made only with
``test_mode`` at 0, because it opens every clock gate and registers with load enables
then reload in every cycle.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of
its own clock at the top. The partitions take the released resets. In ``shift`` mode
``test_mode`` selects the raw pin instead.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains then do
     - Minimum length
   * - ``core_rst_n``
     - sequencer, pass, pixel state pipeline, velocity unit, result FIFO and port,
       core registers of both levels, ``bank_busy``, BIST engines
     - Capture sees ``bank_busy`` fall and may open the next window. A window open at the
       reset completes, and its pass runs on the reset values with no results. A ring
       access whose acknowledge the ring node has already taken returns that access's
       outcome. Any other is performed after the reset, on the reset values, even when
       the core performed it before the reset.
     - the longer of 4 ``core_clk`` cycles and 2 ``ring_clk`` cycles (80 ns)
   * - ``capture_rst_n``
     - capture unit, beat counter, window, ``SKIP``
     - An open window is abandoned, so no window-full request is raised, and a pass in
       progress completes on the samples already stored. A window-full request still
       pending may or may not start a pass. A ``SKIP`` access whose acknowledge the ring
       node has already taken returns that access's outcome, and any other is performed
       after the reset, on the reset values. The reset adds nothing to ``DROPPED`` and
       marks no result, and a drop in the last few ``core_clk`` cycles before it may go
       uncounted.
     - 4 ``capture_clk`` cycles
   * - ``ring_rst_n``
     - ring nodes of both levels, including a frame in flight
     - the owning domain completes a request already taken and drops its acknowledge;
       no register changes because of the ring reset
     - 4 ``ring_clk`` cycles
   * - ``trst_n``
     - TAP state machine, instruction and ``MBIST_CTRL``, which no other reset clears.
       ``trst_n`` must be asserted at power-up with the other resets, and held low while
       the TAP is unused.
     - ``mbist_mode`` falls in the core domain
     - 4 ``tck`` cycles

The core reset must outlast the ring node's release of its request, which can come up to
two ``ring_clk`` cycles after the node first samples the acknowledge. A shorter reset can
clear the core's side of a handshake whose request is still high, and a write that the
node returns as refused is then performed after the reset.

While a domain is in reset its ports accept no transfer: ``result_valid`` is low during
core reset, capture beats are ignored during capture reset, and ring bytes are ignored
during ring reset. After a reset pin rises, the first transfer on that domain's port is
allowed in the fourth cycle of its clock (the first cycle whose rising edge is the fourth
after the release). This covers the two synchronizer stages and one more register.

Timing of the capture bus and trigger
-------------------------------------

The front end sends whole sample periods of four beats, beat ``k`` of a period carrying
channel ``4w + k`` in word ``w``. The first beat after a capture reset is beat 0, and it is
sent no earlier than the fourth ``capture_clk`` edge after ``capture_rst_n`` rises.
Beats are counted modulo 4 by a counter that runs on the free-running capture branch, so
idle cycles with ``capture_valid`` low do not change the count, whether or not a window
is open.

The trigger is asynchronous but must rise while beat 1 or beat 2 of a sample period is on
the bus, stay high for at least 8 ``capture_clk`` cycles, and low for at least 2
``capture_clk`` cycles between rises. Its synchronizer then resolves either one or two
edges before beat 3, and in both cases the window opens at the next beat 0. The window
skips ``SKIP`` whole sample periods and then stores 256.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - port A write and port B read of one bank address
     - cannot occur: capture writes a bank only while ``bank_busy`` is low, and the lanes
       read only during a pass, while it is high
   * - ring access while a window is open or a pass runs
     - reads are served; writes to beamforming registers and ``SKIP`` are refused with
       status bit 1; writes to ``CONTROL`` are served
   * - trigger during a window or a pass, or while ``bank_busy`` is high
     - the trigger is dropped, ``DROPPED`` counts it, and the results of the ensemble
       may carry the ``dropped`` bit (see Result word)
   * - ``result_ready`` low at the end of an ensemble
     - the sequencer stops issuing pixels while the FIFO cannot take every pixel in flight;
       no result is lost or repeated, and the next window waits for the pass to end
   * - disarm during a window or pass
     - the window or pass completes; no later trigger is taken
   * - BIST entry and exit
     - only while idle; ``mbist_mode`` forces every functional ``MEN`` low and the BIST
       engines drive the macros' BIST ports after 2 core cycles
   * - ring accesses from two sources
     - cannot occur: the ring holds one frame at a time
