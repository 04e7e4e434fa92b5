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

  logic [15:0]                sample_i;
  logic [15:0]                sample_q;
  logic [3:0][ROWS-1:0][33:0] rows;
  logic [3:0][4:0]            low_q;
  logic [3:0][14:0]           middle_q;
  logic [3:0][9:0]            high_q;
  logic [3:0][19:0]           term;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // sample times both coefficients
  assign rows[0] = booth_rows(sample_i, even_re, sample_q, even_im, 1'b1);
  assign rows[1] = booth_rows(sample_i, even_im, sample_q, even_re, 1'b0);
  assign rows[2] = booth_rows(sample_i, odd_re, sample_q, odd_im, 1'b1);
  assign rows[3] = booth_rows(sample_i, odd_im, sample_q, odd_re, 1'b0);

  // The rows are added in three column slices (bits 13:0, 23:14 and 33:24), because one
  // carry across all 34 bits does not fit the cycle after placement. Only the carry out
  // of the low slice is kept, and the sum stage joins the slices into the term.
  for (genvar o = 0; o < 4; o++) begin : g_output
    logic [18:0] low;
    logic [14:0] middle;
    logic [9:0]  high;
    logic        unused_low_bits;

    always_comb begin
      low = '0;
      middle = '0;
      high = '0;
      for (int r = 0; r < ROWS; r++) begin
        low = low + 19'(rows[o][r][13:0]);
        middle = middle + 15'(rows[o][r][23:14]);
        high = high + rows[o][r][33:24];
      end
    end

    assign unused_low_bits = ^low[13:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q[o] <= '0;
        middle_q[o] <= '0;
        high_q[o] <= '0;
      end else begin
        low_q[o] <= low[18:14];
        middle_q[o] <= middle;
        high_q[o] <= high;
      end
    end

    assign term[o] = {high_q[o], 10'd0} + 20'(middle_q[o]) + 20'(low_q[o]);
  end

  assign {right_q, right_i, left_q, left_i} = term;

endmodule
