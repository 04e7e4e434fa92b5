module vfb_latency_check #(
  parameter int LIMIT = 10
) (
  input logic clk,
  input logic rst_n,
  input logic address_strobe,
  input logic psum_valid
);

  // Bit k marks a slot whose first address the bank sampled k edges ago and whose
  // psum_valid has not come yet. The logic drives nothing, so synthesis removes it.
  logic [LIMIT:0] waiting;
  logic [LIMIT:0] oldest;
  logic [LIMIT:0] remaining;
  logic           older;

  // slots leave in issue order, so psum_valid belongs to the oldest one waiting
  always_comb begin
    older = 1'b0;
    for (int k = LIMIT; k >= 0; k--) begin
      oldest[k] = waiting[k] && !older;
      older = older || waiting[k];
    end
  end

  assign remaining = waiting & ~(oldest & {(LIMIT + 1){psum_valid}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      waiting <= '0;
    else
      waiting <= {remaining[LIMIT-1:0], address_strobe};
  end

  always_ff @(posedge clk) begin
    assert (!psum_valid || waiting != '0)
      else $error("psum_valid with no slot waiting for it");
    assert (!remaining[LIMIT])
      else $error("no psum_valid within %0d cycles of the bank sampling a slot's first address", LIMIT);
  end

endmodule
