module vfb_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         capture_clk,
  input  logic         capture_rst_n,
  input  logic         capture_valid,
  input  logic [255:0] capture_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [47:0]  result_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         trigger,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);

  // Must equal the default LANES of vfb_subaperture and its PARTITION_LATENCY, because
  // the partitions are instantiated without overrides.
  localparam int LANES = 1;
  localparam int SLOT = 8 / LANES;
  localparam int PARTITION_LATENCY = 18 + SLOT;

  // cycles from the partial sum take to the result fifo write
  localparam int RESULT_LATENCY = 31;

  // resets and clock branches
  logic core_reset_n;
  logic capture_reset_n;
  logic ring_reset_n;
  logic tap_reset_n;
  logic core_gated_clk;
  logic capture_gated_clk;
  logic core_gate_enable_q;
  logic capture_gate_enable_q;
  logic core_gate_request;
  logic capture_gate_request;

  // crossings into the core
  logic       window_full_sync;
  logic       dropped_sync;
  logic [1:0] settle;
  logic       toggles_primed;
  logic       dropped_seen;
  logic       dropped_change;
  logic       capture_live;
  logic       trigger_dropped;
  logic [4:0] pending_sync;
  logic       mbist_mode_sync;
  logic       start_toggle_sync;
  logic       start_seen;
  logic       start_change;
  logic       tap_live;
  logic       mbist_mode_q;
  logic       mbist_start_q;

  // capture
  logic [255:0] bank_write_data;
  logic [9:0]   bank_write_address;
  logic         bank_write_enable;
  logic         window_full;
  logic         skip_locked;
  logic         dropped_toggle;
  logic [15:0]  skip;

  // registers
  logic        node_pending;
  logic [1:0]  node_request;
  logic [6:0]  node_address;
  logic        node_write;
  logic [31:0] node_write_data;
  logic [1:0]  owner_acknowledge;
  logic [63:0] owner_read_data;
  logic [3:0]  owner_status;
  logic        core_port_busy;
  logic        capture_port_busy;
  logic        node_out_valid;
  logic [7:0]  node_out_data;
  logic        arm;
  logic [8:0]  ensemble_length;
  logic [3:0]  aperture;
  logic [3:0]  line_shift;
  logic [15:0] origin_x;
  logic [15:0] origin_z;
  logic [15:0] step_x;
  logic [15:0] step_z;
  logic [15:0] cos_theta;
  logic [15:0] sin_theta;
  logic [17:0] delay_offset;
  logic [5:0]  region_rows;

  // pass
  logic        bank_busy;
  logic        pass_running;
  logic        pass_start;
  logic        first_emission;
  logic        last_emission;
  logic        result_dropped;
  logic        ensemble_closing;
  logic [7:0]  emission;
  logic        pixel_valid;
  logic        pixel_pass;
  logic        pixel_armed;
  logic [15:0] pixel_x;
  logic [15:0] pixel_z;
  logic [17:0] pixel_tx_delay;
  logic        take;
  logic        pixel_done;

  // partitions
  logic [3:0]       psum_valid;
  logic [3:0][23:0] psum_left_i;
  logic [3:0][23:0] psum_left_q;
  logic [3:0][23:0] psum_right_i;
  logic [3:0][23:0] psum_right_q;
  logic [3:0]       ring_valid;
  logic [3:0][7:0]  ring_data;
  logic [3:0]       ring_pending;
  logic [3:0]       mbist_done;
  logic [3:0][31:0] mbist_signature;

  // state pipeline
  logic             read_request;
  logic             real_valid;
  logic [15:0]      r1_re;
  logic [15:0]      r1_im;
  logic [15:0]      r2_re;
  logic [15:0]      r2_im;
  logic [1:0]       ram_read;
  logic [1:0]       ram_write_lines;
  logic [1:0]       ram_write_sums;
  logic [9:0]       ram_address;
  logic [3:0][63:0] ram_write_data;
  logic [1:0][3:0][63:0] ram_read_data;
  logic             state_written;
  logic             sums_valid;
  logic [47:0]      r1_sum_re;
  logic [47:0]      r1_sum_im;
  logic [47:0]      r2_sum_re;
  logic [47:0]      r2_sum_im;
  logic             fifo_write;
  logic [47:0]      fifo_write_data;
  logic [5:0]       results_read;
  logic             fifo_not_empty;

  // test
  logic         tap_mbist_mode;
  logic         tap_start_toggle;
  logic         bist_enable;
  logic         bist_active;
  logic [9:0]   bist_address;
  logic         bist_write;
  logic         bist_read;
  logic [31:0]  bist_word;
  logic         top_mbist_done;
  logic [31:0]  top_mbist_signature;
  logic         unused_scan;

  // reset synchronizers
  vfb_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_reset_n)
  );

  vfb_reset_sync u_capture_reset (
    .clk      (capture_clk),
    .rst_pin_n(capture_rst_n),
    .test_mode(test_mode),
    .rst_n    (capture_reset_n)
  );

  vfb_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n    (ring_reset_n)
  );

  vfb_reset_sync u_tap_reset (
    .clk      (tck),
    .rst_pin_n(trst_n),
    .test_mode(test_mode),
    .rst_n    (tap_reset_n)
  );

  // the capture and TAP resets as the core sees them
  vfb_reset_sync u_capture_live (
    .clk      (core_clk),
    .rst_pin_n(capture_rst_n),
    .test_mode(test_mode),
    .rst_n    (capture_live)
  );

  vfb_reset_sync u_tap_live (
    .clk      (core_clk),
    .rst_pin_n(trst_n),
    .test_mode(test_mode),
    .rst_n    (tap_live)
  );

  // core synchronizers
  vfb_sync #(
    .WIDTH(2)
  ) u_capture_to_core_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    ({dropped_toggle, window_full}),
    .q    ({dropped_sync, window_full_sync})
  );

  vfb_sync #(
    .WIDTH(5)
  ) u_pending_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    ({ring_pending, node_pending}),
    .q    (pending_sync)
  );

  vfb_sync #(
    .WIDTH(2)
  ) u_mbist_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    ({tap_start_toggle, tap_mbist_mode}),
    .q    ({start_toggle_sync, mbist_mode_sync})
  );

  // root clock gates
  // The bist_enable term keeps the clock running for the edge at which the engine hands
  // the macros back after mbist_mode falls.
  assign core_gate_request = bank_busy || pass_running || window_full_sync
                          || ensemble_closing || dropped_change || fifo_not_empty
                          || core_port_busy
                          || |pending_sync || mbist_mode_sync || mbist_mode_q
                          || start_change || mbist_start_q || bist_enable
                          || !toggles_primed;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      core_gate_enable_q <= 1'b0;
    else
      core_gate_enable_q <= core_gate_request;
  end

  always_ff @(posedge capture_clk or negedge capture_reset_n) begin
    if (!capture_reset_n)
      capture_gate_enable_q <= 1'b0;
    else
      capture_gate_enable_q <= capture_gate_request || capture_port_busy;
  end

  vfb_clock_gate u_core_gate (
    .clk        (core_clk),
    .enable     (core_gate_enable_q),
    .test_enable(test_mode),
    .gated_clk  (core_gated_clk)
  );

  vfb_clock_gate u_capture_gate (
    .clk        (capture_clk),
    .enable     (capture_gate_enable_q),
    .test_enable(test_mode),
    .gated_clk  (capture_gated_clk)
  );

  // capture
  vfb_capture u_capture (
    .clk           (capture_clk),
    .gated_clk     (capture_gated_clk),
    .rst_n         (capture_reset_n),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .trigger       (trigger),
    .armed         (arm),
    .bank_busy     (bank_busy),
    .skip          (skip),
    .write_data    (bank_write_data),
    .write_address (bank_write_address),
    .write_enable  (bank_write_enable),
    .window_full   (window_full),
    .skip_locked   (skip_locked),
    .dropped_toggle(dropped_toggle),
    .clock_request (capture_gate_request)
  );

  // register ring
  vfb_ring_node #(
    .OWNERS(2)
  ) u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (node_out_valid),
    .out_data   (node_out_data),
    .pending    (node_pending),
    .request    (node_request),
    .address    (node_address),
    .write      (node_write),
    .write_data (node_write_data),
    .acknowledge(owner_acknowledge),
    .read_data  (owner_read_data),
    .status     (owner_status)
  );

  vfb_top_regs #(
    .LANES(LANES)
  ) u_top_regs (
    .clk            (core_clk),
    .gated_clk      (core_gated_clk),
    .rst_n          (core_reset_n),
    .request        (node_request[0]),
    .address        (node_address),
    .write          (node_write),
    .write_data     (node_write_data),
    .acknowledge    (owner_acknowledge[0]),
    .read_data      (owner_read_data[31:0]),
    .status         (owner_status[1:0]),
    .busy           (core_port_busy),
    .gate_open      (core_gate_enable_q || test_mode),
    .pass_running   (pass_running),
    .bank_busy      (bank_busy),
    .emission       (emission),
    .trigger_dropped(trigger_dropped),
    .arm            (arm),
    .ensemble_length(ensemble_length),
    .aperture       (aperture),
    .line_shift     (line_shift),
    .origin_x       (origin_x),
    .origin_z       (origin_z),
    .step_x         (step_x),
    .step_z         (step_z),
    .cos_theta      (cos_theta),
    .sin_theta      (sin_theta),
    .delay_offset   (delay_offset),
    .region_rows    (region_rows)
  );

  vfb_capture_regs u_capture_regs (
    .clk        (capture_clk),
    .gated_clk  (capture_gated_clk),
    .rst_n      (capture_reset_n),
    .request    (node_request[1]),
    .address    (node_address),
    .write      (node_write),
    .write_data (node_write_data[15:0]),
    .acknowledge(owner_acknowledge[1]),
    .read_data  (owner_read_data[63:32]),
    .status     (owner_status[3:2]),
    .busy       (capture_port_busy),
    .gate_open  (capture_gate_enable_q || test_mode),
    .locked     (skip_locked),
    .skip       (skip)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_valid[3];
      ring_out_data <= ring_data[3];
    end
  end

  // handshakes seen by the gated core
  // The toggles from the capture unit and the TAP keep their value through a core reset,
  // so the seen copies take them over without an event until the synchronizers have
  // settled after the reset. A reset of the capture unit or the TAP clears its toggle, and
  // the core sees that reset from its assertion until two edges after its release, so the
  // seen copy follows the cleared toggle without an event. That takes at most five core
  // cycles, less than the least length of either reset.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign dropped_change = dropped_sync != dropped_seen;
  assign start_change = start_toggle_sync != start_seen;
  assign trigger_dropped = toggles_primed && capture_live && dropped_change;

  always_ff @(posedge core_gated_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      toggles_primed <= 1'b0;
      dropped_seen <= 1'b0;
      start_seen <= 1'b0;
      mbist_mode_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      toggles_primed <= settle[1];
      dropped_seen <= dropped_sync;
      start_seen <= start_toggle_sync;
      mbist_mode_q <= mbist_mode_sync;
      mbist_start_q <= toggles_primed && tap_live && start_change;
    end
  end

  // pass sequencer
  vfb_sequencer #(
    .SLOT             (SLOT),
    .PARTITION_LATENCY(PARTITION_LATENCY),
    .RESULT_LATENCY   (RESULT_LATENCY)
  ) u_sequencer (
    .clk            (core_gated_clk),
    .rst_n          (core_reset_n),
    .arm            (arm),
    .ensemble_length(ensemble_length),
    .region_rows    (region_rows),
    .origin_x       (origin_x),
    .origin_z       (origin_z),
    .step_x         (step_x),
    .step_z         (step_z),
    .cos_theta      (cos_theta),
    .sin_theta      (sin_theta),
    .delay_offset   (delay_offset),
    .window_full    (window_full_sync),
    .trigger_dropped(trigger_dropped),
    .results_read   (results_read),
    .pixel_done     (pixel_done),
    .bank_busy      (bank_busy),
    .pass_running   (pass_running),
    .pass_start     (pass_start),
    .first_emission (first_emission),
    .last_emission  (last_emission),
    .result_dropped (result_dropped),
    .emission       (emission),
    .pixel_valid    (pixel_valid),
    .pixel_pass     (pixel_pass),
    .pixel_armed    (pixel_armed),
    .pixel_x        (pixel_x),
    .pixel_z        (pixel_z),
    .pixel_tx_delay (pixel_tx_delay),
    .take           (take),
    .closing        (ensemble_closing)
  );

  assign pixel_done = last_emission ? fifo_write : state_written;

  // partitions
  vfb_subaperture u_subaperture0 (
    .core_clk          (core_gated_clk),
    .capture_clk       (capture_gated_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_reset_n),
    .capture_rst_n     (capture_reset_n),
    .ring_rst_n        (ring_reset_n),
    .capture_wdata     (bank_write_data[63:0]),
    .capture_waddr     (bank_write_address),
    .capture_wen       (bank_write_enable),
    .pixel_valid       (pixel_valid),
    .pixel_pass        (pixel_pass),
    .pixel_x           (pixel_x),
    .pixel_z           (pixel_z),
    .pixel_tx_delay    (pixel_tx_delay),
    .pixel_armed       (pixel_armed),
    .subaperture_enable(aperture[0]),
    .psum_valid        (psum_valid[0]),
    .psum_left_i       (psum_left_i[0]),
    .psum_left_q       (psum_left_q[0]),
    .psum_right_i      (psum_right_i[0]),
    .psum_right_q      (psum_right_q[0]),
    .ring_in_valid     (node_out_valid),
    .ring_in_data      (node_out_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0]),
    .ring_pending      (ring_pending[0]),
    .mbist_mode        (mbist_mode_q),
    .mbist_start       (mbist_start_q),
    .mbist_done        (mbist_done[0]),
    .mbist_signature   (mbist_signature[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:16]),
    .scan_out          (scan_out[31:16])
  );

  vfb_subaperture u_subaperture1 (
    .core_clk          (core_gated_clk),
    .capture_clk       (capture_gated_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_reset_n),
    .capture_rst_n     (capture_reset_n),
    .ring_rst_n        (ring_reset_n),
    .capture_wdata     (bank_write_data[127:64]),
    .capture_waddr     (bank_write_address),
    .capture_wen       (bank_write_enable),
    .pixel_valid       (pixel_valid),
    .pixel_pass        (pixel_pass),
    .pixel_x           (pixel_x),
    .pixel_z           (pixel_z),
    .pixel_tx_delay    (pixel_tx_delay),
    .pixel_armed       (pixel_armed),
    .subaperture_enable(aperture[1]),
    .psum_valid        (psum_valid[1]),
    .psum_left_i       (psum_left_i[1]),
    .psum_left_q       (psum_left_q[1]),
    .psum_right_i      (psum_right_i[1]),
    .psum_right_q      (psum_right_q[1]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[1]),
    .ring_pending      (ring_pending[1]),
    .mbist_mode        (mbist_mode_q),
    .mbist_start       (mbist_start_q),
    .mbist_done        (mbist_done[1]),
    .mbist_signature   (mbist_signature[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[47:32]),
    .scan_out          (scan_out[47:32])
  );

  vfb_subaperture u_subaperture2 (
    .core_clk          (core_gated_clk),
    .capture_clk       (capture_gated_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_reset_n),
    .capture_rst_n     (capture_reset_n),
    .ring_rst_n        (ring_reset_n),
    .capture_wdata     (bank_write_data[191:128]),
    .capture_waddr     (bank_write_address),
    .capture_wen       (bank_write_enable),
    .pixel_valid       (pixel_valid),
    .pixel_pass        (pixel_pass),
    .pixel_x           (pixel_x),
    .pixel_z           (pixel_z),
    .pixel_tx_delay    (pixel_tx_delay),
    .pixel_armed       (pixel_armed),
    .subaperture_enable(aperture[2]),
    .psum_valid        (psum_valid[2]),
    .psum_left_i       (psum_left_i[2]),
    .psum_left_q       (psum_left_q[2]),
    .psum_right_i      (psum_right_i[2]),
    .psum_right_q      (psum_right_q[2]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_data     (ring_data[2]),
    .ring_pending      (ring_pending[2]),
    .mbist_mode        (mbist_mode_q),
    .mbist_start       (mbist_start_q),
    .mbist_done        (mbist_done[2]),
    .mbist_signature   (mbist_signature[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[63:48]),
    .scan_out          (scan_out[63:48])
  );

  vfb_subaperture u_subaperture3 (
    .core_clk          (core_gated_clk),
    .capture_clk       (capture_gated_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_reset_n),
    .capture_rst_n     (capture_reset_n),
    .ring_rst_n        (ring_reset_n),
    .capture_wdata     (bank_write_data[255:192]),
    .capture_waddr     (bank_write_address),
    .capture_wen       (bank_write_enable),
    .pixel_valid       (pixel_valid),
    .pixel_pass        (pixel_pass),
    .pixel_x           (pixel_x),
    .pixel_z           (pixel_z),
    .pixel_tx_delay    (pixel_tx_delay),
    .pixel_armed       (pixel_armed),
    .subaperture_enable(aperture[3]),
    .psum_valid        (psum_valid[3]),
    .psum_left_i       (psum_left_i[3]),
    .psum_left_q       (psum_left_q[3]),
    .psum_right_i      (psum_right_i[3]),
    .psum_right_q      (psum_right_q[3]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_data     (ring_data[3]),
    .ring_pending      (ring_pending[3]),
    .mbist_mode        (mbist_mode_q),
    .mbist_start       (mbist_start_q),
    .mbist_done        (mbist_done[3]),
    .mbist_signature   (mbist_signature[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[79:64]),
    .scan_out          (scan_out[79:64])
  );

  // lines
  vfb_line_sum u_line_sum (
    .clk         (core_gated_clk),
    .rst_n       (core_reset_n),
    .take        (take),
    .enable      (aperture),
    .line_shift  (line_shift),
    .left_i      (psum_left_i),
    .left_q      (psum_left_q),
    .right_i     (psum_right_i),
    .right_q     (psum_right_q),
    .read_request(read_request),
    .real_valid  (real_valid),
    .r1_re       (r1_re),
    .r2_re       (r2_re),
    .r1_im       (r1_im),
    .r2_im       (r2_im)
  );

  // pixel state
  assign bist_active = mbist_mode_q || bist_enable;

  vfb_autocorr u_autocorr (
    .clk            (core_gated_clk),
    .rst_n          (core_reset_n),
    .pass_start     (pass_start),
    .first_emission (first_emission),
    .bist_active    (bist_active),
    .read_request   (read_request),
    .real_valid     (real_valid),
    .r1_re          (r1_re),
    .r2_re          (r2_re),
    .r1_im          (r1_im),
    .r2_im          (r2_im),
    .read_data      (ram_read_data),
    .ram_read       (ram_read),
    .ram_write_lines(ram_write_lines),
    .ram_write_sums (ram_write_sums),
    .ram_address    (ram_address),
    .write_data     (ram_write_data),
    .state_written  (state_written),
    .sums_valid     (sums_valid),
    .r1_sum_re      (r1_sum_re),
    .r1_sum_im      (r1_sum_im),
    .r2_sum_re      (r2_sum_re),
    .r2_sum_im      (r2_sum_im)
  );

  // Macro 4r+c holds column c of state row r. Column 0 holds the lines and is written a
  // cycle ahead of the sums in columns 1 to 3.
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      vfb_state_ram u_state_ram (
        .clk            (core_gated_clk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .read           (ram_read[r]),
        .write          (c == 0 ? ram_write_lines[r] : ram_write_sums[r]),
        .address        (ram_address),
        .write_data     (ram_write_data[c]),
        .read_data      (ram_read_data[r][c]),
        .bist_enable    (bist_enable),
        .bist_read      (bist_read),
        .bist_write     (bist_write),
        .bist_address   (bist_address),
        .bist_write_word(bist_word)
      );
    end
  end

  // results
  vfb_velocity u_velocity (
    .clk         (core_gated_clk),
    .rst_n       (core_reset_n),
    .pass_start  (pass_start),
    .dropped     (result_dropped),
    .in_valid    (sums_valid && last_emission),
    .r1_re       (r1_sum_re),
    .r1_im       (r1_sum_im),
    .r2_re       (r2_sum_re),
    .r2_im       (r2_sum_im),
    .result_valid(fifo_write),
    .result      (fifo_write_data)
  );

  vfb_result_fifo u_result_fifo (
    .write_clk   (core_gated_clk),
    .read_clk    (core_clk),
    .rst_n       (core_reset_n),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .read_count  (results_read),
    .not_empty   (fifo_not_empty),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_ready(result_ready)
  );

  // memory BIST and test access
  vfb_mbist #(
    .WORDS(16)
  ) u_mbist (
    .clk        (core_gated_clk),
    .rst_n      (core_reset_n),
    .mode       (mbist_mode_q),
    .start      (mbist_start_q),
    .bist_enable(bist_enable),
    .address    (bist_address),
    .write      (bist_write),
    .read       (bist_read),
    .write_word (bist_word),
    .read_words (ram_read_data),
    .done       (top_mbist_done),
    .signature  (top_mbist_signature)
  );

  vfb_tap u_tap (
    .tck               (tck),
    .trst_n            (tap_reset_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_mode        (tap_mbist_mode),
    .mbist_start_toggle(tap_start_toggle),
    .done              ({mbist_done, top_mbist_done}),
    .signatures        ({mbist_signature, top_mbist_signature})
  );

  // scan chains are stitched by the flow
  assign scan_out[15:0] = '0;
  assign unused_scan = ^scan_in[15:0];

  // partial sums arrive exactly on the schedule of the top
  always_ff @(posedge core_gated_clk) begin
    if (core_reset_n) begin
      for (int s = 0; s < 4; s++)
        assert (!aperture[s] || psum_valid[s] == take);
    end
  end

  // state macros are enabled only for pass accesses, never while BIST owns them
  always_ff @(posedge core_gated_clk) begin
    if (core_reset_n) begin
      assert (ram_read == '0 && ram_write_lines == '0 && ram_write_sums == '0
              || pass_running && !bist_active);
    end
  end

endmodule
