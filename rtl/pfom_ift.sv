// ============================================================================
// pfom_ift.sv  32-point inverse transform of template returns
// ============================================================================

module pfom_ift
  import pfom_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // Return buses from P0
  input  logic [3:0]              rt_valid,
  input  logic [159:0]            rt_data,
  input  logic [3:0]              rt_flag,

  // Partial sums of one angle group, half scale
  output logic                    sum_valid,
  output logic [3:0]              sum_group,
  output logic                    sum_odd,
  output logic                    sum_swap,
  output logic [5:0][25:0]        sum_value,
  output logic                    sum_flag
);

  localparam int SUM_WIDTH = 26;
  localparam int GROUPS    = 9;

  typedef logic signed [15:0]          half_t;
  typedef logic signed [16:0]          pair_t;
  typedef logic signed [17:0]          fold_t;
  typedef logic signed [18:0]          wide_t;
  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  // ==========================================================================
  // Capture and bus select
  // ==========================================================================

  // The return buses arrive early in the cycle, so the bus is chosen ahead
  // of the register. Only H >>> 4 is used, so the low four bits of each part
  // are left out.
  logic        harmonic_valid;
  logic        harmonic_flag;
  half_t       harmonic_real;
  half_t       harmonic_imag;
  half_t       bus_real;
  half_t       bus_imag;
  logic [15:0] harmonic_position;
  logic [15:0] harmonic_write;

  always_comb begin
    bus_real = '0;
    bus_imag = '0;
    for (int bus = 0; bus < 4; bus++) begin
      if (rt_valid[bus]) begin
        bus_real = bus_real | rt_data[40*bus+4  +: 16];
        bus_imag = bus_imag | rt_data[40*bus+24 +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic_valid <= 1'b0;
      harmonic_flag  <= 1'b0;
      harmonic_real  <= '0;
      harmonic_imag  <= '0;
    end else begin
      harmonic_valid <= |rt_valid;
      harmonic_flag  <= |(rt_valid & rt_flag);
      harmonic_real  <= bus_real;
      harmonic_imag  <= bus_imag;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || (rt_valid & (rt_valid - 4'd1)) == 4'd0)
      else $error("pfom_ift: two return buses valid at once");
  end

  // ==========================================================================
  // Harmonic count
  // ==========================================================================

  // One bit for each harmonic of a template
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      harmonic_position <= 16'd1;
    else if (harmonic_valid)
      harmonic_position <= {harmonic_position[14:0], harmonic_position[15]};
  end

  assign harmonic_write = harmonic_valid ? harmonic_position : '0;

  // ==========================================================================
  // Range flag
  // ==========================================================================

  logic flag_gather;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_gather <= 1'b0;
      sum_flag    <= 1'b0;
    end else if (harmonic_valid) begin
      flag_gather <= (!harmonic_position[0] && flag_gather) || harmonic_flag;
      if (harmonic_position[15])
        sum_flag <= flag_gather || harmonic_flag;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Registers are grouped by the harmonics that write them, one gate a group
  localparam int GATE_EARLY   = 0;
  localparam int GATE_PAIR    = 1;
  localparam int GATE_EIGHT   = 2;
  localparam int GATE_OUTER   = 3;
  localparam int GATE_SIDE    = 4;
  localparam int GATE_INNER   = 5;
  localparam int GATE_CENTER  = 6;
  localparam int GATE_TOTAL   = 7;
  localparam int GATE_PARTNER = 8;
  localparam int GATE_COUNT   = 9;

  logic [GATE_COUNT-1:0] gate_enable;
  logic [GATE_COUNT-1:0] gate_clock;

  assign gate_enable[GATE_EARLY]   = |harmonic_write[7:0];
  assign gate_enable[GATE_PAIR]    = |harmonic_write[15:9];
  assign gate_enable[GATE_EIGHT]   = harmonic_write[8];
  assign gate_enable[GATE_OUTER]   = harmonic_write[9]  || harmonic_write[15];
  assign gate_enable[GATE_SIDE]    = harmonic_write[10] || harmonic_write[14];
  assign gate_enable[GATE_INNER]   = harmonic_write[11] || harmonic_write[13];
  assign gate_enable[GATE_CENTER]  = harmonic_write[12];
  assign gate_enable[GATE_TOTAL]   = harmonic_write[11] || harmonic_write[13] || harmonic_write[15];
  assign gate_enable[GATE_PARTNER] = |harmonic_write[14:8];

  for (genvar gate = 0; gate < GATE_COUNT; gate++) begin : g_gate
    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (gate_enable[gate]),
      .test_enable (scan_mode),
      .gated_clk   (gate_clock[gate])
    );
  end

  // ==========================================================================
  // Early harmonics
  // ==========================================================================

  // Harmonics 0 to 7 shift in, so harmonic p waits in slot 7 - p for its
  // partner 16 - p. The sine of harmonic 0 is zero and falls off the end.
  half_t early_real [8];
  half_t early_imag [7];

  always_ff @(posedge gate_clock[GATE_EARLY] or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++)
        early_real[slot] <= '0;
      for (int slot = 0; slot < 7; slot++)
        early_imag[slot] <= '0;
    end else begin
      early_real[0] <= harmonic_real;
      early_imag[0] <= harmonic_imag;
      for (int slot = 1; slot < 8; slot++)
        early_real[slot] <= early_real[slot-1];
      for (int slot = 1; slot < 7; slot++)
        early_imag[slot] <= early_imag[slot-1];
    end
  end

  // ==========================================================================
  // Pair folding
  // ==========================================================================

  // Harmonic 16 - p meets harmonic p. Odd angles take u- = re[p] - re[16 - p]
  // and t+ = im[p] + im[16 - p], even angles u+ and t-.
  pair_t plus_real;
  pair_t minus_real;
  pair_t plus_imag;
  pair_t minus_imag;

  // The partner of harmonic p is picked on the edge that takes harmonic
  // p - 1, from slots that no longer move after harmonic 7. A template's
  // harmonics arrive on consecutive cycles, so harmonic p is on the return
  // bus at that edge, and the pair sums are formed ahead of the register.
  // Formed after it, as the sum of a partner register and the harmonic, the
  // pair sum and a fold took two adders in one cycle, which missed setup by
  // 2.0 ns after the clock tree at the top (top-route-12).
  half_t next_partner_real;
  half_t next_partner_imag;

  always_comb begin
    next_partner_real = '0;
    next_partner_imag = '0;
    for (int slot = 0; slot < 7; slot++) begin
      if (harmonic_position[8+slot]) begin
        next_partner_real = next_partner_real | early_real[slot];
        next_partner_imag = next_partner_imag | early_imag[slot];
      end
    end
  end

  always_ff @(posedge gate_clock[GATE_PARTNER] or negedge rst_n) begin
    if (!rst_n) begin
      plus_real  <= '0;
      minus_real <= '0;
      plus_imag  <= '0;
      minus_imag <= '0;
    end else begin
      plus_real  <= pair_t'(next_partner_real) + pair_t'(bus_real);
      minus_real <= pair_t'(next_partner_real) - pair_t'(bus_real);
      plus_imag  <= pair_t'(next_partner_imag) + pair_t'(bus_imag);
      minus_imag <= pair_t'(next_partner_imag) - pair_t'(bus_imag);
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(|harmonic_write[14:8]) || |rt_valid)
      else $error("pfom_ift: a gap in a template's harmonics");
  end

  // ==========================================================================
  // Stored pair values
  // ==========================================================================

  // Odd values of pair p shift in at harmonic 16 - p and end in slot p.
  // Even values are kept as folds across the pairs p and 8 - p:
  //   cosine  outer u1 - u7, inner u3 - u5, total u1 + u3 + u5 + u7,
  //           alternate u1 - u3 - u5 + u7, center u4, side u2 +- u6
  //   sine    outer t1 + t7, inner t3 + t5, twist t1 + t3 - t5 - t7,
  //           skew t1 - t3 + t5 - t7, side t2 +- t6, center t4
  half_t zero_real;
  half_t eight_real;
  half_t eight_imag;
  pair_t odd_real [1:7];
  pair_t odd_imag [1:7];

  fold_t cosine_outer;
  fold_t cosine_inner;
  wide_t cosine_total;
  wide_t cosine_alternate;
  pair_t cosine_center;
  fold_t cosine_side_sum;
  fold_t cosine_side_difference;
  fold_t sine_outer;
  fold_t sine_inner;
  wide_t sine_twist;
  wide_t sine_skew;
  pair_t sine_center;
  fold_t sine_side_sum;
  fold_t sine_side_difference;

  always_ff @(posedge gate_clock[GATE_PAIR] or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 1; pair < 8; pair++) begin
        odd_real[pair] <= '0;
        odd_imag[pair] <= '0;
      end
    end else begin
      odd_real[1] <= minus_real;
      odd_imag[1] <= plus_imag;
      for (int pair = 2; pair < 8; pair++) begin
        odd_real[pair] <= odd_real[pair-1];
        odd_imag[pair] <= odd_imag[pair-1];
      end
    end
  end

  always_ff @(posedge gate_clock[GATE_EIGHT] or negedge rst_n) begin
    if (!rst_n) begin
      zero_real  <= '0;
      eight_real <= '0;
      eight_imag <= '0;
    end else begin
      zero_real  <= early_real[7];
      eight_real <= harmonic_real;
      eight_imag <= harmonic_imag;
    end
  end

  always_ff @(posedge gate_clock[GATE_CENTER] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_center <= '0;
      sine_center   <= '0;
    end else begin
      cosine_center <= plus_real;
      sine_center   <= minus_imag;
    end
  end

  // The first member of a fold is parked in the register of its result and
  // the later member combines with it there. The partner is zero while a
  // member is parked.
  fold_t cosine_partner;
  fold_t sine_partner;
  fold_t cosine_fold_sum;
  fold_t cosine_fold_difference;
  fold_t sine_fold_sum;
  fold_t sine_fold_difference;

  // Copies of harmonic_position[15:13] for the fold selects, one a side,
  // to keep the load of each position bit small. The sine copy is stored
  // inverted, so that synthesis does not merge the copies back into one.
  logic [15:13] cosine_position;
  logic [15:13] sine_position_n;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_position <= '0;
      sine_position_n <= '1;
    end else if (harmonic_valid) begin
      cosine_position <= harmonic_position[14:12];
      sine_position_n <= ~harmonic_position[14:12];
    end
  end

  // The position is one-hot, so the partner is an AND-OR without priority
  always_comb begin
    cosine_partner = '0;
    sine_partner   = '0;
    if (cosine_position[13])
      cosine_partner = cosine_partner | cosine_inner;
    if (cosine_position[14])
      cosine_partner = cosine_partner | cosine_side_difference;
    if (cosine_position[15])
      cosine_partner = cosine_partner | cosine_outer;
    if (!sine_position_n[13])
      sine_partner = sine_partner | sine_inner;
    if (!sine_position_n[14])
      sine_partner = sine_partner | sine_side_sum;
    if (!sine_position_n[15])
      sine_partner = sine_partner | sine_outer;
  end

  assign cosine_fold_sum        = fold_t'(plus_real) + cosine_partner;
  assign cosine_fold_difference = fold_t'(plus_real) - cosine_partner;
  assign sine_fold_sum          = fold_t'(minus_imag) + sine_partner;
  assign sine_fold_difference   = fold_t'(minus_imag) - sine_partner;

  // Pairs 7 and 1
  always_ff @(posedge gate_clock[GATE_OUTER] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_outer <= '0;
      sine_outer   <= '0;
    end else begin
      cosine_outer <= cosine_fold_difference;
      sine_outer   <= sine_fold_sum;
    end
  end

  // Pairs 6 and 2, the sum and twist difference written once at pair 6 too
  always_ff @(posedge gate_clock[GATE_SIDE] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_side_sum        <= '0;
      cosine_side_difference <= '0;
      sine_side_sum          <= '0;
      sine_side_difference   <= '0;
    end else begin
      cosine_side_sum        <= cosine_fold_sum;
      cosine_side_difference <= cosine_fold_difference;
      sine_side_sum          <= sine_fold_sum;
      sine_side_difference   <= sine_fold_difference;
    end
  end

  // Pairs 5 and 3
  always_ff @(posedge gate_clock[GATE_INNER] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_inner <= '0;
      sine_inner   <= '0;
    end else begin
      cosine_inner <= cosine_fold_difference;
      sine_inner   <= sine_fold_sum;
    end
  end

  // The four-member folds take one member a step. Pair 5 adds to pair 7 in
  // the outer registers, pairs 3 and 1 to the fold's own register. With
  // t = t-, u = u+:
  //   total      u5 + u7, u3 + total, u1 + total
  //   alternate  u5 - u7, u3 + alternate, u1 - alternate
  //   twist      t5 + t7, t3 - twist, t1 + twist
  //   skew       t5 - t7, t3 - skew, t1 - skew
  // The stored operand and its sign depend on the position only, so each
  // fold is one add after the pair sum. A negated operand is inverted and
  // gets a carry in. The controls are loaded with the partner, each in its
  // own flop, and the sine take is stored inverted, so that synthesis merges
  // none of them with a copy of the position.
  logic  cosine_take_outer;
  logic  sine_take_outer_n;
  logic  alternate_invert;
  logic  twist_invert;
  wide_t total_operand;
  wide_t alternate_operand;
  wide_t twist_operand;
  wide_t skew_operand;

  always_ff @(posedge gate_clock[GATE_PARTNER] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_take_outer <= 1'b0;
      sine_take_outer_n <= 1'b1;
      alternate_invert  <= 1'b0;
      twist_invert      <= 1'b0;
    end else begin
      cosine_take_outer <= harmonic_position[10];
      sine_take_outer_n <= !harmonic_position[10];
      alternate_invert  <= harmonic_position[10] || harmonic_position[14];
      twist_invert      <= harmonic_position[12];
    end
  end

  assign total_operand     = cosine_take_outer ? wide_t'(cosine_outer) : cosine_total;
  assign alternate_operand = cosine_take_outer ? wide_t'(cosine_outer) : cosine_alternate;
  assign twist_operand     = !sine_take_outer_n ? wide_t'(sine_outer) : sine_twist;
  assign skew_operand      = !sine_take_outer_n ? wide_t'(sine_outer) : sine_skew;

  always_ff @(posedge gate_clock[GATE_TOTAL] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_total     <= '0;
      cosine_alternate <= '0;
      sine_twist       <= '0;
      sine_skew        <= '0;
    end else begin
      cosine_total     <= wide_t'(plus_real) + total_operand;
      cosine_alternate <= wide_t'(plus_real) + (alternate_operand ^ {19{alternate_invert}})
                        + wide_t'(alternate_invert);
      sine_twist       <= wide_t'(minus_imag) + (twist_operand ^ {19{twist_invert}})
                        + wide_t'(twist_invert);
      sine_skew        <= wide_t'(minus_imag) - skew_operand;
    end
  end

  // ==========================================================================
  // Readout sequence
  // ==========================================================================

  // Groups 0 to 8 are read on the nine cycles after harmonic 15. The next
  // template's first stored value is its harmonic 8, which comes no earlier
  // than the cycle of group 8, and its pair chain moves after that.
  logic [GROUPS-1:0] read_step;
  logic [GROUPS-1:0] read_next;
  logic              idle;

  assign read_next = {read_step[GROUPS-2:0], harmonic_write[15]};

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_step <= '0;
    else
      read_step <= read_next;
  end

  assign idle = !(|read_step);

  always_ff @(posedge clk) begin
    assert (!rst_n || !(harmonic_write[8] && |read_step[GROUPS-2:0]))
      else $error("pfom_ift: harmonic 8 arrived while stored values were read");
  end

  // ==========================================================================
  // Group sums
  // ==========================================================================

  // Each field of sum_value is one adder tree over a few slots. A slot takes
  // one stored value a group, chosen by a select code, and multiplies it by a
  // fixed factor PLUS - MINUS, one adder row a digit. A plain source takes
  // the leading digit alone.

  // Stored values, 0 for none
  localparam int U1                     = 1;
  localparam int T1                     = 8;
  localparam int ZERO_REAL              = 15;
  localparam int EIGHT_REAL             = 16;
  localparam int EIGHT_IMAG             = 17;
  localparam int COSINE_OUTER           = 18;
  localparam int COSINE_INNER           = 19;
  localparam int COSINE_TOTAL           = 20;
  localparam int COSINE_ALTERNATE       = 21;
  localparam int COSINE_CENTER          = 22;
  localparam int COSINE_SIDE_SUM        = 23;
  localparam int COSINE_SIDE_DIFFERENCE = 24;
  localparam int SINE_OUTER             = 25;
  localparam int SINE_INNER             = 26;
  localparam int SINE_TWIST             = 27;
  localparam int SINE_SKEW              = 28;
  localparam int SINE_CENTER            = 29;
  localparam int SINE_SIDE_SUM          = 30;
  localparam int SINE_SIDE_DIFFERENCE   = 31;
  localparam int SOURCES                = 32;

  localparam int U2 = U1 + 1;
  localparam int U3 = U1 + 2;
  localparam int U4 = U1 + 3;
  localparam int U5 = U1 + 4;
  localparam int U6 = U1 + 5;
  localparam int U7 = U1 + 6;
  localparam int T2 = T1 + 1;
  localparam int T3 = T1 + 2;
  localparam int T4 = T1 + 3;
  localparam int T5 = T1 + 4;
  localparam int T6 = T1 + 5;
  localparam int T7 = T1 + 6;

  // Fields of sum_value
  localparam int COSINE_FIRST  = 0;
  localparam int COSINE_SECOND = 1;
  localparam int SINE_FIRST    = 3;
  localparam int SINE_SECOND   = 4;
  localparam int SPREAD        = 5;
  localparam int FIELDS        = 6;

  localparam int SUM_SLOTS = 15;
  localparam int CODES     = 8;
  localparam int IDLE      = GROUPS;

  // Slot tables
  localparam logic [SUM_SLOTS * 32 - 1:0] SLOT_FIELD = {
    32'(SPREAD), 32'(SPREAD), 32'(SPREAD), 32'(SPREAD),
    32'(COSINE_FIRST), 32'(COSINE_FIRST), 32'(COSINE_FIRST),
    32'(COSINE_SECOND), 32'(COSINE_SECOND), 32'(COSINE_SECOND), 32'(COSINE_SECOND),
    32'(SINE_FIRST), 32'(SINE_FIRST),
    32'(SINE_SECOND), 32'(SINE_SECOND)
  };

  localparam logic [SUM_SLOTS * 32 - 1:0] SLOT_WIDTH = {
    32'd17, 32'd17, 32'd17, 32'd17,
    32'd19, 32'd18, 32'd17,
    32'd19, 32'd16, 32'd17, 32'd18,
    32'd19, 32'd18,
    32'd19, 32'd17
  };

  // Slots of one select set share their select flops. The sets stop at a
  // field, so that no select flop drives more than one adder tree.
  localparam logic [SUM_SLOTS * 32 - 1:0] SLOT_SET = {
    32'd0, 32'd0, 32'd1, 32'd1,
    32'd2, 32'd3, 32'd3,
    32'd4, 32'd4, 32'd4, 32'd4,
    32'd5, 32'd5,
    32'd6, 32'd6
  };

  //                                                factor
  localparam logic [SUM_SLOTS * 8 - 1:0] SLOT_PLUS = {
    8'b1000_0000,                               // 126
    8'b0110_1010,                               // 106
    8'b0100_1000,                               // 71
    8'b0001_1001,                               // 25
    8'b1000_0000,                               // 118, plain 128
    8'b0100_0001,                               // 49, plain 64
    8'b1000_0000,                               // 128
    8'b1000_0000,                               // 91, plain 128
    8'b0100_0000,                               // 64
    8'b1000_0000,                               // 128
    8'b1000_0000,                               // 128
    8'b1000_0000,                               // 118, plain 128
    8'b0011_0001,                               // 49
    8'b1000_0000,                               // 91
    8'b1000_0000                                // 128
  };

  localparam logic [SUM_SLOTS * 8 - 1:0] SLOT_MINUS = {
    8'b0000_0010,
    8'b0000_0000,
    8'b0000_0001,
    8'b0000_0000,
    8'b0000_1010,
    8'b0001_0000,
    8'b0000_0000,
    8'b0010_0101,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_1010,
    8'b0000_0000,
    8'b0010_0101,
    8'b0000_0000
  };

  // Source of select codes 1 to 8
  localparam logic [SUM_SLOTS * CODES * 32 - 1:0] SLOT_SOURCE = {
    32'(U1), 32'(U3), 32'(U5), 32'(U7), 32'(T1), 32'(T3), 32'(T5), 32'(T7),
    32'(U1), 32'(U3), 32'(U5), 32'(U7), 32'(T1), 32'(T3), 32'(T5), 32'(T7),
    32'(U1), 32'(U3), 32'(U5), 32'(U7), 32'(T1), 32'(T3), 32'(T5), 32'(T7),
    32'(U1), 32'(U3), 32'(U5), 32'(U7), 32'(T1), 32'(T3), 32'(T5), 32'(T7),
    32'(U2), 32'(U2), 32'(U6), 32'(U6), 32'(EIGHT_REAL), 32'(COSINE_INNER), 32'(COSINE_OUTER), 32'(COSINE_TOTAL),
    32'(U2), 32'(U2), 32'(U6), 32'(U6), 32'(ZERO_REAL), 32'(COSINE_INNER), 32'(COSINE_OUTER), 32'd0,
    32'(COSINE_CENTER), 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'(U4), 32'(U4), 32'(EIGHT_REAL), 32'(COSINE_ALTERNATE), 32'(COSINE_SIDE_DIFFERENCE), 32'(COSINE_SIDE_DIFFERENCE), 32'd0, 32'd0,
    32'(ZERO_REAL), 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'(EIGHT_REAL), 32'(COSINE_CENTER), 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'(COSINE_SIDE_SUM), 32'(COSINE_SIDE_SUM), 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'(T2), 32'(T6), 32'(SINE_SKEW), 32'(SINE_INNER), 32'(SINE_OUTER), 32'(SINE_SIDE_DIFFERENCE), 32'd0, 32'd0,
    32'(T2), 32'(T6), 32'(SINE_INNER), 32'(SINE_OUTER), 32'd0, 32'd0, 32'd0, 32'd0,
    32'(T4), 32'(T4), 32'(SINE_TWIST), 32'(SINE_SIDE_SUM), 32'd0, 32'd0, 32'd0, 32'd0,
    32'(EIGHT_IMAG), 32'(EIGHT_IMAG), 32'(SINE_CENTER), 32'(SINE_CENTER), 32'd0, 32'd0, 32'd0, 32'd0
  };

  // Codes 1 to 8 that take the inverted source
  localparam logic [SUM_SLOTS * 8 - 1:0] SLOT_INVERT = {
    8'b0111_0010,
    8'b0000_0101,
    8'b0101_0000,
    8'b0100_0001,
    8'b0101_0100,
    8'b0101_0000,
    8'b1000_0000,
    8'b0100_0100,
    8'b0000_0000,
    8'b1000_0000,
    8'b0100_0000,
    8'b0000_0000,
    8'b0110_0000,
    8'b0100_0000,
    8'b0101_0000
  };

  // Codes 1 to 8 that take a plain source
  localparam logic [SUM_SLOTS * 8 - 1:0] SLOT_PLAIN = {
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_1001,
    8'b0000_1000,
    8'b0000_0000,
    8'b0010_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0010_0100,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000
  };

  // Select code by group 0 to 8, then idle
  localparam logic [SUM_SLOTS * (GROUPS + 1) * 32 - 1:0] SLOT_CODE = {
    32'd1, 32'd8, 32'd3, 32'd6, 32'd2, 32'd7, 32'd4, 32'd5, 32'd0, 32'd0,
    32'd2, 32'd7, 32'd1, 32'd8, 32'd4, 32'd5, 32'd3, 32'd6, 32'd0, 32'd0,
    32'd3, 32'd6, 32'd4, 32'd5, 32'd1, 32'd8, 32'd2, 32'd7, 32'd0, 32'd0,
    32'd4, 32'd5, 32'd2, 32'd7, 32'd3, 32'd6, 32'd1, 32'd8, 32'd0, 32'd0,
    32'd8, 32'd1, 32'd7, 32'd4, 32'd5, 32'd3, 32'd6, 32'd2, 32'd0, 32'd0,
    32'd0, 32'd3, 32'd6, 32'd1, 32'd5, 32'd2, 32'd7, 32'd4, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd3, 32'd1, 32'd5, 32'd2, 32'd4, 32'd2, 32'd6, 32'd1, 32'd3, 32'd0,
    32'd1, 32'd1, 32'd1, 32'd1, 32'd0, 32'd1, 32'd1, 32'd1, 32'd1, 32'd1,
    32'd2, 32'd0, 32'd1, 32'd0, 32'd0, 32'd0, 32'd1, 32'd0, 32'd2, 32'd0,
    32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd2, 32'd0,
    32'd0, 32'd2, 32'd4, 32'd1, 32'd6, 32'd1, 32'd5, 32'd2, 32'd3, 32'd0,
    32'd0, 32'd1, 32'd4, 32'd2, 32'd0, 32'd2, 32'd3, 32'd1, 32'd0, 32'd0,
    32'd0, 32'd1, 32'd4, 32'd1, 32'd3, 32'd2, 32'd4, 32'd2, 32'd0, 32'd0,
    32'd0, 32'd1, 32'd3, 32'd2, 32'd0, 32'd1, 32'd4, 32'd2, 32'd0, 32'd0
  };

  // Table entries, slot 0 first. The tables are flat vectors, because the
  // four-state simulator takes no array parameters.
  function automatic logic [31:0] slot_field(input int slot);
    return SLOT_FIELD[(SUM_SLOTS - 1 - slot) * 32 +: 32];
  endfunction

  function automatic logic [31:0] slot_width(input int slot);
    return SLOT_WIDTH[(SUM_SLOTS - 1 - slot) * 32 +: 32];
  endfunction

  function automatic logic [31:0] slot_set(input int slot);
    return SLOT_SET[(SUM_SLOTS - 1 - slot) * 32 +: 32];
  endfunction

  function automatic logic [7:0] slot_digits(input int slot);
    return SLOT_PLUS[(SUM_SLOTS - 1 - slot) * 8 +: 8];
  endfunction

  function automatic logic slot_plus(input int slot, input int shift);
    return SLOT_PLUS[(SUM_SLOTS - 1 - slot) * 8 + shift];
  endfunction

  function automatic logic slot_minus(input int slot, input int shift);
    return SLOT_MINUS[(SUM_SLOTS - 1 - slot) * 8 + shift];
  endfunction

  function automatic logic [CODES-1:0] slot_inverted(input int slot);
    return SLOT_INVERT[(SUM_SLOTS - 1 - slot) * CODES +: CODES];
  endfunction

  function automatic logic slot_invert(input int slot, input int code);
    return SLOT_INVERT[(SUM_SLOTS - 1 - slot) * CODES + CODES - 1 - code];
  endfunction

  function automatic logic slot_plain(input int slot, input int code);
    return SLOT_PLAIN[(SUM_SLOTS - 1 - slot) * CODES + CODES - 1 - code];
  endfunction

  function automatic logic [31:0] slot_source(input int slot, input int code);
    return SLOT_SOURCE[(SUM_SLOTS * CODES - 1 - slot * CODES - code) * 32 +: 32];
  endfunction

  function automatic logic [31:0] slot_code(input int slot, input int group);
    return SLOT_CODE[(SUM_SLOTS * (GROUPS + 1) - 1 - slot * (GROUPS + 1) - group) * 32 +: 32];
  endfunction

  // Table functions
  function automatic int lead_digit(input logic [7:0] digits);
    int lead;
    lead = 0;
    for (int shift = 0; shift < 8; shift++) begin
      if (digits[shift])
        lead = shift;
    end
    return lead;
  endfunction

  // Every row enters with its sign bit flipped, which adds 2^(w-1), so that
  // no row is sign extended. The tree starts from minus these offsets, plus
  // the carries of slots that never invert, which are constant.
  function automatic sum_t row_offset(input int field);
    sum_t offset;
    offset = '0;
    for (int slot = 0; slot < SUM_SLOTS; slot++) begin
      for (int shift = 0; shift < 8; shift++) begin
        if (slot_field(slot) == field && (slot_plus(slot, shift) || slot_minus(slot, shift)))
          offset = offset - (sum_t'(1) << (slot_width(slot) - 1 + shift));
        if (slot_field(slot) == field && slot_inverted(slot) == '0 && slot_minus(slot, shift))
          offset = offset + (sum_t'(1) << shift);
      end
    end
    return offset;
  endfunction

  // Groups of a select code, idle in the top bit
  function automatic logic [GROUPS:0] code_groups(input int slot, input int code);
    logic [GROUPS:0] groups;
    for (int group = 0; group <= GROUPS; group++)
      groups[group] = slot_code(slot, group) == code + 1;
    return groups;
  endfunction

  // Codes of one set with the same groups share the flop of the first
  function automatic int select_owner(input int slot, input int code);
    for (int other = 0; other < SUM_SLOTS * CODES; other++) begin
      if (slot_set(other / CODES) == slot_set(slot) &&
          slot_source(other / CODES, other % CODES) != 0 &&
          code_groups(other / CODES, other % CODES) == code_groups(slot, code))
        return other;
    end
    return slot * CODES + code;
  endfunction

  // Sources
  wide_t source [SOURCES];

  always_comb begin
    for (int number = 0; number < SOURCES; number++)
      source[number] = '0;
    for (int pair = 1; pair < 8; pair++) begin
      source[U1 + pair - 1] = wide_t'(odd_real[pair]);
      source[T1 + pair - 1] = wide_t'(odd_imag[pair]);
    end
    source[ZERO_REAL]              = wide_t'(zero_real);
    source[EIGHT_REAL]             = wide_t'(eight_real);
    source[EIGHT_IMAG]             = wide_t'(eight_imag);
    source[COSINE_OUTER]           = wide_t'(cosine_outer);
    source[COSINE_INNER]           = wide_t'(cosine_inner);
    source[COSINE_TOTAL]           = cosine_total;
    source[COSINE_ALTERNATE]       = cosine_alternate;
    source[COSINE_CENTER]          = wide_t'(cosine_center);
    source[COSINE_SIDE_SUM]        = wide_t'(cosine_side_sum);
    source[COSINE_SIDE_DIFFERENCE] = wide_t'(cosine_side_difference);
    source[SINE_OUTER]             = wide_t'(sine_outer);
    source[SINE_INNER]             = wide_t'(sine_inner);
    source[SINE_TWIST]             = sine_twist;
    source[SINE_SKEW]              = sine_skew;
    source[SINE_CENTER]            = wide_t'(sine_center);
    source[SINE_SIDE_SUM]          = wide_t'(sine_side_sum);
    source[SINE_SIDE_DIFFERENCE]   = wide_t'(sine_side_difference);
  end

  // Slots
  logic [GROUPS:0]            next_step;
  logic [SUM_SLOTS*CODES-1:0] select_flop;
  sum_t                       row   [SUM_SLOTS][8];
  logic                       carry [SUM_SLOTS][8];

  assign next_step = {!(|read_next), read_next};

  for (genvar slot = 0; slot < SUM_SLOTS; slot++) begin : g_slot
    localparam int WIDTH = slot_width(slot);
    localparam int LEAD  = lead_digit(slot_digits(slot));

    logic [CODES-1:0] select;
    wide_t            choice [CODES];
    wide_t            plain_value;
    wide_t            tail_value;
    wide_t            lead_value;
    logic             negate;

    // The select flops are kept, like the read step and the sum register.
    // Merged by group, one flop would drive every field and a sum port.
    for (genvar code = 0; code < CODES; code++) begin : g_code
      localparam int              NUMBER = slot * CODES + code;
      localparam int              OWNER  = select_owner(slot, code);
      localparam logic [GROUPS:0] TAKEN  = code_groups(slot, code);
      localparam int              SOURCE = slot_source(slot, code);
      localparam bit              INVERT = slot_invert(slot, code);

      if (SOURCE != 0) begin : g_used
        if (OWNER == NUMBER) begin : g_owner
          logic enable;

          (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
              enable <= TAKEN[IDLE];
            else
              enable <= |(next_step & TAKEN);
          end

          assign select_flop[NUMBER] = enable;
        end else begin : g_shared
          assign select_flop[NUMBER] = select_flop[OWNER];
        end

        assign select[code] = select_flop[NUMBER];
        assign choice[code] = INVERT ? ~source[SOURCE] : source[SOURCE];
      end else begin : g_unused
        assign select_flop[NUMBER] = 1'b0;
        assign select[code]        = 1'b0;
        assign choice[code]        = '0;
      end
    end

    // A plain source is left out of the tail rows, which then read as an
    // empty slot
    localparam logic [CODES-1:0] INVERTED = slot_inverted(slot);
    localparam logic [CODES-1:0] PLAIN    = SLOT_PLAIN[(SUM_SLOTS - 1 - slot) * CODES +: CODES];

    always_comb begin
      plain_value = '0;
      tail_value  = '0;
      negate      = 1'b0;
      for (int code = 0; code < CODES; code++) begin
        if (select[code]) begin
          negate = negate | INVERTED[CODES-1-code];
          if (PLAIN[CODES-1-code])
            plain_value = plain_value | choice[code];
          else
            tail_value = tail_value | choice[code];
        end
      end
    end

    assign lead_value = tail_value | plain_value;

    // An inverted value is one short, and so is every minus row, so the
    // carry bit of a row makes it exact
    for (genvar shift = 0; shift < 8; shift++) begin : g_row
      localparam bit PLUS  = slot_plus(slot, shift);
      localparam bit MINUS = slot_minus(slot, shift);

      if (PLUS || MINUS) begin : g_digit
        wide_t            value;
        logic [WIDTH-1:0] bits;

        assign value = shift == LEAD ? lead_value : tail_value;
        assign bits  = value[WIDTH-1:0] ^ {WIDTH{MINUS}};

        assign row[slot][shift]   = sum_t'({~bits[WIDTH-1], bits[WIDTH-2:0]}) << shift;
        assign carry[slot][shift] = MINUS ? !negate : negate;
      end else begin : g_blank
        assign row[slot][shift]   = '0;
        assign carry[slot][shift] = 1'b0;
      end
    end
  end

  // One adder tree a field
  sum_t field_sum [FIELDS];

  // Rows of a field, and the rows whose carry is added, one bit a row
  function automatic logic [SUM_SLOTS*8-1:0] field_rows(input int field, input bit carried);
    logic [SUM_SLOTS*8-1:0] rows;
    rows = '0;
    for (int slot = 0; slot < SUM_SLOTS; slot++)
      for (int shift = 0; shift < 8; shift++)
        rows[slot * 8 + shift] = slot_field(slot) == field
                              && (slot_plus(slot, shift) || slot_minus(slot, shift))
                              && (!carried || slot_inverted(slot) != '0);
    return rows;
  endfunction

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam sum_t                   OFFSET  = row_offset(field);
    localparam logic [SUM_SLOTS*8-1:0] ROWS    = field_rows(field, 1'b0);
    localparam logic [SUM_SLOTS*8-1:0] CARRIES = field_rows(field, 1'b1);

    always_comb begin
      field_sum[field] = OFFSET;
      for (int slot = 0; slot < SUM_SLOTS; slot++) begin
        for (int shift = 0; shift < 8; shift++) begin
          if (ROWS[slot * 8 + shift])
            field_sum[field] = field_sum[field] + row[slot][shift];
          if (CARRIES[slot * 8 + shift])
            field_sum[field] = field_sum[field] + (sum_t'(carry[slot][shift]) << shift);
        end
      end
    end
  end

  // ==========================================================================
  // Sum register
  // ==========================================================================

  // The spread sum of an even group is the next group's Co and is shown
  // again one cycle later as field 2. Kept, so that no select flop is merged
  // into a port flop.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_group <= '0;
      sum_odd   <= 1'b0;
      sum_swap  <= 1'b0;
      sum_value <= '0;
    end else begin
      sum_valid    <= !idle;
      sum_odd      <= read_step[1] || read_step[3] || read_step[5] || read_step[7];
      sum_swap     <= read_step[4];
      for (int group = 0; group < GROUPS; group++) begin
        if (read_step[group])
          sum_group <= 4'(group);
      end
      sum_value[COSINE_FIRST]  <= field_sum[COSINE_FIRST];
      sum_value[COSINE_SECOND] <= field_sum[COSINE_SECOND];
      sum_value[2]             <= sum_value[SPREAD];
      sum_value[SINE_FIRST]    <= field_sum[SINE_FIRST];
      sum_value[SINE_SECOND]   <= field_sum[SINE_SECOND];
      sum_value[SPREAD]        <= field_sum[SPREAD];
    end
  end

endmodule
