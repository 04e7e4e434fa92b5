module vfb_line_sum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             take,
  input  logic [3:0]       enable,
  input  logic [3:0]       line_shift,
  input  logic [3:0][23:0] left_i,
  input  logic [3:0][23:0] left_q,
  input  logic [3:0][23:0] right_i,
  input  logic [3:0][23:0] right_q,
  output logic             read_request,
  output logic             real_valid,
  output logic [15:0]      r1_re,
  output logic [15:0]      r2_re,
  output logic [15:0]      r1_im,
  output logic [15:0]      r2_im
);

  logic [3:0][23:0] left_i_q;
  logic [3:0][23:0] left_q_q;
  logic [3:0][23:0] right_i_q;
  logic [3:0][23:0] right_q_q;
  logic [6:0]       step;
  logic [3:0][23:0] selected;
  logic [3:0][24:0] masked;
  logic [24:0]      pair_low;
  logic [24:0]      pair_high;
  logic [25:0]      even;
  logic [25:0]      odd;
  logic [26:0]      sum;
  logic [26:0]      difference;

  function automatic logic [15:0] saturate(input logic [26:0] value, input logic [3:0] shift);
    logic signed [26:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 27'sd32767)
      return 16'h7FFF;
    else if (shifted < -27'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  // partial sums from the partition pins
  always_ff @(posedge clk) begin
    if (take) begin
      left_i_q <= left_i;
      left_q_q <= left_q;
      right_i_q <= right_i;
      right_q_q <= right_q;
    end
  end

  // Step k is high k cycles after the take edge. The partial sums hold for a whole slot,
  // so one adder tree forms E_i, O_i, E_q and O_q, one a cycle from step 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= '0;
    else
      step <= {step[5:0], take};
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (step[0])
        selected[s] = left_i_q[s];
      else if (step[1])
        selected[s] = right_i_q[s];
      else if (step[2])
        selected[s] = left_q_q[s];
      else
        selected[s] = right_q_q[s];
      masked[s] = enable[s] ? {selected[s][23], selected[s]} : 25'd0;
    end
  end

  always_ff @(posedge clk) begin
    pair_low <= masked[0] + masked[1];
    pair_high <= masked[2] + masked[3];

    if (step[1] || step[3])
      even <= {pair_low[24], pair_low} + {pair_high[24], pair_high};
    if (step[2] || step[4])
      odd <= {pair_low[24], pair_low} + {pair_high[24], pair_high};
  end

  // quadrature lines, real parts in step 4 and imaginary parts in step 6
  always_ff @(posedge clk) begin
    if (step[3] || step[5]) begin
      sum <= {even[25], even} + {odd[25], odd};
      difference <= {even[25], even} - {odd[25], odd};
    end

    if (step[4]) begin
      r1_re <= saturate(sum, line_shift);
      r2_re <= saturate(difference, line_shift);
    end

    if (step[6]) begin
      r1_im <= saturate(sum, line_shift);
      r2_im <= saturate(difference, line_shift);
    end
  end

  assign read_request = step[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      real_valid <= 1'b0;
    else
      real_valid <= step[4];
  end

endmodule
