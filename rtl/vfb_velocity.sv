module vfb_velocity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        dropped,
  input  logic        in_valid,
  input  logic [47:0] r1_re,
  input  logic [47:0] r1_im,
  input  logic [47:0] r2_re,
  input  logic [47:0] r2_im,
  output logic        result_valid,
  output logic [47:0] result
);

  logic        theta1_valid;
  logic [15:0] theta1;
  logic [5:0]  length1;
  logic        theta2_valid;
  logic [15:0] theta2;
  logic [5:0]  length2;
  logic [10:0] pixel;
  logic [15:0] axial;
  logic [15:0] lateral;
  logic [15:0] phase_sum;
  logic [15:0] phase_difference;
  logic [3:0]  magnitude;
  logic        unused_length;

  vfb_arctan u_arctan1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_re    (r1_re),
    .in_im    (r1_im),
    .out_valid(theta1_valid),
    .theta    (theta1),
    .length   (length1)
  );

  vfb_arctan u_arctan2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_re    (r2_re),
    .in_im    (r2_im),
    .out_valid(theta2_valid),
    .theta    (theta2),
    .length   (length2)
  );

  // phases
  assign phase_sum = theta1 + theta2;
  assign phase_difference = theta1 - theta2;
  assign axial = $signed(phase_sum) >>> 1;
  assign lateral = $signed(phase_difference) >>> 1;

  // A 48-bit sum has a bit length of at most 47, so the magnitude never reaches the limit
  // of 15. The second unit's bit length is not part of the result.
  assign magnitude = 4'(length1 >> 2);
  assign unused_length = ^length2;

  // pixel index of the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pixel <= '0;
    else if (pass_start)
      pixel <= '0;
    else if (theta1_valid)
      pixel <= pixel + 11'd1;
  end

  assign result_valid = theta1_valid;
  assign result = {magnitude, dropped, pixel, lateral, axial};

  // both units run in lockstep
  always_ff @(posedge clk) begin
    assert (theta1_valid == theta2_valid);
  end

endmodule
