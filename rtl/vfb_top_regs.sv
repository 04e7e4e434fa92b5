module vfb_top_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [6:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [1:0]  status,
  output logic        busy,
  input  logic        gate_open,
  input  logic        pass_running,
  input  logic        bank_busy,
  input  logic [7:0]  emission,
  input  logic        trigger_dropped,
  output logic        arm,
  output logic [8:0]  ensemble_length,
  output logic [3:0]  aperture,
  output logic [3:0]  line_shift,
  output logic [15:0] origin_x,
  output logic [15:0] origin_z,
  output logic [15:0] step_x,
  output logic [15:0] step_z,
  output logic [15:0] cos_theta,
  output logic [15:0] sin_theta,
  output logic [17:0] delay_offset,
  output logic [5:0]  region_rows
);

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] ENSEMBLE = 7'h03;
  localparam logic [6:0] APERTURE = 7'h04;
  localparam logic [6:0] LINE_SHIFT = 7'h05;
  localparam logic [6:0] ORIGIN = 7'h06;
  localparam logic [6:0] STEP = 7'h07;
  localparam logic [6:0] ANGLE = 7'h08;
  localparam logic [6:0] DELAY_OFFSET = 7'h09;
  localparam logic [6:0] REGION = 7'h0A;
  localparam logic [6:0] DROPPED = 7'h0B;

  logic        access;
  logic        decoded;
  logic        beamforming;
  logic        refused;
  logic        accepted;
  logic        last_refused;
  logic [15:0] dropped_count;
  logic [31:0] register_data;

  vfb_reg_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .access        (access),
    .busy          (busy),
    .refused       (refused),
    .undecoded     (!decoded),
    .read_data     (register_data),
    .acknowledge   (acknowledge),
    .held_read_data(read_data),
    .held_status   (status)
  );

  // decode
  assign decoded = address <= DROPPED;
  assign beamforming = address >= ENSEMBLE && address <= REGION;
  assign refused = write && beamforming && (arm || bank_busy || pass_running);
  assign accepted = access && write && !refused;

  always_comb begin
    case (address)
      ID:           register_data = {16'h5646, 8'h00, 8'(LANES)};
      CONTROL:      register_data = {31'd0, arm};
      STATUS:       register_data = {16'd0, emission, 4'd0, last_refused, bank_busy, pass_running,
                                     arm};
      ENSEMBLE:     register_data = {23'd0, ensemble_length};
      APERTURE:     register_data = {28'd0, aperture};
      LINE_SHIFT:   register_data = {28'd0, line_shift};
      ORIGIN:       register_data = {origin_z, origin_x};
      STEP:         register_data = {step_z, step_x};
      ANGLE:        register_data = {sin_theta, cos_theta};
      DELAY_OFFSET: register_data = {14'd0, delay_offset};
      REGION:       register_data = {26'd0, region_rows};
      DROPPED:      register_data = {16'd0, dropped_count};
      default:      register_data = 32'd0;
    endcase
  end

  // register file
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      ensemble_length <= 9'd8;
      aperture <= 4'hF;
      line_shift <= '0;
      origin_x <= '0;
      origin_z <= '0;
      step_x <= '0;
      step_z <= '0;
      cos_theta <= 16'h4000;
      sin_theta <= '0;
      delay_offset <= '0;
      region_rows <= '0;
      last_refused <= 1'b0;
    end else begin
      if (access && write)
        last_refused <= refused;

      if (accepted) begin
        case (address)
          CONTROL:      arm <= write_data[0];
          ENSEMBLE:     ensemble_length <= write_data[8:0];
          APERTURE:     aperture <= write_data[3:0];
          LINE_SHIFT:   line_shift <= write_data[3:0];
          ORIGIN:       {origin_z, origin_x} <= write_data;
          STEP:         {step_z, step_x} <= write_data;
          ANGLE:        {sin_theta, cos_theta} <= write_data;
          DELAY_OFFSET: delay_offset <= write_data[17:0];
          REGION:       region_rows <= write_data[5:0];
          default:      ;
        endcase
      end
    end
  end

  // dropped trigger count
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_count <= '0;
    else if (trigger_dropped && dropped_count != 16'hFFFF)
      dropped_count <= dropped_count + 16'd1;
  end

  // The core gate opens while the port is busy, which covers the access cycle.
  always_ff @(posedge clk) begin
    assert (!access || gate_open);
  end

endmodule
