module vfb_subaperture #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        capture_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        capture_rst_n,
  input  logic        ring_rst_n,
  input  logic [63:0] capture_wdata,
  input  logic [9:0]  capture_waddr,
  input  logic        capture_wen,
  input  logic        pixel_valid,
  input  logic        pixel_pass,
  input  logic [15:0] pixel_x,
  input  logic [15:0] pixel_z,
  input  logic [17:0] pixel_tx_delay,
  input  logic        pixel_armed,
  input  logic        subaperture_enable,
  output logic        psum_valid,
  output logic [23:0] psum_left_i,
  output logic [23:0] psum_left_q,
  output logic [23:0] psum_right_i,
  output logic [23:0] psum_right_q,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_pending,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [31:0] mbist_signature,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SLOT_CYCLES = 8 / LANES;
  localparam int STEP_BITS = $clog2(SLOT_CYCLES);

  // Cycles from pixel_valid at the pin to psum_valid at the pin: one in the input
  // register, 15 from issue to the edge at which the bank samples the first address, three
  // more to the first addition and one per further channel of the slot.
  localparam int PARTITION_LATENCY = 1 + 15 + 3 + SLOT_CYCLES - 1;

  // Edges that the gate stays open after a slot's last issue, up to the one that clears
  // psum_valid again.
  localparam int DRAIN_CYCLES = PARTITION_LATENCY - SLOT_CYCLES;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // free-running core branch
  logic                        enable_q;
  logic                        pass_q;
  logic                        armed_q;
  logic                        mbist_mode_q;
  logic                        port_busy;

  // gated core branch
  logic                        core_gated_clk;
  logic                        core_gate_enable;
  logic                        pixel_valid_q;
  logic [15:0]                 pixel_x_q;
  logic [15:0]                 pixel_z_q;
  logic [17:0]                 pixel_t_q;
  logic                        mbist_start_q;

  // capture branch
  logic                        capture_gated_clk;
  logic                        write_q;
  logic [9:0]                  write_address_q;
  logic [63:0]                 write_data_q;
  logic                        mbist_mode_capture;

  // channel issue
  logic                        slot_start;
  logic                        issuing_q;
  logic [STEP_BITS-1:0]        step_q;
  logic                        issue_valid;
  logic [STEP_BITS-1:0]        issue_step;
  logic [DRAIN_BITS-1:0]       drain_count;

  // configuration
  logic [7:0][15:0]            channel_x;
  logic [15:0]                 demod;
  logic [15:0]                 peak_offset;
  logic [3:0]                  apod_shift;
  logic [31:0][11:0]           half_window;

  // lanes
  logic [LANES-1:0]                lane_read_valid;
  logic [LANES-1:0]                lane_read_enable;
  logic [LANES-1:0][STEP_BITS-1:0] lane_read_step;
  logic [LANES-1:0][7:0]           lane_read_sample;
  logic [LANES-1:0][31:0]          lane_read_data;
  logic [LANES-1:0]                lane_term_valid;
  logic [LANES-1:0]                lane_term_first;
  logic [LANES-1:0]                lane_term_last;
  logic [LANES-1:0][19:0]          lane_left_i;
  logic [LANES-1:0][19:0]          lane_left_q;
  logic [LANES-1:0][19:0]          lane_right_i;
  logic [LANES-1:0][19:0]          lane_right_q;
  logic [23:0]                     lane_sum_left_i;
  logic [23:0]                     lane_sum_left_q;
  logic [23:0]                     lane_sum_right_i;
  logic [23:0]                     lane_sum_right_q;

  // banks
  logic                        functional_hold;
  logic [1:0]                  bank_read;
  logic [1:0][9:0]             bank_address;
  logic [1:0][31:0]            bank_data;

  // memory BIST
  logic                        bist_enable;
  logic [9:0]                  bist_address;
  logic                        bist_write;
  logic                        bist_read;
  logic [31:0]                 bist_word;

  // register access
  logic                        ring_request;
  logic [6:0]                  ring_address;
  logic                        ring_write;
  logic [31:0]                 ring_write_data;
  logic                        port_acknowledge;
  logic [31:0]                 port_read_data;
  logic [1:0]                  port_status;
  logic                        register_access;
  logic                        register_refused;
  logic                        register_undecoded;
  logic [31:0]                 register_read_data;

  logic                        slot_requested;
  logic [PARTITION_LATENCY-1:0] schedule_q;
  logic                        unused_scan;
  logic                        unused_lane_flags;

  // gate enables, levels and strobes read while the gate may be closed
  // The strobes are registered on the free-running branch, so each is high for exactly one
  // cycle. On the gated branch a strobe sampled just before the gate closed would be held
  // until the gate next opened, and then start a slot or a BIST run that nobody issued.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      pass_q <= 1'b0;
      armed_q <= 1'b0;
      mbist_mode_q <= 1'b0;
      pixel_valid_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      enable_q <= subaperture_enable;
      pass_q <= pixel_pass;
      armed_q <= pixel_armed;
      mbist_mode_q <= mbist_mode;
      pixel_valid_q <= pixel_valid;
      mbist_start_q <= mbist_start;
    end
  end

  // The gate stays open while the BIST engine still drives the macros, so bist_enable
  // falls before the clock stops.
  assign core_gate_enable = (enable_q && pass_q) || drain_count != '0 || port_busy || mbist_mode_q
                            || bist_enable;

  vfb_clock_gate u_core_gate (
    .clk        (core_clk),
    .enable     (core_gate_enable),
    .test_enable(test_mode),
    .gated_clk  (core_gated_clk)
  );

  vfb_clock_gate u_capture_gate (
    .clk        (capture_clk),
    .enable     (capture_wen || write_q),
    .test_enable(test_mode),
    .gated_clk  (capture_gated_clk)
  );

  // pixel input registers
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_x_q <= '0;
      pixel_z_q <= '0;
      pixel_t_q <= '0;
    end else if (pixel_valid) begin
      pixel_x_q <= pixel_x;
      pixel_z_q <= pixel_z;
      pixel_t_q <= pixel_tx_delay;
    end
  end

  // bank write registers
  always_ff @(posedge capture_gated_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      write_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= capture_wen;
      write_address_q <= capture_waddr;
      write_data_q <= capture_wdata;
    end
  end

  vfb_sync #(
    .WIDTH(1)
  ) u_mbist_mode_sync (
    .clk  (capture_clk),
    .rst_n(capture_rst_n),
    .d    (mbist_mode_q),
    .q    (mbist_mode_capture)
  );

  // one channel per lane and cycle, in slot order
  assign slot_start = pixel_valid_q && enable_q;
  assign issue_valid = slot_start || issuing_q;
  assign issue_step = slot_start ? '0 : step_q;

  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issuing_q <= 1'b0;
      step_q <= '0;
    end else if (slot_start) begin
      issuing_q <= 1'b1;
      step_q <= STEP_BITS'(1);
    end else if (issuing_q) begin
      issuing_q <= step_q != STEP_BITS'(SLOT_CYCLES - 1);
      step_q <= step_q + STEP_BITS'(1);
    end
  end

  // pipeline drain
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      drain_count <= '0;
    else if (issue_valid)
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    else if (drain_count != '0)
      drain_count <= drain_count - DRAIN_BITS'(1);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vfb_lane #(
      .STEPS(SLOT_CYCLES)
    ) u_lane (
      .clk        (core_gated_clk),
      .rst_n      (core_rst_n),
      .demod      (demod),
      .peak_offset(peak_offset),
      .apod_shift (apod_shift),
      .half_window(half_window),
      .in_valid   (issue_valid),
      .in_step    (issue_step),
      .channel_x  (channel_x[3'(l * SLOT_CYCLES) + 3'(issue_step)]),
      .pixel_x    (pixel_x_q),
      .pixel_z    (pixel_z_q),
      .pixel_t    (pixel_t_q),
      .read_valid (lane_read_valid[l]),
      .read_enable(lane_read_enable[l]),
      .read_step  (lane_read_step[l]),
      .read_sample(lane_read_sample[l]),
      .read_data  (lane_read_data[l]),
      .term_valid (lane_term_valid[l]),
      .term_first (lane_term_first[l]),
      .term_last  (lane_term_last[l]),
      .left_i     (lane_left_i[l]),
      .left_q     (lane_left_q[l]),
      .right_i    (lane_right_i[l]),
      .right_q    (lane_right_q[l])
    );
  end

  // bank read routing
  if (LANES == 2) begin : g_bank_per_lane
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_read[b] = lane_read_enable[b];
      assign bank_address[b] = {lane_read_step[b], lane_read_sample[b]};
      assign lane_read_data[b] = bank_data[b];
    end
  end else begin : g_banks_in_turn
    logic [1:0] bank_select_q;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_read[b] = lane_read_enable[0] && lane_read_step[0][2] == 1'(b);
      assign bank_address[b] = {lane_read_step[0][1:0], lane_read_sample[0]};
    end

    // bank of the word now in the read data registers
    always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        bank_select_q <= '0;
      else
        bank_select_q <= {bank_select_q[0], lane_read_step[0][2]};
    end

    assign lane_read_data[0] = bank_data[bank_select_q[1]];
  end

  // sample banks
  assign functional_hold = mbist_mode_q || bist_enable;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    vfb_bank_ram u_bank_ram (
      .test_mode      (test_mode),
      .write_clk      (capture_gated_clk),
      .write_enable   (write_q && !mbist_mode_capture),
      .write_address  (write_address_q),
      .write_data     (write_data_q[32*b +: 32]),
      .read_clk       (core_gated_clk),
      .read_rst_n     (core_rst_n),
      .read_enable    (bank_read[b] && !functional_hold),
      .read_address   (bank_address[b]),
      .read_data      (bank_data[b]),
      .bist_clk       (core_gated_clk),
      .bist_enable    (bist_enable),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_address   (bist_address),
      .bist_write_data(bist_word)
    );
  end

  // partial sums, with the slot position taken from lane 0
  assign unused_lane_flags = ^{lane_read_valid, lane_term_valid, lane_term_first, lane_term_last};

  always_comb begin
    lane_sum_left_i = '0;
    lane_sum_left_q = '0;
    lane_sum_right_i = '0;
    lane_sum_right_q = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_left_i = lane_sum_left_i + 24'($signed(lane_left_i[l]));
      lane_sum_left_q = lane_sum_left_q + 24'($signed(lane_left_q[l]));
      lane_sum_right_i = lane_sum_right_i + 24'($signed(lane_right_i[l]));
      lane_sum_right_q = lane_sum_right_q + 24'($signed(lane_right_q[l]));
    end
  end

  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      psum_valid <= 1'b0;
      psum_left_i <= '0;
      psum_left_q <= '0;
      psum_right_i <= '0;
      psum_right_q <= '0;
    end else begin
      psum_valid <= lane_term_valid[0] && lane_term_last[0];
      if (lane_term_valid[0]) begin
        psum_left_i <= (lane_term_first[0] ? 24'd0 : psum_left_i) + lane_sum_left_i;
        psum_left_q <= (lane_term_first[0] ? 24'd0 : psum_left_q) + lane_sum_left_q;
        psum_right_i <= (lane_term_first[0] ? 24'd0 : psum_right_i) + lane_sum_right_i;
        psum_right_q <= (lane_term_first[0] ? 24'd0 : psum_right_q) + lane_sum_right_q;
      end
    end
  end

  // memory BIST
  vfb_mbist #(
    .WORDS(2)
  ) u_mbist (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .mode       (mbist_mode_q),
    .start      (mbist_start_q),
    .bist_enable(bist_enable),
    .address    (bist_address),
    .write      (bist_write),
    .read       (bist_read),
    .write_word (bist_word),
    .read_words ({bank_data[1], bank_data[0]}),
    .done       (mbist_done),
    .signature  (mbist_signature)
  );

  // register ring
  vfb_ring_node #(
    .OWNERS(1)
  ) u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .pending    (ring_pending),
    .request    (ring_request),
    .address    (ring_address),
    .write      (ring_write),
    .write_data (ring_write_data),
    .acknowledge(port_acknowledge),
    .read_data  (port_read_data),
    .status     (port_status)
  );

  vfb_reg_port u_reg_port (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .request       (ring_request),
    .access        (register_access),
    .busy          (port_busy),
    .refused       (register_refused),
    .undecoded     (register_undecoded),
    .read_data     (register_read_data),
    .acknowledge   (port_acknowledge),
    .held_read_data(port_read_data),
    .held_status   (port_status)
  );

  vfb_subaperture_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .access     (register_access),
    .address    (ring_address),
    .write      (ring_write),
    .write_data (ring_write_data),
    .locked     (armed_q || pass_q),
    .refused    (register_refused),
    .undecoded  (register_undecoded),
    .read_data  (register_read_data),
    .channel_x  (channel_x),
    .demod      (demod),
    .peak_offset(peak_offset),
    .apod_shift (apod_shift),
    .half_window(half_window)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // fixed latency from the first bank address of a slot
  vfb_latency_check #(.LIMIT(10)) u_latency_check (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .address_strobe(lane_read_valid[0] && lane_read_step[0] == '0),
    .psum_valid    (psum_valid)
  );

  // Fixed latency at the pins: psum_valid exactly PARTITION_LATENCY cycles after each
  // slot taken, and the gate open until then. The schedule register only feeds the
  // checks, so synthesis removes it.
  assign slot_requested = pixel_valid && subaperture_enable && enable_q && pass_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      schedule_q <= '0;
    else
      schedule_q <= {schedule_q[PARTITION_LATENCY-2:0], slot_requested};
  end

  always_ff @(posedge core_clk) begin
    assert (psum_valid == schedule_q[PARTITION_LATENCY-1]);
    assert (schedule_q == '0 || core_gate_enable);
    assert (drain_count == '0 || schedule_q != '0);
  end

  // a slot never starts while the previous one is still issuing
  always_ff @(posedge core_gated_clk) begin
    if (pass_q)
      assert (!(slot_start && issuing_q));
  end

endmodule
