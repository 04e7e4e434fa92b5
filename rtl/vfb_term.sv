module vfb_term (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        sample,
  input  logic signed [17:0] even_re,
  input  logic signed [17:0] even_im,
  input  logic signed [17:0] odd_re,
  input  logic signed [17:0] odd_im,
  output logic [19:0]        left_i,
  output logic [19:0]        left_q,
  output logic [19:0]        right_i,
  output logic [19:0]        right_q
);

  localparam int DIGITS = 9;

  // Each output adds two products of nine radix-4 Booth rows. A row enters the tree with
  // its sign bit inverted, which adds 2^16 at its weight, so this constant takes those
  // back off and adds the rounding half.
  function automatic logic [33:0] correction();
    logic [33:0] value;
    value = 34'd8192;
    for (int k = 0; k < DIGITS; k++)
      value = value - (34'd2 << (16 + 2 * k));
    return value;
  endfunction

  localparam logic [33:0] CORRECTION = correction();

  // rows of x times c, or of x times -c
  function automatic logic [33:0] booth_rows(input logic [15:0] x, input logic [17:0] c, input logic negate);
    logic [18:0] window;
    logic [2:0]  bits;
    logic [16:0] magnitude;
    logic        negative;
    logic [16:0] row;
    logic [33:0] sum;
    window = {c, 1'b0};
    sum = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bits = window[2 * k +: 3];
      if (bits[1] ^ bits[0])
        magnitude = {x[15], x};
      else if (bits[2] ^ bits[1])
        magnitude = {x, 1'b0};
      else
        magnitude = '0;
      negative = bits[2] ^ negate;
      row = magnitude ^ {17{negative}};
      sum = sum + (34'({!row[16], row[15:0]}) << (2 * k)) + (34'(negative) << (2 * k));
    end
    return sum;
  endfunction

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [33:0] left_i_sum;
  logic [33:0] left_q_sum;
  logic [33:0] right_i_sum;
  logic [33:0] right_q_sum;
  logic        unused_low_bits;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // sample times both coefficients, rounded half up to 20 bits
  assign left_i_sum = booth_rows(sample_i, even_re, 1'b0) + booth_rows(sample_q, even_im, 1'b1) + CORRECTION;
  assign left_q_sum = booth_rows(sample_i, even_im, 1'b0) + booth_rows(sample_q, even_re, 1'b0) + CORRECTION;
  assign right_i_sum = booth_rows(sample_i, odd_re, 1'b0) + booth_rows(sample_q, odd_im, 1'b1) + CORRECTION;
  assign right_q_sum = booth_rows(sample_i, odd_im, 1'b0) + booth_rows(sample_q, odd_re, 1'b0) + CORRECTION;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_i <= '0;
      left_q <= '0;
      right_i <= '0;
      right_q <= '0;
    end else begin
      left_i <= left_i_sum[33:14];
      left_q <= left_q_sum[33:14];
      right_i <= right_i_sum[33:14];
      right_q <= right_q_sum[33:14];
    end
  end

  assign unused_low_bits = ^{left_i_sum[13:0], left_q_sum[13:0], right_i_sum[13:0], right_q_sum[13:0]};

endmodule
