module vfb_ring_node #(
  parameter int OWNERS = 1
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  in_valid,
  input  logic [7:0]            in_data,
  output logic                  out_valid,
  output logic [7:0]            out_data,
  output logic                  pending,
  output logic [OWNERS-1:0]     request,
  output logic [6:0]            address,
  output logic                  write,
  output logic [31:0]           write_data,
  input  logic [OWNERS-1:0]     acknowledge,
  input  logic [OWNERS*32-1:0]  read_data,
  input  logic [OWNERS*2-1:0]   status
);

  localparam logic [7:0] HOP_SERVED = 8'd255;

  typedef enum logic [2:0] {
    RECEIVE,
    SETTLE,
    REQUEST,
    RELEASE,
    SEND
  } state_t;

  state_t            state_q;
  logic [2:0]        count_q;
  logic [6:0][7:0]   frame_q;
  logic [OWNERS-1:0] acknowledge_sync;
  logic [OWNERS-1:0] owner_select;
  logic              acknowledged;
  logic              any_acknowledge;
  logic [31:0]       owner_read_data;
  logic [1:0]        owner_status;
  logic [31:0]       served_data;
  logic              last_byte;

  vfb_sync #(
    .WIDTH(OWNERS)
  ) u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // owner decode
  if (OWNERS == 2) begin : g_two_owners
    logic upper;

    assign upper = frame_q[1][6:4] == 3'd1;
    assign owner_select = {upper, !upper};
    assign owner_read_data = owner_select[1] ? read_data[63:32] : read_data[31:0];
    assign owner_status = owner_select[1] ? status[3:2] : status[1:0];
  end else begin : g_one_owner
    assign owner_select = 1'b1;
    assign owner_read_data = read_data[31:0];
    assign owner_status = status[1:0];
  end

  assign acknowledged = |(acknowledge_sync & owner_select);
  assign any_acknowledge = |acknowledge_sync;
  assign last_byte = in_valid && count_q == 3'd6;

  // reply data
  always_comb begin
    if (frame_q[1][7])
      served_data = {frame_q[2], frame_q[3], frame_q[4], frame_q[5]};
    else if (owner_status[1])
      served_data = '0;
    else
      served_data = owner_read_data;
  end

  // frame store, handshake and send
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state_q <= RECEIVE;
      count_q <= '0;
      frame_q <= '0;
      request <= '0;
      pending <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      assert (!in_valid || state_q == RECEIVE);
      assert ((request & (request - 1'b1)) == '0);

      out_valid <= 1'b0;
      pending <= any_acknowledge;

      case (state_q)
        RECEIVE: begin
          if (in_valid) begin
            frame_q[count_q] <= in_data;
            count_q <= count_q + 3'd1;
          end

          if (last_byte) begin
            count_q <= '0;
            if (frame_q[0] == 8'd0) begin
              state_q <= SETTLE;
            end else begin
              state_q <= SEND;
              if (frame_q[0] != HOP_SERVED)
                frame_q[0] <= frame_q[0] - 8'd1;
            end
          end
        end

        // an acknowledge can still be high from an access taken before a ring reset,
        // so no new request is raised until every owner has dropped its acknowledge.
        SETTLE: begin
          if (!any_acknowledge) begin
            request <= owner_select;
            pending <= 1'b1;
            state_q <= REQUEST;
          end
        end

        REQUEST: begin
          pending <= 1'b1;
          if (acknowledged) begin
            request <= '0;
            frame_q[0] <= HOP_SERVED;
            frame_q[2] <= served_data[31:24];
            frame_q[3] <= served_data[23:16];
            frame_q[4] <= served_data[15:8];
            frame_q[5] <= served_data[7:0];
            frame_q[6] <= {5'd0, owner_status[1], owner_status[0], 1'b1};
            state_q <= RELEASE;
          end
        end

        RELEASE: begin
          if (!any_acknowledge)
            state_q <= SEND;
        end

        SEND: begin
          out_valid <= 1'b1;
          out_data <= frame_q[count_q];
          count_q <= count_q + 3'd1;
          if (count_q == 3'd6) begin
            count_q <= '0;
            state_q <= RECEIVE;
          end
        end

        default: begin
          state_q <= RECEIVE;
        end
      endcase
    end
  end

  // these registers have no reset because an owner that took a request just before a
  // ring reset still decodes them, and they load only when a request is raised.
  always_ff @(posedge ring_clk) begin
    if (state_q == SETTLE && !any_acknowledge) begin
      address <= frame_q[1][6:0];
      write <= frame_q[1][7];
      write_data <= {frame_q[2], frame_q[3], frame_q[4], frame_q[5]};
    end
  end

endmodule
