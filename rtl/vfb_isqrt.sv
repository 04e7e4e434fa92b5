module vfb_isqrt #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [33:0]              radicand,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic [16:0]              root,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
);

  // Bit 16 of the root is resolved in the first stage, then two bits per stage.
  localparam int STAGES = 9;

  logic unused_final_state;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int HIGH_BIT = (s == 0) ? 16 : 17 - 2 * s;
    localparam int LOW_BIT = (s == 0) ? 16 : 16 - 2 * s;
    localparam int STEPS = HIGH_BIT - LOW_BIT + 1;

    // The remainder never exceeds twice the partial root, so after this stage it fits in
    // 18 - LOW_BIT bits. Masking the rest lets synthesis drop the unused register bits.
    localparam logic [17:0] REMAINDER_MASK = 18'((19'd1 << (18 - LOW_BIT)) - 19'd1);

    logic [33:0]              radicand_in;
    logic [17:0]              remainder_in;
    logic [16:0]              root_in;
    logic [PAYLOAD_WIDTH-1:0] payload_in;
    logic [STEPS:0][17:0]     remainder;
    logic [STEPS:0][16:0]     partial;
    logic [33:0]              radicand_q;
    logic [17:0]              remainder_q;
    logic [16:0]              root_q;
    logic [PAYLOAD_WIDTH-1:0] payload_q;

    if (s == 0) begin : g_first
      assign radicand_in = radicand;
      assign remainder_in = '0;
      assign root_in = '0;
      assign payload_in = in_payload;
    end else begin : g_next
      assign radicand_in = g_stage[s-1].radicand_q;
      assign remainder_in = g_stage[s-1].remainder_q;
      assign root_in = g_stage[s-1].root_q;
      assign payload_in = g_stage[s-1].payload_q;
    end

    assign remainder[0] = remainder_in;
    assign partial[0] = root_in;

    // restoring square root, one bit per step
    for (genvar k = 0; k < STEPS; k++) begin : g_step
      logic [19:0] shifted;
      logic [19:0] trial;
      logic [17:0] difference;
      logic        fits;

      assign shifted = {remainder[k], radicand_in[2*(HIGH_BIT-k)+1 -: 2]};
      assign trial = {1'b0, partial[k], 2'b01};
      assign difference = 18'(shifted - trial);
      assign fits = shifted >= trial;
      assign remainder[k+1] = fits ? difference : shifted[17:0];
      assign partial[k+1] = {partial[k][15:0], fits};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        radicand_q <= '0;
        remainder_q <= '0;
        root_q <= '0;
        payload_q <= '0;
      end else begin
        radicand_q <= radicand_in;
        remainder_q <= remainder[STEPS] & REMAINDER_MASK;
        root_q <= partial[STEPS];
        payload_q <= payload_in;
      end
    end
  end

  assign root = g_stage[STAGES-1].root_q;
  assign out_payload = g_stage[STAGES-1].payload_q;
  assign unused_final_state = ^{g_stage[STAGES-1].radicand_q, g_stage[STAGES-1].remainder_q};

endmodule
