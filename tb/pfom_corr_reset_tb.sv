// ============================================================================
// pfom_corr_reset_tb.sv  Correlation partition testbench around reset release
// ============================================================================

`timescale 1ns / 1ps

module pfom_corr_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Partition geometry, four lanes
  localparam int SLOTS     = 32;
  localparam int WORDS     = 64;
  localparam int HARMONICS = 16;

  // Run length
  localparam int     EPISODES    = 12;
  localparam int     START_RESET = 4;
  localparam longint CYCLE_LIMIT = 30000;

  // Drain timing in cycles
  localparam int COPY_SLOTS   = 5;
  localparam int RETURN_SLOTS = 18;

  // Slot kinds
  localparam logic [2:0] KIND_IDLE    = 3'd0;
  localparam logic [2:0] KIND_READ    = 3'd1;
  localparam logic [2:0] KIND_WRITE   = 3'd2;
  localparam logic [2:0] KIND_FOREIGN = 3'd3;
  localparam logic [2:0] KIND_DRAIN   = 3'd4;

  // Requests around a release
  localparam int WINDOW_DRAIN = 0;
  localparam int WINDOW_WRITE = 1;
  localparam int WINDOW_READ  = 2;

  // Reset edge delays after the drive point, in periods
  localparam real ASSERT_DELAY  [5] = '{0.05, 0.20, 0.35, 0.45, 0.65};
  localparam real RELEASE_DELAY [5] = '{0.10, 0.30, 0.45, 0.60, 0.85};

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] address;
    logic [63:0] data;
    logic [1:0]  exponent;
  } slot_t;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b1;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;
  logic         bc_valid_i = 1'b0;
  logic         bc_write_i = 1'b0;
  logic [3:0]   bc_sel_i   = '0;
  logic [3:0]   bc_drain_i = '0;
  logic [10:0]  bc_addr_i  = '0;
  logic [63:0]  bc_data_i  = '0;
  logic [1:0]   bc_exp_i   = '0;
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
  logic [2:0]   rt_valid_i = '0;
  logic [119:0] rt_data_i  = '0;
  logic [2:0]   rt_flag_i  = '0;

  pfom_corr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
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
  real         period_ns      = 9.708;
  real         half_period    = 4.854;
  real         quarter_period = 2.427;
  int          seed           = 1;
  int unsigned random_state   = 32'h1;

  // Progress
  longint      cycle          = 0;
  bit          judging        = 1'b0;
  bit          failed         = 1'b0;
  bit          power_up       = 1'b1;

  // First cycle whose slot is taken
  longint      accept_from    = 64'h7FFF_FFFF_FFFF_FFFF;
  longint      release_cycle  = 0;

  // Reset edge of the current cycle
  event        reset_edge;
  bit          edge_pending   = 1'b0;
  logic        edge_level     = 1'b0;
  real         edge_delay     = 0.0;

  // Data phase of the previous slot
  slot_t       previous_slot  = '0;

  // Template memories
  logic [63:0] memory        [SLOTS][WORDS];
  bit          known         [SLOTS][WORDS];
  longint      written_cycle [SLOTS][WORDS];
  logic [63:0] forbidden_words = '0;

  // Accumulators and shadow {imaginary, real}
  logic [19:0] sum_real    [HARMONICS];
  logic [19:0] sum_imag    [HARMONICS];
  logic [19:0] shadow_real [HARMONICS];
  logic [19:0] shadow_imag [HARMONICS];

  // Expected return bus 0, by cycle
  bit          expect_valid [256];
  bit          expect_known [256];
  logic [39:0] expect_data  [256];

  // Counts
  int          resets_applied     = 0;
  int          requests_accepted  = 0;
  int          requests_refused   = 0;
  int          returns_checked    = 0;
  int          drains_checked     = 0;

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

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_below(input int limit);
    return int'(draw() % limit);
  endfunction

  // Mantissas never reach -128
  function automatic logic [63:0] draw_word();
    logic [63:0] word;
    word = {draw(), draw()};
    for (int part = 0; part < 8; part++)
      if (word[8*part +: 8] == 8'h80)
        word[8*part +: 8] = 8'h81;
    return word;
  endfunction

  function automatic bit template_known(input int template_slot);
    for (int word = 0; word < WORDS; word++)
      if (!known[template_slot][word])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic slot_t make_slot(input logic [2:0] kind, input int template_slot, input int word);
    slot_t slot;
    slot.kind     = kind;
    slot.address  = {5'(template_slot), 6'(word)};
    slot.data     = draw_word();
    slot.exponent = 2'(draw());
    return slot;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Radius 0 loads the sums, every other radius adds, modulo 2^20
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
      product_real  = (spectrum_real * template_real + spectrum_imag * template_imag) * (1 << exponent);
      product_imag  = (spectrum_imag * template_real - spectrum_real * template_imag) * (1 << exponent);
      sum_real[harmonic] = (word < 4 ? 20'd0 : sum_real[harmonic]) + product_real[19:0];
      sum_imag[harmonic] = (word < 4 ? 20'd0 : sum_imag[harmonic]) + product_imag[19:0];
    end
  endtask

  // Slot taken at the next edge
  task automatic take_slot(input slot_t slot);
    int template_slot;
    int word;
    int index;
    template_slot = int'(slot.address[10:6]);
    word          = int'(slot.address[5:0]);
    case (slot.kind)
      KIND_READ: begin
        if (!known[template_slot][word])
          fail($sformatf("bench reads template %0d word %0d before loading it", template_slot, word));
        accumulate(word, slot.data, slot.exponent, memory[template_slot][word]);
        if (word == WORDS - 1) begin
          shadow_real = sum_real;
          shadow_imag = sum_imag;
        end
      end
      KIND_WRITE: begin
        memory[template_slot][word]        = slot.data;
        known[template_slot][word]         = 1'b1;
        written_cycle[template_slot][word] = cycle;
      end
      KIND_DRAIN: begin
        // Harmonic h in the cycle after edge D + 1 + h, where D = cycle + 1
        for (int harmonic = 0; harmonic < HARMONICS; harmonic++) begin
          index = int'((cycle + 2 + harmonic) % 256);
          if (expect_valid[index])
            fail("bench drains again before the last drain ends");
          expect_valid[index] = 1'b1;
          expect_known[index] = !power_up;
          expect_data[index]  = {shadow_imag[harmonic], shadow_real[harmonic]};
        end
        drains_checked++;
      end
      default: ;
    endcase
  endtask

  // Assertion clears every register at once and cuts the writes in flight
  task automatic clear_model(input bit after_sample);
    longint first;
    first = after_sample ? cycle + 1 : cycle;
    for (longint later = first; later < first + 24; later++)
      expect_valid[int'(later % 256)] = 1'b0;
    for (int harmonic = 0; harmonic < HARMONICS; harmonic++) begin
      sum_real[harmonic]    = '0;
      sum_imag[harmonic]    = '0;
      shadow_real[harmonic] = '0;
      shadow_imag[harmonic] = '0;
    end
    for (int template_slot = 0; template_slot < SLOTS; template_slot++)
      for (int word = 0; word < WORDS; word++)
        if (known[template_slot][word] && written_cycle[template_slot][word] >= cycle - 2)
          known[template_slot][word] = 1'b0;
  endtask

  // ==========================================================================
  // Pins
  // ==========================================================================

  task automatic drive(input slot_t slot);
    bit carries;

    // Reset edge of this cycle
    if (edge_pending) begin
      if (!edge_level) begin
        accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
        clear_model(0.25 + edge_delay > 0.75);
        resets_applied++;
      end
      else begin
        release_cycle = (0.25 + edge_delay >= 1.0) ? cycle + 1 : cycle;
        accept_from   = release_cycle + 2;
      end
      edge_pending = 1'b0;
      -> reset_edge;
    end

    // Control slot, unused fields random
    carries    = slot.kind == KIND_READ || slot.kind == KIND_WRITE || slot.kind == KIND_FOREIGN;
    bc_valid_i = carries;
    bc_write_i = carries ? slot.kind != KIND_READ : 1'(draw());
    bc_addr_i  = carries ? slot.address : 11'(draw());
    bc_drain_i = {3'(draw()), slot.kind == KIND_DRAIN};
    case (slot.kind)
      KIND_WRITE:   bc_sel_i = {3'(draw()), 1'b1};
      KIND_FOREIGN: bc_sel_i = {3'(draw()), 1'b0};
      default:      bc_sel_i = 4'(draw());
    endcase

    // Data of the previous slot
    bc_data_i = (previous_slot.kind == KIND_READ || previous_slot.kind == KIND_WRITE || previous_slot.kind == KIND_FOREIGN)
              ? previous_slot.data : {draw(), draw()};
    bc_exp_i  = previous_slot.kind == KIND_READ ? previous_slot.exponent : 2'(draw());

    // Other partitions' returns
    rt_valid_i = 3'(draw());
    rt_data_i  = 120'({draw(), draw(), draw(), draw()});
    rt_flag_i  = 3'(draw());

    if (cycle >= accept_from) begin
      take_slot(slot);
      if (slot.kind != KIND_IDLE)
        requests_accepted++;
    end
    else if (slot.kind != KIND_IDLE)
      requests_refused++;
    previous_slot = slot;
  endtask

  task automatic sample();
    int index;
    index = int'(cycle % 256);
    if (judging) begin
      // Own return
      if (rt_valid_o[0] !== expect_valid[index])
        fail($sformatf("rt_valid_o[0] is %b, expected %b (release in cycle %0d)",
                       rt_valid_o[0], expect_valid[index], release_cycle));
      else if (expect_valid[index] && expect_known[index] && rt_data_o[39:0] !== expect_data[index])
        fail($sformatf("return word %h, expected %h", rt_data_o[39:0], expect_data[index]));
      else if (expect_valid[index] && expect_known[index])
        returns_checked++;
      if (rt_flag_o[0] !== 1'b0)
        fail("rt_flag_o[0] is not low");

      // Feedthroughs
      if (bc_valid_o !== bc_valid_i || bc_write_o !== bc_write_i || bc_addr_o !== bc_addr_i
          || bc_data_o !== bc_data_i || bc_exp_o !== bc_exp_i)
        fail("broadcast feedthrough differs from its input");
      if (bc_sel_o !== {bc_sel_i[0], bc_sel_i[3:1]} || bc_drain_o !== {bc_drain_i[0], bc_drain_i[3:1]})
        fail("select or drain feedthrough is not turned by one");
      if (rt_valid_o[3:1] !== rt_valid_i || rt_data_o[159:40] !== rt_data_i || rt_flag_o[3:1] !== rt_flag_i)
        fail("return feedthrough differs from its input");
    end
    expect_valid[index] = 1'b0;
  endtask

  // One cycle: drive a slot a quarter period after the edge, sample a
  // quarter period before the next, so zero-delay netlists cannot race
  task automatic run_slot(input slot_t slot);
    @(posedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: run over its cycle limit");
    #(quarter_period);
    drive(slot);
    #(half_period);
    sample();
  endtask

  task automatic run_plan(ref slot_t plan [$], input int count);
    for (int index = 0; index < count && index < plan.size() && !failed; index++)
      run_slot(plan[index]);
  endtask

  // Reset edges between the drive points
  initial begin : reset_driver
    forever begin
      @(reset_edge);
      #(edge_delay * period_ns);
      rst_n = edge_level;
      if (!edge_level) begin
        #(0.001);
        if (judging && rt_valid_o[0] !== 1'b0)
          fail("rt_valid_o[0] stays high after rst_n falls");
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic slot_t idle_slot();
    return make_slot(KIND_IDLE, int'(draw() % SLOTS), int'(draw() % WORDS));
  endfunction

  // Template load with gaps
  task automatic plan_load(ref slot_t plan [$], input int template_slot);
    for (int word = 0; word < WORDS; word++) begin
      if (draw_below(100) < 15)
        plan.push_back(idle_slot());
      if (draw_below(100) < 10)
        plan.push_back(make_slot(KIND_FOREIGN, template_slot, int'(draw() % WORDS)));
      plan.push_back(make_slot(KIND_WRITE, template_slot, word));
    end
  endtask

  // Read pass from first_word
  task automatic plan_pass(ref slot_t plan [$], input int template_slot, input int first_word, input bit gaps);
    logic [1:0] exponent [16];
    slot_t      slot;
    for (int radius = 0; radius < 16; radius++)
      exponent[radius] = 2'(draw());
    for (int word = first_word; word < WORDS; word++) begin
      if (gaps && word != first_word && draw_below(100) < 15)
        plan.push_back(idle_slot());
      slot          = make_slot(KIND_READ, template_slot, word);
      slot.exponent = exponent[word / 4];
      plan.push_back(slot);
    end
  endtask

  // Drain at the copy's edge or up to eight slots later
  task automatic plan_drain(ref slot_t plan [$]);
    int wait_slots;
    wait_slots = COPY_SLOTS - 1 + draw_below(9);
    for (int index = 0; index < wait_slots; index++)
      plan.push_back(idle_slot());
    plan.push_back(make_slot(KIND_DRAIN, 0, 0));
    for (int index = 0; index < RETURN_SLOTS; index++)
      plan.push_back(idle_slot());
  endtask

  function automatic int known_template(input int start);
    for (int offset = 0; offset < SLOTS; offset++)
      if (template_known((start + offset) % SLOTS))
        return (start + offset) % SLOTS;
    return -1;
  endfunction

  // ==========================================================================
  // Reset episodes
  // ==========================================================================

  // Request refused in reset
  function automatic slot_t refused_request(input int window, input int target);
    slot_t slot;
    case (window)
      WINDOW_WRITE: begin
        slot = make_slot(KIND_WRITE, target, int'(draw() % WORDS));
        forbidden_words[slot.address[5:0]] = 1'b1;
      end
      WINDOW_READ:  slot = make_slot(KIND_READ, target, 4 + int'(draw() % (WORDS - 4)));
      default:      slot = make_slot(KIND_DRAIN, target, 0);
    endcase
    return slot;
  endfunction

  task automatic schedule_edge(input logic level, input real delay);
    edge_pending = 1'b1;
    edge_level   = level;
    edge_delay   = delay;
  endtask

  // Reset with a request every cycle
  task automatic apply_reset(input int window, input int target, input int low_cycles,
                             input real assert_delay, input real release_delay);
    forbidden_words = '0;
    if (real'(low_cycles) + release_delay - assert_delay < 2.0)
      low_cycles++;
    schedule_edge(1'b0, assert_delay);
    for (int index = 0; index < low_cycles && !failed; index++)
      run_slot(refused_request(window, target));
    schedule_edge(1'b1, release_delay);
    run_slot(refused_request(window, target));
    while (cycle + 1 < accept_from && !failed)
      run_slot(refused_request(window, target));
    if (cycle + 1 != release_cycle + 2)
      fail("bench window does not end two cycles after the release");
  endtask

  // First slot that the logic takes, then normal traffic that shows whether
  // a refused request got in
  task automatic after_release(input int window, input int target);
    slot_t plan [$];
    int    word;
    int    gap;
    case (window)
      WINDOW_DRAIN: begin
        plan.push_back(make_slot(KIND_DRAIN, target, 0));
        for (int index = 0; index < RETURN_SLOTS; index++)
          plan.push_back(idle_slot());
      end
      WINDOW_WRITE: begin
        word = int'(draw() % WORDS);
        while (forbidden_words[word])
          word = (word + 1) % WORDS;
        plan.push_back(make_slot(KIND_WRITE, target, word));
        gap = 1 + draw_below(3);
        for (int index = 0; index < gap; index++)
          plan.push_back(idle_slot());
        plan_pass(plan, target, 0, 1'b1);
        plan_drain(plan);
      end
      default: begin
        // Sums start from the cleared accumulators without radius 0
        plan_pass(plan, target, 4, 1'b0);
        plan_drain(plan);
      end
    endcase
    run_plan(plan, plan.size());
  endtask

  // Traffic, cut by a reset in odd episodes, then one reset window
  task automatic run_episode(input int episode);
    slot_t plan [$];
    int    window;
    int    template_slot;
    int    target;
    int    cut;
    window        = episode % 3;
    template_slot = draw_below(SLOTS);
    if (!template_known(template_slot)) begin
      plan_load(plan, template_slot);
      plan.push_back(idle_slot());
    end
    plan_pass(plan, template_slot, 0, 1'b1);
    plan_drain(plan);
    cut = (episode % 2 == 1) ? 1 + draw_below(plan.size() - 1) : plan.size();
    run_plan(plan, cut);

    target = known_template(template_slot);
    if (target < 0) begin
      fail("bench has no loaded template");
      return;
    end
    apply_reset(window, target, 2 + draw_below(3),
                ASSERT_DELAY[(episode + seed) % 5], RELEASE_DELAY[(2 * episode + seed) % 5]);
    after_release(window, target);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    slot_t plan [$];
    int    target;

    // Settings
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    half_period    = period_ns / 2.0;
    quarter_period = period_ns / 4.0;
    random_state   = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;

    // Model state
    for (int template_slot = 0; template_slot < SLOTS; template_slot++)
      for (int word = 0; word < WORDS; word++) begin
        memory[template_slot][word]        = '0;
        known[template_slot][word]         = 1'b0;
        written_cycle[template_slot][word] = 0;
      end
    for (int index = 0; index < 256; index++) begin
      expect_valid[index] = 1'b0;
      expect_known[index] = 1'b0;
      expect_data[index]  = '0;
    end
    clear_model(1'b0);

    // rst_n falls before the first edge, so that the reset acts on whatever
    // state the registers start in
    #(quarter_period);
    rst_n = 1'b0;
    fork
      forever #(half_period) clk = ~clk;
    join_none
    judging = 1'b1;

    // Power-up reset, with drain requests up to the release. A simulation
    // that starts with the partition's internal reset already low sees no
    // reset edge, so gated registers such as the shadow keep their start
    // values until first clocked, and the first drain is timed but not read.
    for (int index = 0; index < START_RESET; index++)
      run_slot(refused_request(WINDOW_DRAIN, 0));
    schedule_edge(1'b1, RELEASE_DELAY[seed % 5]);
    run_slot(refused_request(WINDOW_DRAIN, 0));
    while (cycle + 1 < accept_from && !failed)
      run_slot(refused_request(WINDOW_DRAIN, 0));
    after_release(WINDOW_DRAIN, 0);
    power_up = 1'b0;

    // Episodes
    for (int episode = 0; episode < EPISODES && !failed; episode++)
      run_episode(episode);

    // Normal pass after the last window
    target = known_template(0);
    if (!failed && target >= 0) begin
      plan_pass(plan, target, 0, 1'b1);
      plan_drain(plan);
      run_plan(plan, plan.size());
    end

    if (!failed) begin
      $display("pfom_corr_reset_tb: %0d resets, %0d requests taken, %0d refused, %0d drains, %0d return words checked",
               resets_applied, requests_accepted, requests_refused, drains_checked, returns_checked);
      if (returns_checked < 16 * EPISODES)
        fail("too few return words checked");
      else
        $display("BENCH PASS");
    end
    $finish;
  end

endmodule
