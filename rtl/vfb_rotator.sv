module vfb_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] demod,
  input  logic [18:0] tau,
  input  logic [31:0] sample,
  output logic [16:0] rotated_i,
  output logic [16:0] rotated_q
);

  logic [21:0]        phase_product;
  logic [9:0]         phase;

  logic [14:0]        near_value;
  logic [14:0]        far_value;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic               cosine_negative;
  logic               sine_negative;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [30:0] i_cosine;
  logic signed [30:0] q_sine;
  logic signed [30:0] i_sine;
  logic signed [30:0] q_cosine;
  logic               cosine_negative_2;
  logic               sine_negative_2;

  logic               negate_a;
  logic               negate_b;
  logic               negate_c;
  logic               negate_d;
  logic [31:0]        term_a;
  logic [31:0]        term_b;
  logic [31:0]        term_c;
  logic [31:0]        term_d;
  logic [31:0]        sum_i;
  logic [31:0]        sum_q;
  logic               unused_low_bits;

  // phase: bits 21:12 of tau * k_d, only the low 22 product bits matter
  assign phase_product = {{3{tau[18]}}, tau} * {6'd0, demod};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase_product[21:12];
  end

  // coefficient magnitudes and signs from the quarter-wave table
  vfb_sine_rom u_sine_rom (
    .index     (phase[7:0]),
    .near_value(near_value),
    .far_value (far_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
      cosine_negative <= 1'b0;
      sine_negative <= 1'b0;
    end else begin
      cosine <= phase[8] ? near_value : far_value;
      sine <= phase[8] ? far_value : near_value;
      cosine_negative <= phase[9] ^ phase[8];
      sine_negative <= phase[9];
    end
  end

  // magnitude products
  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cosine <= '0;
      q_sine <= '0;
      i_sine <= '0;
      q_cosine <= '0;
      cosine_negative_2 <= 1'b0;
      sine_negative_2 <= 1'b0;
    end else begin
      i_cosine <= sample_i * $signed({1'b0, cosine});
      q_sine <= sample_q * $signed({1'b0, sine});
      i_sine <= sample_i * $signed({1'b0, sine});
      q_cosine <= sample_q * $signed({1'b0, cosine});
      cosine_negative_2 <= cosine_negative;
      sine_negative_2 <= sine_negative;
    end
  end

  // Signed sums with the coefficient signs applied as ones' complement plus a carry, so
  // y_i = (I*C - Q*S + 16384) >> 15 and y_q = (I*S + Q*C + 16384) >> 15 exactly.
  assign negate_a = cosine_negative_2;
  assign negate_b = !sine_negative_2;
  assign negate_c = sine_negative_2;
  assign negate_d = cosine_negative_2;
  assign term_a = 32'(i_cosine) ^ {32{negate_a}};
  assign term_b = 32'(q_sine) ^ {32{negate_b}};
  assign term_c = 32'(i_sine) ^ {32{negate_c}};
  assign term_d = 32'(q_cosine) ^ {32{negate_d}};
  assign sum_i = term_a + term_b + 32'd16384 + 32'(negate_a) + 32'(negate_b);
  assign sum_q = term_c + term_d + 32'd16384 + 32'(negate_c) + 32'(negate_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= sum_i[31:15];
      rotated_q <= sum_q[31:15];
    end
  end

  assign unused_low_bits = ^{phase_product[11:0], sum_i[14:0], sum_q[14:0]};

endmodule
