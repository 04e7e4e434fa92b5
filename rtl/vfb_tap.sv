module vfb_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         mbist_mode,
  output logic         mbist_start_toggle,
  input  logic [4:0]   done,
  input  logic [159:0] signatures
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1564_6001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam int STATUS_LENGTH = 165;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]               state;
  logic [3:0]               state_next;
  logic [3:0]               instruction;
  logic [3:0]               instruction_shift;
  logic [STATUS_LENGTH-1:0] data_shift;
  logic [STATUS_LENGTH-1:0] data_shifted;
  logic [STATUS_LENGTH-1:0] status_capture;
  logic [1:0]               control;
  logic [4:0]               done_sync;
  logic [4:0]               stale;
  logic [4:0]               done_valid;

  vfb_sync #(
    .WIDTH(5)
  ) u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (done),
    .q    (done_sync)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // a done bit from before the last start reads as 0 until it has been seen low, so a
  // poll right after a start cannot return the previous result.
  assign done_valid = done_sync & ~stale;

  always_comb begin
    status_capture[4:0] = done_valid;
    for (int i = 0; i < 5; i++)
      status_capture[5 + 32*i +: 32] = done_valid[i] ? signatures[32*i +: 32] : 32'd0;
  end

  // one shift register serves every data register. Its input bit is the top bit of the
  // selected register, and the bits above it are never shifted out.
  always_comb begin
    data_shifted = {tdi, data_shift[STATUS_LENGTH-1:1]};
    case (instruction)
      IDCODE:       data_shifted[31] = tdi;
      MBIST_CTRL:   data_shifted[1] = tdi;
      MBIST_STATUS: ;
      default:      data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= {{(STATUS_LENGTH - 32){1'b0}}, IDCODE_VALUE};
        MBIST_CTRL:   data_shift <= {{(STATUS_LENGTH - 2){1'b0}}, control};
        MBIST_STATUS: data_shift <= status_capture;
        default:      data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // memory bist control
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= '0;
      mbist_start_toggle <= 1'b0;
      stale <= '0;
    end else begin
      stale <= stale & done_sync;

      if (state == TEST_LOGIC_RESET) begin
        control <= '0;
      end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
        control <= data_shift[1:0];
        // a start counts only while mbist_mode stays set, so an engine never holds a
        // start for a later mode
        if (data_shift[1] && data_shift[0] && control[0]) begin
          mbist_start_toggle <= !mbist_start_toggle;
          stale <= '1;
        end
      end
    end
  end

  assign mbist_mode = control[0];

  // tdo leaves on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
