module vfb_subaperture_regs #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access,
  input  logic [6:0]        address,
  input  logic              write,
  input  logic [31:0]       write_data,
  input  logic              locked,
  output logic              refused,
  output logic              undecoded,
  output logic [31:0]       read_data,

  output logic [7:0][15:0]  channel_x,
  output logic [15:0]       demod,
  output logic [15:0]       peak_offset,
  output logic [3:0]        apod_shift,
  output logic [31:0][11:0] half_window
);

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CHANNEL_X0 = 7'h01;
  localparam logic [6:0] CHANNEL_X7 = 7'h08;
  localparam logic [6:0] DEMOD = 7'h09;
  localparam logic [6:0] APOD = 7'h0A;
  localparam logic [6:0] STATUS = 7'h0B;
  localparam logic [6:0] APOD_TABLE0 = 7'h20;
  localparam logic [31:0] ID_VALUE = {16'h5646, 8'h01, 8'(LANES)};

  logic       channel_hit;
  logic       table_hit;
  logic       setting;
  logic       store;
  logic [2:0] channel_index;
  logic [4:0] table_index;
  logic       last_refused;
  logic       unused_write_bits;

  assign unused_write_bits = ^write_data[31:20];

  // decode
  assign channel_hit = address >= CHANNEL_X0 && address <= CHANNEL_X7;
  assign table_hit = address[6:5] == APOD_TABLE0[6:5];
  assign channel_index = 3'(address - CHANNEL_X0);
  assign table_index = address[4:0];
  assign setting = channel_hit || table_hit || address == DEMOD || address == APOD;
  assign undecoded = !(setting || address == ID || address == STATUS);

  // Every writable register here steers beamforming, so a write is refused while the
  // block is armed or a pass runs.
  assign refused = write && setting && locked;
  assign store = access && write && setting && !locked;

  always_comb begin
    read_data = '0;
    if (channel_hit)
      read_data = {16'd0, channel_x[channel_index]};
    else if (table_hit)
      read_data = {20'd0, half_window[table_index]};
    else if (address == ID)
      read_data = ID_VALUE;
    else if (address == DEMOD)
      read_data = {16'd0, demod};
    else if (address == APOD)
      read_data = {12'd0, apod_shift, peak_offset};
    else if (address == STATUS)
      read_data = {28'd0, last_refused, 3'd0};
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_x <= '0;
      demod <= '0;
      peak_offset <= '0;
      apod_shift <= '0;
      half_window <= '0;
      last_refused <= 1'b0;
    end else begin
      if (store && channel_hit)
        channel_x[channel_index] <= write_data[15:0];
      if (store && table_hit)
        half_window[table_index] <= write_data[11:0];
      if (store && address == DEMOD)
        demod <= write_data[15:0];
      if (store && address == APOD) begin
        peak_offset <= write_data[15:0];
        apod_shift <= write_data[19:16];
      end
      if (access && write)
        last_refused <= refused;
    end
  end

endmodule
