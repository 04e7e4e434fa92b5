module vfb_sequencer #(
  parameter int SLOT = 4,
  parameter int PARTITION_LATENCY = 32,
  parameter int RESULT_LATENCY = 31
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic [8:0]  ensemble_length,
  input  logic [5:0]  region_rows,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_z,
  input  logic [15:0] step_x,
  input  logic [15:0] step_z,
  input  logic [15:0] cos_theta,
  input  logic [15:0] sin_theta,
  input  logic [17:0] delay_offset,
  input  logic        window_full,
  input  logic        trigger_dropped,
  input  logic [5:0]  results_read,
  input  logic        pixel_done,
  output logic        bank_busy,
  output logic        pass_running,
  output logic        pass_start,
  output logic        first_emission,
  output logic        last_emission,
  output logic        result_dropped,
  output logic [7:0]  emission,
  output logic        pixel_valid,
  output logic        pixel_pass,
  output logic        pixel_armed,
  output logic [15:0] pixel_x,
  output logic [15:0] pixel_z,
  output logic [17:0] pixel_tx_delay,
  output logic        take,
  output logic        closing
);

  localparam int PHASE_WIDTH = $clog2(SLOT);
  localparam int IN_FLIGHT = (PARTITION_LATENCY + RESULT_LATENCY) / SLOT + 2;
  localparam int COUNT_WIDTH = $clog2(IN_FLIGHT + 1);
  // core cycles after bank_busy falls within which a drop judged against capture's
  // synchronized bank_busy can still arrive
  localparam int CLOSING_CYCLES = 16;

  logic [PHASE_WIDTH-1:0]       phase;
  logic                         slot_end;
  logic [11:0]                  pixel_total;
  logic [11:0]                  issued;
  logic                         all_issued;
  logic [COUNT_WIDTH-1:0]       outstanding;
  logic [5:0]                   results_issued;
  logic [5:0]                   results_held;
  logic                         credit;
  logic                         issue;
  logic                         pass_end;
  logic [PARTITION_LATENCY-1:0] schedule;
  logic                         arm_previous;
  logic                         arm_rise;
  logic                         restart_pending;
  logic                         restart;
  logic                         restart_now;
  logic [7:0]                   next_emission;
  logic                         next_last;
  logic [4:0]                   closing_count;
  logic                         dropped_flag;

  logic [4:0]         column;
  logic [15:0]        position_x;
  logic [15:0]        position_z;
  logic               multiply_x;
  logic [15:0]        factor_position;
  logic [15:0]        factor_angle;
  logic [31:0]        product;
  logic [31:0]        product_z;
  logic [31:0]        product_x;
  logic [32:0]        path;
  logic [17:0]        delay;

  assign pass_start = window_full && !bank_busy;

  // A rise of arm starts a new ensemble, so the emission index returns to 0. A rise during
  // a pass takes effect at the pass end, and that pass then leaves the index at 0.
  assign arm_rise = arm && !arm_previous;
  assign restart = arm_rise || restart_pending;
  assign restart_now = restart && (pass_end || !pass_running);
  assign next_emission = restart ? 8'd0 : emission;
  assign next_last = {1'b0, next_emission} + 9'd1 >= ensemble_length;
  assign slot_end = phase == PHASE_WIDTH'(SLOT - 1);
  assign pixel_total = {region_rows == 6'd0, region_rows, 5'd0};
  assign all_issued = issued == pixel_total;

  // Every result in flight or in the fifo holds a credit until the host has taken it
  // out of the fifo, so a stalled output never overflows it.
  assign results_held = results_issued - results_read;
  assign credit = !last_emission || results_held < 6'd32;
  assign issue = pass_running && slot_end && !all_issued && credit;
  assign pass_end = pass_running && all_issued && outstanding == '0;

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 1'b0;
      pass_running <= 1'b0;
      pixel_pass <= 1'b0;
      pixel_armed <= 1'b0;
      phase <= '0;
      issued <= '0;
      outstanding <= '0;
      results_issued <= '0;
      first_emission <= 1'b0;
      last_emission <= 1'b0;
      emission <= '0;
      arm_previous <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      pixel_armed <= arm || bank_busy;
      arm_previous <= arm;
      phase <= phase + PHASE_WIDTH'(1);

      if (pass_start) begin
        bank_busy <= 1'b1;
        pass_running <= 1'b1;
        pixel_pass <= 1'b1;
        phase <= '0;
        issued <= '0;
        first_emission <= next_emission == 8'd0;
        last_emission <= next_last;
      end

      if (issue) begin
        issued <= issued + 12'd1;
        if (last_emission)
          results_issued <= results_issued + 6'd1;
      end

      if (issue && !pixel_done)
        outstanding <= outstanding + COUNT_WIDTH'(1);
      else if (pixel_done && !issue)
        outstanding <= outstanding - COUNT_WIDTH'(1);

      // each partition keeps its own clock until its last partial sum has left
      if (pixel_pass && all_issued && !pixel_valid)
        pixel_pass <= 1'b0;

      if (pass_end)
        pass_running <= 1'b0;

      if (restart_now) begin
        emission <= '0;
        restart_pending <= 1'b0;
      end else if (pass_end) begin
        emission <= last_emission ? 8'd0 : emission + 8'd1;
      end else if (arm_rise) begin
        restart_pending <= 1'b1;
      end

      if (bank_busy && !pass_running && !window_full)
        bank_busy <= 1'b0;
    end
  end

  // dropped flag of the ensemble
  // A drop marks the ensemble whose last pass has not started yet. Drops that arrive while
  // a pass closes an ensemble, by its length or by a new arm, mark none, and the next
  // ensemble starts clear. Capture judges a trigger against its own copy of bank_busy, so
  // the closing pass keeps discarding drops for CLOSING_CYCLES after bank_busy falls. The
  // next ensemble's first possible drop comes at least twelve capture cycles after that
  // fall: its first trigger is taken two cycles after capture sees it, and the next rise
  // follows at least ten cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      closing_count <= '0;
      dropped_flag <= 1'b0;
      result_dropped <= 1'b0;
    end else begin
      if (bank_busy)
        closing_count <= 5'(CLOSING_CYCLES);
      else if (closing_count != '0)
        closing_count <= closing_count - 5'd1;

      if (pass_start)
        closing <= next_last;
      else if (arm_rise && bank_busy)
        closing <= 1'b1;
      else if (!bank_busy && closing_count == '0)
        closing <= 1'b0;

      if (restart_now || pass_start && next_last)
        dropped_flag <= 1'b0;
      else if (trigger_dropped && !closing)
        dropped_flag <= 1'b1;

      if (pass_start && next_last)
        result_dropped <= !restart_now && (dropped_flag || trigger_dropped);
    end
  end

  // pixel position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      position_x <= '0;
      position_z <= '0;
    end else if (pass_start) begin
      column <= '0;
      position_x <= origin_x;
      position_z <= origin_z;
    end else if (issue) begin
      column <= column + 5'd1;
      if (column == 5'd31) begin
        position_x <= origin_x;
        position_z <= position_z + step_z;
      end else begin
        position_x <= position_x + step_x;
      end
    end
  end

  // transmit delay
  // One multiplier forms z*cos and x*sin on alternate cycles from registered factors.
  // Both products follow a new position within three cycles, in time for the next issue
  // decision, so these stages run without a valid. A product lands one cycle after its
  // factors, when multiply_x has already toggled.
  assign product = $signed(factor_position) * $signed(factor_angle);
  assign path = {product_z[31], product_z} + {product_x[31], product_x};
  assign delay = 18'($signed(path) >>> 14) - delay_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      multiply_x <= 1'b0;
    else
      multiply_x <= !multiply_x;
  end

  always_ff @(posedge clk) begin
    factor_position <= multiply_x ? position_x : position_z;
    factor_angle <= multiply_x ? sin_theta : cos_theta;
    if (multiply_x)
      product_z <= product;
    else
      product_x <= product;
  end

  // pixel port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_x <= '0;
      pixel_z <= '0;
      pixel_tx_delay <= '0;
    end else begin
      pixel_valid <= issue;
      if (issue) begin
        pixel_x <= position_x;
        pixel_z <= position_z;
        pixel_tx_delay <= delay;
      end
    end
  end

  // partial sum schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      schedule <= '0;
    else
      schedule <= {schedule[PARTITION_LATENCY-2:0], pixel_valid};
  end

  assign take = schedule[PARTITION_LATENCY-1];

  // pass checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pixel_done || outstanding != '0);
      assert (!issue || pixel_done || outstanding != '1);
      assert (!pass_start || !pass_running);
      assert (!pixel_valid || pixel_pass);
    end
  end

endmodule
