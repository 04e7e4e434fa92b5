`timescale 1ns / 1ps

module vfb_tb;

  localparam real CAPTURE_PERIOD = 25.0;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real CAPTURE_DRIVE = 0.2;
  localparam real RING_DRIVE = 2.0;

  localparam int SCRIPT_MAX = 4096;
  localparam int EMISSION_WORDS = 8192;
  localparam int EMISSION_MAX = 32;
  localparam int EXPECT_MAX = 16384;
  localparam int RING_TIMEOUT = 1000;
  localparam int RESULT_TIMEOUT = 80000;
  localparam int EMISSION_TIMEOUT = 60000;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [6:0] TOP_ID = 7'h00;
  localparam logic [6:0] TOP_CONTROL = 7'h01;
  localparam logic [6:0] TOP_STATUS = 7'h02;
  localparam logic [6:0] TOP_ENSEMBLE = 7'h03;
  localparam logic [6:0] TOP_APERTURE = 7'h04;
  localparam logic [6:0] TOP_LINE_SHIFT = 7'h05;
  localparam logic [6:0] TOP_ORIGIN = 7'h06;
  localparam logic [6:0] TOP_ANGLE = 7'h08;
  localparam logic [6:0] TOP_DELAY_OFFSET = 7'h09;
  localparam logic [6:0] TOP_REGION = 7'h0A;
  localparam logic [6:0] TOP_DROPPED = 7'h0B;
  localparam logic [6:0] TOP_SKIP = 7'h10;
  localparam logic [6:0] PART_ID = 7'h00;
  localparam logic [6:0] PART_CHANNEL_X3 = 7'h04;
  localparam logic [6:0] PART_DEMOD = 7'h09;
  localparam logic [6:0] PART_STATUS = 7'h0B;
  localparam logic [6:0] PART_APOD_TABLE31 = 7'h3F;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1564_6001;

  real core_period = 9.71;
  real handshake_ns = 1000.0;
  string test_name = "";
  string case_name = "";
  int seed = 1;
  string phase = "power-up";
  bit failed = 0;
  int error_count = 0;
  int result_errors = 0;

  logic core_clk = 1'b0;
  logic capture_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic capture_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic capture_valid = 1'b0;
  logic [255:0] capture_data = '0;
  logic result_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic trigger = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [79:0] scan_in = '0;

  wire result_valid;
  wire [47:0] result_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire tdo;
  wire [79:0] scan_out;

  vfb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .capture_clk   (capture_clk),
    .capture_rst_n (capture_rst_n),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .trigger       (trigger),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  logic [63:0] script_words [0:SCRIPT_MAX-1];
  logic [31:0] echo_words [0:EMISSION_MAX*EMISSION_WORDS-1];
  logic [47:0] expect_words [0:EXPECT_MAX-1];
  logic [31:0] meta_words [0:5];
  logic [31:0] mbist_words [0:4];
  int emission_total = 0;
  int script_length = 0;
  int expect_length = 0;
  int case_skip = 0;
  int case_pixels = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL test=%s phase=%s time=%0.3f ns: %s", test_name, phase, $realtime, message);
    end
    $finish;

    // $finish takes effect at the end of the time step, so hold the caller here
    forever #(1000.0);
  endtask

  // a check that lets the run go on, so a sweep reports every failing cycle
  task automatic check_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("vfb_tb: error in phase %s at %0.3f ns: %s", phase, $realtime, message);
  endtask

  function automatic int count_words(input string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_words(input string path, input int expected);
    int count;
    count = count_words(path);
    if (count < 0) fail({"missing ", path});
    if (count != expected) fail($sformatf("%s holds %0d words, expected %0d", path, count, expected));
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    load_words({folder, "meta.hex"}, 6);
    $readmemh({folder, "meta.hex"}, meta_words);
    emission_total = int'(meta_words[0]);
    script_length = int'(meta_words[1]);
    expect_length = int'(meta_words[2]);
    case_skip = int'(meta_words[3]);
    case_pixels = int'(meta_words[4]);
    if (emission_total > EMISSION_MAX || script_length > SCRIPT_MAX || script_length < 1 ||
        expect_length > EXPECT_MAX || case_pixels < 32)
      fail("case does not fit the bench arrays");
    load_words({folder, "script.hex"}, script_length);
    $readmemh({folder, "script.hex"}, script_words, 0, script_length - 1);
    if (script_words[script_length-1][63:56] != 8'hFF) fail("script.hex does not end with an end word");
    if (emission_total > 0) begin
      load_words({folder, "echo.hex"}, emission_total * EMISSION_WORDS);
      $readmemh({folder, "echo.hex"}, echo_words, 0, emission_total * EMISSION_WORDS - 1);
    end
    if (expect_length > 0) begin
      load_words({folder, "expect.hex"}, expect_length);
      $readmemh({folder, "expect.hex"}, expect_words, 0, expect_length - 1);
    end
    $display("vfb_tb: case %s, %0d emissions, %0d script words, %0d results, skip %0d",
             name, emission_total, script_length, expect_length, case_skip);
  endtask

  // clocks
  real core_phase = 1.37;
  real capture_phase = 6.11;
  real ring_phase = 17.29;
  real tck_phase = 29.83;

  task automatic start_clocks;
    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(capture_phase);
        forever begin
          capture_clk = 1'b1;
          #(CAPTURE_PERIOD / 2.0);
          capture_clk = 1'b0;
          #(CAPTURE_PERIOD / 2.0);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
      begin
        #(tck_phase);
        forever begin
          tck = 1'b1;
          #(TCK_PERIOD / 2.0);
          tck = 1'b0;
          #(TCK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // reset edges are placed away from the bench's own sampling and drive points
  function automatic real reset_phase();
    real fraction;
    fraction = 0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0;
    if ($urandom_range(1) == 1) fraction = fraction + 0.5;
    return fraction;
  endfunction

  // register shadows
  logic [31:0] shadow [0:4][0:127];
  bit armed = 0;
  int lanes = 2;

  task automatic reset_core_shadows;
    for (int a = 0; a < 128; a++) begin
      if (a != int'(TOP_SKIP)) shadow[0][a] = 32'h0;
      for (int h = 1; h <= 4; h++) shadow[h][a] = 32'h0;
    end
    shadow[0][TOP_ENSEMBLE] = 32'd8;
    shadow[0][TOP_APERTURE] = 32'hF;
    shadow[0][TOP_ANGLE] = 32'h0000_4000;
    armed = 0;
  endtask

  function automatic int region_pixels();
    int rows;
    rows = int'(shadow[0][TOP_REGION][5:0]);
    if (rows == 0) rows = 64;
    return rows * 32;
  endfunction

  function automatic real pass_ns();
    return real'(region_pixels() * (8 / lanes)) * core_period;
  endfunction

  // result sink
  int ready_mode = READY_HIGH;
  logic [47:0] result_queue [$];
  realtime result_times [$];
  bit sink_pending_valid = 0;
  bit sink_pending_ready = 0;
  logic [47:0] sink_pending_data = '0;
  bit sink_reset_hit = 1;
  bit sink_in_reset = 0;
  bit result_seen = 0;
  int results_taken = 0;

  always @(negedge core_rst_n) sink_reset_hit = 1;

  always @(negedge core_clk) begin
    if (!core_rst_n && sink_in_reset && result_valid) fail("result_valid high during core reset");
    if (!sink_reset_hit && core_rst_n) begin
      if (sink_pending_valid && sink_pending_ready) begin
        result_queue.push_back(sink_pending_data);
        result_times.push_back($realtime);
        results_taken++;
      end else if (sink_pending_valid && (!result_valid || result_data != sink_pending_data)) begin
        fail($sformatf("result word %h changed while result_ready was low", sink_pending_data));
      end
    end
    if (core_rst_n && !sink_reset_hit && result_valid) result_seen = 1;
    sink_pending_valid = result_valid;
    sink_pending_data = result_data;
    case (ready_mode)
      READY_HIGH: result_ready = 1'b1;
      READY_LOW: result_ready = 1'b0;
      default: result_ready = 1'($urandom_range(1));
    endcase
    sink_pending_ready = result_ready;
    sink_in_reset = !core_rst_n;
    sink_reset_hit = !core_rst_n;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ring driver
  int ring_cycle = 0;
  int ring_edges = 0;
  int ring_reset_count = 0;
  logic [7:0] ring_rx_bytes [$];
  int ring_rx_cycles [$];
  bit ring_gap_mode = 0;
  bit ring_frame_sent = 0;

  always @(negedge ring_rst_n) ring_reset_count++;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges = 0;
    else if (ring_edges < 1000) ring_edges++;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_out_valid && ring_reset_count > 0) fail("ring_out_valid high during ring reset");
      ring_rx_bytes.delete();
      ring_rx_cycles.delete();
    end else if (ring_out_valid) begin
      ring_rx_bytes.push_back(ring_out_data);
      ring_rx_cycles.push_back(ring_cycle);
    end
  end

  // one frame at a time, sent by the ring agent below
  logic [7:0] ring_request_frame [7];
  logic [7:0] ring_reply [7];
  bit ring_returned = 0;
  bit ring_request = 0;
  bit ring_done = 0;

  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data,
                            output logic [7:0] reply [7], output bit returned);
    ring_request_frame = '{hop, command, data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    ring_done = 0;
    ring_request = 1;
    wait (ring_done);
    reply = ring_reply;
    returned = ring_returned;
  endtask

  initial begin
    forever begin
      wait (ring_request);
      ring_request = 0;
      ring_frame_body();
      ring_done = 1;
    end
  end

  task automatic ring_frame_body;
    logic [7:0] frame [7];
    logic [7:0] hop;
    logic [7:0] command;
    int sent;
    int waited;
    int start_resets;
    frame = ring_request_frame;
    hop = frame[0];
    command = frame[1];
    for (int i = 0; i < 7; i++) ring_reply[i] = 8'h00;
    ring_returned = 0;
    ring_frame_sent = 0;
    start_resets = ring_reset_count;
    if (ring_rx_bytes.size() != 0) fail("ring_out carried bytes while no frame was in the ring");
    sent = 0;
    while (sent < 7) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      if (ring_reset_count != start_resets) begin
        ring_in_valid = 1'b0;
        return;
      end
      if (!ring_rst_n || ring_edges < 3 || (ring_gap_mode && sent > 0 && $urandom_range(3) == 0)) begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
      end else begin
        ring_in_valid = 1'b1;
        ring_in_data = frame[sent];
        sent++;
      end
    end
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_frame_sent = 1;
    waited = 0;
    while (ring_rx_bytes.size() < 7) begin
      @(posedge ring_clk);
      if (ring_reset_count != start_resets) return;
      waited++;
      if (waited > RING_TIMEOUT)
        fail($sformatf("ring frame hop %0d command %h did not return", hop, command));
    end
    if (ring_rx_cycles[6] - ring_rx_cycles[0] != 6)
      fail("the seven bytes of a returned frame were not in consecutive cycles");
    for (int i = 0; i < 7; i++) begin
      ring_reply[i] = ring_rx_bytes.pop_front();
      void'(ring_rx_cycles.pop_front());
    end
    if (ring_rx_bytes.size() != 0) fail("ring_out returned more than one frame");
    ring_returned = 1;
  endtask

  function automatic logic [31:0] reply_data(input logic [7:0] reply [7]);
    return {reply[2], reply[3], reply[4], reply[5]};
  endfunction

  function automatic string reply_text(input logic [7:0] reply [7]);
    return $sformatf("%h %h %h%h%h%h %h", reply[0], reply[1], reply[2], reply[3], reply[4], reply[5], reply[6]);
  endfunction

  task automatic note_served_write(input logic [7:0] hop, input logic [6:0] address, input logic [31:0] data);
    if (hop > 4) return;
    shadow[hop[2:0]][address] = data;
    if (hop == 0 && address == TOP_CONTROL) armed = data[0];
  endtask

  task automatic ring_write(input logic [7:0] hop, input logic [6:0] address, input logic [31:0] data);
    logic [7:0] reply [7];
    bit returned;
    ring_frame(hop, {1'b1, address}, data, reply, returned);
    if (!returned) fail("ring write lost");
    if (reply[0] != 8'hFF || reply[1] != {1'b1, address} || reply[6][2:0] != 3'b001 || reply_data(reply) != data)
      fail($sformatf("write hop %0d address %h data %h: reply %s, expected served", hop, address, data, reply_text(reply)));
    note_served_write(hop, address, data);
  endtask

  task automatic ring_write_refused(input logic [7:0] hop, input logic [6:0] address, input logic [31:0] data);
    logic [7:0] reply [7];
    bit returned;
    ring_frame(hop, {1'b1, address}, data, reply, returned);
    if (!returned) fail("ring write lost");
    if (reply[0] != 8'hFF || reply[1] != {1'b1, address} || reply[6][1] != 1'b1 || reply[6][2] != 1'b0)
      fail($sformatf("write hop %0d address %h data %h: reply %s, expected refused", hop, address, data, reply_text(reply)));
  endtask

  task automatic ring_read(input logic [7:0] hop, input logic [6:0] address, output logic [31:0] data);
    logic [7:0] reply [7];
    bit returned;
    ring_frame(hop, {1'b0, address}, 32'h0, reply, returned);
    if (!returned) fail("ring read lost");
    if (reply[0] != 8'hFF || reply[1] != {1'b0, address} || reply[6][2:0] != 3'b001)
      fail($sformatf("read hop %0d address %h: reply %s, expected served", hop, address, reply_text(reply)));
    data = reply_data(reply);
  endtask

  task automatic ring_read_expect(input logic [7:0] hop, input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(hop, address, data);
    if (data != expected)
      fail($sformatf("read hop %0d address %h returned %h, expected %h", hop, address, data, expected));
  endtask

  // The core and ring clocks return to the same relative phase after a whole number of
  // both periods, so frames started on ring edges that far apart meet the same core edges.
  function automatic realtime alignment_period();
    longint core_ps;
    longint ring_ps;
    longint a;
    longint b;
    longint remainder;
    core_ps = longint'(core_period * 1000.0);
    ring_ps = longint'(RING_PERIOD * 1000.0);
    a = core_ps;
    b = ring_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return real'(core_ps / a * ring_ps) / 1000.0;
  endfunction

  realtime aligned_origin = 0.0;

  // the next ring edge with the same core phase as aligned_origin
  function automatic realtime next_aligned_edge();
    realtime period;
    period = alignment_period();
    return aligned_origin + period * $ceil(($realtime + RING_PERIOD - aligned_origin) / period);
  endfunction

  // reads of ID in partition 0, 64 ring cycles apart, so each starts at its own core phase
  localparam int PHASE_READS = 8;

  task automatic phase_reads(output int lengths [PHASE_READS]);
    logic [7:0] reply [7];
    bit returned;
    realtime start;
    realtime begin_at;
    int first_cycle;
    start = next_aligned_edge();
    for (int i = 0; i < PHASE_READS; i++) begin
      begin_at = start + real'(64 * i) * RING_PERIOD - 1.0;
      if ($realtime > begin_at) fail($sformatf("partition read %0d did not return within 64 ring cycles", i - 1));
      #(begin_at - $realtime);
      first_cycle = ring_cycle;
      ring_frame(1, {1'b0, PART_ID}, 32'h0, reply, returned);
      lengths[i] = ring_cycle - first_cycle;
      if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001 || reply_data(reply) != {24'h5646_01, 8'(lanes)})
        fail($sformatf("read of the partition ID: reply %s", reply_text(reply)));
    end
  endtask

  // capture front end
  typedef enum int {EMISSION_NONE, EMISSION_WAIT, EMISSION_WINDOW} emission_state_t;
  emission_state_t emission_state = EMISSION_NONE;
  int emission_index = 0;
  int emission_period = 0;
  int emission_skip = 0;
  bit emission_done = 0;
  bit emission_aborted = 0;
  int window_sample = -1;
  realtime emission_earliest = 0.0;
  realtime next_emission_earliest = 0.0;
  realtime window_end_time = 0.0;
  realtime trigger_offset = 12.5;
  int trigger_hold = 8;
  bit stray_trigger_request = 0;
  bit stray_trigger_fired = 0;
  int device_skip = 0;
  bit gap_mode = 0;
  int gap_left = 0;
  int gap_next = 0;
  int gaps_sent [4] = '{0, 0, 0, 0};
  int beat = 0;
  int period_count = 0;
  int capture_edges = 0;
  int capture_resets = 0;

  always @(negedge capture_rst_n) capture_resets++;

  task automatic fire_trigger;
    realtime delay;
    delay = trigger_offset - CAPTURE_DRIVE;
    fork
      begin
        #(delay);
        trigger = 1'b1;
        #(real'(trigger_hold) * CAPTURE_PERIOD);
        trigger = 1'b0;
      end
    join_none
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge capture_clk) begin
    int sample;
    if (!capture_rst_n) capture_edges = 0;
    else if (capture_edges < 1000) capture_edges++;
    #(CAPTURE_DRIVE);
    sample = -1;
    if (!capture_rst_n || capture_edges < 3) begin
      if (!capture_rst_n) begin
        device_skip = 0;
        shadow[0][TOP_SKIP] = 32'h0;
        if (emission_state == EMISSION_WINDOW) begin
          emission_aborted = 1;
          emission_state = EMISSION_NONE;
          window_sample = -1;
        end
      end
      capture_valid = !capture_rst_n ? 1'($urandom_range(1)) : 1'b0;
      capture_data = random_beat();
      beat = 0;
      gap_left = 0;
    end else if (gap_left > 0) begin
      gap_left--;
      capture_valid = 1'b0;
      capture_data = random_beat();
    end else begin
      capture_valid = 1'b1;
      capture_data = random_beat();
      if (emission_state == EMISSION_WINDOW) begin
        sample = period_count - emission_period - 1 - emission_skip;
        if (sample >= 0 && sample < 256) begin
          for (int w = 0; w < 8; w++)
            capture_data[32*w +: 32] = echo_words[emission_index*EMISSION_WORDS + sample*32 + 4*w + beat];
          window_sample = sample;
        end
      end
      if (beat == 1) begin
        if (emission_state == EMISSION_WAIT && $realtime >= emission_earliest) begin
          emission_state = EMISSION_WINDOW;
          emission_period = period_count;
          emission_skip = device_skip;
          window_sample = -1;
          fire_trigger();
        end else if (stray_trigger_request) begin
          stray_trigger_request = 0;
          stray_trigger_fired = 1;
          fire_trigger();
        end
      end
      if (beat == 3) begin
        if (emission_state == EMISSION_WINDOW && sample == 255) begin
          emission_done = 1;
          emission_state = EMISSION_NONE;
          window_end_time = $realtime + CAPTURE_PERIOD;
          window_sample = -1;
        end
        beat = 0;
        period_count++;
        if (gap_mode) begin
          gap_left = gap_next;
          gaps_sent[gap_next % 4]++;
          gap_next = (gap_next + 1) % 9;
        end
      end else begin
        beat++;
      end
    end
  end

  // trigger placement
  bit placement_sweep = 0;
  int placement_next = 0;
  realtime placement_offsets [6] = '{0.5, 24.5, 25.5, 49.5, 12.5, 37.5};
  int placement_holds [6] = '{8, 9, 8, 12, 8, 10};

  task automatic choose_trigger_placement;
    if (placement_sweep) begin
      trigger_offset = placement_offsets[placement_next % 6];
      trigger_hold = placement_holds[placement_next % 6];
      placement_next++;
    end else begin
      trigger_offset = 2.0 + 46.0 * real'($urandom_range(1000)) / 1000.0;
      trigger_hold = 8 + $urandom_range(4);
    end
  endtask

  task automatic stray_trigger;
    stray_trigger_at(2.0 + 46.0 * real'($urandom_range(1000)) / 1000.0, 8 + $urandom_range(4));
  endtask

  // fires in beat 1 of the next sample period
  task automatic stray_trigger_at(input realtime offset, input int hold);
    trigger_offset = offset;
    trigger_hold = hold;
    stray_trigger_fired = 0;
    stray_trigger_request = 1;
    while (!stray_trigger_fired) @(posedge capture_clk);
    #(real'(trigger_hold + 2) * CAPTURE_PERIOD);
  endtask

  // reset pulses
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period * reset_phase());
    core_rst_n = 1'b0;
    reset_core_shadows();
    #(core_period * real'(cycles));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_capture_reset(input int cycles);
    @(posedge capture_clk);
    #(CAPTURE_PERIOD * reset_phase());
    capture_rst_n = 1'b0;
    #(CAPTURE_PERIOD * real'(cycles));

    // the beats sent during the reset must not reach the first cycles after it, which
    // test_mode leaves unprotected by the synchronizer
    capture_valid = 1'b0;
    capture_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * reset_phase());
    ring_rst_n = 1'b0;
    #(RING_PERIOD * real'(cycles));
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(input int cycles);
    @(posedge tck);
    #(TCK_PERIOD * reset_phase());
    trst_n = 1'b0;
    #(TCK_PERIOD * real'(cycles));
    trst_n = 1'b1;
  endtask

  // resets held across a test_mode window
  task automatic hold_core_reset;
    @(posedge core_clk);
    #(core_period * reset_phase());
    core_rst_n = 1'b0;
    reset_core_shadows();
  endtask

  task automatic release_core_reset;
    @(posedge core_clk);
    #(core_period * reset_phase());
    core_rst_n = 1'b1;
  endtask

  task automatic hold_capture_reset;
    @(posedge capture_clk);
    #(CAPTURE_PERIOD * reset_phase());
    capture_rst_n = 1'b0;
  endtask

  task automatic release_capture_reset;
    @(posedge capture_clk);
    #(CAPTURE_PERIOD * reset_phase());
    capture_valid = 1'b0;
    capture_rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset;
    @(posedge ring_clk);
    #(RING_PERIOD * reset_phase());
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset;
    @(posedge ring_clk);
    #(RING_PERIOD * reset_phase());
    ring_rst_n = 1'b1;
  endtask

  task automatic hold_tap_reset;
    @(posedge tck);
    #(TCK_PERIOD * reset_phase());
    trst_n = 1'b0;
  endtask

  task automatic release_tap_reset;
    @(posedge tck);
    #(TCK_PERIOD * reset_phase());
    trst_n = 1'b1;
  endtask

  // script player
  int expect_pointer = 0;
  int emissions_played = 0;
  bit script_abort = 0;
  bit dropped_ensemble [0:255];
  int hook_word = -1;
  int play_number = 0;
  int triggers_dropped = 0;
  realtime collect_first_time = 0.0;
  realtime collect_last_time = 0.0;
  int collect_count = 0;

  task automatic run_emission(input int index);
    int waited;
    bit window_reset_done;
    bit window_drop_done;
    if (index >= emission_total) fail($sformatf("emission %0d is not in echo.hex", index));
    window_reset_done = 0;
    window_drop_done = 0;
    do begin
      choose_trigger_placement();
      emission_index = index;
      emission_done = 0;
      emission_aborted = 0;
      emission_earliest = next_emission_earliest;
      emission_state = EMISSION_WAIT;
      waited = 0;
      while (!emission_done && !emission_aborted) begin
        @(posedge capture_clk);
        waited++;
        if (waited > EMISSION_TIMEOUT) fail($sformatf("emission %0d was never sent", index));
        if (test_name == "reset_capture" && play_number == 0 && emissions_played == 0 &&
            !window_reset_done && window_sample >= 100) begin
          window_reset_done = 1;
          phase = "capture reset in mid-window";
          pulse_capture_reset(4 + $urandom_range(2));
        end
        if (test_name == "trigger" && play_number == 2 && emissions_played == emission_total - 1 &&
            !window_drop_done && window_sample >= 128) begin
          window_drop_done = 1;
          phase = "trigger during the last window of an ensemble";
          trigger_offset = 2.0 + 46.0 * real'($urandom_range(1000)) / 1000.0;
          trigger_hold = 8;
          stray_trigger_request = 1;
          triggers_dropped++;
          dropped_ensemble[expect_pointer / case_pixels] = 1;
        end
      end
    end while (emission_aborted);
    next_emission_earliest = window_end_time + pass_ns() + handshake_ns;
    emissions_played++;
    emission_hook();
  endtask

  task automatic emission_hook;
    logic [31:0] status;

    // the dropped flag was copied when the last pass started, so this drop shows only in DROPPED
    if (test_name == "trigger" && play_number == 1 && emissions_played == emission_total) begin
      phase = "trigger while the window-full request of the last emission is pending";
      stray_trigger_at(3.0, 8);
      triggers_dropped++;
      phase = "trigger placement";
    end
    if (test_name == "ring" && play_number == 0 && emissions_played == 1) begin
      phase = "trigger during a pass";
      #(500.0);
      stray_trigger();
      dropped_ensemble[(emissions_played - 1) / int'(shadow[0][TOP_ENSEMBLE][8:0])] = 1;
      do ring_read(0, TOP_STATUS, status); while (status[2:1] != 2'b00);
      if (status[15:8] != 8'd1 || status[0] != 1'b1)
        fail($sformatf("STATUS %h after the first emission of an ensemble of two", status));
      ring_read_expect(0, TOP_DROPPED, 32'h1);
    end
    if (test_name == "half" && emissions_played == 6) begin
      phase = "trigger during the middle pass of an ensemble of three";
      #(500.0);
      stray_trigger();
      triggers_dropped++;
      dropped_ensemble[expect_pointer / case_pixels] = 1;
      phase = "half";
    end
    if (test_name == "reset_capture" && play_number == 0 && emissions_played == emission_total) begin
      phase = "capture reset in mid-pass";
      #(400.0);
      pulse_capture_reset(4);
    end
  endtask

  function automatic logic [47:0] expected_word(input int index);
    logic [47:0] word;
    word = expect_words[index];
    if (dropped_ensemble[(index / case_pixels) % 256]) word[43] = 1'b1;
    return word;
  endfunction

  task automatic report_state;
    logic [31:0] status;
    logic [31:0] dropped;
    ring_read(0, TOP_STATUS, status);
    ring_read(0, TOP_DROPPED, dropped);
    $display("vfb_tb: STATUS %h, DROPPED %0d, %0d emissions sent, last window ended at %0.3f ns",
             status, dropped, emissions_played, window_end_time);
  endtask

  task automatic collect(input int count);
    int waited;
    logic [47:0] word;
    logic [47:0] expected;
    realtime taken;
    collect_count = 0;
    for (int i = 0; i < count; i++) begin
      waited = 0;
      while (result_queue.size() == 0) begin
        @(posedge core_clk);
        if (script_abort) return;
        waited++;
        if (waited > RESULT_TIMEOUT) begin
          report_state();
          fail($sformatf("result %0d of %0d did not arrive", expect_pointer, expect_length));
        end
      end
      word = result_queue.pop_front();
      taken = result_times.pop_front();
      if (expect_pointer >= expect_length) fail($sformatf("result word %h beyond expect.hex", word));
      expected = expected_word(expect_pointer);
      if (word !== expected) begin
        result_errors++;
        error_count++;
        $display("vfb_tb: result %0d is %h (pixel %0d dropped %b magnitude %0d lateral %h axial %h), expected %h",
                 expect_pointer, word, word[42:32], word[43], word[47:44], word[31:16], word[15:0], expected);
        if (result_errors >= 8) fail("result words differ from expect.hex");
      end
      if (collect_count == 0) collect_first_time = taken;
      collect_last_time = taken;
      collect_count++;
      expect_pointer++;
      if (expect_pointer == hook_word) collect_hook();
      if (script_abort) return;
    end
    if (result_errors > 0) fail("result words differ from expect.hex");
  endtask

  task automatic collect_hook;
    if (test_name == "reset_core") core_reset_mid_pass();
    if (test_name == "ring") ring_reset_mid_pass();
  endtask

  bit script_request = 0;
  bit script_done = 0;
  bit script_emissions_only = 0;

  task automatic play_script(input bit emissions_only);
    script_emissions_only = emissions_only;
    script_done = 0;
    script_request = 1;
    wait (script_done);
  endtask

  initial begin
    forever begin
      wait (script_request);
      script_request = 0;
      play_script_body(script_emissions_only);
      script_done = 1;
    end
  end

  task automatic play_script_body(input bit emissions_only);
    logic [63:0] word;
    logic [7:0] opcode;
    logic [7:0] hop;
    logic [6:0] address;
    logic [31:0] data;
    expect_pointer = 0;
    emissions_played = 0;
    script_abort = 0;
    for (int i = 0; i < 256; i++) dropped_ensemble[i] = 0;
    for (int pc = 0; pc < script_length; pc++) begin
      word = script_words[pc];
      opcode = word[63:56];
      hop = word[55:48];
      address = word[46:40];
      data = word[31:0];
      if (opcode == 8'hFF) break;
      case (opcode)
        8'h01: if (!emissions_only) begin
          ring_write(hop, address, data);
          if (hop == 0 && address == TOP_SKIP) device_skip = int'(data[15:0]);
          if (hop == 0 && address == TOP_CONTROL && data[0]) after_arm_hook();
        end
        8'h02: if (!emissions_only) ring_read_expect(hop, address, data);
        8'h03: run_emission(int'(data));
        8'h04: collect(int'(data));
        8'h05: wait_core(int'(data));
        8'h06: if (!emissions_only) ring_write_refused(hop, address, data);
        default: fail($sformatf("script word %0d has unknown opcode %h", pc, opcode));
      endcase
      if (script_abort) return;
    end
    if (expect_pointer != expect_length)
      fail($sformatf("script collected %0d results, expect.hex holds %0d", expect_pointer, expect_length));
    play_number++;
  endtask

  task automatic check_no_more_results(input real idle_ns);
    #(idle_ns);
    if (result_queue.size() != 0)
      fail($sformatf("%0d result words more than expected, first %h", result_queue.size(), result_queue[0]));
  endtask

  task automatic check_counters(input int dropped);
    logic [31:0] data;
    ring_read_expect(0, TOP_DROPPED, dropped);
    ring_read(0, TOP_STATUS, data);
    if (data[2:1] != 2'b00) fail($sformatf("STATUS %h shows a pass or a busy bank after the last result", data));
    if (data[0] != armed) fail($sformatf("STATUS %h armed bit differs from CONTROL", data));
    if (data[15:8] != 8'h00) fail($sformatf("STATUS %h shows an emission index after complete ensembles", data));
  endtask

  // tap driver
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_logic;
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Pause-xR: the scan leaves Shift after pause_after bits (0 leaves from Capture, length
  // goes to Update through Pause), rests pause_cycles and comes back through Exit2
  task automatic scan_paused(input bit instruction, input int length, input logic [255:0] data_in,
                             input int pause_after, input int pause_cycles, output logic [255:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(pause_after == 0 || length == 0, 1'b0, bit_out);
    for (int i = 0; i <= length; i++) begin
      if (i == pause_after) begin
        tap_step(1'b0, 1'b0, bit_out);
        repeat (pause_cycles) tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        if (i < length) tap_step(1'b0, 1'b0, bit_out);
      end
      if (i < length) begin
        tap_step(i == length - 1 || i + 1 == pause_after, data_in[i], bit_out);
        data_out[i] = bit_out;
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (captured != 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode;
    logic [255:0] data_out;
    shift_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE) fail($sformatf("IDCODE %h, expected %h", data_out[31:0], IDCODE));
  endtask

  task automatic mbist_control(input logic [1:0] value, input logic [1:0] previous);
    logic [255:0] data_out;
    load_instruction(IR_MBIST_CTRL);
    shift_dr(2, {254'h0, value}, data_out);
    if (data_out[1:0] != previous)
      fail($sformatf("MBIST_CTRL read back %b, expected the last update %b", data_out[1:0], previous));
  endtask

  task automatic mbist_run;
    logic [255:0] data_out;
    int polls;
    mbist_control(2'b11, 2'b01);
    load_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      shift_dr(165, '0, data_out);
      if (polls == 0 && data_out[4:0] != 5'b00000)
        fail($sformatf("done bits %b right after start", data_out[4:0]));
      polls++;
      if (polls > 200) fail($sformatf("memory BIST not done, done bits %b", data_out[4:0]));
    end while (data_out[4:0] != 5'b11111);
    for (int i = 0; i < 5; i++) begin
      if (data_out[5 + 32*i +: 32] != mbist_words[i])
        fail($sformatf("signature %0d is %h, expected %h", i, data_out[5 + 32*i +: 32], mbist_words[i]));
    end
    $display("vfb_tb: memory BIST done after %0d polls", polls);
    mbist_control(2'b01, 2'b11);
  endtask

  // power-up
  bit tap_ready = 0;

  // Every reset pin falls before the first rising edge of any clock (the earliest comes at
  // 0.5 ns), so each synchronizer is cleared asynchronously before a random start state can
  // reach the logic that the synchronized resets guard. A synchronized reset that starts low
  // in a two-state simulation would never fall, and a register behind a closed clock gate
  // would keep its start state, so test_mode drives the raw pins through for the fall. No
  // clock edge comes while test_mode is high.
  task automatic power_up;
    #0.1;
    test_mode = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    capture_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    reset_core_shadows();
    tap_ready = 0;
    #0.1;
    test_mode = 1'b0;

    // a fork...join at this level of the initial block breaks the coverage build
    // (the simulator's 5.046 release puts the join's sync variable in another C++
    // function), so the releases are joined by hand
    fork
      begin
        repeat (6 + $urandom_range(3)) @(posedge core_clk);
        #(core_period * reset_phase());
        core_rst_n = 1'b1;
      end
      begin
        repeat (5 + $urandom_range(3)) @(posedge capture_clk);
        #(CAPTURE_PERIOD * reset_phase());
        capture_valid = 1'b0;
        capture_rst_n = 1'b1;
      end
      begin
        repeat (5 + $urandom_range(3)) @(posedge ring_clk);
        #(RING_PERIOD * reset_phase());
        ring_rst_n = 1'b1;
      end
      begin
        repeat (5 + $urandom_range(3)) @(posedge tck);
        #(TCK_PERIOD * reset_phase());
        trst_n = 1'b1;
        tap_reset_logic();
        tap_ready = 1;
      end
    join_none
    wait (core_rst_n && capture_rst_n && ring_rst_n && tap_ready);
    wait_core(4);
  endtask

  task automatic read_lanes;
    logic [31:0] data;
    ring_read(0, TOP_ID, data);
    if (data[31:8] != 24'h5646_00) fail($sformatf("top ID %h", data));
    lanes = int'(data[7:0]);
    if (lanes != 1 && lanes != 2) fail($sformatf("top ID %h gives LANES %0d", data, lanes));
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(8'(hop), PART_ID, data);
      if (data != {24'h5646_01, 8'(lanes)}) fail($sformatf("partition %0d ID %h, top LANES %0d", hop - 1, data, lanes));
    end
  endtask

  // a value that differs from the register in every field bit
  function automatic logic [31:0] refused_value(input logic [6:0] address);
    case (address)
      TOP_ENSEMBLE: return (shadow[0][address] == 32'd171) ? 32'd84 : 32'd171;
      TOP_APERTURE, TOP_LINE_SHIFT: return shadow[0][address] ^ 32'hF;
      TOP_DELAY_OFFSET: return shadow[0][address] ^ 32'h3_FFFF;
      TOP_REGION: return shadow[0][address] ^ 32'h3F;
      default: return ~shadow[0][address];
    endcase
  endfunction

  // register map of the interface manual, one row per register or run of registers
  typedef struct packed {
    logic [6:0]  address;
    logic [6:0]  count;
    logic [31:0] reset_value;
    logic [31:0] writable;
    logic        refused_when_armed;
    logic        capture_domain;
  } map_row_t;

  localparam int TOP_ROWS = 13;
  localparam int PARTITION_ROWS = 6;

  map_row_t top_map [TOP_ROWS] = '{
    '{7'h00, 7'd1, 32'h5646_0001, 32'h0000_0000, 1'b0, 1'b0},
    '{7'h01, 7'd1, 32'h0000_0000, 32'h0000_0001, 1'b0, 1'b0},
    '{7'h02, 7'd1, 32'h0000_0000, 32'h0000_0000, 1'b0, 1'b0},
    '{7'h03, 7'd1, 32'h0000_0008, 32'h0000_01FF, 1'b1, 1'b0},
    '{7'h04, 7'd1, 32'h0000_000F, 32'h0000_000F, 1'b1, 1'b0},
    '{7'h05, 7'd1, 32'h0000_0000, 32'h0000_000F, 1'b1, 1'b0},
    '{7'h06, 7'd1, 32'h0000_0000, 32'hFFFF_FFFF, 1'b1, 1'b0},
    '{7'h07, 7'd1, 32'h0000_0000, 32'hFFFF_FFFF, 1'b1, 1'b0},
    '{7'h08, 7'd1, 32'h0000_4000, 32'hFFFF_FFFF, 1'b1, 1'b0},
    '{7'h09, 7'd1, 32'h0000_0000, 32'h0003_FFFF, 1'b1, 1'b0},
    '{7'h0A, 7'd1, 32'h0000_0000, 32'h0000_003F, 1'b1, 1'b0},
    '{7'h0B, 7'd1, 32'h0000_0000, 32'h0000_0000, 1'b0, 1'b0},
    '{7'h10, 7'd1, 32'h0000_0000, 32'h0000_FFFF, 1'b1, 1'b1}
  };

  map_row_t partition_map [PARTITION_ROWS] = '{
    '{7'h00, 7'd1, 32'h5646_0101, 32'h0000_0000, 1'b0, 1'b0},
    '{7'h01, 7'd8, 32'h0000_0000, 32'h0000_FFFF, 1'b1, 1'b0},
    '{7'h09, 7'd1, 32'h0000_0000, 32'h0000_FFFF, 1'b1, 1'b0},
    '{7'h0A, 7'd1, 32'h0000_0000, 32'h000F_FFFF, 1'b1, 1'b0},
    '{7'h0B, 7'd1, 32'h0000_0000, 32'h0000_0000, 1'b0, 1'b0},
    '{7'h20, 7'd32, 32'h0000_0000, 32'h0000_0FFF, 1'b1, 1'b0}
  };

  function automatic int map_rows(input int node);
    return (node == 0) ? TOP_ROWS : PARTITION_ROWS;
  endfunction

  function automatic map_row_t map_row(input int node, input int row);
    return (node == 0) ? top_map[row] : partition_map[row];
  endfunction

  // different at every node and address, with bits outside the fields set too
  function automatic logic [31:0] walk_value(input int node, input logic [6:0] address, input int pattern);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (32'(address) * 32'd8 + 32'(node) + 32'd1);
    return (pattern == 0) ? value : ~value;
  endfunction

  // STATUS while armed and idle: the armed bit at the top, and bit 3 for a refused write
  function automatic logic [31:0] armed_status(input int node, input bit refused);
    return {28'h0, refused, 2'b00, node == 0};
  endfunction

  // Every register of every node: its reset value, each field bit at 0 and at 1 while
  // disarmed, and a refused write while armed. A served write to ID clears the STATUS
  // bit of the first refusal in each row, so the next row's refusal must set it again.
  task automatic register_map_walk;
    map_row_t row;
    logic [6:0] address;
    logic [6:0] id_address;
    logic [6:0] status_address;
    phase = "register map at reset";
    for (int node = 0; node <= 4; node++)
      for (int r = 0; r < map_rows(node); r++) begin
        row = map_row(node, r);
        for (int i = 0; i < int'(row.count); i++)
          ring_read_expect(8'(node), row.address + 7'(i), row.reset_value);
      end

    phase = "register map field bits while disarmed";
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int node = 0; node <= 4; node++)
        for (int r = 0; r < map_rows(node); r++) begin
          row = map_row(node, r);
          for (int i = 0; i < int'(row.count); i++) begin
            address = row.address + 7'(i);
            if (!(node == 0 && address == TOP_CONTROL))
              ring_write(8'(node), address, walk_value(node, address, pattern));
          end
        end
      for (int node = 0; node <= 4; node++)
        for (int r = 0; r < map_rows(node); r++) begin
          row = map_row(node, r);
          for (int i = 0; i < int'(row.count); i++) begin
            address = row.address + 7'(i);
            if (row.writable == 0)
              ring_read_expect(8'(node), address, row.reset_value);
            else if (!(node == 0 && address == TOP_CONTROL))
              ring_read_expect(8'(node), address, walk_value(node, address, pattern) & row.writable);
          end
        end
    end

    // back to the reset values, which the refusals below must keep
    pulse_core_reset(4);
    pulse_capture_reset(4);
    wait_core(8);

    phase = "register map refusals while armed";
    ring_write(0, TOP_CONTROL, 32'hFFFF_FFFF);
    ring_read_expect(0, TOP_CONTROL, 32'h1);
    for (int node = 0; node <= 4; node++) begin
      id_address = (node == 0) ? TOP_ID : PART_ID;
      status_address = (node == 0) ? TOP_STATUS : PART_STATUS;
      for (int r = 0; r < map_rows(node); r++) begin
        row = map_row(node, r);
        for (int i = 0; i < int'(row.count); i++) begin
          address = row.address + 7'(i);
          if (row.refused_when_armed) begin
            ring_write_refused(8'(node), address, ~row.reset_value);
            if (i == 0) begin
              ring_read_expect(8'(node), status_address, armed_status(node, !row.capture_domain));
              ring_write(8'(node), id_address, 32'h0);
            end
            ring_read_expect(8'(node), address, row.reset_value);
          end
        end
      end
    end
    ring_write(0, TOP_CONTROL, 32'hFFFF_FFFE);
    ring_read_expect(0, TOP_CONTROL, 32'h0);
    ring_read_expect(0, TOP_STATUS, 32'h0);
  endtask

  // test hooks
  task automatic after_arm_hook;
    logic [31:0] data;
    logic [7:0] reply [7];
    bit returned;
    if (test_name != "ring" || play_number != 0) return;
    phase = "ring accesses while armed";

    // refused while armed
    ring_write_refused(0, TOP_LINE_SHIFT, shadow[0][TOP_LINE_SHIFT] ^ 32'h5);
    ring_read_expect(0, TOP_LINE_SHIFT, shadow[0][TOP_LINE_SHIFT]);
    ring_write_refused(0, TOP_SKIP, shadow[0][TOP_SKIP] ^ 32'h3);
    ring_read_expect(0, TOP_SKIP, shadow[0][TOP_SKIP]);
    ring_read(0, TOP_STATUS, data);
    if (data[0] != 1'b1 || data[3] != 1'b1 || data[15:8] != 8'h00)
      fail($sformatf("STATUS %h after a refused write while armed", data));
    for (int address = int'(TOP_ENSEMBLE); address <= int'(TOP_REGION); address++) begin
      ring_write_refused(0, 7'(address), refused_value(7'(address)));
      ring_read_expect(0, 7'(address), shadow[0][address]);
    end
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write_refused(8'(hop), PART_DEMOD, shadow[hop][PART_DEMOD] ^ 32'h1);
      ring_read_expect(8'(hop), PART_DEMOD, shadow[hop][PART_DEMOD]);
      ring_read(8'(hop), PART_STATUS, data);
      if (data != 32'h8) fail($sformatf("partition %0d STATUS %h after a refused write", hop - 1, data));
      ring_write(8'(hop), PART_ID, 32'h0);
      ring_read(8'(hop), PART_STATUS, data);
      if (data != 32'h0) fail($sformatf("partition %0d STATUS %h after a served write", hop - 1, data));
    end

    // never refused
    ring_write(0, TOP_ID, 32'h0);
    ring_read_expect(0, TOP_ID, {24'h5646_00, 8'(lanes)});
    ring_write(0, TOP_CONTROL, 32'h1);
    ring_read(0, TOP_STATUS, data);
    if (data[0] != 1'b1 || data[3] != 1'b0) fail($sformatf("STATUS %h after a served write while armed", data));

    // undecoded and unaddressed frames
    ring_frame(0, {1'b0, 7'h0C}, 32'h0, reply, returned);
    if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b101 || reply_data(reply) != 32'h0)
      fail($sformatf("read of an undecoded top address: reply %s", reply_text(reply)));
    ring_frame(2, {1'b0, 7'h1F}, 32'h0, reply, returned);
    if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b101 || reply_data(reply) != 32'h0)
      fail($sformatf("read of an undecoded partition address: reply %s", reply_text(reply)));
    ring_frame(5, {1'b1, TOP_LINE_SHIFT}, 32'hA5C3_0F96, reply, returned);
    if (!returned || reply[0] != 8'h00 || reply[1] != {1'b1, TOP_LINE_SHIFT} || reply_data(reply) != 32'hA5C3_0F96 ||
        reply[6] != 8'h00)
      fail($sformatf("frame with hop count 5: reply %s, expected it unchanged with count 0", reply_text(reply)));
    foreach (unaddressed_hops[i]) begin
      ring_frame(unaddressed_hops[i], {1'b0, TOP_ID}, 32'h5A0F_C3A5 ^ 32'(i), reply, returned);
      if (!returned || reply[0] != unaddressed_hops[i] - 8'd5 || reply[1] != {1'b0, TOP_ID} ||
          reply_data(reply) != (32'h5A0F_C3A5 ^ 32'(i)) || reply[6] != 8'h00)
        fail($sformatf("frame with hop count %0d: reply %s, expected it unchanged with count %0d",
                       unaddressed_hops[i], reply_text(reply), unaddressed_hops[i] - 8'd5));
    end
    ring_read_expect(0, TOP_LINE_SHIFT, shadow[0][TOP_LINE_SHIFT]);
  endtask

  // counts that pass every node, with each bit of the count set somewhere
  logic [7:0] unaddressed_hops [4] = '{8'd38, 8'd77, 8'd154, 8'd254};

  task automatic core_reset_mid_pass;
    logic [7:0] reply [7];
    bit returned;
    phase = "core reset in mid-pass";

    // the read's request waits at the core while the reset is asserted
    @(posedge core_clk);
    #(core_period * reset_phase());
    core_rst_n = 1'b0;
    reset_core_shadows();
    ring_frame_sent = 0;
    fork
      ring_frame(0, {1'b0, TOP_ENSEMBLE}, 32'h0, reply, returned);
      begin
        wait (ring_frame_sent);
        @(posedge ring_clk);
        @(posedge core_clk);
        #(core_period * reset_phase());
        core_rst_n = 1'b1;
      end
    join
    if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001 || reply_data(reply) != 32'd8)
      fail($sformatf("read of ENSEMBLE across a core reset: reply %s, expected served with 8", reply_text(reply)));
    result_queue.delete();
    result_times.delete();
    script_abort = 1;
  endtask

  task automatic ring_reset_mid_pass;
    logic [7:0] reply [7];
    bit returned;
    logic [31:0] data;
    if (play_number != 1) return;
    phase = "ring reset in mid-pass";
    fork
      ring_frame(0, {1'b0, TOP_STATUS}, 32'h0, reply, returned);
      begin
        repeat (2 + $urandom_range(20)) @(posedge ring_clk);
        pulse_ring_reset(4 + $urandom_range(2));
      end
    join
    if (returned && (reply[0] != 8'hFF || reply[6][2:0] != 3'b001))
      fail($sformatf("read of STATUS around a ring reset: reply %s", reply_text(reply)));
    ring_read(0, TOP_STATUS, data);
    if (data[0] != 1'b1) fail($sformatf("STATUS %h after a ring reset while armed", data));
    ring_read_expect(0, TOP_ID, {24'h5646_00, 8'(lanes)});
    phase = "replay after the ring reset";
  endtask

  // tests
  task automatic test_workload;
    real pixel_cycles;
    phase = "workload";

    // about 0.6 us of handshakes and drain; the wait for beat 1 comes on top
    handshake_ns = 600.0;
    play_script(0);
    check_counters(0);
    check_no_more_results(2000.0);
    pixel_cycles = (collect_last_time - collect_first_time) / real'(collect_count - 1) / core_period;
    $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_idle;
    logic [31:0] data;
    phase = "idle";
    play_script(0);
    if (result_seen) fail("a result appeared with no emission");
    ring_read(0, TOP_STATUS, data);
    if (data[2:0] != 3'b001) fail($sformatf("STATUS %h while armed and idle", data));
    ring_read_expect(0, TOP_DROPPED, 32'h0);
    check_no_more_results(1000.0);
  endtask

  task automatic test_script_only;
    phase = test_name;
    play_script(0);
    check_counters(triggers_dropped);
    check_no_more_results(2000.0);
  endtask

  // MBIST_STATUS after a sequence that starts no engine: every done bit still set and every
  // signature that of the last run
  task automatic crossing_check_bist_held(input string after);
    logic [255:0] data_out;
    load_instruction(IR_MBIST_STATUS);
    shift_dr(165, '0, data_out);
    if (data_out[4:0] != 5'b11111)
      fail($sformatf("done bits %b after %s, expected 11111", data_out[4:0], after));
    for (int i = 0; i < 5; i++) begin
      if (data_out[5 + 32*i +: 32] != mbist_words[i])
        fail($sformatf("signature %0d is %h after %s, expected %h", i, data_out[5 + 32*i +: 32], after, mbist_words[i]));
    end
  endtask

  // A read of partition 2 from an aligned ring edge, with trst_n low for 4 tck cycles from
  // offset ns after that edge. From 1439 to 1448 ns the start that a cleared toggle would
  // send reaches the partition on the last edge of its gated clock for the read.
  task automatic crossing_read_tap_reset(input realtime offset);
    realtime start;
    start = next_aligned_edge();
    #(start - 1.0 - $realtime);
    fork
      ring_read_expect(3, PART_DEMOD, shadow[3][PART_DEMOD]);
      begin
        #(1.0 + offset);
        trst_n = 1'b0;
        #(4.0 * TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
  endtask

  // an update of MBIST_CTRL that starts its scan cycles tck edges into a read of partition 2
  task automatic crossing_update_during_read(input logic [1:0] value, input logic [1:0] previous,
                                             input int cycles);
    logic [255:0] data_out;
    load_instruction(IR_MBIST_CTRL);
    fork
      ring_read_expect(3, PART_DEMOD, shadow[3][PART_DEMOD]);
      begin
        repeat (cycles) @(posedge tck);
        shift_dr(2, {254'h0, value}, data_out);
      end
    join
    if (data_out[1:0] != previous)
      fail($sformatf("MBIST_CTRL read back %b, expected the last update %b", data_out[1:0], previous));
  endtask

  task automatic test_mbist;
    logic [255:0] data_out;
    realtime reset_offsets [3] = '{1440.0, 1443.5, 1447.0};
    phase = "tap";
    load_words("tests/cases/mbist.hex", 5);
    $readmemh("tests/cases/mbist.hex", mbist_words);

    // idcode and bypass
    check_idcode();
    load_instruction(IR_IDCODE);
    check_idcode();
    load_instruction(IR_BYPASS);
    shift_dr(16, 256'hB38D, data_out);
    if (data_out[15:0] != 16'h671A) fail($sformatf("BYPASS shifted out %h, expected 671a", data_out[15:0]));
    load_instruction(4'b0101);
    shift_dr(16, 256'h4E27, data_out);
    if (data_out[15:0] != 16'h9C4E) fail($sformatf("an unlisted instruction shifted out %h, expected 9c4e", data_out[15:0]));

    // scans that rest in Pause-IR and Pause-DR
    phase = "tap pause states";
    scan_paused(1'b1, 4, {252'h0, IR_IDCODE}, 2, 3, data_out);
    if (data_out[3:0] != 4'b0001) fail($sformatf("instruction register captured %b in a paused scan", data_out[3:0]));
    for (int pause_after = 0; pause_after <= 32; pause_after += 16) begin
      scan_paused(1'b0, 32, '0, pause_after, 1 + pause_after / 8, data_out);
      if (data_out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h from a scan paused after %0d bits", data_out[31:0], pause_after));
    end
    scan_paused(1'b1, 4, {252'h0, IR_BYPASS}, 0, 2, data_out);
    if (data_out[3:0] != 4'b0001) fail($sformatf("instruction register captured %b in a paused scan", data_out[3:0]));
    scan_paused(1'b0, 16, 256'hC5A3, 7, 4, data_out);
    if (data_out[15:0] != 16'h8B46) fail($sformatf("BYPASS shifted out %h across a pause, expected 8b46", data_out[15:0]));

    // an instruction scan with no shift updates the captured 0001
    load_instruction(IR_BYPASS);
    scan_paused(1'b1, 0, '0, -1, 0, data_out);
    check_idcode();
    load_instruction(IR_BYPASS);
    scan_paused(1'b1, 4, {252'h0, IR_IDCODE}, 4, 2, data_out);
    check_idcode();
    scan_paused(1'b0, 0, '0, 0, 2, data_out);
    check_idcode();

    // march c- twice
    phase = "memory BIST";
    load_instruction(IR_MBIST_STATUS);
    shift_dr(165, '0, data_out);
    if (data_out[4:0] != 5'b00000) fail($sformatf("done bits %b before any start", data_out[4:0]));
    mbist_control(2'b01, 2'b00);
    tap_idle(10);
    mbist_run();
    mbist_run();

    // tap reset after an odd number of starts
    phase = "tap reset during a partition read after an odd number of starts";
    foreach (reset_offsets[i]) begin
      mbist_run();
      mbist_control(2'b00, 2'b01);
      crossing_read_tap_reset(reset_offsets[i]);
      tap_reset_logic();
      mbist_control(2'b01, 2'b00);
      tap_idle(20);
      crossing_check_bist_held($sformatf("a tap reset %0.1f ns into a partition read", reset_offsets[i]));
    end

    // start with mbist_mode low
    phase = "start with mbist_mode low during a partition read";
    mbist_control(2'b00, 2'b01);
    for (int cycles = 25; cycles < 33; cycles++)
      crossing_update_during_read(2'b10, (cycles == 25) ? 2'b00 : 2'b10, cycles);
    mbist_control(2'b01, 2'b10);
    tap_idle(20);
    crossing_check_bist_held("starts with mbist_mode low");

    // leave mbist mode
    mbist_control(2'b00, 2'b01);
    tap_idle(10);
    mbist_control(2'b00, 2'b00);
    pulse_tap_reset(4);
    tap_reset_logic();
    check_idcode();
    mbist_control(2'b00, 2'b00);
    tap_idle(10);
    load_instruction(IR_IDCODE);
    check_idcode();

    // test_mode hands every domain its raw reset pin
    phase = "resets with test_mode high";
    ring_write(0, TOP_ENSEMBLE, 32'd37);
    ring_write(0, TOP_SKIP, 32'd9);
    ring_write(3, PART_DEMOD, 32'h0000_1357);
    wait_core(4);
    fork
      hold_core_reset();
      hold_capture_reset();
      hold_ring_reset();
      hold_tap_reset();
    join

    // test_mode rises only while every reset pin is held low, because it opens every clock
    // gate and registers with load enables would reload
    #(RING_PERIOD);
    test_mode = 1'b1;
    #(4.0 * RING_PERIOD);
    test_mode = 1'b0;
    #(RING_PERIOD);
    fork
      release_core_reset();
      release_capture_reset();
      release_ring_reset();
      release_tap_reset();
    join
    tap_reset_logic();
    check_idcode();
    ring_read_expect(0, TOP_ENSEMBLE, 32'd8);
    ring_read_expect(0, TOP_SKIP, 32'h0);
    ring_read_expect(3, PART_DEMOD, 32'h0);
    ring_read_expect(0, TOP_ID, {24'h5646_00, 8'(lanes)});

    phase = "functional use after memory BIST";
    play_script(0);
    check_counters(0);
    check_no_more_results(2000.0);
  endtask

  // A drop in an ensemble's first window marks its results. A drop in its last pass marks
  // no ensemble. The first result shows that the last pass has started, and that pass runs
  // for well over a microsecond after it.
  task automatic arming_drop_ensembles;
    int taken_before;
    phase = "triggers in the first window and in the last pass of an ensemble";
    fork
      play_script(1);
      begin
        wait (emissions_played == 0 && window_sample >= 100);
        stray_trigger_at(20.0, 8);
        triggers_dropped++;
        dropped_ensemble[expect_pointer / case_pixels] = 1;

        wait (emissions_played == emission_total);
        taken_before = results_taken;
        wait (results_taken > taken_before);
        stray_trigger_at(20.0, 8);
        triggers_dropped++;
      end
    join

    phase = "ensemble after a marked one";
    play_script(1);
  endtask

  // The rise is placed in beat 2 when it comes in the first half of its capture cycle and
  // in beat 1 otherwise, so it keeps clear of beats 0 and 3. Idle capture cycles shift the
  // beats into place, so the call must come at least five capture cycles before the rise.
  task automatic closing_trigger_at(input realtime rise, input int hold);
    realtime clock_edge;
    realtime position;
    int cycle;
    int target;
    @(posedge capture_clk);
    clock_edge = $realtime;
    #(1.0);
    if (rise < clock_edge + 5.0 * CAPTURE_PERIOD) fail("trigger placed too late to shift the beats");

    // a rise on a capture edge would race the synchronizer in simulation
    position = rise - clock_edge - CAPTURE_PERIOD * $floor((rise - clock_edge) / CAPTURE_PERIOD);
    if (position < 0.1 || position > CAPTURE_PERIOD - 0.1) rise += 0.2;

    // beats
    cycle = int'($floor((rise - clock_edge - CAPTURE_DRIVE) / CAPTURE_PERIOD));
    position = rise - clock_edge - CAPTURE_DRIVE - real'(cycle) * CAPTURE_PERIOD;
    target = position < CAPTURE_PERIOD / 2.0 ? 2 : 1;
    gap_left = (beat + cycle - 1 - target + 8) % 4;

    // trigger
    #(rise - $realtime);
    trigger = 1'b1;
    #(real'(hold) * CAPTURE_PERIOD);
    trigger = 1'b0;
    if (next_emission_earliest < $realtime + 3.0 * CAPTURE_PERIOD)
      next_emission_earliest = $realtime + 3.0 * CAPTURE_PERIOD;
  endtask

  // One ensemble with no drop of its own, so its results must match expect.hex with bit 43
  // clear. With race set, a trigger rises offset ns after bank_busy falls at the end of the
  // last pass. With result_ready high the results leave every 8 / LANES core cycles, and
  // bank_busy falls on the edge that transfers the last of them, so the first result fixes
  // the fall. The sink records a transfer half a core cycle after its edge.
  task automatic closing_ensemble(input bit race, input realtime offset, output int differ);
    int waited;
    logic [47:0] word;
    logic [47:0] expected;
    realtime taken;
    realtime fall;
    bit first_seen;
    emissions_played = 0;
    run_emission(0);
    run_emission(1);
    differ = 0;
    first_seen = 0;
    fork
      for (int i = 0; i < expect_length; i++) begin
        waited = 0;
        while (result_queue.size() == 0) begin
          @(posedge core_clk);
          waited++;
          if (waited > RESULT_TIMEOUT) fail($sformatf("result %0d of the ensemble did not arrive", i));
        end
        word = result_queue.pop_front();
        taken = result_times.pop_front();
        if (i == 0) begin
          fall = taken - core_period / 2.0 + real'((expect_length - 1) * (8 / lanes)) * core_period;
          first_seen = 1;
        end
        if (i == expect_length - 1 && (taken < fall + core_period / 2.0 - 0.1 || taken > fall + core_period / 2.0 + 0.1))
          check_error($sformatf("last result of the ensemble taken at %0.3f ns, expected %0.3f ns", taken,
                                fall + core_period / 2.0));
        expected = expect_words[i];
        expected[43] = 1'b0;
        if (word !== expected) begin
          if (differ == 0) $display("vfb_tb: result %0d is %h, expected %h", i, word, expected);
          differ++;
        end
      end
      if (race) begin
        wait (first_seen);
        closing_trigger_at(fall + offset, 9);
      end
    join
  endtask

  // Triggers rise from 80 ns before to 20 ns after bank_busy falls at the end of an
  // ensemble, one per ensemble. Capture judges each against its synchronized bank_busy, so
  // every one is dropped, and most drops reach the core after the fall. None may mark the
  // next ensemble, and DROPPED may count each. A rise more than 25 ns after the fall can
  // be taken.
  realtime closing_offsets [5] = '{-80.0, -55.0, -30.0, -5.0, 20.0};

  task automatic closing_race_sweep;
    logic [31:0] dropped;
    logic [31:0] previous;
    int differ;
    int marked;
    int counted;
    phase = "triggers racing the end of an ensemble's last pass";
    ring_read(0, TOP_DROPPED, previous);
    marked = 0;
    counted = 0;
    for (int i = 0; i <= $size(closing_offsets); i++) begin
      closing_ensemble(i < $size(closing_offsets), i < $size(closing_offsets) ? closing_offsets[i] : 0.0, differ);
      if (differ > 0 && i == 0)
        check_error($sformatf("%0d results differ in the ensemble before the first trigger", differ));
      if (differ > 0 && i > 0) begin
        marked++;
        check_error($sformatf("%0d results differ after a trigger %0.1f ns from the fall of bank_busy",
                              differ, closing_offsets[i-1]));
      end

      // drop count
      if (i < $size(closing_offsets)) begin
        ring_read(0, TOP_DROPPED, dropped);
        if (dropped != previous && dropped != previous + 1)
          check_error($sformatf("DROPPED went from %0d to %0d after a trigger %0.1f ns from the fall of bank_busy",
                                previous, dropped, closing_offsets[i]));
        counted += int'(dropped - previous);
        previous = dropped;
      end
    end
    triggers_dropped += counted;
    $display("vfb_tb: %0d triggers around the end of a pass, %0d counted in DROPPED, %0d ensembles after them differ",
             $size(closing_offsets), counted, marked);
  endtask

  task automatic test_trigger;
    phase = "trigger placement";
    placement_sweep = 1;
    play_script(0);
    play_script(1);
    play_script(1);
    if (placement_next < 6) fail("fewer than six trigger placements were used");
    arming_drop_ensembles();
    closing_race_sweep();
    check_counters(triggers_dropped);
    check_no_more_results(2000.0);
  endtask

  task automatic test_reset_core;
    logic [31:0] data;
    phase = "script before the core reset";
    hook_word = expect_length - case_pixels + 10;
    play_script(0);
    if (!script_abort) fail("the core reset was never applied");
    hook_word = -1;
    phase = "after the core reset";
    ring_read(0, TOP_STATUS, data);
    if (data[15:0] != 16'h0) fail($sformatf("STATUS %h after core reset", data));
    ring_read_expect(0, TOP_CONTROL, 32'h0);
    ring_read_expect(0, TOP_DROPPED, 32'h0);
    ring_read_expect(1, PART_DEMOD, 32'h0);
    play_script(0);
    check_counters(0);
    check_no_more_results(2000.0);
  endtask

  task automatic test_reset_capture;
    logic [31:0] data;
    phase = "script with capture resets";
    play_script(0);
    if (capture_resets < 3) fail("the capture resets were not all applied");
    phase = "after the capture resets";
    ring_read_expect(0, TOP_SKIP, 32'h0);
    check_counters(0);
    check_no_more_results(2000.0);

    // one drop, so that the capture unit's toggle is set
    phase = "trigger dropped in a window";
    fork
      run_emission(0);
      begin
        wait (window_sample >= 64);
        stray_trigger();
      end
    join
    ring_write(0, TOP_CONTROL, 32'h0);
    do ring_read(0, TOP_STATUS, data); while (data[2:0] != 3'b000);
    ring_read_expect(0, TOP_DROPPED, 32'h1);

    // capture resets after an odd number of drops
    phase = "capture reset while idle after an odd number of drops";
    pulse_capture_reset(4);
    wait_core(20);
    ring_read_expect(0, TOP_DROPPED, 32'h1);

    phase = "capture reset between the emissions of an ensemble after an odd number of drops";
    ring_write(0, TOP_CONTROL, 32'h1);
    fork
      play_script(1);
      begin
        wait (emissions_played == 0);
        wait (emissions_played == 1);
        #(400.0);
        pulse_capture_reset(4);
      end
    join
    check_counters(1);
    check_no_more_results(2000.0);
  endtask

  // One pass with partition 2 left out and a read of it during the pass. The read starts on
  // the first ring edge whose count of core edges from the window's last beat is congruent
  // to attempt modulo a slot, and the window moves by a few capture cycles from one attempt
  // to the next, so the reads of a sweep end in different cycles of the slot. Partition 2 is
  // then enabled while idle and read again, which opens its gate with no slot issued.
  task automatic crossing_left_out_pass(input int attempt);
    logic [31:0] data;
    realtime last_beat;
    realtime start;
    int edges;
    ring_write(0, TOP_APERTURE, 32'hB);
    gap_left = (attempt * 3) % 7;
    ring_write(0, TOP_CONTROL, 32'h1);
    fork
      run_emission(0);
      begin
        wait (window_sample >= 0);
        wait (emission_done);
        last_beat = window_end_time - CAPTURE_DRIVE;
        start = ring_phase + RING_PERIOD * $ceil((last_beat + 300.0 - ring_phase) / RING_PERIOD);
        forever begin
          edges = int'($floor((start - core_phase) / core_period))
                  - int'($floor((last_beat - core_phase) / core_period));
          if (edges % (8 / lanes) == attempt % (8 / lanes)) break;
          start += RING_PERIOD;
        end
        #(start - 1.0 - $realtime);
        ring_read_expect(3, PART_DEMOD, shadow[3][PART_DEMOD]);
      end
    join
    ring_write(0, TOP_CONTROL, 32'h0);
    do ring_read(0, TOP_STATUS, data); while (data[2:0] != 3'b000);
    ring_write(0, TOP_APERTURE, 32'hF);
    ring_read_expect(3, PART_DEMOD, shadow[3][PART_DEMOD]);
  endtask

  task automatic test_ring;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    ring_gap_mode = 1;
    register_map_walk();

    phase = "script with a dropped trigger";
    play_script(0);
    if (!dropped_ensemble[0]) fail("no trigger was dropped");
    ring_read_expect(0, TOP_DROPPED, 32'h1);

    phase = "replay with a ring reset";
    hook_word = expect_length - case_pixels + 5;
    play_script(1);
    hook_word = -1;
    ring_read_expect(0, TOP_DROPPED, 32'h1);
    check_no_more_results(1000.0);

    // idle and disarmed
    phase = "register access while idle and disarmed";
    ring_write(0, TOP_CONTROL, 32'h0);
    do ring_read(0, TOP_STATUS, data); while (data[2:0] != 3'b000);
    #(3000.0);
    for (int hop = 1; hop <= 4; hop++) begin
      previous = shadow[hop][PART_APOD_TABLE31];
      value = {20'h0, 12'($urandom)};
      if (value == previous) value = value ^ 32'h1;
      #(real'($urandom_range(2000)));
      ring_write(8'(hop), PART_APOD_TABLE31, value);
      #(real'($urandom_range(2000)));
      ring_read_expect(8'(hop), PART_APOD_TABLE31, value);
      ring_read(8'(hop), PART_STATUS, data);
      if (data[3] != 1'b0) fail($sformatf("partition STATUS %h after a served write", data));
    end
    value = shadow[0][TOP_LINE_SHIFT] ^ 32'h9;
    ring_write(0, TOP_LINE_SHIFT, value);
    ring_read_expect(0, TOP_LINE_SHIFT, value);
    ring_read(0, TOP_STATUS, data);
    if (data[3:0] != 4'b0000) fail($sformatf("STATUS %h while idle and disarmed", data));

    // read-only registers, the control bit and addresses that decode nothing
    ring_write(0, TOP_STATUS, 32'hFFFF_FFFF);
    ring_write(0, TOP_DROPPED, 32'hFFFF_FFFF);
    ring_read_expect(0, TOP_DROPPED, 32'h1);
    ring_read(0, TOP_STATUS, data);
    if (data[15:8] != 8'h00 || data[3:0] != 4'b0000) fail($sformatf("STATUS %h after writes to read-only registers", data));
    ring_write(3, PART_STATUS, 32'hFFFF_FFFF);
    ring_read(3, PART_STATUS, data);
    if (data[3] != 1'b0) fail($sformatf("partition STATUS %h after a write to it", data));
    ring_write(0, TOP_CONTROL, 32'hFFFF_FFFE);
    ring_read_expect(0, TOP_CONTROL, 32'h0);
    ring_write(0, TOP_CONTROL, 32'hFFFF_FFFF);
    ring_read_expect(0, TOP_CONTROL, 32'h1);
    ring_write(0, TOP_CONTROL, 32'h0);
    undecoded_access(0, {1'b1, 7'h0C}, 32'h1234_5678);
    undecoded_access(0, {1'b0, 7'h11}, 32'h0);
    undecoded_access(0, {1'b0, 7'h50}, 32'h0);
    undecoded_access(4, {1'b1, 7'h1F}, 32'h8765_4321);
    undecoded_access(1, {1'b0, 7'h0C}, 32'h0);
    undecoded_access(2, {1'b0, 7'h60}, 32'h0);

    refusal_edge();
    disarmed_window_access();
    check_no_more_results(1000.0);

    // partition 2 left out of passes during which it is read
    phase = "reads of a partition left out of the pass";
    ring_gap_mode = 0;
    ring_write(0, TOP_ENSEMBLE, 32'd2);
    ring_write(0, TOP_REGION, 32'd2);
    for (int attempt = 0; attempt < 16; attempt++)
      crossing_left_out_pass(attempt);
    ring_gap_mode = 1;
    check_no_more_results(1000.0);
  endtask

  // Each window is taken while armed and disarmed while it runs. The open window refuses
  // SKIP alone, and the pass that follows refuses the beamforming registers of both levels.
  task automatic disarmed_window_access;
    logic [31:0] data;
    logic [31:0] demod;
    logic [31:0] line_shift;
    logic [31:0] skip;
    phase = "register access in a window and a pass after a disarm";
    ring_write(0, TOP_ENSEMBLE, 32'd2);
    ring_write(0, TOP_REGION, 32'd8);
    ring_write(0, TOP_SKIP, 32'd0);
    device_skip = 0;
    for (int hop = 1; hop <= 4; hop++) begin
      demod = shadow[hop][PART_DEMOD] ^ {16'h0, 16'($urandom_range(16'hFFFF, 1))};
      line_shift = shadow[0][TOP_LINE_SHIFT] ^ 32'(hop);
      skip = 32'($urandom_range(40, 1));
      ring_write(0, TOP_CONTROL, 32'h1);
      fork
        run_emission(0);
        begin
          wait (window_sample >= 16);
          ring_write(0, TOP_CONTROL, 32'h0);
          ring_write(8'(hop), PART_DEMOD, demod);
          ring_write(0, TOP_LINE_SHIFT, line_shift);
          if (window_sample < 0) fail("the window closed before SKIP was written");
          ring_write_refused(0, TOP_SKIP, skip);
          wait (emission_done);

          ring_write_refused(0, TOP_LINE_SHIFT, line_shift ^ 32'hF);
          ring_read(0, TOP_STATUS, data);
          if (data[3:0] != 4'b1110)
            fail($sformatf("STATUS %h in a pass after a disarm and a refused write", data));
          ring_write_refused(8'(hop), PART_DEMOD, demod ^ 32'h0000_FFFF);
          ring_write(0, TOP_SKIP, skip);
          device_skip = int'(skip);
          ring_read(0, TOP_STATUS, data);
          if (data[2:0] != 3'b110) fail($sformatf("STATUS %h: the pass ended before SKIP was written", data));
        end
      join
      do ring_read(0, TOP_STATUS, data); while (data[2:0] != 3'b000);
      ring_read_expect(8'(hop), PART_DEMOD, demod);
      ring_read_expect(8'(hop), PART_STATUS, 32'h8);
      ring_read_expect(0, TOP_LINE_SHIFT, line_shift);
      ring_read_expect(0, TOP_SKIP, skip);
    end
  endtask

  task automatic undecoded_access(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data);
    logic [7:0] reply [7];
    bit returned;
    ring_frame(hop, command, data, reply, returned);
    if (!returned || reply[0] != 8'hFF || reply[1] != command || reply[6] != 8'b101 || reply_data(reply) != data)
      fail($sformatf("hop %0d command %h at an undecoded address: reply %s", hop, command, reply_text(reply)));
  endtask

  // One window taken while armed, disarmed during it, and a DEMOD write whose frame starts
  // offset ns from the window's last beat. Either outcome is legal, but a refused write
  // must leave the register alone and a served one must change it.
  task automatic refusal_attempt(input logic [7:0] hop, input realtime offset, output bit refused);
    logic [7:0] reply [7];
    bit returned;
    logic [31:0] value;
    logic [31:0] data;
    realtime last_beat;
    value = shadow[hop][PART_DEMOD] ^ {16'h0, 16'($urandom_range(16'hFFFF, 1))};
    ring_write(0, TOP_CONTROL, 32'h1);
    fork
      run_emission(0);
      begin
        wait (window_sample >= 64);
        ring_write(0, TOP_CONTROL, 32'h0);
        wait (window_sample >= 200);
        last_beat = $realtime - CAPTURE_DRIVE + real'(55 * 4 + 3) * CAPTURE_PERIOD;
        #(last_beat + offset - $realtime);
        ring_frame(hop, {1'b1, PART_DEMOD}, value, reply, returned);
      end
    join
    do ring_read(0, TOP_STATUS, data); while (data[2:0] != 3'b000);
    if (!returned || reply[0] != 8'hFF || reply[6][2] != 1'b0 || reply[6][0] != 1'b1)
      fail($sformatf("DEMOD write %0.1f ns from the last beat: reply %s", offset, reply_text(reply)));
    refused = reply[6][1];
    ring_read(hop, PART_DEMOD, data);
    if (refused && data != shadow[hop][PART_DEMOD])
      fail($sformatf("partition %0d DEMOD %h after a write refused %0.1f ns from the last beat, expected %h",
                     hop - 1, data, offset, shadow[hop][PART_DEMOD]));
    if (!refused && data != value)
      fail($sformatf("partition %0d DEMOD %h after a write served %0.1f ns from the last beat, expected %h",
                     hop - 1, data, offset, value));
    shadow[hop][PART_DEMOD] = data;
    ring_read(hop, PART_STATUS, data);
    if (data[3] != refused)
      fail($sformatf("partition %0d STATUS %h after a %s write", hop - 1, data, refused ? "refused" : "served"));
  endtask

  // a search for each partition's refusal edge, so that some writes land in the cycles
  // around it; the edge comes earlier for every node a frame passes
  localparam int EDGE_REPEATS = 8;

  task automatic refusal_edge;
    realtime served_at;
    realtime refused_at;
    realtime offset;
    bit refused;
    int outcomes [2];
    phase = "partition writes across the acceptance of a window";

    // gaps between frame bytes would move each access by several core cycles
    ring_gap_mode = 0;
    ring_write(0, TOP_ENSEMBLE, 32'd2);
    ring_write(0, TOP_REGION, 32'd1);
    ring_write(0, TOP_SKIP, 32'd0);
    device_skip = 0;
    refused_at = 400.0;
    served_at = -3000.0;
    for (int hop = 1; hop <= 4; hop++) begin
      if (hop > 1) served_at = refused_at - 1000.0;
      outcomes = '{0, 0};
      while (refused_at - served_at > 16.0) begin
        offset = (served_at + refused_at) / 2.0;
        refusal_attempt(8'(hop), offset, refused);
        outcomes[refused]++;
        if (refused) refused_at = offset;
        else served_at = offset;
      end

      // The window's beats move by k capture cycles against the ring clock in repeat k,
      // which takes the write's access through each core cycle around the locking edge,
      // the last cycle before it included.
      for (int k = 0; k < EDGE_REPEATS; k++) begin
        gap_left = k;
        refusal_attempt(8'(hop), served_at - 20.0, refused);
        outcomes[refused]++;
      end
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail($sformatf("partition %0d: %0d served and %0d refused writes, expected both", hop - 1, outcomes[0], outcomes[1]));
    end
    ring_gap_mode = 1;
  endtask

  // One trigger in beat 1 or 2, rising lead ns after the first byte of the frame that sets
  // CONTROL.arm, so the frame starts at the first ring edge that allows that. After the
  // disarm a SKIP write is refused only if the trigger opened a window.
  task automatic arming_race_attempt(input realtime lead, output bit taken);
    realtime beat_one;
    realtime frame_edge;
    realtime rise;
    realtime offset;
    logic [7:0] reply [7];
    bit returned;
    logic [31:0] data;

    // frame start
    do @(posedge capture_clk); while (beat != 1);
    beat_one = $realtime;
    @(posedge ring_clk);
    frame_edge = $realtime;
    do begin
      frame_edge += RING_PERIOD;
      rise = frame_edge + RING_DRIVE + lead;
      offset = rise - beat_one - 4.0 * CAPTURE_PERIOD * $floor((rise - beat_one) / (4.0 * CAPTURE_PERIOD));
    end while (offset < 3.0 || offset > 47.0);

    // arm and trigger
    #(frame_edge - 5.0 - $realtime);
    fork
      ring_write(0, TOP_CONTROL, 32'h1);
      begin
        #(rise - $realtime);
        trigger = 1'b1;
        #(8.0 * CAPTURE_PERIOD);
        trigger = 1'b0;
      end
    join

    // outcome
    ring_read(0, TOP_DROPPED, data);
    if (data != 32'(triggers_dropped))
      fail($sformatf("DROPPED %0d after a trigger %0.1f ns after the first byte of the arm, expected %0d",
                     data, lead, triggers_dropped));
    ring_write(0, TOP_CONTROL, 32'h0);
    ring_frame(0, {1'b1, TOP_SKIP}, shadow[0][TOP_SKIP], reply, returned);
    if (!returned || reply[0] != 8'hFF || reply[6][2] != 1'b0 || reply[6][0] != 1'b1)
      fail($sformatf("write of SKIP after a disarm: reply %s", reply_text(reply)));
    taken = reply[6][1];
  endtask

  // Each trigger comes 12.5 ns later against the arm than the one before, from before the
  // capture unit sees the arm up to the first trigger it takes. A trigger that rises within
  // 25 ns after the arm leaves the core meets the first two cycles of the synchronized arm,
  // and that moment moves by less than a core cycle against the frame. The trigger before
  // the first taken one therefore raced the arm, and it must be neither taken nor counted.
  task automatic arming_race_sweep;
    logic [31:0] data;
    realtime lead;
    bit taken;
    int attempts;
    phase = "triggers racing the arm";
    ring_write(0, TOP_CONTROL, 32'h0);
    do ring_read(0, TOP_STATUS, data); while (data[2:0] != 3'b000);
    lead = 275.0;
    attempts = 0;
    do begin
      arming_race_attempt(lead, taken);
      attempts++;
      lead += 12.5;
      if (!taken && attempts == 20) fail("none of 20 triggers after the arm was taken");
    end while (!taken);
    if (attempts == 1) fail("the first trigger was taken, so none raced the arm");

    // window and pass of the taken trigger
    phase = "trigger taken after the arm";
    #(real'(4 * (256 + device_skip)) * CAPTURE_PERIOD + pass_ns());
    ring_read(0, TOP_STATUS, data);
    if (data[15:0] != 16'h0100)
      fail($sformatf("STATUS %h after the window of the trigger taken after the arm, expected one emission", data));
    ring_write(0, TOP_CONTROL, 32'h1);
  endtask

  task automatic test_stall;
    int open_lengths [PHASE_READS];
    int idle_lengths [PHASE_READS];
    int slower;
    @(posedge ring_clk);
    aligned_origin = $realtime;
    phase = "result_ready low across the end of the pass";
    ready_mode = READY_LOW;
    fork
      play_script(0);
      begin
        wait (emissions_played == emission_total);
        #(pass_ns() + 3000.0);
        if (!result_valid) fail("no result offered while result_ready was low");
        if (result_queue.size() != 0) fail("a result was taken while result_ready was low");
        phase = "partition reads while waiting results hold the core gate open";
        phase_reads(open_lengths);
        if (result_queue.size() != 0) fail("a result was taken while result_ready was low");
        ready_mode = READY_RANDOM;
      end
    join
    check_no_more_results(1000.0);

    // The request and ring_pending rise together, and the idle core gate opens three core
    // cycles later, after the pending synchronizer and the gate-enable register. A read
    // made while the core is idle comes back as soon as the same read from the same clock
    // phase with the gate open, or one ring cycle later where that wait moves its
    // acknowledge past a ring edge, as it does at some of the phases.
    phase = "partition reads while the core is idle";
    #(50000.0);
    phase_reads(idle_lengths);
    slower = 0;
    for (int i = 0; i < PHASE_READS; i++) begin
      if (idle_lengths[i] < open_lengths[i] || idle_lengths[i] > open_lengths[i] + 1)
        check_error($sformatf("partition read %0d took %0d ring cycles while idle and %0d with the core gate open",
                              i, idle_lengths[i], open_lengths[i]));
      if (idle_lengths[i] > open_lengths[i]) slower++;
    end
    if (slower == 0) check_error("no partition read made while idle waited for the core gate");

    phase = "trigger after a long idle period";
    #(50000.0);
    play_script(1);
    arming_race_sweep();
    check_counters(0);
    check_no_more_results(2000.0);
  endtask

  // CONTROL.arm falls during a window and rises again in the pass that follows, which is not
  // the ensemble's last, so the emission index must be 0 after that pass. A ring access
  // takes most of a pass of 32 pixels, so the write starts as the window ends and must
  // return before the pass can have ended.
  task automatic arming_rearm_in_pass;
    logic [31:0] data;
    phase = "arm set again during the first pass of an ensemble";
    fork
      run_emission(1);
      begin
        wait (window_sample >= 128);
        ring_write(0, TOP_CONTROL, 32'h0);
      end
    join
    ring_write(0, TOP_CONTROL, 32'h1);
    if ($realtime > window_end_time + pass_ns()) fail("the write to CONTROL returned after the pass");
    do ring_read(0, TOP_STATUS, data); while (data[2:1] != 2'b00);
    if (data[15:8] != 8'h00 || data[0] != 1'b1)
      fail($sformatf("STATUS %h after a pass in which CONTROL.arm rose, expected emission index 0", data));
    if (result_queue.size() != 0) fail("a result left after the pass in which CONTROL.arm rose");

    // a whole new ensemble, whose last pass sees another arm
    phase = "ensemble after the arm, with the arm set again during its last pass";
    fork
      play_script(1);
      begin
        wait (emissions_played == emission_total - 1 && window_sample >= 128);
        ring_write(0, TOP_CONTROL, 32'h0);
        wait (emissions_played == emission_total);
        ring_write(0, TOP_CONTROL, 32'h1);
      end
    join
  endtask

  task automatic test_beats;
    phase = "idle gaps between sample periods";
    gap_mode = 1;
    play_script(0);
    play_script(1);
    for (int i = 0; i < 4; i++)
      if (gaps_sent[i] == 0) fail($sformatf("no gap of length %0d modulo 4 was sent", i));
    gap_mode = 0;
    arming_rearm_in_pass();
    check_counters(0);
    check_no_more_results(2000.0);
  endtask

  // random stimulus for reset_min
  bit random_stop = 0;
  bit random_triggers = 0;

  always @(posedge capture_clk) begin
    if (random_triggers && !stray_trigger_request && $urandom_range(400) == 0) begin
      trigger_offset = 2.0 + 46.0 * real'($urandom_range(1000)) / 1000.0;
      trigger_hold = 8 + $urandom_range(4);
      stray_trigger_request = 1;
    end
  end

  task automatic random_ring_traffic;
    logic [7:0] reply [7];
    bit returned;
    logic [7:0] hop;
    logic [6:0] address;
    logic [31:0] data;
    while (!random_stop) begin
      hop = 8'($urandom_range(4));
      data = $urandom;
      case ($urandom_range(5))
        0: begin address = TOP_CONTROL; data = 32'h1; hop = 0; end
        1: begin address = TOP_ENSEMBLE; data = 32'd2 + 32'($urandom_range(1)); hop = 0; end
        2: begin address = TOP_REGION; data = 32'd1; hop = 0; end
        3: address = 7'($urandom_range(11));
        4: begin address = (hop == 0) ? TOP_SKIP : PART_APOD_TABLE31; data = 32'($urandom_range(15)); end
        default: address = PART_DEMOD;
      endcase
      ring_frame(hop, {1'($urandom_range(1)), address}, data, reply, returned);
      if (returned && (reply[0] != 8'hFF || reply[6][1:0] == 2'b00))
        fail($sformatf("random access hop %0d address %h: reply %s", hop, address, reply_text(reply)));
      #(real'($urandom_range(3000)));
    end
  endtask

  // The least core reset is the longer of 4 core cycles and 2 ring cycles, because the
  // ring node drops its request up to two ring cycles after it first samples the acknowledge.
  function automatic real minimum_core_reset_ns();
    return (4.0 * core_period > 2.0 * RING_PERIOD) ? 4.0 * core_period : 2.0 * RING_PERIOD;
  endfunction

  task automatic pulse_minimum_core_reset;
    @(posedge core_clk);
    #(core_period * reset_phase());
    core_rst_n = 1'b0;
    reset_core_shadows();
    #(minimum_core_reset_ns());
    core_rst_n = 1'b1;
  endtask

  task automatic apply_minimum_reset(input int kind);
    case (kind)
      0: pulse_minimum_core_reset();
      1: pulse_capture_reset(4);
      2: pulse_ring_reset(4);
      3: pulse_tap_reset(4);
      default: fork
        pulse_minimum_core_reset();
        pulse_capture_reset(4);
        pulse_ring_reset(4);
        pulse_tap_reset(4);
      join
    endcase
  endtask

  task automatic measure_access(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data,
                                output int length);
    logic [7:0] reply [7];
    bit returned;
    int start;
    start = ring_cycle;
    ring_frame(hop, command, data, reply, returned);
    if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001)
      fail($sformatf("access hop %0d command %h: reply %s", hop, command, reply_text(reply)));
    length = ring_cycle - start;
  endtask

  task automatic sweep_core_reset;
    logic [7:0] reply [7];
    bit returned;
    int length;
    phase = "core reset in each cycle of a top register read";
    ring_write(0, TOP_ENSEMBLE, 32'd3);
    measure_access(0, {1'b0, TOP_ENSEMBLE}, 32'h0, length);
    for (int c = 0; c <= length; c++) begin
      ring_write(0, TOP_ENSEMBLE, 32'd3);
      fork
        ring_frame(0, {1'b0, TOP_ENSEMBLE}, 32'h0, reply, returned);
        begin
          repeat (c) @(posedge ring_clk);
          pulse_minimum_core_reset();
        end
      join
      if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001 ||
          (reply_data(reply) != 32'd3 && reply_data(reply) != 32'd8))
        check_error($sformatf("read of ENSEMBLE with a core reset in ring cycle %0d: reply %s", c, reply_text(reply)));
    end
  endtask

  // A write refused before the reset must come back refused with the register at its
  // reset value, and one performed after the reset served with the register written.
  task automatic sweep_core_reset_refused;
    logic [7:0] reply [7];
    bit returned;
    logic [31:0] value;
    logic [31:0] data;
    int length;
    int outcomes [2] = '{0, 0};
    phase = "core reset in each cycle of a refused partition register write";
    ring_write(0, TOP_CONTROL, 32'h1);
    measure_refused(1, PART_DEMOD, 32'h0000_1234, length);
    for (int c = 0; c <= length; c++) begin
      value = {16'h0, 16'($urandom_range(16'hFFFF, 1))};
      ring_write(0, TOP_CONTROL, 32'h1);
      fork
        ring_frame(1, {1'b1, PART_DEMOD}, value, reply, returned);
        begin
          repeat (c) @(posedge ring_clk);
          pulse_minimum_core_reset();
        end
      join
      ring_read(1, PART_DEMOD, data);
      if (!returned || reply[0] != 8'hFF || reply[6][2] != 1'b0 || reply[6][0] != 1'b1)
        check_error($sformatf("refused write with a core reset in ring cycle %0d: reply %s", c, reply_text(reply)));
      else if (reply[6][1] && data != 32'h0)
        check_error($sformatf("DEMOD %h after a write refused before a core reset in ring cycle %0d", data, c));
      else if (!reply[6][1] && data != value)
        check_error($sformatf("DEMOD %h after a write served across a core reset in ring cycle %0d, expected %h",
                              data, c, value));
      outcomes[reply[6][1]]++;
      shadow[1][PART_DEMOD] = data;
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      check_error($sformatf("%0d served and %0d refused outcomes, expected both", outcomes[0], outcomes[1]));
    ring_write(0, TOP_CONTROL, 32'h0);
  endtask

  task automatic measure_refused(input logic [7:0] hop, input logic [6:0] address, input logic [31:0] data,
                                 output int length);
    int start;
    start = ring_cycle;
    ring_write_refused(hop, address, data);
    length = ring_cycle - start;
  endtask

  task automatic sweep_ring_reset;
    logic [7:0] reply [7];
    bit returned;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    int length;
    phase = "ring reset in each cycle of a partition register write";
    previous = 32'h0000_0ABC;
    ring_write(2, PART_CHANNEL_X3, previous);
    measure_access(2, {1'b1, PART_CHANNEL_X3}, previous, length);
    for (int c = 0; c <= length; c++) begin
      value = {16'h0, 16'($urandom)};
      fork
        ring_frame(2, {1'b1, PART_CHANNEL_X3}, value, reply, returned);
        begin
          repeat (c) @(posedge ring_clk);
          pulse_ring_reset(4);
        end
      join
      if (returned && (reply[0] != 8'hFF || reply[6][2:0] != 3'b001))
        check_error($sformatf("write with a ring reset in ring cycle %0d: reply %s", c, reply_text(reply)));
      ring_read(2, PART_CHANNEL_X3, data);
      if (data != value && data != previous)
        check_error($sformatf("CHANNEL_X3 %h after a ring reset in ring cycle %0d, expected %h or %h", data, c, previous, value));
      previous = data;
    end
    shadow[2][PART_CHANNEL_X3] = previous;
  endtask

  // A ring reset in each cycle of a top register read, inside a long core reset. The
  // next read waits for the core and is performed on the reset values.
  task automatic sweep_ring_core_reset;
    logic [7:0] reply [7];
    bit returned;
    int length;
    phase = "ring reset inside a core reset in each cycle of a top register read";
    ring_write(0, TOP_ENSEMBLE, 32'd5);
    measure_access(0, {1'b0, TOP_ENSEMBLE}, 32'h0, length);
    for (int c = 0; c <= length; c++) begin
      ring_write(0, TOP_ENSEMBLE, 32'd5);
      fork
        ring_frame(0, {1'b0, TOP_ENSEMBLE}, 32'h0, reply, returned);
        begin
          repeat (c) @(posedge ring_clk);
          @(posedge core_clk);
          #(core_period * reset_phase());
          core_rst_n = 1'b0;
          reset_core_shadows();
          pulse_ring_reset(4);
        end
      join
      if (returned && (reply[0] != 8'hFF || reply[6][2:0] != 3'b001 ||
                       (reply_data(reply) != 32'd5 && reply_data(reply) != 32'd8)))
        check_error($sformatf("read of ENSEMBLE with both resets in ring cycle %0d: reply %s", c, reply_text(reply)));
      fork
        ring_frame(0, {1'b0, TOP_ENSEMBLE}, 32'h0, reply, returned);
        begin
          repeat (30) @(posedge ring_clk);
          @(posedge core_clk);
          #(core_period * reset_phase());
          core_rst_n = 1'b1;
        end
      join
      if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001 || reply_data(reply) != 32'd8)
        check_error($sformatf("read of ENSEMBLE sent during a core reset after ring cycle %0d: reply %s, expected 8",
                              c, reply_text(reply)));
    end
  endtask

  task automatic sweep_capture_reset;
    logic [7:0] reply [7];
    bit returned;
    logic [31:0] value;
    logic [31:0] data;
    int length;
    phase = "capture reset in each cycle of a SKIP write";
    measure_access(0, {1'b1, TOP_SKIP}, 32'd5, length);
    for (int c = 0; c <= length; c++) begin
      value = 32'($urandom_range(15, 1));
      fork
        ring_frame(0, {1'b1, TOP_SKIP}, value, reply, returned);
        begin
          repeat (c) @(posedge ring_clk);
          pulse_capture_reset(4);
        end
      join
      if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001)
        check_error($sformatf("SKIP write with a capture reset in ring cycle %0d: reply %s", c, reply_text(reply)));
      ring_read(0, TOP_SKIP, data);
      if (data != value && data != 32'h0)
        check_error($sformatf("SKIP %h after a capture reset in ring cycle %0d, expected %h or 0", data, c, value));
      device_skip = int'(data[15:0]);
    end
  endtask

  // one read of DEMOD in partition 0 from an aligned ring edge, with a minimum core reset
  // offset_ps after that edge, or none for a negative offset
  task automatic aligned_read_reset(input logic [31:0] value, input longint offset_ps,
                                    output logic [31:0] data, output int length);
    logic [7:0] reply [7];
    bit returned;
    realtime start;
    int first_cycle;
    ring_write(1, PART_DEMOD, value);
    start = next_aligned_edge();
    #(start - 1.0 - $realtime);
    first_cycle = ring_cycle;
    fork
      ring_frame(1, {1'b0, PART_DEMOD}, 32'h0, reply, returned);
      if (offset_ps >= 0) begin
        #(start + real'(offset_ps) / 1000.0 - $realtime);
        core_rst_n = 1'b0;
        reset_core_shadows();
        #(minimum_core_reset_ns());
        core_rst_n = 1'b1;
      end
    join
    length = ring_cycle - first_cycle;
    data = reply_data(reply);
    if (!returned || reply[0] != 8'hFF || reply[6][2:0] != 3'b001 || (data != value && data != 32'h0))
      check_error($sformatf("read of DEMOD %h with a core reset %0d ps into the frame: reply %s",
                            value, offset_ps, reply_text(reply)));
  endtask

  // A read that comes back with the reset value was performed after the reset, so its
  // reply waits for a whole handshake after the release. It must therefore return later
  // than the reply to a reset a fraction of a nanosecond later, which found the read
  // already performed and returns the value from before. The search keeps every reset
  // off the clock edges, which all fall on whole multiples of 5 ps.
  task automatic sweep_read_reset_edge;
    logic [31:0] value;
    logic [31:0] data;
    int length;
    int early_length;
    int late_length;
    longint early_ps;
    longint late_ps;
    longint middle_ps;
    phase = "core reset at the acknowledge of a partition register read";
    value = {16'h0, 16'($urandom_range(16'hFFFF, 1))};
    @(posedge ring_clk);
    aligned_origin = $realtime;
    aligned_read_reset(value, -1, data, length);
    if (data != value) check_error($sformatf("DEMOD read back %h, expected %h", data, value));

    early_ps = 1001;
    aligned_read_reset(value, early_ps, data, early_length);
    if (data != 32'h0)
      check_error($sformatf("DEMOD %h after a core reset as the read began, expected 0", data));
    late_ps = longint'(length) * longint'(RING_PERIOD * 1000.0) + 1;
    aligned_read_reset(value, late_ps, data, late_length);
    if (data != value)
      check_error($sformatf("DEMOD %h after a core reset once the read had returned, expected %h", data, value));

    while (late_ps - early_ps > 300) begin
      middle_ps = (early_ps + late_ps) / 2;
      if (middle_ps % 5 == 0) middle_ps++;
      aligned_read_reset(value, middle_ps, data, length);
      if (data == value) begin
        late_ps = middle_ps;
        late_length = length;
      end else begin
        early_ps = middle_ps;
        early_length = length;
      end
    end
    if (early_length <= late_length)
      check_error($sformatf("reset value returned after %0d ring cycles with a reset %0d ps in, old value after %0d with one %0d ps in",
                            early_length, early_ps, late_length, late_ps));
  endtask

  task automatic test_reset_min;
    string names [5] = '{"core", "capture", "ring", "tap", "all"};
    phase = "random start state";
    ring_write(0, TOP_REGION, 32'd1);
    ring_write(0, TOP_ENSEMBLE, 32'd2);
    ring_write(0, TOP_CONTROL, 32'd1);
    random_triggers = 1;
    ready_mode = READY_RANDOM;
    for (int kind = 0; kind < 5; kind++) begin
      phase = {"minimum ", names[kind], " reset from a random state"};
      random_stop = 0;
      fork
        random_ring_traffic();
        begin
          #(5000.0 + real'($urandom_range(40000)));
          apply_minimum_reset(kind);
          random_stop = 1;
        end
      join
      if (kind >= 3) begin
        tap_reset_logic();
        check_idcode();
      end
      ring_read_expect(0, TOP_ID, {24'h5646_00, 8'(lanes)});
    end
    random_triggers = 0;
    stray_trigger_request = 0;
    #(3000.0);
    ring_write(0, TOP_CONTROL, 32'h0);

    sweep_core_reset();
    sweep_core_reset_refused();
    sweep_ring_reset();
    sweep_ring_core_reset();
    sweep_capture_reset();
    sweep_read_reset_edge();

    phase = "small ensemble after the resets";
    pulse_minimum_core_reset();
    ready_mode = READY_HIGH;
    #(5000.0);
    result_queue.delete();
    result_times.delete();
    next_emission_earliest = $realtime;
    play_script(0);
    check_counters(0);
    check_no_more_results(2000.0);
  endtask

  // watchdog
  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail("watchdog expired");
      end
    join_none
  endtask

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.71;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (test_name == "reset_min") begin
      core_phase = 0.5 + real'($urandom_range(900)) / 100.0;
      capture_phase = 0.5 + real'($urandom_range(2400)) / 100.0;
      ring_phase = 0.5 + real'($urandom_range(3900)) / 100.0;
      tck_phase = 0.5 + real'($urandom_range(3900)) / 100.0;
    end
    case_name = "small";
    if (test_name == "workload" || test_name == "idle" || test_name == "half" || test_name == "motion")
      case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name);

    watchdog_ns = 3.0e6;
    if (test_name == "workload") watchdog_ns = 4.0e6;
    if (test_name == "reset_min") watchdog_ns = 6.0e6;
    if (test_name == "ring") watchdog_ns = 9.0e6;
    start_watchdog(watchdog_ns);
    start_clocks();
    power_up();
    read_lanes();
    $display("vfb_tb: test %s, core period %0.3f ns, LANES %0d", test_name, core_period, lanes);

    if (test_name == "workload") test_workload();
    else if (test_name == "idle") test_idle();
    else if (test_name == "half" || test_name == "motion") test_script_only();
    else if (test_name == "mbist") test_mbist();
    else if (test_name == "trigger") test_trigger();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_capture") test_reset_capture();
    else if (test_name == "ring") test_ring();
    else if (test_name == "reset_min") test_reset_min();
    else if (test_name == "stall") test_stall();
    else if (test_name == "beats") test_beats();
    else fail({"unknown test ", test_name});

    if (!failed && error_count == 0) begin
      $display("vfb_tb: %0d results checked, %0.1f us simulated", results_taken, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      fail($sformatf("%0d errors", error_count));
    end
    $finish;
  end

endmodule
