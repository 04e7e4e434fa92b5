module vfb_lane #(
  parameter int STEPS = 4,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [15:0]          demod,
  input  logic [15:0]          peak_offset,
  input  logic [3:0]           apod_shift,
  input  logic [31:0][11:0]    half_window,

  input  logic                 in_valid,
  input  logic [STEP_BITS-1:0] in_step,
  input  logic [15:0]          channel_x,
  input  logic [15:0]          pixel_x,
  input  logic [15:0]          pixel_z,
  input  logic [17:0]          pixel_t,

  output logic                 read_valid,
  output logic                 read_enable,
  output logic [STEP_BITS-1:0] read_step,
  output logic [7:0]           read_sample,
  input  logic [31:0]          read_data,

  output logic                 term_valid,
  output logic                 term_first,
  output logic                 term_last,
  output logic [19:0]          left_i,
  output logic [19:0]          left_q,
  output logic [19:0]          right_i,
  output logic [19:0]          right_q
);

  // from the bank address register to the term register
  localparam int TERM_DELAY = 3;

  logic                        valid;
  logic [STEP_BITS-1:0]        step;
  logic [16:0]                 dx;
  logic [18:0]                 tau;
  logic                        in_window;
  logic [7:0]                  sample;
  logic [12:0]                 even_weight;
  logic signed [13:0]          odd_weight;
  logic signed [17:0]          even_re;
  logic signed [17:0]          even_im;
  logic signed [17:0]          odd_re;
  logic signed [17:0]          odd_im;
  logic [TERM_DELAY-1:0][2:0]  flag_pipe;

  // channel delay
  vfb_channel_delay #(
    .STEP_BITS(STEP_BITS)
  ) u_channel_delay (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_step      (in_step),
    .channel_x    (channel_x),
    .pixel_x      (pixel_x),
    .pixel_z      (pixel_z),
    .pixel_t      (pixel_t),
    .out_valid    (valid),
    .out_step     (step),
    .out_dx       (dx),
    .out_tau      (tau),
    .out_in_window(in_window),
    .out_sample   (sample)
  );

  // The address waits one cycle here while the coefficients form, so that they reach
  // their register on the edge that registers the read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      read_step <= '0;
      read_sample <= '0;
    end else begin
      read_valid <= valid;
      read_enable <= in_window;
      read_step <= step;
      read_sample <= sample;
    end
  end

  // coefficients
  vfb_apodizer u_apodizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .peak_offset(peak_offset),
    .shift      (apod_shift),
    .half_window(half_window),
    .dx         (dx),
    .in_window  (in_window),
    .even_weight(even_weight),
    .odd_weight (odd_weight)
  );

  vfb_coefficient u_coefficient (
    .clk        (clk),
    .rst_n      (rst_n),
    .demod      (demod),
    .tau        (tau),
    .even_weight(even_weight),
    .odd_weight (odd_weight),
    .even_re    (even_re),
    .even_im    (even_im),
    .odd_re     (odd_re),
    .odd_im     (odd_im)
  );

  // Product stage. read_data is the word addressed two cycles earlier: one cycle in the
  // macro and one in the register at its pins.
  vfb_term u_term (
    .clk    (clk),
    .rst_n  (rst_n),
    .sample (read_data),
    .even_re(even_re),
    .even_im(even_im),
    .odd_re (odd_re),
    .odd_im (odd_im),
    .left_i (left_i),
    .left_q (left_q),
    .right_i(right_i),
    .right_q(right_q)
  );

  // slot position of each term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flag_pipe <= '0;
    else
      flag_pipe <= {flag_pipe[TERM_DELAY-2:0], {read_valid, read_step == '0, read_step == STEP_BITS'(STEPS - 1)}};
  end

  assign {term_valid, term_first, term_last} = flag_pipe[TERM_DELAY-1];

endmodule
