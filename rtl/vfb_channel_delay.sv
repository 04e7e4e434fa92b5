module vfb_channel_delay #(
  parameter int STEP_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [STEP_BITS-1:0] in_step,
  input  logic [15:0]          channel_x,
  input  logic [15:0]          pixel_x,
  input  logic [15:0]          pixel_z,
  input  logic [17:0]          pixel_t,
  output logic                 out_valid,
  output logic [STEP_BITS-1:0] out_step,
  output logic [16:0]          out_dx,
  output logic [18:0]          out_tau,
  output logic                 out_in_window,
  output logic [7:0]           out_sample
);

  localparam int PAYLOAD_WIDTH = 1 + STEP_BITS + 17 + 18;

  logic                 valid_1;
  logic [STEP_BITS-1:0] step_1;
  logic signed [16:0]   dx_1;
  logic signed [15:0]   z_1;
  logic [17:0]          t_1;

  logic                 valid_2;
  logic [STEP_BITS-1:0] step_2;
  logic [16:0]          dx_2;
  logic [32:0]          dx_square_2;
  logic [30:0]          z_square_2;
  logic [17:0]          t_2;

  logic                 valid_3;
  logic [STEP_BITS-1:0] step_3;
  logic [16:0]          dx_3;
  logic [33:0]          radicand_3;
  logic [17:0]          t_3;

  logic                 valid_4;
  logic [STEP_BITS-1:0] step_4;
  logic [16:0]          dx_4;
  logic [16:0]          root_4;
  logic [17:0]          t_4;

  logic [18:0]          tau;
  logic [18:0]          rounded;
  logic                 unused_fraction;

  // lateral distance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      step_1 <= '0;
      dx_1 <= '0;
      z_1 <= '0;
      t_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      step_1 <= in_step;
      dx_1 <= $signed({channel_x[15], channel_x}) - $signed({pixel_x[15], pixel_x});
      z_1 <= pixel_z;
      t_1 <= pixel_t;
    end
  end

  // squares, one multiplier each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      step_2 <= '0;
      dx_2 <= '0;
      dx_square_2 <= '0;
      z_square_2 <= '0;
      t_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      step_2 <= step_1;
      dx_2 <= dx_1;
      dx_square_2 <= 33'(dx_1 * dx_1);
      z_square_2 <= 31'(z_1 * z_1);
      t_2 <= t_1;
    end
  end

  // radicand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      step_3 <= '0;
      dx_3 <= '0;
      radicand_3 <= '0;
      t_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      step_3 <= step_2;
      dx_3 <= dx_2;
      radicand_3 <= 34'(dx_square_2) + 34'(z_square_2);
      t_3 <= t_2;
    end
  end

  // receive path
  vfb_isqrt #(
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_isqrt (
    .clk        (clk),
    .rst_n      (rst_n),
    .radicand   (radicand_3),
    .in_payload ({valid_3, step_3, dx_3, t_3}),
    .root       (root_4),
    .out_payload({valid_4, step_4, dx_4, t_4})
  );

  // delay and sample index
  assign tau = {t_4[17], t_4} + {2'b00, root_4};
  assign rounded = tau + 19'd32;
  assign unused_fraction = ^rounded[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_step <= '0;
      out_dx <= '0;
      out_tau <= '0;
      out_in_window <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= valid_4;
      out_step <= step_4;
      out_dx <= dx_4;
      out_tau <= tau;
      out_in_window <= valid_4 && rounded[18:14] == 5'd0;
      out_sample <= rounded[13:6];
    end
  end

endmodule
