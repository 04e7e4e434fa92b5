module vfb_apodizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        peak_offset,
  input  logic [3:0]         shift,
  input  logic [31:0][11:0]  half_window,
  input  logic [16:0]        dx,
  input  logic               in_window,
  output logic [12:0]        even_weight,
  output logic signed [13:0] odd_weight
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

  logic [11:0]        upper_weight;
  logic [11:0]        lower_weight;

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

  // Even and odd weights. A channel outside the window gets zero weights, so both of
  // its coefficients and its terms are zero whatever the read data register holds.
  assign upper_weight = upper_hit ? half_window[upper_index] : 12'd0;
  assign lower_weight = lower_hit ? half_window[lower_index] : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_weight <= '0;
      odd_weight <= '0;
    end else if (window_1) begin
      even_weight <= {1'b0, upper_weight} + {1'b0, lower_weight};
      odd_weight <= $signed({2'b00, upper_weight}) - $signed({2'b00, lower_weight});
    end else begin
      even_weight <= '0;
      odd_weight <= '0;
    end
  end

endmodule
