// ============================================================================
// pfom_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module pfom_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Sizes
  localparam int STIM_DEPTH   = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int RECORD_WORDS = 9;
  localparam int LOAD_BEATS   = 128;
  localparam int FRAME_BEATS  = 1024;

  // Time limits in cycles
  localparam longint QUIET_CYCLES = 2;
  localparam longint LATENCY_MAX  = 5120;
  localparam int IDLE_MAX     = 50000;
  localparam int DRAIN_CYCLES = 2200;
  localparam int START_RESET  = 5;

  // Case file tags
  localparam logic [3:0]  TAG_DATA  = 4'h0;
  localparam logic [3:0]  TAG_RESET = 4'h1;
  localparam logic [3:0]  TAG_WAIT  = 4'h2;
  localparam logic [3:0]  TAG_STALL = 4'h3;
  localparam logic [3:0]  TAG_END   = 4'hF;
  localparam logic [35:0] UNREAD    = 36'hE_0000_0000;

  // Packet types
  localparam logic [3:0]  TYPE_CONFIG = 4'h1;
  localparam logic [3:0]  TYPE_LOAD   = 4'h2;
  localparam logic [3:0]  TYPE_FRAME  = 4'h3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        rx_valid  = 1'b0;
  logic [31:0] rx_data   = '0;
  logic        rx_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready = 1'b0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  pfom dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run settings
  string       test_name    = "";
  real         period_ns    = 9.708;
  int          seed         = 1;
  int          gaps         = 0;
  int          stalls       = 0;
  int          reset_cycles = 2;
  longint      cycle_limit  = 0;
  int unsigned random_state = 32'h1;

  // Case files
  logic [35:0] stimulus [STIM_DEPTH];
  logic [35:0] expected [EXPECT_DEPTH];
  int          stim_index   = 0;
  int          expect_index = 0;

  // Source
  bit          offering      = 1'b0;
  logic [31:0] offer_data    = '0;
  bit          no_gap        = 1'b0;
  bit          source_done   = 1'b0;
  bit          reset_waiting = 1'b0;
  longint      reset_wait    = 0;
  int          reset_low     = 0;
  longint      stall_left    = 0;

  // Packet tracking
  int          packet_left   = 0;
  logic [3:0]  packet_type   = '0;

  // Counts since the last reset
  int          frames_accepted   = 0;
  int          frames_complete   = 0;
  int          words_received    = 0;
  int          records_presented = 0;

  // Reset windows
  bit          judging          = 1'b0;
  longint      release_cycle    = -100;
  bit          first_beat_check = 1'b0;
  bit          reset_quiet      = 1'b1;

  // Latency of a frame behind an empty pipeline
  bit          latency_armed    = 1'b1;
  bit          timed_active     = 1'b0;
  bit          timed_waiting    = 1'b0;
  int          timed_record     = 0;
  longint      last_pixel_cycle = 0;
  longint      worst_latency    = 0;

  // Handshake holds
  bit          rx_pending       = 1'b0;
  logic [31:0] rx_pending_data  = '0;
  bit          res_pending      = 1'b0;
  logic [31:0] res_pending_data = '0;

  // Record spacing
  longint      record_start [4];
  int          spaced_records = 0;

  // Progress
  longint      cycle        = 0;
  int          idle_cycles  = 0;
  bit          draining     = 1'b0;
  int          drain_left   = 0;
  bit          failed       = 1'b0;
  bit          passed       = 1'b0;
  int          beats_total  = 0;
  int          words_total  = 0;
  int          resets_total = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic int draw_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  function automatic bit records_done();
    return words_received >= RECORD_WORDS * frames_accepted;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_file(input string path, input bit is_stimulus);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    if (is_stimulus) begin
      for (int i = 0; i < STIM_DEPTH; i++)
        stimulus[i] = UNREAD;
      $readmemh(path, stimulus);
    end
    else begin
      for (int i = 0; i < EXPECT_DEPTH; i++)
        expected[i] = UNREAD;
      $readmemh(path, expected);
    end
  endtask

  // Checks the files against each other and sets the cycle limit
  task automatic scan_cases();
    longint beats        = 0;
    longint frames       = 0;
    longint delays       = 0;
    int     resets       = 0;
    int     last_frames  = 0;
    int     left         = 0;
    int     markers      = 0;
    int     segment      = 0;
    bit     stim_end     = 1'b0;
    bit     expect_end   = 1'b0;

    // Stimulus
    for (int i = 0; i < STIM_DEPTH && !stim_end && !failed; i++) begin
      case (stimulus[i][35:32])
        TAG_DATA: begin
          beats++;
          if (left == 0) begin
            case (stimulus[i][31:28])
              TYPE_LOAD:  left = LOAD_BEATS;
              TYPE_FRAME: begin
                left = FRAME_BEATS;
                frames++;
                last_frames++;
              end
              default:    left = 0;
            endcase
          end
          else
            left--;
        end
        TAG_RESET: begin
          resets++;
          delays += longint'(stimulus[i][31:0]);
          left = 0;
          last_frames = 0;
        end
        TAG_WAIT:  ;
        TAG_STALL: delays += longint'(stimulus[i][31:0]);
        TAG_END:   stim_end = 1'b1;
        default:   fail($sformatf("stimulus entry %0d (%09h) is not an item, or the end marker is missing", i, stimulus[i]));
      endcase
    end
    if (failed)
      return;
    if (left != 0)
      fail("stimulus ends inside a packet");

    // Expected results
    for (int i = 0; i < EXPECT_DEPTH && !expect_end && !failed; i++) begin
      case (expected[i][35:32])
        TAG_DATA:  segment++;
        TAG_RESET: begin
          if (segment % RECORD_WORDS != 0)
            fail($sformatf("expected entry %0d: reset point after a partial record", i));
          markers++;
          segment = 0;
        end
        TAG_END:   expect_end = 1'b1;
        default:   fail($sformatf("expected entry %0d (%09h) is not a word, or the end marker is missing", i, expected[i]));
      endcase
    end
    if (failed)
      return;
    if (markers != resets)
      fail($sformatf("stimulus has %0d resets, expected results have %0d reset points", resets, markers));
    else if (segment != RECORD_WORDS * last_frames)
      fail($sformatf("last part of the stimulus has %0d frames, expected results have %0d words", last_frames, segment));

    cycle_limit = 200000 + 4 * beats + 8192 * frames + delays;
    $display("pfom_tb: %s, %0d beats, %0d frames, %0d resets, limit %0d cycles", test_name, beats, frames, resets, cycle_limit);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // A reset drops the record that it cuts, and matching goes on behind the reset point
  task automatic assert_reset();
    reset_quiet   = records_done();
    $display("pfom_tb: reset %0d at cycle %0d, %0d of %0d records and %0d more words taken",
             resets_total + 1, cycle, words_received / RECORD_WORDS, frames_accepted,
             words_received % RECORD_WORDS);
    rst_n         = 1'b0;
    reset_low     = reset_cycles;
    reset_waiting = 1'b0;
    resets_total++;

    while (expected[expect_index][35:32] == TAG_DATA)
      expect_index++;
    if (expected[expect_index][35:32] != TAG_RESET) begin
      fail($sformatf("reset %0d has no reset point in the expected results", resets_total));
      return;
    end
    expect_index++;

    frames_accepted   = 0;
    frames_complete   = 0;
    words_received    = 0;
    records_presented = 0;
    spaced_records    = 0;
    packet_left       = 0;
    latency_armed     = 1'b1;
    timed_active      = 1'b0;
    timed_waiting     = 1'b0;
    rx_pending        = 1'b0;
    res_pending       = 1'b0;
    first_beat_check  = 1'b0;
  endtask

  task automatic release_reset();
    rst_n         = 1'b1;
    release_cycle = cycle;
    no_gap        = 1'b1;
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  task automatic advance_source();
    logic [35:0] item;
    while (!offering && !reset_waiting && !source_done && !failed) begin
      item = stimulus[stim_index];
      case (item[35:32])
        TAG_DATA: begin
          if (!no_gap && gaps > 0 && draw_percent() < gaps)
            break;
          offering   = 1'b1;
          offer_data = item[31:0];
          no_gap     = 1'b0;
          stim_index++;
        end
        TAG_RESET: begin
          reset_waiting = 1'b1;
          reset_wait    = longint'(item[31:0]);
          stim_index++;
        end
        TAG_WAIT: begin
          if (!records_done())
            break;
          latency_armed = 1'b1;
          stim_index++;
        end
        TAG_STALL: begin
          stall_left = longint'(item[31:0]);
          stim_index++;
        end
        TAG_END:
          source_done = 1'b1;
        default:
          fail($sformatf("stimulus entry %0d is not an item", stim_index));
      endcase
    end
  endtask

  // Runs a quarter period after the rising edge
  task automatic drive_cycle();

    // Reset pulse
    if (reset_low > 0) begin
      reset_low--;
      if (reset_low == 0)
        release_reset();
    end

    // Next beat
    if (rst_n)
      advance_source();
    if (rst_n && release_cycle == cycle && offering)
      first_beat_check = reset_quiet;

    // Reset after its delay
    if (reset_waiting) begin
      if (reset_wait == 0)
        assert_reset();
      else
        reset_wait--;
    end

    // Input stream, with junk data while idle
    if (offering) begin
      rx_valid = 1'b1;
      rx_data  = offer_data;
    end
    else begin
      rx_valid = 1'b0;
      rx_data  = random_state;
      void'(draw_percent());
    end

    // Result sink
    if (draining)
      res_ready = 1'b1;
    else if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end
    else
      res_ready = !(stalls > 0 && draw_percent() < stalls);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic take_beat();
    offering = 1'b0;
    beats_total++;

    if (packet_left == 0) begin
      packet_type = rx_data[31:28];
      case (packet_type)
        TYPE_LOAD:  packet_left = LOAD_BEATS;
        TYPE_FRAME: begin
          packet_left = FRAME_BEATS;
          frames_accepted++;
          if (latency_armed) begin
            latency_armed = 1'b0;
            timed_active  = 1'b1;
            timed_waiting = 1'b0;
            timed_record  = frames_accepted - 1;
          end
        end
        default:    packet_left = 0;
      endcase
    end
    else begin
      packet_left--;
      if (packet_type == TYPE_FRAME && packet_left == 0) begin
        frames_complete++;
        if (timed_active && timed_record == frames_complete - 1) begin
          timed_waiting    = 1'b1;
          last_pixel_cycle = cycle;
        end
      end
    end
  endtask

  task automatic take_word();
    logic [35:0] want;
    want = expected[expect_index];
    if (want[35:32] != TAG_DATA) begin
      fail($sformatf("extra result word %08h after %0d words since the last reset", res_data, words_received));
      return;
    end
    if (want[31:0] != res_data) begin
      fail($sformatf("record %0d word %0d: got %08h, expected %08h (expected entry %0d)",
                     words_received / RECORD_WORDS, words_received % RECORD_WORDS,
                     res_data, want[31:0], expect_index));
      return;
    end
    expect_index++;
    words_received++;
    words_total++;
  endtask

  // First word of a record on the result stream
  task automatic record_presented();
    if (records_presented >= frames_accepted) begin
      fail($sformatf("extra record %0d after %0d frames since the last reset", records_presented, frames_accepted));
      return;
    end
    if (records_presented >= frames_complete) begin
      fail($sformatf("record %0d started before its frame's last pixel beat", records_presented));
      return;
    end
    if (timed_active && timed_record == records_presented) begin
      if (cycle - last_pixel_cycle > worst_latency)
        worst_latency = cycle - last_pixel_cycle;
      timed_active = 1'b0;
    end
    for (int i = 0; i < 3; i++)
      record_start[i] = record_start[i + 1];
    record_start[3] = cycle;
    spaced_records++;
    records_presented++;
  endtask

  // Runs a quarter period before the rising edge
  task automatic sample_cycle();
    bit quiet;
    bit beat_taken;
    bit word_taken;

    if (cycle >= 2)
      judging = 1'b1;
    quiet = !rst_n || (cycle - release_cycle) < QUIET_CYCLES;

    // Reset windows
    if (judging && quiet && rx_ready)
      fail("rx_ready high during reset or the two cycles after it");
    if (judging && quiet && res_valid)
      fail("res_valid high during reset or the two cycles after it");
    if (first_beat_check && cycle == release_cycle + QUIET_CYCLES) begin
      first_beat_check = 1'b0;
      if (!(rx_valid && rx_ready))
        fail("header not taken in the first cycle after the reset synchronizer");
    end

    // Configuration write taken at once
    if (rst_n && !quiet && rx_valid && packet_left == 0 && rx_data[31:28] == TYPE_CONFIG && !rx_ready)
      fail($sformatf("configuration write %08h not taken at once", rx_data));

    // Payload beats taken one a cycle
    if (rst_n && !quiet && rx_valid && packet_left > 0 && !rx_ready)
      fail($sformatf("payload beat %08h of a packet of type %0d stalled", rx_data, packet_type));

    // Held beats and words
    if (rst_n && rx_pending && (!rx_valid || rx_data != rx_pending_data))
      fail("source dropped or changed a beat before it was taken");
    if (rst_n && res_pending && !res_valid)
      fail("res_valid fell before the word was taken");
    if (rst_n && res_pending && res_valid && res_data != res_pending_data)
      fail($sformatf("res_data changed from %08h to %08h before it was taken", res_pending_data, res_data));

    // Records and latency
    if (rst_n && !quiet && res_valid && words_received % RECORD_WORDS == 0 &&
        words_received / RECORD_WORDS == records_presented)
      record_presented();
    if (timed_active && timed_waiting && cycle - last_pixel_cycle > LATENCY_MAX)
      fail($sformatf("no record within %0d cycles of the last pixel beat of frame %0d", LATENCY_MAX, timed_record));

    // Transfers at the coming edge
    word_taken = rst_n && res_valid && res_ready;
    beat_taken = rst_n && rx_valid && rx_ready;
    if (word_taken)
      take_word();
    if (beat_taken)
      take_beat();
    res_pending      = rst_n && res_valid && !res_ready;
    res_pending_data = res_data;
    rx_pending       = rst_n && rx_valid && !rx_ready;
    rx_pending_data  = rx_data;

    // Watchdog
    if (word_taken || beat_taken || quiet || reset_waiting || stall_left > 0 || draining)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles >= IDLE_MAX)
      fail($sformatf("no progress for %0d cycles (%0d of %0d records since the last reset)",
                     IDLE_MAX, words_received / RECORD_WORDS, frames_accepted));
    if (cycle >= cycle_limit)
      fail($sformatf("run over its limit of %0d cycles", cycle_limit));

    // End of run
    if (source_done && !draining && records_done()) begin
      if (expected[expect_index][35:32] != TAG_END)
        fail($sformatf("every accepted frame has its record, but expected entry %0d is still open", expect_index));
      draining   = 1'b1;
      drain_left = DRAIN_CYCLES;
    end
    else if (draining) begin
      drain_left--;
      if (drain_left == 0)
        finish_run();
    end
  endtask

  task automatic finish_run();
    longint spacing;
    if (failed)
      return;
    $display("pfom_tb: %0d beats and %0d result words taken, %0d resets, worst timed latency %0d cycles",
             beats_total, words_total, resets_total, worst_latency);
    if (test_name == "workload") begin
      if (spaced_records < 4) begin
        fail("workload gave fewer than four records");
        return;
      end
      spacing = (record_start[3] - record_start[0] + 1) / 3;
      $display("FIGURE cycles_per_pattern %0d", spacing);
    end
    passed = 1'b1;
    $display("BENCH PASS");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    real half_period;
    real quarter_period;

    // Settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("stalls=%d", stalls));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles < 2)
      reset_cycles = 2;
    random_state   = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    half_period    = period_ns / 2.0;
    quarter_period = period_ns / 4.0;
    for (int i = 0; i < 4; i++)
      record_start[i] = 0;

    // Cases
    if (test_name == "")
      fail("no +test=NAME given");
    if (!failed)
      load_file({"tests/cases/", test_name, ".stim"}, 1'b1);
    if (!failed)
      load_file({"tests/cases/", test_name, ".expect"}, 1'b0);
    if (!failed)
      scan_cases();

    // Cycles
    if (!failed) begin
      // rst_n falls before the first clock edge, so that the asynchronous
      // reset acts on whatever state the registers start in
      #(quarter_period);
      rst_n     = 1'b0;
      reset_low = START_RESET;
      fork
        forever #(half_period) clk = ~clk;
      join_none
      // Inputs change a quarter period after the rising edge and outputs are
      // sampled a quarter period before it, so zero-delay netlists cannot race.
      while (!failed && !passed) begin
        @(posedge clk);
        cycle++;
        #(quarter_period);
        drive_cycle();
        #(half_period);
        sample_cycle();
      end
    end
    $finish;
  end

endmodule
