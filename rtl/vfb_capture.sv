module vfb_capture (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         capture_valid,
  input  logic [255:0] capture_data,
  input  logic         trigger,
  input  logic         armed,
  input  logic         bank_busy,
  input  logic [15:0]  skip,
  output logic [255:0] write_data,
  output logic [9:0]   write_address,
  output logic         write_enable,
  output logic         window_full,
  output logic         skip_locked,
  output logic         dropped_toggle,
  output logic         clock_request
);

  logic       armed_sync;
  logic       bank_busy_sync;
  logic       trigger_sync;
  logic       trigger_previous;
  logic       trigger_rise;
  logic [1:0] ready_history;
  logic [1:0] armed_history;
  logic       ready;
  logic       busy;
  logic       taken;
  logic       dropped;
  logic       start_pending;

  logic         valid_q;
  logic [1:0]   beat;
  logic [255:0] data_q;

  logic        window_active;
  logic [15:0] skip_remaining;
  logic [7:0]  sample;
  logic        start;
  logic        active;
  logic        skipping;
  logic        write_beat;
  logic        period_end;

  // synchronizers
  vfb_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({trigger, bank_busy, armed}),
    .q    ({trigger_sync, bank_busy_sync, armed_sync})
  );

  // trigger decision
  assign busy = start_pending || window_active || window_full || bank_busy_sync;
  assign ready = armed_sync && !busy;
  assign trigger_rise = trigger_sync && !trigger_previous;

  // A rise is taken only after two ready cycles, so the gate was already open for the
  // edge that registers beat 0 when the synchronizer resolves late. A rise in the first two
  // armed cycles raced the arm, so it is neither taken nor counted as dropped.
  assign taken = trigger_rise && &ready_history && !busy;
  assign dropped = trigger_rise && armed_sync && &armed_history && !taken;

  assign start = (start_pending || taken) && valid_q && beat == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_previous <= 1'b0;
      ready_history <= '0;
      armed_history <= '0;
      start_pending <= 1'b0;
      dropped_toggle <= 1'b0;
    end else begin
      trigger_previous <= trigger_sync;
      ready_history <= {ready_history[0], ready};
      armed_history <= {armed_history[0], armed_sync};

      if (start)
        start_pending <= 1'b0;
      else if (taken)
        start_pending <= 1'b1;

      if (dropped)
        dropped_toggle <= !dropped_toggle;
    end
  end

  // beat counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      beat <= '0;
    end else begin
      valid_q <= capture_valid;
      if (valid_q)
        beat <= beat + 2'd1;
    end
  end

  // input register
  always_ff @(posedge gated_clk) begin
    if (capture_valid)
      data_q <= capture_data;
  end

  // window
  assign active = valid_q && (window_active || start);
  assign skipping = start ? skip != 16'd0 : skip_remaining != 16'd0;
  assign write_beat = active && !skipping;
  assign period_end = active && beat == 2'd3;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      skip_remaining <= '0;
      sample <= '0;
      window_full <= 1'b0;
    end else begin
      if (start) begin
        window_active <= 1'b1;
        skip_remaining <= skip;
      end

      if (period_end && skipping)
        skip_remaining <= skip_remaining - 16'd1;

      if (period_end && !skipping) begin
        sample <= sample + 8'd1;
        if (sample == 8'd255) begin
          window_active <= 1'b0;
          window_full <= 1'b1;
        end
      end

      if (bank_busy_sync)
        window_full <= 1'b0;
    end
  end

  // bank write port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= write_beat;
      if (write_beat)
        write_address <= {beat, sample};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_beat)
      write_data <= data_q;
  end

  assign skip_locked = armed_sync || start_pending || window_active;

  // The gate is already open while a trigger can be taken. With SKIP at 0, beat 0 can
  // reach the input register in the same cycle as a late synchronized trigger, too early
  // for a gate opened by the trigger itself.
  assign clock_request = ready || taken || start_pending || window_active || window_full
                      || write_enable;

  // window checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!start || (!window_active && !window_full && sample == 8'd0));
    end
  end

endmodule
