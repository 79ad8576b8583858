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
  typedef logic [GROUPS-1:0]           mask_t;

  // ==========================================================================
  // Slot tables
  // ==========================================================================

  // The spread slots hold the odd-pair products 126, 106, 71 and 25 of the
  // odd angles. An even group prepares the cosine sum of the group after it,
  // an odd group takes its own sine sum.
  function automatic int spread_factor(input int slot);
    case (slot)
      0:       return 126;
      1:       return 106;
      2:       return 71;
      default: return 25;
    endcase
  endfunction

  // The side slots hold the products 118, 49 and 91, one set for the cosine
  // and one for the sine. Odd groups take pairs 2, 6 and 4. Even groups take
  // folds: for 118 and 49, 2 is the outer fold and 3 the inner one; for 91,
  // 1 is the side fold and 2 the total fold.
  function automatic int side_factor(input int slot);
    case (slot)
      0:       return 118;
      1:       return 49;
      default: return 91;
    endcase
  endfunction

  function automatic int magnitude(input logic signed [8:0] weight);
    int result;
    result = weight;
    if (result < 0)
      result = -result;
    return result;
  endfunction

  function automatic logic signed [8:0] weight(input logic sine, input int phase);
    logic [4:0] index;
    index = phase[4:0];
    if (sine)
      return sin7(index);
    return cos7(index);
  endfunction

  // {used, negate, pair 1, 3, 5 or 7 as 0 to 3}
  function automatic logic [3:0] spread_entry(input int group, input int slot);
    logic [3:0]        entry;
    logic signed [8:0] factor;
    int                angle;
    entry = '0;
    angle = (group % 2 == 1) ? group : group + 1;
    for (int index = 0; index < 4; index++) begin
      factor = weight(group % 2 == 1, (2 * index + 1) * angle);
      if (group != 8 && magnitude(factor) == spread_factor(slot))
        entry = {1'b1, factor < 0, 2'(index)};
    end
    return entry;
  endfunction

  // Side entries of the even groups, {used, negate, source}:
  //   group 2  Co = 118 outer + 49 inner, Ce has 91 side
  //            So = 118 inner + 49 outer, Se has 91 side
  //   group 6  Co = 49 outer - 118 inner, Ce has -91 side
  //            So = 118 outer - 49 inner, Se has 91 side
  //   group 4  Co = 91 alternate, So = 91 twist
  localparam logic [3:0] OUTER  = 4'b1010;
  localparam logic [3:0] INNER  = 4'b1011;
  localparam logic [3:0] SIDE   = 4'b1001;
  localparam logic [3:0] TOTAL  = 4'b1010;
  localparam logic [3:0] NEGATE = 4'b0100;

  function automatic logic [3:0] side_entry(input int group, input int part, input int slot);
    logic [3:0]        entry;
    logic signed [8:0] factor;
    logic              sine;
    entry = '0;
    sine  = (part == 1);
    if (group % 2 == 1) begin
      if (slot == 2) begin
        factor = weight(sine, 4 * group);
        entry  = {1'b1, factor < 0, 2'd0};
      end else begin
        for (int index = 0; index < 2; index++) begin
          factor = weight(sine, (4 * index + 2) * group);
          if (magnitude(factor) == side_factor(slot))
            entry = {1'b1, factor < 0, 2'(index)};
        end
      end
    end else if (group == 2) begin
      if (slot == 0)
        entry = sine ? INNER : OUTER;
      else if (slot == 1)
        entry = sine ? OUTER : INNER;
      else
        entry = SIDE;
    end else if (group == 4) begin
      if (slot == 2)
        entry = TOTAL;
    end else if (group == 6) begin
      if (slot == 0)
        entry = sine ? OUTER : INNER | NEGATE;
      else if (slot == 1)
        entry = sine ? INNER | NEGATE : OUTER;
      else
        entry = sine ? SIDE : SIDE | NEGATE;
    end
    return entry;
  endfunction

  function automatic mask_t spread_mask(input int slot, input int index, input int odd);
    mask_t      mask;
    logic [3:0] entry;
    mask = '0;
    for (int group = 0; group < GROUPS; group++) begin
      entry = spread_entry(group, slot);
      mask[group] = entry[3] && entry[1:0] == 2'(index) && group % 2 == odd;
    end
    return mask;
  endfunction

  function automatic mask_t spread_negate_mask(input int slot);
    mask_t      mask;
    logic [3:0] entry;
    mask = '0;
    for (int group = 0; group < GROUPS; group++) begin
      entry = spread_entry(group, slot);
      mask[group] = entry[3] && entry[2];
    end
    return mask;
  endfunction

  function automatic mask_t side_mask(input int part, input int slot, input int source);
    mask_t      mask;
    logic [3:0] entry;
    mask = '0;
    for (int group = 0; group < GROUPS; group++) begin
      entry = side_entry(group, part, slot);
      mask[group] = entry[3] && entry[1:0] == 2'(source);
    end
    return mask;
  endfunction

  function automatic mask_t side_negate_mask(input int part, input int slot);
    mask_t      mask;
    logic [3:0] entry;
    mask = '0;
    for (int group = 0; group < GROUPS; group++) begin
      entry = side_entry(group, part, slot);
      mask[group] = entry[3] && entry[2];
    end
    return mask;
  endfunction

  // Table multiple of an input that was inverted for a negative weight. The
  // factor is added back, because f * ~x = -f * x - f.
  function automatic sum_t times(input sum_t value, input logic negate, input int factor);
    sum_t x;
    sum_t product;
    x = value ^ {SUM_WIDTH{negate}};
    case (factor)
      126:     product = (x <<< 7) - (x <<< 1);
      106:     product = (x <<< 7) - (x <<< 4) - (x <<< 2) - (x <<< 1);
      71:      product = (x <<< 6) + (x <<< 3) - x;
      25:      product = (x <<< 5) - (x <<< 3) + x;
      118:     product = (x <<< 7) - (x <<< 3) - (x <<< 1);
      49:      product = (x <<< 6) - (x <<< 4) + x;
      91:      product = (x <<< 7) - (x <<< 5) - (x <<< 2) - x;
      default: product = '0;
    endcase
    return product + (negate ? sum_t'(factor) : sum_t'(0));
  endfunction

  // A shifted term, enabled and signed by single group bits
  function automatic sum_t term(input sum_t value, input logic enable, input logic negate,
                                input int shift);
    return (((value & {SUM_WIDTH{enable}}) ^ {SUM_WIDTH{negate}}) <<< shift)
         + (negate ? (sum_t'(1) <<< shift) : sum_t'(0));
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Only H >>> 4 is used, so the low four bits of each part are left out.
  logic [3:0]        capture_valid;
  logic [3:0][15:0]  capture_real;
  logic [3:0][15:0]  capture_imag;
  logic [3:0]        capture_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_real  <= '0;
      capture_imag  <= '0;
      capture_flag  <= '0;
    end else begin
      capture_valid <= rt_valid;
      capture_flag  <= rt_flag;
      for (int bus = 0; bus < 4; bus++) begin
        capture_real[bus] <= rt_data[40*bus+4  +: 16];
        capture_imag[bus] <= rt_data[40*bus+24 +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || (capture_valid & (capture_valid - 4'd1)) == 4'd0)
      else $error("pfom_ift: two return buses valid at once");
  end

  // ==========================================================================
  // Bus select and harmonic count
  // ==========================================================================

  logic        harmonic_valid;
  logic        harmonic_flag;
  half_t       harmonic_real;
  half_t       harmonic_imag;
  logic [15:0] harmonic_position;
  logic [15:0] harmonic_write;

  always_comb begin
    harmonic_real = '0;
    harmonic_imag = '0;
    for (int bus = 0; bus < 4; bus++) begin
      if (capture_valid[bus]) begin
        harmonic_real = harmonic_real | capture_real[bus];
        harmonic_imag = harmonic_imag | capture_imag[bus];
      end
    end
  end

  assign harmonic_valid = |capture_valid;
  assign harmonic_flag  = |(capture_valid & capture_flag);

  // One bit for each harmonic of a template, so that every select below is
  // a single gate deep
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
  // Early harmonics
  // ==========================================================================

  // Harmonics 0 to 7 wait here for their partners 16 - k. Slot 0 keeps only
  // the real part, because the sine of harmonic 0 is zero.
  half_t early_real [8];
  half_t early_imag [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_early
    logic early_clock;

    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (harmonic_write[slot]),
      .test_enable (scan_mode),
      .gated_clk   (early_clock)
    );

    always_ff @(posedge early_clock or negedge rst_n) begin
      if (!rst_n)
        early_real[slot] <= '0;
      else
        early_real[slot] <= harmonic_real;
    end

    if (slot == 0) begin : g_zero
      assign early_imag[slot] = '0;
    end else begin : g_pair
      always_ff @(posedge early_clock or negedge rst_n) begin
        if (!rst_n)
          early_imag[slot] <= '0;
        else
          early_imag[slot] <= harmonic_imag;
      end
    end
  end

  // ==========================================================================
  // Pair folding
  // ==========================================================================

  // Harmonic k = 16 - p meets harmonic p. For even angles the pair enters as
  // u+ = re[p] + re[k] and t- = im[p] - im[k], for odd angles as u- and t+.
  half_t partner_real;
  half_t partner_imag;
  pair_t plus_real;
  pair_t minus_real;
  pair_t plus_imag;
  pair_t minus_imag;

  always_comb begin
    partner_real = '0;
    partner_imag = '0;
    for (int index = 8; index < 16; index++) begin
      if (harmonic_position[index]) begin
        partner_real = early_real[(16 - index) % 8];
        partner_imag = early_imag[(16 - index) % 8];
      end
    end
  end

  assign plus_real  = pair_t'(partner_real) + pair_t'(harmonic_real);
  assign minus_real = pair_t'(partner_real) - pair_t'(harmonic_real);
  assign plus_imag  = pair_t'(partner_imag) + pair_t'(harmonic_imag);
  assign minus_imag = pair_t'(partner_imag) - pair_t'(harmonic_imag);

  // ==========================================================================
  // Stored pair values
  // ==========================================================================

  // Odd angles use u- and t+ of every pair. Even angles use folds of u+ and
  // t- across the pairs p and 8 - p, so that each needs at most one product:
  //   cosine  outer u1 - u7, inner u3 - u5, total u1 + u3 + u5 + u7,
  //           alternate u1 - u3 - u5 + u7, center h8 + u4, side u2 +- u6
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
  fold_t cosine_center;
  fold_t cosine_side_sum;
  fold_t cosine_side_difference;
  fold_t sine_outer;
  fold_t sine_inner;
  wide_t sine_twist;
  wide_t sine_skew;
  fold_t sine_side_sum;
  fold_t sine_side_difference;
  pair_t sine_center;

  // The first member of a fold is parked in the register of its result, and
  // the later member combines with it there. The partner input is zero while
  // a member is parked.
  fold_t cosine_partner;
  fold_t sine_partner;
  fold_t cosine_fold_sum;
  fold_t cosine_fold_difference;
  fold_t sine_fold_sum;
  fold_t sine_fold_difference;
  wide_t cosine_carry;
  wide_t sine_carry;

  always_comb begin
    cosine_partner = '0;
    sine_partner   = '0;
    if (harmonic_position[12])
      cosine_partner = fold_t'(eight_real);
    if (harmonic_position[13]) begin
      cosine_partner = cosine_inner;
      sine_partner   = sine_inner;
    end
    if (harmonic_position[14]) begin
      cosine_partner = cosine_side_difference;
      sine_partner   = sine_side_sum;
    end
    if (harmonic_position[15]) begin
      cosine_partner = cosine_outer;
      sine_partner   = sine_outer;
    end
  end

  assign cosine_fold_sum        = fold_t'(plus_real) + cosine_partner;
  assign cosine_fold_difference = fold_t'(plus_real) - cosine_partner;
  assign sine_fold_sum          = fold_t'(minus_imag) + sine_partner;
  assign sine_fold_difference   = fold_t'(minus_imag) - sine_partner;
  assign cosine_carry           = harmonic_position[15] ? cosine_total : '0;
  assign sine_carry             = harmonic_position[15] ? sine_twist : '0;

  // Write groups, each behind one clock gate
  localparam int STORE_GROUPS = 12;

  logic [STORE_GROUPS-1:0] store_enable;
  logic [STORE_GROUPS-1:0] store_clock;

  always_comb begin
    store_enable[0]  = harmonic_write[8];
    for (int pair = 1; pair < 8; pair++)
      store_enable[pair] = harmonic_write[16 - pair];
    store_enable[8]  = harmonic_write[9]  || harmonic_write[15];
    store_enable[9]  = harmonic_write[10] || harmonic_write[14];
    store_enable[10] = harmonic_write[11] || harmonic_write[13];
    store_enable[11] = harmonic_write[13] || harmonic_write[15];
  end

  for (genvar group = 0; group < STORE_GROUPS; group++) begin : g_store_gate
    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (store_enable[group]),
      .test_enable (scan_mode),
      .gated_clk   (store_clock[group])
    );
  end

  // Harmonic 8, with harmonic 0 moved out of the early slots
  always_ff @(posedge store_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      zero_real  <= '0;
      eight_real <= '0;
      eight_imag <= '0;
    end else begin
      zero_real  <= early_real[0];
      eight_real <= harmonic_real;
      eight_imag <= harmonic_imag;
    end
  end

  // Odd-angle values of pair p, written at harmonic 16 - p
  for (genvar pair = 1; pair < 8; pair++) begin : g_odd
    always_ff @(posedge store_clock[pair] or negedge rst_n) begin
      if (!rst_n) begin
        odd_real[pair] <= '0;
        odd_imag[pair] <= '0;
      end else begin
        odd_real[pair] <= minus_real;
        odd_imag[pair] <= plus_imag;
      end
    end
  end

  // Harmonic 12 (pair 4), 14 (pair 2) and 15 (pair 1) also close folds
  always_ff @(posedge store_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_center <= '0;
      sine_center   <= '0;
    end else begin
      cosine_center <= cosine_fold_sum;
      sine_center   <= pair_t'(sine_fold_sum);
    end
  end

  always_ff @(posedge store_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_side_sum      <= '0;
      sine_side_difference <= '0;
    end else begin
      cosine_side_sum      <= cosine_fold_sum;
      sine_side_difference <= sine_fold_difference;
    end
  end

  always_ff @(posedge store_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_alternate <= '0;
      sine_skew        <= '0;
    end else begin
      cosine_alternate <= wide_t'(partner_real) + wide_t'(harmonic_real) + wide_t'(cosine_partner) - cosine_total;
      sine_skew        <= wide_t'(partner_imag) - wide_t'(harmonic_imag) - wide_t'(sine_partner) - sine_twist;
    end
  end

  // Folds that park a member first: pairs 7 and 1, 6 and 2, 5 and 3
  always_ff @(posedge store_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_outer <= '0;
      sine_outer   <= '0;
    end else begin
      cosine_outer <= cosine_fold_difference;
      sine_outer   <= sine_fold_sum;
    end
  end

  always_ff @(posedge store_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_side_difference <= '0;
      sine_side_sum          <= '0;
    end else begin
      cosine_side_difference <= cosine_fold_difference;
      sine_side_sum          <= sine_fold_sum;
    end
  end

  always_ff @(posedge store_clock[10] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_inner <= '0;
      sine_inner   <= '0;
    end else begin
      cosine_inner <= cosine_fold_difference;
      sine_inner   <= sine_fold_sum;
    end
  end

  // Sums of pairs 3 and 5 park in the total and the twist until pair 1
  always_ff @(posedge store_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      cosine_total <= '0;
      sine_twist   <= '0;
    end else begin
      cosine_total <= wide_t'(partner_real) + wide_t'(harmonic_real) + wide_t'(cosine_partner) + cosine_carry;
      sine_twist   <= wide_t'(partner_imag) - wide_t'(harmonic_imag) - wide_t'(sine_partner) + sine_carry;
    end
  end

  // ==========================================================================
  // Readout sequence
  // ==========================================================================

  // Groups 0 to 8 are read on the nine cycles after harmonic 15, one bit of
  // the step each. The next template's first store write is its harmonic 8,
  // which comes no earlier than the cycle of group 8, so one copy of the
  // stored values is enough.
  mask_t read_step;
  mask_t read_next;

  assign read_next = {read_step[GROUPS-2:0], harmonic_write[15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_step <= '0;
    else
      read_step <= read_next;
  end

  // Slot selects are decoded from the next step and registered, because each
  // drives a whole operand.
  logic [3:0][7:0]      spread_enable;
  logic [3:0]           spread_negate;
  logic [1:0][2:0][3:0] side_enable;
  logic [1:0][2:0]      side_negate;
  logic                 step_zero;
  logic                 step_four;
  logic                 step_other;
  logic                 step_ends;
  logic                 step_eight;
  logic                 step_sides;
  logic                 step_six;
  logic                 step_odd;
  logic                 step_turn;

  logic [3:0][7:0]      spread_enable_next;
  logic [3:0]           spread_negate_next;
  logic [1:0][2:0][3:0] side_enable_next;
  logic [1:0][2:0]      side_negate_next;

  for (genvar slot = 0; slot < 4; slot++) begin : g_spread_select
    for (genvar source = 0; source < 8; source++) begin : g_source
      assign spread_enable_next[slot][source] = |(read_next & spread_mask(slot, source % 4, source / 4));
    end

    assign spread_negate_next[slot] = |(read_next & spread_negate_mask(slot));
  end

  for (genvar part = 0; part < 2; part++) begin : g_side_select
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      for (genvar source = 0; source < 4; source++) begin : g_source
        assign side_enable_next[part][slot][source] = |(read_next & side_mask(part, slot, source));
      end

      assign side_negate_next[part][slot] = |(read_next & side_negate_mask(part, slot));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_enable <= '0;
      spread_negate <= '0;
      side_enable   <= '0;
      side_negate   <= '0;
      step_zero     <= 1'b0;
      step_four     <= 1'b0;
      step_other    <= 1'b0;
      step_ends     <= 1'b0;
      step_eight    <= 1'b0;
      step_sides    <= 1'b0;
      step_six      <= 1'b0;
      step_odd      <= 1'b0;
      step_turn     <= 1'b0;
    end else begin
      spread_enable <= spread_enable_next;
      spread_negate <= spread_negate_next;
      side_enable   <= side_enable_next;
      side_negate   <= side_negate_next;
      step_zero     <= read_next[0];
      step_four     <= read_next[4];
      step_other    <= !read_next[4];
      step_ends     <= read_next[0] || read_next[8];
      step_eight    <= read_next[8];
      step_sides    <= read_next[2] || read_next[6];
      step_six      <= read_next[6];
      step_odd      <= read_next[1] || read_next[3] || read_next[5] || read_next[7];
      step_turn     <= read_next[3] || read_next[7];
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(harmonic_write[8] && |read_step[GROUPS-2:0]))
      else $error("pfom_ift: harmonic 8 arrived while stored values were read");
  end

  // ==========================================================================
  // Spread slots
  // ==========================================================================

  sum_t [3:0] spread_product;
  sum_t       spread_sum;

  for (genvar slot = 0; slot < 4; slot++) begin : g_spread
    pair_t value;

    always_comb begin
      value = '0;
      for (int index = 0; index < 4; index++) begin
        if (spread_enable[slot][index])
          value = value | odd_real[2 * index + 1];
        if (spread_enable[slot][index + 4])
          value = value | odd_imag[2 * index + 1];
      end
    end

    assign spread_product[slot] = times(sum_t'(value), spread_negate[slot], spread_factor(slot));
  end

  assign spread_sum = spread_product[0] + spread_product[1] + spread_product[2] + spread_product[3];

  // ==========================================================================
  // Side slots and group sums
  // ==========================================================================

  // Each part has two sums of one tree each. The first takes the 118 and 49
  // products, the second the 91 product, and shifted values fill in:
  //   odd group      Ce = first + second, Co from the previous spread sum,
  //                  Se = first + second, So from this spread sum
  //   groups 0 2 6 8 Co, So = first and Ce, Se = second
  //   group 4        Ce, Se = first and Co, So = second
  wide_t side_value [2][3];

  for (genvar part = 0; part < 2; part++) begin : g_side
    wide_t choice [2][4];

    if (part == 0) begin : g_cosine
      assign choice[0][0] = wide_t'(odd_real[2]);
      assign choice[0][1] = wide_t'(odd_real[6]);
      assign choice[0][2] = wide_t'(cosine_outer);
      assign choice[0][3] = wide_t'(cosine_inner);
      assign choice[1][0] = wide_t'(odd_real[4]);
      assign choice[1][1] = wide_t'(cosine_side_difference);
      assign choice[1][2] = cosine_alternate;
    end else begin : g_sine
      assign choice[0][0] = wide_t'(odd_imag[2]);
      assign choice[0][1] = wide_t'(odd_imag[6]);
      assign choice[0][2] = wide_t'(sine_outer);
      assign choice[0][3] = wide_t'(sine_inner);
      assign choice[1][0] = wide_t'(odd_imag[4]);
      assign choice[1][1] = wide_t'(sine_side_sum);
      assign choice[1][2] = sine_twist;
    end

    assign choice[1][3] = '0;

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      wide_t value;

      always_comb begin
        value = '0;
        for (int source = 0; source < 4; source++) begin
          if (side_enable[part][slot][source])
            value = value | choice[slot / 2][source];
        end
      end

      assign side_value[part][slot] = value;
    end
  end

  sum_t cosine_first;
  sum_t cosine_second;
  sum_t sine_first;
  sum_t sine_second;

  assign cosine_first  = times(sum_t'(side_value[0][0]), side_negate[0][0], 118)
                       + times(sum_t'(side_value[0][1]), side_negate[0][1], 49)
                       + term(sum_t'(cosine_total), step_zero, 1'b0, 7)
                       + term(sum_t'(zero_real), step_four, 1'b0, 6)
                       + term(sum_t'(eight_real), step_four, 1'b0, 8)
                       + term(sum_t'(cosine_center), step_four, step_four, 7);

  assign cosine_second = times(sum_t'(side_value[0][2]), side_negate[0][2], 91)
                       + term(sum_t'(zero_real), step_other, 1'b0, 6)
                       + term(sum_t'(cosine_center), step_ends, 1'b0, 7)
                       + term(sum_t'(cosine_side_sum), step_ends, step_eight, 7)
                       + term(sum_t'(eight_real), step_sides, step_sides, 7);

  assign sine_first    = times(sum_t'(side_value[1][0]), side_negate[1][0], 118)
                       + times(sum_t'(side_value[1][1]), side_negate[1][1], 49)
                       + term(sum_t'(sine_skew), step_eight, 1'b0, 7)
                       + term(sum_t'(sine_side_difference), step_four, 1'b0, 7);

  assign sine_second   = times(sum_t'(side_value[1][2]), side_negate[1][2], 91)
                       + term(sum_t'(eight_imag), step_odd, step_turn, 7)
                       + term(sum_t'(sine_center), step_sides, step_six, 7);

  // ==========================================================================
  // Sum register
  // ==========================================================================

  // The spread sum of an even group is the next group's Co and waits one
  // cycle in the hold. Fields 2 and 5 matter for odd groups alone.
  sum_t cosine_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_hold <= '0;
      sum_valid   <= 1'b0;
      sum_group   <= '0;
      sum_odd     <= 1'b0;
      sum_swap    <= 1'b0;
      sum_value   <= '0;
    end else begin
      cosine_hold  <= spread_sum;
      sum_valid    <= |read_step;
      sum_odd      <= step_odd;
      sum_swap     <= step_four;
      for (int group = 0; group < GROUPS; group++) begin
        if (read_step[group])
          sum_group <= 4'(group);
      end
      sum_value[0] <= cosine_first;
      sum_value[1] <= cosine_second;
      sum_value[2] <= cosine_hold;
      sum_value[3] <= sine_first;
      sum_value[4] <= sine_second;
      sum_value[5] <= spread_sum;
    end
  end

endmodule
