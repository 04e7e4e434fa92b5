module vfb_apodizer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       peak_offset,
  input  logic [3:0]        shift,
  input  logic [31:0][11:0] half_window,
  input  logic [16:0]       dx,
  input  logic              in_window,
  input  logic [16:0]       rotated_i,
  input  logic [16:0]       rotated_q,
  output logic [19:0]       left_i,
  output logic [19:0]       left_q,
  output logic [19:0]       right_i,
  output logic [19:0]       right_q
);

  logic signed [17:0] upper_offset;
  logic signed [17:0] lower_offset;
  logic [16:0]        upper_distance;
  logic [16:0]        lower_distance;
  logic [16:0]        upper_scaled;
  logic [16:0]        lower_scaled;

  logic [4:0]         upper_index;
  logic [4:0]         lower_index;
  logic               upper_hit;
  logic               lower_hit;
  logic               window_1;

  logic [1:0][12:0]   index_pipe;
  logic [4:0]         upper_index_3;
  logic [4:0]         lower_index_3;
  logic               upper_hit_3;
  logic               lower_hit_3;
  logic               window_3;

  logic [11:0]        upper_weight;
  logic [11:0]        lower_weight;
  logic [12:0]        even_weight;
  logic signed [13:0] odd_weight;
  logic               window_4;

  logic signed [29:0] left_i_product;
  logic signed [29:0] left_q_product;
  logic signed [29:0] right_i_product;
  logic signed [29:0] right_q_product;
  logic               window_5;
  logic               unused_low_bits;

  // window indexes: H(|dx - p|) peaks at dx = +p, H(|dx + p|) at dx = -p
  assign upper_offset = $signed({dx[16], dx}) - $signed({2'b00, peak_offset});
  assign lower_offset = $signed({dx[16], dx}) + $signed({2'b00, peak_offset});
  assign upper_distance = upper_offset[17] ? 17'(-upper_offset) : upper_offset[16:0];
  assign lower_distance = lower_offset[17] ? 17'(-lower_offset) : lower_offset[16:0];
  assign upper_scaled = upper_distance >> shift;
  assign lower_scaled = lower_distance >> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_index <= '0;
      lower_index <= '0;
      upper_hit <= 1'b0;
      lower_hit <= 1'b0;
      window_1 <= 1'b0;
    end else begin
      upper_index <= upper_scaled[4:0];
      lower_index <= lower_scaled[4:0];
      upper_hit <= upper_scaled[16:5] == 12'd0;
      lower_hit <= lower_scaled[16:5] == 12'd0;
      window_1 <= in_window;
    end
  end

  // held while the rotation completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      index_pipe <= '0;
    else
      index_pipe <= {index_pipe[0], {window_1, upper_hit, upper_index, lower_hit, lower_index}};
  end

  assign {window_3, upper_hit_3, upper_index_3, lower_hit_3, lower_index_3} = index_pipe[1];

  // even and odd weights
  assign upper_weight = upper_hit_3 ? half_window[upper_index_3] : 12'd0;
  assign lower_weight = lower_hit_3 ? half_window[lower_index_3] : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_weight <= '0;
      odd_weight <= '0;
      window_4 <= 1'b0;
    end else begin
      even_weight <= {1'b0, upper_weight} + {1'b0, lower_weight};
      odd_weight <= $signed({2'b00, upper_weight}) - $signed({2'b00, lower_weight});
      window_4 <= window_3;
    end
  end

  // weighted samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_i_product <= '0;
      left_q_product <= '0;
      right_i_product <= '0;
      right_q_product <= '0;
      window_5 <= 1'b0;
    end else begin
      left_i_product <= $signed(rotated_i) * $signed({1'b0, even_weight});
      left_q_product <= $signed(rotated_q) * $signed({1'b0, even_weight});
      right_i_product <= $signed(rotated_i) * odd_weight;
      right_q_product <= $signed(rotated_q) * odd_weight;
      window_5 <= window_4;
    end
  end

  // Shift, and zero a channel outside the window. The read data register still holds
  // an older word (or is unknown in simulation) for such a channel, so its product is
  // replaced rather than relied on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_i <= '0;
      left_q <= '0;
      right_i <= '0;
      right_q <= '0;
    end else begin
      left_i <= window_5 ? left_i_product[29:10] : 20'd0;
      left_q <= window_5 ? left_q_product[29:10] : 20'd0;
      right_i <= window_5 ? right_i_product[29:10] : 20'd0;
      right_q <= window_5 ? right_q_product[29:10] : 20'd0;
    end
  end

  assign unused_low_bits = ^{left_i_product[9:0], left_q_product[9:0], right_i_product[9:0], right_q_product[9:0]};

endmodule
