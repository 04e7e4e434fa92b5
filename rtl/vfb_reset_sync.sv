module vfb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  vfb_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_pin_n),
    .d    (1'b1),
    .q    (released)
  );

  // scan controls the reset straight from the pin
  assign rst_n = test_mode ? rst_pin_n : released;

endmodule
