module vfb_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        access,
  output logic        busy,
  input  logic        refused,
  input  logic        undecoded,
  input  logic [31:0] read_data,
  output logic        acknowledge,
  output logic [31:0] held_read_data,
  output logic [1:0]  held_status
);

  logic request_sync;

  vfb_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= request_sync && !acknowledge && !access;
      acknowledge <= access || (acknowledge && request_sync);
    end
  end

  // outcome of the access
  // No reset here: a reset can arrive while the ring node still sees the acknowledge
  // of an access already made, and the node must then take that access's outcome.
  always_ff @(posedge clk) begin
    if (access) begin
      held_read_data <= read_data;
      held_status <= {undecoded, refused};
    end
  end

  assign busy = request_sync || acknowledge;

endmodule
