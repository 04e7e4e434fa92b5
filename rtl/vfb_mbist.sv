module vfb_mbist #(
  parameter int WORDS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mode,
  input  logic                 start,
  output logic                 bist_enable,
  output logic [9:0]           address,
  output logic                 write,
  output logic                 read,
  output logic [31:0]          write_word,
  input  logic [WORDS*32-1:0]  read_words,
  output logic                 done,
  output logic [31:0]          signature
);

  localparam logic [31:0] FEEDBACK = 32'h0040_0007;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        running;
  logic [2:0]  element;
  logic        phase;
  logic [9:0]  cursor;
  logic        descending;
  logic        operation_read;
  logic        operation_write;
  logic        operation_ones;
  logic        single;
  logic        step_address;
  logic        element_end;
  logic        march_end;
  logic        final_read;
  logic [1:0]  read_delay;
  logic [1:0]  final_delay;
  logic [31:0] compacted;

  // march element decode
  assign descending = element == 3'd3 || element == 3'd4;
  assign operation_read = element != 3'd0 && !phase;
  assign operation_write = element != LAST_ELEMENT && (element == 3'd0 || phase);
  assign operation_ones = element == 3'd1 || element == 3'd3;
  assign single = element == 3'd0 || element == LAST_ELEMENT;
  assign step_address = phase || single;
  assign element_end = step_address && (descending ? cursor == 10'd0 : cursor == 10'd1023);
  assign march_end = element_end && element == LAST_ELEMENT;

  // operation sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      running <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      cursor <= '0;
      address <= '0;
      write <= 1'b0;
      read <= 1'b0;
      write_word <= '0;
      final_read <= 1'b0;
    end else begin
      bist_enable <= mode;
      write <= 1'b0;
      read <= 1'b0;
      final_read <= 1'b0;

      if (!mode) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        element <= '0;
        phase <= 1'b0;
        cursor <= '0;
      end else if (running) begin
        address <= cursor;
        write <= operation_write;
        read <= operation_read;
        write_word <= {32{operation_ones}};
        final_read <= march_end;

        phase <= !phase && !single;

        if (march_end) begin
          running <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          cursor <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
        end else if (step_address) begin
          cursor <= descending ? cursor - 10'd1 : cursor + 10'd1;
        end
      end
    end
  end

  // misr steps, word 0 first
  always_comb begin
    compacted = signature;
    for (int w = 0; w < WORDS; w++)
      compacted = {compacted[30:0], 1'b0} ^ (compacted[31] ? FEEDBACK : 32'd0) ^ read_words[32*w +: 32];
  end

  // read data reaches read_words two cycles after the read was presented: one cycle in
  // the macro and one in the register at its pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      final_delay <= '0;
      signature <= '0;
      done <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], read};
      final_delay <= {final_delay[0], final_read};

      if (mode && start) begin
        read_delay <= '0;
        final_delay <= '0;
        signature <= '0;
        done <= 1'b0;
      end else begin
        if (read_delay[1])
          signature <= compacted;
        if (final_delay[1] && mode)
          done <= 1'b1;
      end
    end
  end

endmodule
