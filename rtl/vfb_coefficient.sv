module vfb_coefficient (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        demod,
  input  logic [18:0]        tau,
  input  logic [12:0]        even_weight,
  input  logic signed [13:0] odd_weight,
  output logic signed [17:0] even_re,
  output logic signed [17:0] even_im,
  output logic signed [17:0] odd_re,
  output logic signed [17:0] odd_im
);

  localparam int DIGITS = 7;

  // Radix-4 Booth rows of x times the weight w, each row's sign bit inverted. The
  // constant takes back the 2^16 that this adds at each row's weight and adds the
  // rounding half.
  function automatic logic [29:0] correction();
    logic [29:0] value;
    value = 30'd1024;
    for (int k = 0; k < DIGITS; k++)
      value = value - (30'd1 << (16 + 2 * k));
    return value;
  endfunction

  localparam logic [29:0] CORRECTION = correction();

  function automatic logic [29:0] booth_rows(input logic [15:0] x, input logic [13:0] w);
    logic [14:0] window;
    logic [2:0]  bits;
    logic [16:0] magnitude;
    logic [16:0] row;
    logic [29:0] sum;
    window = {w, 1'b0};
    sum = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bits = window[2 * k +: 3];
      if (bits[1] ^ bits[0])
        magnitude = {x[15], x};
      else if (bits[2] ^ bits[1])
        magnitude = {x, 1'b0};
      else
        magnitude = '0;
      row = magnitude ^ {17{bits[2]}};
      sum = sum + (30'({!row[16], row[15:0]}) << (2 * k)) + (30'(bits[2]) << (2 * k));
    end
    return sum;
  endfunction

  logic [21:0]        phase_product;
  logic [9:0]         phase;

  logic [14:0]        near_value;
  logic [14:0]        far_value;
  logic [14:0]        cosine_magnitude;
  logic [14:0]        sine_magnitude;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  logic [29:0]        even_cosine;
  logic [29:0]        even_sine;
  logic [29:0]        odd_cosine;
  logic [29:0]        odd_sine;
  logic               unused_low_bits;

  // phase: bits 21:12 of tau * k_d, only the low 22 product bits matter
  assign phase_product = {{3{tau[18]}}, tau} * {6'd0, demod};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase_product[21:12];
  end

  // signed cosine and sine from the quarter-wave table
  vfb_sine_rom u_sine_rom (
    .index     (phase[7:0]),
    .near_value(near_value),
    .far_value (far_value)
  );

  assign cosine_magnitude = phase[8] ? near_value : far_value;
  assign sine_magnitude = phase[8] ? far_value : near_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= (phase[9] ^ phase[8]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
      sine <= phase[9] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    end
  end

  // combined coefficients, rounded half up to 18 bits
  assign even_cosine = booth_rows(cosine, {1'b0, even_weight}) + CORRECTION;
  assign even_sine = booth_rows(sine, {1'b0, even_weight}) + CORRECTION;
  assign odd_cosine = booth_rows(cosine, odd_weight) + CORRECTION;
  assign odd_sine = booth_rows(sine, odd_weight) + CORRECTION;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_re <= '0;
      even_im <= '0;
      odd_re <= '0;
      odd_im <= '0;
    end else begin
      even_re <= even_cosine[28:11];
      even_im <= even_sine[28:11];
      odd_re <= odd_cosine[28:11];
      odd_im <= odd_sine[28:11];
    end
  end

  assign unused_low_bits = ^{phase_product[11:0], even_cosine[10:0], even_sine[10:0], odd_cosine[10:0],
                             odd_sine[10:0], even_cosine[29], even_sine[29], odd_cosine[29], odd_sine[29]};

endmodule
