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

  // Partition alone, driven at its own pins under +partition. Other runs
  // leave it idle, with the top's reset.
  bit           partition_test = 1'b0;
  logic         corr_reset_n   = 1'b1;
  logic         corr_rst_n;
  logic [7:0]   corr_scan_out;
  logic         bc_valid_i     = 1'b0;
  logic         bc_write_i     = 1'b0;
  logic [3:0]   bc_sel_i       = '0;
  logic [3:0]   bc_drain_i     = '0;
  logic [10:0]  bc_addr_i      = '0;
  logic [63:0]  bc_data_i      = '0;
  logic [1:0]   bc_exp_i       = '0;
  logic         bc_valid_o;
  logic         bc_write_o;
  logic [3:0]   bc_sel_o;
  logic [3:0]   bc_drain_o;
  logic [10:0]  bc_addr_o;
  logic [63:0]  bc_data_o;
  logic [1:0]   bc_exp_o;
  logic [3:0]   rt_valid_o;
  logic [159:0] rt_data_o;
  logic [3:0]   rt_flag_o;
  logic [2:0]   rt_valid_i     = '0;
  logic [119:0] rt_data_i      = '0;
  logic [2:0]   rt_flag_i      = '0;

  assign corr_rst_n = partition_test ? corr_reset_n : rst_n;

  pfom_corr corr (
    .clk        (clk),
    .rst_n      (corr_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (corr_scan_out),
    .bc_valid_i (bc_valid_i),
    .bc_write_i (bc_write_i),
    .bc_sel_i   (bc_sel_i),
    .bc_drain_i (bc_drain_i),
    .bc_addr_i  (bc_addr_i),
    .bc_data_i  (bc_data_i),
    .bc_exp_i   (bc_exp_i),
    .bc_valid_o (bc_valid_o),
    .bc_write_o (bc_write_o),
    .bc_sel_o   (bc_sel_o),
    .bc_drain_o (bc_drain_o),
    .bc_addr_o  (bc_addr_o),
    .bc_data_o  (bc_data_o),
    .bc_exp_o   (bc_exp_o),
    .rt_valid_o (rt_valid_o),
    .rt_data_o  (rt_data_o),
    .rt_flag_o  (rt_flag_o),
    .rt_valid_i (rt_valid_i),
    .rt_data_i  (rt_data_i),
    .rt_flag_i  (rt_flag_i)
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
      if (drain_left > 0)
        drain_left--;
      if (drain_left == 0 && partition_done)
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
  // Partition at its own pins
  // ==========================================================================

  // Partition geometry, four lanes
  localparam int     SLOTS           = 32;
  localparam int     WORDS           = 64;
  localparam int     HARMONICS       = 16;

  // Run length
  localparam int     EPISODES        = 12;
  localparam int     POWER_UP_CYCLES = 4;
  localparam longint SLOT_LIMIT      = 40000;

  // Drain timing in slots
  localparam int     COPY_SLOTS      = 5;
  localparam int     RETURN_SLOTS    = 18;

  // Slot kinds
  localparam logic [2:0] SLOT_IDLE    = 3'd0;
  localparam logic [2:0] SLOT_READ    = 3'd1;
  localparam logic [2:0] SLOT_WRITE   = 3'd2;
  localparam logic [2:0] SLOT_FOREIGN = 3'd3;
  localparam logic [2:0] SLOT_DRAIN   = 3'd4;

  // Request held up through a reset
  localparam int WINDOW_DRAIN = 0;
  localparam int WINDOW_WRITE = 1;
  localparam int WINDOW_READ  = 2;

  // Reset edge kinds
  localparam logic [1:0] EDGE_NONE    = 2'd0;
  localparam logic [1:0] EDGE_ASSERT  = 2'd1;
  localparam logic [1:0] EDGE_RELEASE = 2'd2;

  // Reset edges after the drive point, in hundredths of a period. The
  // assertion is asynchronous and may come after the sample point. The
  // release is timed as a synchronous input, within half a period of the edge.
  localparam int ASSERT_DELAY  [4] = '{5, 30, 45, 60};
  localparam int RELEASE_DELAY [4] = '{5, 10, 17, 24};

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] address;
    logic [63:0] data;
    logic [1:0]  exponent;
    logic [1:0]  reset_edge;
    logic [6:0]  edge_delay;
  } slot_t;

  // Run state
  bit          partition_done    = 1'b1;
  bit          partition_judged  = 1'b0;
  int unsigned partition_random  = 32'h1;
  real         slot_period       = 9.708;
  longint      slot_cycle        = 0;

  // First slot that the logic takes after a release
  longint      accept_from       = 64'h7FFF_FFFF_FFFF_FFFF;
  longint      partition_release = 0;

  // Data phase of the previous slot
  slot_t       previous_slot     = '0;

  // Template memories, and the last three writes, which a reset can cut
  logic [63:0] template_word [SLOTS][WORDS];
  logic [63:0] word_known    [SLOTS];
  longint      write_cycle   [3];
  logic [10:0] write_address [3];
  logic [63:0] refused_words = '0;

  // Accumulators and shadow
  logic [19:0] sum_real    [HARMONICS];
  logic [19:0] sum_imag    [HARMONICS];
  logic [19:0] shadow_real [HARMONICS];
  logic [19:0] shadow_imag [HARMONICS];

  // Return bus 0 by slot cycle
  logic [255:0] return_due = '0;
  logic [39:0]  return_word [256];

  // Counts
  int          partition_resets = 0;
  int          slots_taken      = 0;
  int          slots_refused    = 0;
  int          returns_checked  = 0;

  function automatic int unsigned partition_draw();
    partition_random ^= partition_random << 13;
    partition_random ^= partition_random >> 17;
    partition_random ^= partition_random << 5;
    return partition_random;
  endfunction

  function automatic int draw_below(input int limit);
    return int'(partition_draw() % limit);
  endfunction

  // Mantissas within 127 >> exponent, as block scaling leaves them, keep
  // every sum inside 20 bits (16 x 2 x 127 x 128), so rt_flag stays low
  function automatic logic [63:0] spectrum_word(input logic [1:0] exponent);
    logic [63:0] word;
    int          bound;
    bound = 127 >> exponent;
    for (int part = 0; part < 8; part++)
      word[8*part +: 8] = 8'(draw_below(2 * bound + 1) - bound);
    return word;
  endfunction

  function automatic bit template_known(input int template_slot);
    return &word_known[template_slot];
  endfunction

  function automatic int known_template(input int start);
    for (int offset = 0; offset < SLOTS; offset++)
      if (template_known((start + offset) % SLOTS))
        return (start + offset) % SLOTS;
    return -1;
  endfunction

  // Data are drawn as the slot is sent
  function automatic slot_t make_slot(input logic [2:0] kind, input int template_slot, input int word);
    slot_t slot;
    slot         = '0;
    slot.kind    = kind;
    slot.address = {5'(template_slot), 6'(word)};
    return slot;
  endfunction

  function automatic slot_t idle_slot();
    return make_slot(SLOT_IDLE, 0, 0);
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  // Conjugate products shifted by the exponent, added modulo 2^20
  task automatic accumulate(input int word, input logic [63:0] spectrum, input logic [1:0] exponent,
                            input logic [63:0] stored);
    int harmonic;
    int spectrum_real;
    int spectrum_imag;
    int template_real;
    int template_imag;
    int product_real;
    int product_imag;
    for (int lane = 0; lane < 4; lane++) begin
      harmonic      = 4 * (word % 4) + lane;
      spectrum_real = int'($signed(spectrum[16*lane +: 8]));
      spectrum_imag = int'($signed(spectrum[16*lane+8 +: 8]));
      template_real = int'($signed(stored[16*lane +: 8]));
      template_imag = int'($signed(stored[16*lane+8 +: 8]));
      product_real  = (spectrum_real * template_real + spectrum_imag * template_imag) << exponent;
      product_imag  = (spectrum_imag * template_real - spectrum_real * template_imag) << exponent;
      sum_real[harmonic] = (word < 4 ? 20'd0 : sum_real[harmonic]) + product_real[19:0];
      sum_imag[harmonic] = (word < 4 ? 20'd0 : sum_imag[harmonic]) + product_imag[19:0];
    end
  endtask

  // Slot that the input register captures at the coming edge
  task automatic take_slot(input slot_t slot);
    int template_slot;
    int word;
    int index;
    template_slot = int'(slot.address[10:6]);
    word          = int'(slot.address[5:0]);
    case (slot.kind)
      SLOT_READ: begin
        if (!word_known[template_slot][word])
          fail($sformatf("partition: bench reads template %0d word %0d before loading it", template_slot, word));
        accumulate(word, slot.data, slot.exponent, template_word[template_slot][word]);
        if (word == WORDS - 1) begin
          shadow_real = sum_real;
          shadow_imag = sum_imag;
        end
      end
      SLOT_WRITE: begin
        template_word[template_slot][word] = slot.data;
        word_known[template_slot][word]    = 1'b1;
        write_cycle[2]                     = write_cycle[1];
        write_address[2]                   = write_address[1];
        write_cycle[1]                     = write_cycle[0];
        write_address[1]                   = write_address[0];
        write_cycle[0]                     = slot_cycle;
        write_address[0]                   = slot.address;
      end
      SLOT_DRAIN: begin
        // Harmonic h stands in the cycle after edge D + 1 + h, with D the next edge
        for (int harmonic = 0; harmonic < HARMONICS; harmonic++) begin
          index = int'((slot_cycle + 2 + harmonic) % 256);
          if (return_due[index])
            fail("partition: bench drains again before the last drain ends");
          return_due[index]  = 1'b1;
          return_word[index] = {shadow_imag[harmonic], shadow_real[harmonic]};
        end
      end
      default: ;
    endcase
  endtask

  // Assertion clears every register at once and cuts the writes in flight
  task automatic clear_partition(input bit after_sample);
    longint first;
    first = after_sample ? slot_cycle + 1 : slot_cycle;
    for (longint later = first; later < first + 24; later++)
      return_due[int'(later % 256)] = 1'b0;
    for (int harmonic = 0; harmonic < HARMONICS; harmonic++) begin
      sum_real[harmonic]    = '0;
      sum_imag[harmonic]    = '0;
      shadow_real[harmonic] = '0;
      shadow_imag[harmonic] = '0;
    end
    for (int index = 0; index < 3; index++)
      if (write_cycle[index] >= slot_cycle - 2)
        word_known[write_address[index][10:6]][write_address[index][5:0]] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  task automatic drive_slot(input slot_t slot);
    bit carries;

    // Spectrum or template word
    case (slot.kind)
      SLOT_READ:                slot.data = spectrum_word(slot.exponent);
      SLOT_WRITE, SLOT_FOREIGN: slot.data = {partition_draw(), partition_draw()};
      default:                  slot.data = '0;
    endcase

    // Reset edge of this slot
    if (slot.reset_edge == EDGE_ASSERT)
      accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
    if (slot.reset_edge == EDGE_RELEASE) begin
      partition_release = slot_cycle;
      accept_from       = slot_cycle + 2;
    end

    // Control slot, unused fields random
    carries    = slot.kind == SLOT_READ || slot.kind == SLOT_WRITE || slot.kind == SLOT_FOREIGN;
    bc_valid_i = carries;
    bc_write_i = carries ? slot.kind != SLOT_READ : 1'(partition_draw());
    bc_addr_i  = carries ? slot.address : 11'(partition_draw());
    bc_drain_i = {3'(partition_draw()), slot.kind == SLOT_DRAIN};
    case (slot.kind)
      SLOT_WRITE:   bc_sel_i = {3'(partition_draw()), 1'b1};
      SLOT_FOREIGN: bc_sel_i = {3'(partition_draw()), 1'b0};
      default:      bc_sel_i = 4'(partition_draw());
    endcase

    // Data of the previous slot
    bc_data_i = (previous_slot.kind == SLOT_READ || previous_slot.kind == SLOT_WRITE || previous_slot.kind == SLOT_FOREIGN)
              ? previous_slot.data : {partition_draw(), partition_draw()};
    bc_exp_i  = previous_slot.kind == SLOT_READ ? previous_slot.exponent : 2'(partition_draw());

    // Returns of the partitions to the east
    rt_valid_i = 3'(partition_draw());
    rt_data_i  = 120'({partition_draw(), partition_draw(), partition_draw(), partition_draw()});
    rt_flag_i  = 3'(partition_draw());

    if (slot_cycle >= accept_from) begin
      take_slot(slot);
      if (slot.kind != SLOT_IDLE)
        slots_taken++;
    end
    else if (slot.kind != SLOT_IDLE)
      slots_refused++;
    previous_slot = slot;
  endtask

  task automatic sample_slot();
    int index;
    index = int'(slot_cycle % 256);
    if (partition_judged) begin
      // Own return
      if (rt_valid_o[0] !== return_due[index])
        fail($sformatf("partition: rt_valid_o[0] is %b, expected %b (release in slot %0d)",
                       rt_valid_o[0], return_due[index], partition_release));
      else if (return_due[index] && rt_data_o[39:0] !== return_word[index])
        fail($sformatf("partition: return word %h, expected %h", rt_data_o[39:0], return_word[index]));
      else if (return_due[index] && rt_flag_o[0] !== 1'b0)
        fail("partition: rt_flag_o[0] is set, but no sum left the 20-bit range");
      else if (return_due[index])
        returns_checked++;

      // Feedthroughs
      if (bc_valid_o !== bc_valid_i || bc_write_o !== bc_write_i || bc_addr_o !== bc_addr_i
          || bc_data_o !== bc_data_i || bc_exp_o !== bc_exp_i)
        fail("partition: broadcast feedthrough differs from its input");
      if (bc_sel_o !== {bc_sel_i[0], bc_sel_i[3:1]} || bc_drain_o !== {bc_drain_i[0], bc_drain_i[3:1]})
        fail("partition: select or drain feedthrough is not turned by one");
      if (rt_valid_o[3:1] !== rt_valid_i || rt_data_o[159:40] !== rt_data_i || rt_flag_o[3:1] !== rt_flag_i)
        fail("partition: return feedthrough differs from its input");
    end
    return_due[index] = 1'b0;
  endtask

  task automatic apply_edge(input slot_t slot);
    corr_reset_n = slot.reset_edge == EDGE_RELEASE;
    if (slot.reset_edge == EDGE_ASSERT) begin
      clear_partition(slot.edge_delay >= 50);
      partition_resets++;
      // The first reset after power-up falls on a released logic reset, so
      // registers behind clock gates are cleared whatever their start state
      partition_judged = 1'b1;
      #(0.001);
      if (rt_valid_o[0] !== 1'b0)
        fail("partition: rt_valid_o[0] stays high after rst_n falls");
    end
  endtask

  // One slot: driven a quarter period after the edge and sampled a quarter
  // period before the next, with a reset edge before or after the sample
  task automatic run_slot(input slot_t slot);
    real edge_time;
    @(posedge clk);
    slot_cycle++;
    if (slot_cycle > SLOT_LIMIT)
      fail("partition: watchdog, run over its slot limit");
    #(slot_period / 4.0);
    drive_slot(slot);
    edge_time = real'(slot.edge_delay) / 100.0 * slot_period;
    if (slot.reset_edge != EDGE_NONE && slot.edge_delay < 50) begin
      #(edge_time);
      apply_edge(slot);
      #(slot_period / 2.0 - edge_time - 0.001);
      sample_slot();
    end
    else if (slot.reset_edge != EDGE_NONE) begin
      #(slot_period / 2.0);
      sample_slot();
      #(edge_time - slot_period / 2.0);
      apply_edge(slot);
    end
    else begin
      #(slot_period / 2.0);
      sample_slot();
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Template load with idle and foreign slots between its writes
  task automatic plan_load(ref slot_t plan [$], input int template_slot);
    for (int word = 0; word < WORDS && !failed; word++) begin
      if (draw_below(100) < 15)
        plan.push_back(idle_slot());
      if (draw_below(100) < 10)
        plan.push_back(make_slot(SLOT_FOREIGN, template_slot, draw_below(WORDS)));
      plan.push_back(make_slot(SLOT_WRITE, template_slot, word));
    end
  endtask

  // Read pass from first_word, one exponent a radius
  task automatic plan_pass(ref slot_t plan [$], input int template_slot, input int first_word, input bit gaps);
    logic [1:0] exponent [16];
    slot_t      slot;
    for (int radius = 0; radius < 16; radius++)
      exponent[radius] = 2'(partition_draw());
    for (int word = first_word; word < WORDS && !failed; word++) begin
      if (gaps && word != first_word && draw_below(100) < 15)
        plan.push_back(idle_slot());
      slot          = make_slot(SLOT_READ, template_slot, word);
      slot.exponent = exponent[word / 4];
      plan.push_back(slot);
    end
  endtask

  // Drain on the shadow copy's edge or up to eight slots later
  task automatic plan_drain(ref slot_t plan [$]);
    int wait_slots;
    wait_slots = COPY_SLOTS - 1 + draw_below(9);
    for (int index = 0; index < wait_slots; index++)
      plan.push_back(idle_slot());
    plan.push_back(make_slot(SLOT_DRAIN, 0, 0));
    for (int index = 0; index < RETURN_SLOTS; index++)
      plan.push_back(idle_slot());
  endtask

  // Request sent while the logic is in reset
  function automatic slot_t refused_request(input int window, input int target);
    slot_t slot;
    case (window)
      WINDOW_WRITE: begin
        slot = make_slot(SLOT_WRITE, target, draw_below(WORDS));
        refused_words[slot.address[5:0]] = 1'b1;
      end
      WINDOW_READ: begin
        slot          = make_slot(SLOT_READ, target, 4 + draw_below(WORDS - 4));
        slot.exponent = 2'(partition_draw());
      end
      default:
        slot = make_slot(SLOT_DRAIN, target, 0);
    endcase
    return slot;
  endfunction

  // Reset of at least two periods with a request in every slot, up to the
  // last slot before the logic leaves reset
  task automatic plan_reset(ref slot_t plan [$], input int window, input int target, input int low_slots,
                            input int assert_delay, input int release_delay);
    slot_t slot;
    refused_words = '0;
    if (100 * low_slots + release_delay - assert_delay < 200)
      low_slots++;
    for (int index = 0; index < low_slots + 2 && !failed; index++) begin
      slot = refused_request(window, target);
      if (index == 0) begin
        slot.reset_edge = EDGE_ASSERT;
        slot.edge_delay = 7'(assert_delay);
      end
      if (index == low_slots) begin
        slot.reset_edge = EDGE_RELEASE;
        slot.edge_delay = 7'(release_delay);
      end
      plan.push_back(slot);
    end
  endtask

  // Steps: power-up, a second reset, then traffic and a reset window in each
  // episode, and a last pass. Each step is planned once the last has run,
  // since a reset that cuts a load decides which templates are complete.
  task automatic partition_run();
    slot_t plan [$];
    slot_t slot;
    int    step;
    int    episode;
    int    window;
    int    target;
    int    low_slots;
    int    assert_delay;
    int    release_delay;
    int    pass_template;
    int    pass_first;
    bit    pass_gaps;
    bit    cut;
    int    word;
    int    gap;

    slot_period      = period_ns;
    partition_random = 32'hC2B2_AE35 ^ (seed * 32'h27D4_EB2F);
    if (partition_random == 0)
      partition_random = 32'h1;
    for (int template_slot = 0; template_slot < SLOTS; template_slot++)
      word_known[template_slot] = '0;
    for (int index = 0; index < 3; index++)
      write_cycle[index] = -100;
    clear_partition(1'b0);

    // Power-up reset, falling before the first edge
    corr_reset_n = 1'b0;
    step         = 0;
    while (step < 2 * EPISODES + 3 && !failed) begin
      plan.delete();
      episode       = step / 2 - 1;
      window        = -1;
      pass_template = -1;
      pass_first    = 0;
      pass_gaps     = 1'b1;
      cut           = 1'b0;

      // Power-up release
      if (step == 0) begin
        for (int index = 0; index < POWER_UP_CYCLES + 2 && !failed; index++) begin
          slot = idle_slot();
          if (index == POWER_UP_CYCLES) begin
            slot.reset_edge = EDGE_RELEASE;
            slot.edge_delay = 7'(RELEASE_DELAY[seed % 4]);
          end
          plan.push_back(slot);
        end
      end

      // A second reset falls on a released logic reset, so that registers
      // behind clock gates are cleared whatever their start state
      else if (step == 1) begin
        window        = WINDOW_DRAIN;
        target        = 0;
        low_slots     = 2;
        assert_delay  = ASSERT_DELAY[seed % 4];
        release_delay = RELEASE_DELAY[(seed + 1) % 4];
      end

      // Pass after the last reset
      else if (step == 2 * EPISODES + 2)
        pass_template = known_template(0);

      // Load, pass and drain, cut by the reset in odd episodes
      else if (step % 2 == 0) begin
        pass_template = draw_below(SLOTS);
        if (!template_known(pass_template)) begin
          plan_load(plan, pass_template);
          plan.push_back(idle_slot());
        end
        cut = episode % 2 == 1;
      end

      // Reset window, with the writes that its assertion cuts
      else begin
        for (int index = 0; index < 3; index++)
          if (write_cycle[index] >= slot_cycle - 1)
            word_known[write_address[index][10:6]][write_address[index][5:0]] = 1'b0;
        window        = episode % 3;
        target        = known_template(draw_below(SLOTS));
        low_slots     = 2 + draw_below(3);
        assert_delay  = ASSERT_DELAY[draw_below(4)];
        release_delay = RELEASE_DELAY[draw_below(4)];
        if (target < 0)
          fail("partition: bench has no loaded template");
      end

      // Request in the first slot that the logic takes, then traffic that
      // shows whether a refused request got in
      if (window >= 0 && target >= 0) begin
        plan_reset(plan, window, target, low_slots, assert_delay, release_delay);
        case (window)
          WINDOW_DRAIN: begin
            plan.push_back(make_slot(SLOT_DRAIN, 0, 0));
            for (int index = 0; index < RETURN_SLOTS && !failed; index++)
              plan.push_back(idle_slot());
          end
          WINDOW_WRITE: begin
            word = draw_below(WORDS);
            while (refused_words[word])
              word = (word + 1) % WORDS;
            plan.push_back(make_slot(SLOT_WRITE, target, word));
            gap = 1 + draw_below(3);
            for (int index = 0; index < gap; index++)
              plan.push_back(idle_slot());
            pass_template = target;
          end
          default: begin
            // No radius 0, so the sums build on the cleared accumulators
            pass_template = target;
            pass_first    = 4;
            pass_gaps     = 1'b0;
          end
        endcase
      end

      if (pass_template >= 0) begin
        plan_pass(plan, pass_template, pass_first, pass_gaps);
        plan_drain(plan);
      end
      if (cut) begin
        gap = 1 + draw_below(plan.size() - 1);
        while (plan.size() > gap)
          void'(plan.pop_back());
      end

      // The only place that runs slots
      for (int index = 0; index < plan.size() && !failed; index++)
        run_slot(plan[index]);
      step++;
    end

    if (!failed) begin
      $display("pfom_tb: partition alone, %0d resets, %0d slots taken, %0d refused, %0d return words checked",
               partition_resets, slots_taken, slots_refused, returns_checked);
      if (returns_checked < HARMONICS * EPISODES)
        fail("partition: too few return words checked");
    end
    partition_done = 1'b1;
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
    partition_test = $test$plusargs("partition");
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
      if (partition_test) begin
        partition_done = 1'b0;
        fork
          partition_run();
        join_none
      end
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
