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
  localparam int ROWS = 2 * DIGITS + 1;

  // A Booth row enters with its sign bit inverted, which adds 2^16 at its weight, so this
  // constant takes those back off and adds the rounding half.
  function automatic logic [33:0] correction();
    logic [33:0] value;
    value = 34'd8192;
    for (int k = 0; k < DIGITS; k++)
      value = value - (34'd2 << (16 + 2 * k));
    return value;
  endfunction

  localparam logic [33:0] CORRECTION = correction();

  // Radix-4 Booth rows of x*c + y*d, or of x*c - y*d. The +1 of a negative row goes into
  // a free bit of the next row, and the two of the top rows into the correction row and
  // row 0, so that 19 rows hold everything.
  function automatic logic [ROWS-1:0][33:0] booth_rows(input logic [15:0] x, input logic [17:0] c,
                                                      input logic [15:0] y, input logic [17:0] d,
                                                      input logic subtract);
    logic [1:0][15:0]      multiplicand;
    logic [1:0][18:0]      window;
    logic [1:0]            negate;
    logic [1:0]            top_negative;
    logic [2:0]            bits;
    logic [16:0]           magnitude;
    logic                  negative;
    logic [16:0]           row;
    logic [ROWS-1:0][33:0] rows;
    multiplicand = {y, x};
    window = {{d, 1'b0}, {c, 1'b0}};
    negate = {subtract, 1'b0};
    top_negative = '0;
    rows = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < DIGITS; k++) begin
        bits = window[p][2 * k +: 3];
        if (bits[1] ^ bits[0])
          magnitude = {multiplicand[p][15], multiplicand[p]};
        else if (bits[2] ^ bits[1])
          magnitude = {multiplicand[p], 1'b0};
        else
          magnitude = '0;
        negative = bits[2] ^ negate[p];
        row = magnitude ^ {17{negative}};
        rows[DIGITS * p + k][2 * k +: 17] = {!row[16], row[15:0]};
        if (k < DIGITS - 1)
          rows[DIGITS * p + k + 1][2 * k] = negative;
        else
          top_negative[p] = negative;
      end
    end
    rows[0][17] = top_negative[0] && top_negative[1];
    rows[ROWS-1] = CORRECTION | (34'(top_negative[0] ^ top_negative[1]) << 16);
    return rows;
  endfunction

  // rows left after a number of levels of 3:2 compression
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int levels_to_two();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two();

  logic [15:0]                sample_i;
  logic [15:0]                sample_q;
  logic [3:0][ROWS-1:0][33:0] rows;
  logic [3:0][19:0]           sum_q;
  logic [3:0][19:0]           carry_q;
  logic [3:0]                 low_carry_q;
  logic [3:0][19:0]           term;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // sample times both coefficients
  assign rows[0] = booth_rows(sample_i, even_re, sample_q, even_im, 1'b1);
  assign rows[1] = booth_rows(sample_i, even_im, sample_q, even_re, 1'b0);
  assign rows[2] = booth_rows(sample_i, odd_re, sample_q, odd_im, 1'b1);
  assign rows[3] = booth_rows(sample_i, odd_im, sample_q, odd_re, 1'b0);

  // The product stage stops at a carry-save pair, with only the carry out of its low 14
  // bits resolved, because a full adder after the tree does not fit the cycle. The sum
  // stage adds the pair as it adds the term into the partial sum.
  for (genvar o = 0; o < 4; o++) begin : g_output
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);

      logic [COUNT-1:0][33:0] row;

      if (level == 0) begin : g_rows
        assign row = rows[o];
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic [33:0] a;
          logic [33:0] b;
          logic [33:0] c;

          assign a = g_level[level-1].row[3*g];
          assign b = g_level[level-1].row[3*g+1];
          assign c = g_level[level-1].row[3*g+2];
          assign row[2*g] = a ^ b ^ c;
          assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
          assign row[r - GROUPS] = g_level[level-1].row[r];
        end
      end
    end

    logic [33:0] pair_sum;
    logic [33:0] pair_carry;
    logic [14:0] low_sum;
    logic        unused_low_bits;

    assign pair_sum = g_level[LEVELS].row[0];
    assign pair_carry = g_level[LEVELS].row[1];
    assign low_sum = {1'b0, pair_sum[13:0]} + {1'b0, pair_carry[13:0]};
    assign unused_low_bits = ^low_sum[13:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q[o] <= '0;
        carry_q[o] <= '0;
        low_carry_q[o] <= 1'b0;
      end else begin
        sum_q[o] <= pair_sum[33:14];
        carry_q[o] <= pair_carry[33:14];
        low_carry_q[o] <= low_sum[14];
      end
    end

    assign term[o] = sum_q[o] + carry_q[o] + 20'(low_carry_q[o]);
  end

  assign {right_q, right_i, left_q, left_i} = term;

endmodule
