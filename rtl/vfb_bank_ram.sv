module vfb_bank_ram (
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_clk,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [31:0] b_dout;
  logic [31:0] unused_a_dout;

  // Every enable is held low in scan shift, so the macro sees no access while the
  // chains toggle the registers that drive it.
  assign a_wen = write_enable;
  assign a_ren = 1'b0;
  assign a_men = write_enable && !test_mode;
  assign b_wen = 1'b0;
  assign b_ren = read_enable;
  assign b_men = read_enable && !test_mode;

  // BIST writes through port A, reads through port B
  assign a_bist_wen = bist_write;
  assign a_bist_ren = 1'b0;
  assign a_bist_men = bist_write && !test_mode;
  assign b_bist_wen = 1'b0;
  assign b_bist_ren = bist_read;
  assign b_bist_men = bist_read && !test_mode;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (write_clk),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_a_dout),
    .A_BM       ('1),
    .A_BIST_CLK (bist_clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (a_bist_men),
    .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_write_data),
    .A_BIST_BM  ('1),
    .B_CLK      (read_clk),
    .B_MEN      (b_men),
    .B_WEN      (b_wen),
    .B_REN      (b_ren),
    .B_ADDR     (read_address),
    .B_DIN      ('0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ('1),
    .B_BIST_CLK (bist_clk),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (b_bist_men),
    .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('1)
  );

  // The macro's clock-to-output leaves about 1.5 ns of the cycle, so read data goes
  // into this register with no logic in front of it.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_data <= '0;
    else
      read_data <= b_dout;
  end

  // access rules of the macro: an enable only with an access, no functional enable in BIST
  always_ff @(posedge write_clk) begin
    assert (!a_men || a_wen || a_ren);
    assert (!(a_men && bist_enable));
  end

  always_ff @(posedge read_clk) begin
    assert (!b_men || b_wen || b_ren);
    assert (!(b_men && bist_enable));
  end

  always_ff @(posedge bist_clk) begin
    assert (!a_bist_men || a_bist_wen || a_bist_ren);
    assert (!b_bist_men || b_bist_wen || b_bist_ren);
  end

endmodule
