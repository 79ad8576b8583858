// ============================================================================
// pfom_angft.sv  Angular transform and block scaling per radius
// ============================================================================

module pfom_angft
  import pfom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  input  logic        sample_first,
  input  logic [31:0] sample_meta,
  output logic        sample_ready,

  output logic        spectrum_begin,
  output logic [31:0] spectrum_meta,
  input  logic        spectrum_wait,
  output logic        spectrum_write_valid,
  output logic [5:0]  spectrum_write_address,
  output logic [63:0] spectrum_write_data,
  output logic        exponent_write_valid,
  output logic [3:0]  exponent_write_radius,
  output logic [1:0]  exponent_write_value,
  output logic        spectrum_done,
  input  logic        spectrum_free
);

  // ==========================================================================
  // Sample input
  // ==========================================================================

  logic        take;
  logic [4:0]  angle;
  logic [3:0]  radius;
  logic        radius_taken;
  logic        input_open;

  // A frame's first sample waits while both spectrum buffers hold frames
  // that have not started correlation, because the store keeps one tag per
  // buffer and takes the new tag with this sample.
  assign sample_ready   = input_open && !(sample_first && spectrum_wait);
  assign take           = sample_valid & sample_ready;
  assign radius_taken   = take && (angle == 5'd31);
  assign spectrum_begin = take && sample_first;
  assign spectrum_meta  = sample_meta;

  // ==========================================================================
  // Radius basis
  // ==========================================================================

  // With b[j] = s[j] - s[j+16], a[j] = s[j] + s[j+16], e[j] = a[j] - a[j+8],
  // f[j] = a[j] + a[j+8], t[j] = f[j] - f[j+4] and r[j] = f[j] + f[j+4]:
  //   p[m] = b[m] - b[16-m], q[m] = b[m] + b[16-m], p0 = b[0], q8 = b[8]
  //   g[m] = e[m] - e[8-m],  h[m] = e[m] + e[8-m],  g0 = e[0], e4 = e[4]
  //   v = t[1] - t[3], w = t[1] + t[3], r02 = r[0] - r[2], r13 = r[1] - r[3]
  //   dc = sum of all samples
  // Each term adds or subtracts a fixed set of samples, so it is accumulated
  // as the samples arrive. Its first sample of a radius loads it.
  logic signed [8:0]  p0;
  logic signed [9:0]  p [1:7];
  logic signed [9:0]  q [1:7];
  logic signed [8:0]  q8;
  logic signed [9:0]  g0;
  logic signed [10:0] g [1:3];
  logic signed [10:0] h [1:3];
  logic signed [9:0]  e4;
  logic signed [10:0] t0;
  logic signed [10:0] t2;
  logic signed [11:0] v;
  logic signed [11:0] w;
  logic signed [11:0] r02;
  logic signed [11:0] r13;
  logic        [12:0] dc;

  // Angle folded about a half and a quarter turn
  logic [3:0] fold_half;
  logic [2:0] fold_quarter;

  assign fold_half    = (angle[3] && angle[2:0] != 3'd0) ? 4'd0 - angle[3:0] : angle[3:0];
  assign fold_quarter = (angle[2] && angle[1:0] != 2'd0) ? 3'd0 - angle[2:0] : angle[2:0];

  // Sign of the sample in each group
  logic negate_p;
  logic negate_q;
  logic negate_g;
  logic negate_h;
  logic negate_t;
  logic negate_w;
  logic negate_r;

  assign negate_p = angle[4] ^ (angle[3] && angle[2:0] != 3'd0);
  assign negate_q = angle[4];
  assign negate_g = angle[3] ^ (angle[2] && angle[1:0] != 2'd0);
  assign negate_h = angle[3];
  assign negate_t = angle[0] ? angle[1] ^ angle[2] : angle[2];
  assign negate_w = angle[2];
  assign negate_r = angle[1];

  // Sample as a signed addend, its ones' complement when negated
  function automatic logic signed [12:0] addend(input logic [7:0] value, input logic negate);
    return $signed({{5{negate}}, value ^ {8{negate}}});
  endfunction

  // Next values
  logic signed [9:0]  p_next;
  logic signed [9:0]  q_next;
  logic signed [10:0] g_next;
  logic signed [10:0] h_next;
  logic signed [11:0] t_next;
  logic signed [11:0] w_next;
  logic signed [11:0] r_next;
  logic        [12:0] dc_next;
  logic signed [9:0]  p_base;
  logic signed [9:0]  q_base;
  logic signed [10:0] g_base;
  logic signed [10:0] h_base;
  logic signed [11:0] t_base;
  logic signed [11:0] r_base;

  assign p_base  = (fold_half == 4'd0)    ? 10'(p0) : p[fold_half[2:0]];
  assign q_base  = (fold_half == 4'd8)    ? 10'(q8) : q[fold_half[2:0]];
  assign g_base  = (fold_quarter == 3'd0) ? 11'(g0) : g[fold_quarter[1:0]];
  assign h_base  = (fold_quarter == 3'd4) ? 11'(e4) : h[fold_quarter[1:0]];
  assign t_base  = angle[0] ? v : angle[1] ? 12'(t2) : 12'(t0);
  assign r_base  = angle[0] ? r13 : r02;

  assign p_next  = (angle < 5'd8  ? 10'sd0 : p_base)            + 10'(addend(sample_data, negate_p)) + 10'(negate_p);
  assign q_next  = (angle < 5'd9  ? 10'sd0 : q_base)            + 10'(addend(sample_data, negate_q)) + 10'(negate_q);
  assign g_next  = (angle < 5'd4  ? 11'sd0 : g_base)            + 11'(addend(sample_data, negate_g)) + 11'(negate_g);
  assign h_next  = (angle < 5'd5  ? 11'sd0 : h_base)            + 11'(addend(sample_data, negate_h)) + 11'(negate_h);
  assign t_next  = (angle < 5'd3  ? 12'sd0 : t_base)            + 12'(addend(sample_data, negate_t)) + 12'(negate_t);
  assign w_next  = (angle < 5'd2  ? 12'sd0 : w)                 + 12'(addend(sample_data, negate_w)) + 12'(negate_w);
  assign r_next  = (angle < 5'd2  ? 12'sd0 : r_base)            + 12'(addend(sample_data, negate_r)) + 12'(negate_r);
  assign dc_next = (angle == 5'd0 ? 13'd0  : dc)                + 13'(sample_data);

  // Basis clocks
  // Each group of terms is clocked only by the samples that update it, so
  // its registers need no hold multiplexers.
  localparam int HALF_GROUPS    = 9;
  localparam int QUARTER_GROUPS = 5;

  logic [HALF_GROUPS-1:0]    half_clock;
  logic [QUARTER_GROUPS-1:0] quarter_clock;
  logic                      odd_clock;
  logic                      even_clock;
  logic                      t0_clock;
  logic                      t2_clock;
  logic                      total_clock;

  for (genvar group = 0; group < HALF_GROUPS; group++) begin : g_half_gate
    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (take && (fold_half == 4'(group))),
      .test_enable (scan_mode),
      .gated_clk   (half_clock[group])
    );
  end

  for (genvar group = 0; group < QUARTER_GROUPS; group++) begin : g_quarter_gate
    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (take && (fold_quarter == 3'(group))),
      .test_enable (scan_mode),
      .gated_clk   (quarter_clock[group])
    );
  end

  pfom_clkgate u_odd_gate (
    .clk         (clk),
    .enable      (take && angle[0]),
    .test_enable (scan_mode),
    .gated_clk   (odd_clock)
  );

  pfom_clkgate u_even_gate (
    .clk         (clk),
    .enable      (take && !angle[0]),
    .test_enable (scan_mode),
    .gated_clk   (even_clock)
  );

  pfom_clkgate u_t0_gate (
    .clk         (clk),
    .enable      (take && (angle[1:0] == 2'd0)),
    .test_enable (scan_mode),
    .gated_clk   (t0_clock)
  );

  pfom_clkgate u_t2_gate (
    .clk         (clk),
    .enable      (take && (angle[1:0] == 2'd2)),
    .test_enable (scan_mode),
    .gated_clk   (t2_clock)
  );

  pfom_clkgate u_total_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (total_clock)
  );

  // Half-turn terms
  always_ff @(posedge half_clock[0] or negedge rst_n) begin
    if (!rst_n)
      p0 <= '0;
    else
      p0 <= 9'(p_next);
  end

  for (genvar m = 1; m < 8; m++) begin : g_half
    logic signed [9:0] p_term;
    logic signed [9:0] q_term;

    always_ff @(posedge half_clock[m] or negedge rst_n) begin
      if (!rst_n) begin
        p_term <= '0;
        q_term <= '0;
      end else begin
        p_term <= p_next;
        q_term <= q_next;
      end
    end

    assign p[m] = p_term;
    assign q[m] = q_term;
  end

  always_ff @(posedge half_clock[8] or negedge rst_n) begin
    if (!rst_n)
      q8 <= '0;
    else
      q8 <= 9'(q_next);
  end

  // Quarter-turn terms
  always_ff @(posedge quarter_clock[0] or negedge rst_n) begin
    if (!rst_n)
      g0 <= '0;
    else
      g0 <= 10'(g_next);
  end

  for (genvar m = 1; m < 4; m++) begin : g_quarter
    logic signed [10:0] g_term;
    logic signed [10:0] h_term;

    always_ff @(posedge quarter_clock[m] or negedge rst_n) begin
      if (!rst_n) begin
        g_term <= '0;
        h_term <= '0;
      end else begin
        g_term <= g_next;
        h_term <= h_next;
      end
    end

    assign g[m] = g_term;
    assign h[m] = h_term;
  end

  always_ff @(posedge quarter_clock[4] or negedge rst_n) begin
    if (!rst_n)
      e4 <= '0;
    else
      e4 <= 10'(h_next);
  end

  // Eighth-turn terms and the sum
  always_ff @(posedge odd_clock or negedge rst_n) begin
    if (!rst_n) begin
      v   <= '0;
      w   <= '0;
      r13 <= '0;
    end else begin
      v   <= t_next;
      w   <= w_next;
      r13 <= r_next;
    end
  end

  always_ff @(posedge even_clock or negedge rst_n) begin
    if (!rst_n)
      r02 <= '0;
    else
      r02 <= r_next;
  end

  always_ff @(posedge t0_clock or negedge rst_n) begin
    if (!rst_n)
      t0 <= '0;
    else
      t0 <= 11'(t_next);
  end

  always_ff @(posedge t2_clock or negedge rst_n) begin
    if (!rst_n)
      t2 <= '0;
    else
      t2 <= 11'(t_next);
  end

  always_ff @(posedge total_clock or negedge rst_n) begin
    if (!rst_n)
      dc <= '0;
    else
      dc <= dc_next;
  end

  // ==========================================================================
  // Step table of the output pass
  // ==========================================================================

  // Step 8w + 2l + i of a pass forms the real (i = 0) or imaginary (i = 1)
  // part of harmonic 4w + l as a sum over eight slots, slot m holding a term
  // of the radius basis times C7[m]. The family names the terms in use, the
  // order permutes them over the slots, and the negated slots enter with a
  // minus sign.
  typedef enum logic [3:0] {
    NOTHING, TOTAL, HALF_REAL, HALF_IMAG, QUARTER_REAL, QUARTER_IMAG,
    EVEN_REAL, EVEN_IMAG, ODD_REAL, ODD_IMAG
  } family_t;

  typedef struct packed {
    family_t    family;
    logic [1:0] order;
    logic [0:7] negate;
  } step_t;

  function automatic step_t pass_step(input logic [4:0] step);
    case (step)
      //                                  negated, slot 0 first
      5'd0:    return {TOTAL,        2'd0, 8'b00000000};
      5'd1:    return {NOTHING,      2'd0, 8'b00000000};
      5'd2:    return {ODD_REAL,     2'd0, 8'b00000000};
      5'd3:    return {ODD_IMAG,     2'd0, 8'b11111111};
      5'd4:    return {EVEN_REAL,    2'd0, 8'b00000000};
      5'd5:    return {EVEN_IMAG,    2'd0, 8'b10101010};
      5'd6:    return {ODD_REAL,     2'd1, 8'b01101101};
      5'd7:    return {ODD_IMAG,     2'd1, 8'b01101101};
      5'd8:    return {QUARTER_REAL, 2'd0, 8'b00000000};
      5'd9:    return {QUARTER_IMAG, 2'd0, 8'b10001000};
      5'd10:   return {ODD_REAL,     2'd3, 8'b01001010};
      5'd11:   return {ODD_IMAG,     2'd3, 8'b10110101};
      5'd12:   return {EVEN_REAL,    2'd1, 8'b00101000};
      5'd13:   return {EVEN_IMAG,    2'd1, 8'b00101000};
      5'd14:   return {ODD_REAL,     2'd2, 8'b01100110};
      5'd15:   return {ODD_IMAG,     2'd2, 8'b01100110};
      5'd16:   return {HALF_REAL,    2'd0, 8'b00000000};
      5'd17:   return {HALF_IMAG,    2'd0, 8'b10000000};
      5'd18:   return {ODD_REAL,     2'd2, 8'b00110011};
      5'd19:   return {ODD_IMAG,     2'd2, 8'b11001100};
      5'd20:   return {EVEN_REAL,    2'd1, 8'b00001010};
      5'd21:   return {EVEN_IMAG,    2'd1, 8'b10100000};
      5'd22:   return {ODD_REAL,     2'd3, 8'b00011111};
      5'd23:   return {ODD_IMAG,     2'd3, 8'b00011111};
      5'd24:   return {QUARTER_REAL, 2'd0, 8'b00001000};
      5'd25:   return {QUARTER_IMAG, 2'd0, 8'b00001000};
      5'd26:   return {ODD_REAL,     2'd1, 8'b00111000};
      5'd27:   return {ODD_IMAG,     2'd1, 8'b11000111};
      5'd28:   return {EVEN_REAL,    2'd0, 8'b00100010};
      5'd29:   return {EVEN_IMAG,    2'd0, 8'b00100010};
      5'd30:   return {ODD_REAL,     2'd0, 8'b01010101};
      default: return {ODD_IMAG,     2'd0, 8'b01010101};
    endcase
  endfunction

  // Index of p feeding slot 2i + 1, by order
  function automatic logic [2:0] odd_index(input int order, input int i);
    case (order)
      0:       return 3'(2 * i + 1);
      1:       return (i == 0) ? 3'd5 : (i == 1) ? 3'd1 : (i == 2) ? 3'd7 : 3'd3;
      2:       return 3'(7 - 2 * i);
      default: return (i == 0) ? 3'd3 : (i == 1) ? 3'd7 : (i == 2) ? 3'd1 : 3'd5;
    endcase
  endfunction

  // ==========================================================================
  // Output pass
  // ==========================================================================

  // Cycle 0 to 31 of a pass forms step 0 to 31, cycle 1 to 32 scales it
  logic        passing;
  logic [5:0]  count;
  logic [5:0]  count_next;
  step_t       next_step;
  logic        advance;
  logic        finish;
  logic        retry;
  logic [1:0]  exponent;
  logic        failed;

  // Only a frame's first word waits for a free buffer
  assign advance    = passing && (count != 6'd0 || radius != 4'd0 || spectrum_free);
  assign count_next = !advance ? count : (count == 6'd32) ? 6'd0 : count + 6'd1;
  assign next_step  = pass_step(count_next[4:0]);

  // Operand selection
  // The even and odd families, the order and the swap select the wide
  // multiplexers, so they come straight from registers. The other families,
  // the signs and the restore constant are decoded from the count.
  localparam int WIDE_FIRST = int'(EVEN_REAL);

  step_t                  step;
  logic [9:HALF_REAL]     family;
  logic [9:WIDE_FIRST]    wide_family;
  logic [3:0]             order;
  logic [0:7]             negate;
  logic                   swap;

  assign step   = pass_step(count[4:0]);
  assign negate = step.negate;

  always_comb begin
    for (int k = int'(HALF_REAL); k < WIDE_FIRST; k++)
      family[k] = (step.family == family_t'(k));
    family[9:WIDE_FIRST] = wide_family;
  end

  logic signed [11:0] operand0;
  logic signed [9:0]  operand_odd [4];
  logic signed [10:0] operand2;
  logic signed [11:0] operand4;
  logic signed [10:0] operand6;
  logic signed [10:0] pair_low;
  logic signed [10:0] pair_high;
  logic signed [9:0]  odd_term [4];

  always_comb begin
    operand0 = ({12{family[HALF_REAL]}}    & r02)
             | ({12{family[HALF_IMAG]}}    & r13)
             | ({12{family[QUARTER_REAL]}} & 12'(t0))
             | ({12{family[QUARTER_IMAG]}} & 12'(t2))
             | ({12{family[EVEN_REAL]}}    & 12'(g0))
             | ({12{family[EVEN_IMAG]}}    & 12'(e4))
             | ({12{family[ODD_REAL]}}     & 12'(p0))
             | ({12{family[ODD_IMAG]}}     & 12'(q8));

    operand4 = ({12{family[QUARTER_REAL]}} & v)
             | ({12{family[QUARTER_IMAG]}} & w)
             | ({12{family[EVEN_REAL]}}    & 12'(g[2]))
             | ({12{family[EVEN_IMAG]}}    & 12'(h[2]))
             | ({12{family[ODD_REAL]}}     & 12'(p[4]))
             | ({12{family[ODD_IMAG]}}     & 12'(q[4]));

    // The imaginary terms pair in reverse order (h[3] with g[1], q[8 - j]
    // with p[j]), so one swap and one slot order serve both parts.
    pair_low  = ({11{family[EVEN_REAL]}} & g[1])
              | ({11{family[EVEN_IMAG]}} & h[3])
              | ({11{family[ODD_REAL]}}  & 11'(p[2]))
              | ({11{family[ODD_IMAG]}}  & 11'(q[6]));
    pair_high = ({11{family[EVEN_REAL]}} & g[3])
              | ({11{family[EVEN_IMAG]}} & h[1])
              | ({11{family[ODD_REAL]}}  & 11'(p[6]))
              | ({11{family[ODD_IMAG]}}  & 11'(q[2]));
    {operand2, operand6} = swap ? {pair_high, pair_low} : {pair_low, pair_high};

    for (int i = 0; i < 4; i++)
      odd_term[i] = ({10{family[ODD_REAL]}} & p[2 * i + 1])
                  | ({10{family[ODD_IMAG]}} & q[7 - 2 * i]);

    for (int i = 0; i < 4; i++) begin
      operand_odd[i] = '0;
      for (int k = 0; k < 4; k++)
        if (order[k])
          operand_odd[i] = operand_odd[i] | odd_term[odd_index(k, i) / 2];
    end
  end

  // Offset operands
  // A negated operand enters as its ones' complement, and the magnitudes of
  // the negated slots are added back as one constant (restore). Every operand
  // is then offset by half its range so that all rows of the sum are positive,
  // a subtracted row enters as its complement, and ROW_OFFSET removes both.
  logic [11:0] offset0;
  logic [9:0]  offset1;
  logic [10:0] offset2;
  logic [9:0]  offset3;
  logic [11:0] offset4;
  logic [9:0]  offset5;
  logic [10:0] offset6;
  logic [9:0]  offset7;
  logic [9:0]  complement1;
  logic [10:0] complement2;
  logic [9:0]  complement3;
  logic [11:0] complement4;
  logic [9:0]  complement5;
  logic [10:0] complement6;
  logic [9:0]  restore;

  assign offset0     = operand0       ^ {~negate[0], {11{negate[0]}}};
  assign offset1     = operand_odd[0] ^ {~negate[1], {9{negate[1]}}};
  assign offset2     = operand2       ^ {~negate[2], {10{negate[2]}}};
  assign offset3     = operand_odd[1] ^ {~negate[3], {9{negate[3]}}};
  assign offset4     = operand4       ^ {~negate[4], {11{negate[4]}}};
  assign offset5     = operand_odd[2] ^ {~negate[5], {9{negate[5]}}};
  assign offset6     = operand6       ^ {~negate[6], {10{negate[6]}}};
  assign offset7     = operand_odd[3] ^ {~negate[7], {9{negate[7]}}};
  assign complement1 = ~offset1;
  assign complement2 = ~offset2;
  assign complement3 = ~offset3;
  assign complement4 = ~offset4;
  assign complement5 = ~offset5;
  assign complement6 = ~offset6;

  function automatic logic [9:0] negated_sum(input logic [0:7] negated);
    negated_sum = '0;
    for (int m = 0; m < 8; m++)
      if (negated[m])
        negated_sum = negated_sum + 10'(cos7(5'(m)));
  endfunction

  logic [31:0][9:0] restore_table;

  always_comb begin
    step_t entry;
    for (int index = 0; index < 32; index++) begin
      entry                = pass_step(5'(index));
      restore_table[index] = negated_sum(entry.negate);
    end
  end

  assign restore = restore_table[count[4:0]];

  localparam int OPERAND_OFFSET    = 128 * 2**11 + 126 * 2**9 + 118 * 2**10 + 106 * 2**9
                                   + 91 * 2**11 + 71 * 2**9 + 49 * 2**10 + 25 * 2**9;
  localparam int COMPLEMENT_OFFSET = (2**10 - 1) * (2**1)
                                   + (2**11 - 1) * (2**3 + 2**1)
                                   + (2**10 - 1) * (2**4 + 2**2 + 2**1)
                                   + (2**12 - 1) * (2**5 + 2**2 + 2**0)
                                   + (2**10 - 1) * (2**0)
                                   + (2**11 - 1) * (2**4);
  localparam logic [20:0] ROW_OFFSET = 21'(-(OPERAND_OFFSET + COMPLEMENT_OFFSET));

  // Magnitudes by shift and add: 128, 126, 118, 106, 91, 71, 49, 25
  localparam int ROWS = 23;

  logic [ROWS-1:0][20:0] rows;

  always_comb begin
    rows = {(21'(offset0) << 7),
             (21'(offset1) << 7), (21'(complement1) << 1),
             (21'(offset2) << 7), (21'(complement2) << 3), (21'(complement2) << 1),
             (21'(offset3) << 7), (21'(complement3) << 4), (21'(complement3) << 2), (21'(complement3) << 1),
             (21'(offset4) << 7), (21'(complement4) << 5), (21'(complement4) << 2), 21'(complement4),
             (21'(offset5) << 6), (21'(offset5) << 3), 21'(complement5),
             (21'(offset6) << 6), (21'(complement6) << 4), 21'(offset6),
             (21'(offset7) << 4), (21'(offset7) << 3), 21'(offset7)};
  end

  // Split sum
  // The rows are added as two sums, of their bits 20 to 10 and of their bits
  // 9 to 0, and the carry of the lower sum joins the upper one in the scaling
  // cycle. This keeps the carry-propagate adds short.
  logic [10:0] upper_next;
  logic [14:0] lower_next;

  always_comb begin
    logic [20:0] row;
    upper_next = ROW_OFFSET[20:10];
    lower_next = 15'(ROW_OFFSET[9:0]) + 15'(restore);
    for (int r = 0; r < ROWS; r++) begin
      row        = rows[r];
      upper_next = upper_next + row[20:10];
      lower_next = lower_next + 15'(row[9:0]);
    end
  end

  // Scaling
  // No clamp: the chosen exponent always fits, since G_re[0] is at most 1,020
  // and every other component lies within -324 to 324.
  logic [10:0]        upper;
  logic [4:0]         lower;
  logic signed [10:0] scaled;
  logic signed [10:0] shifted;
  logic               fits;

  // G_re[0] is the sample sum over 8, so step 0 takes it here and slot 0
  // needs no room for the 13-bit sum.
  assign scaled  = (count == 6'd1) ? 11'(dc[12:3]) : upper + 11'(lower);
  assign shifted = scaled >>> exponent;
  assign fits    = (shifted <= 11'sd127) && (shifted >= -11'sd127);

  // The sum of the samples bounds every component from above and below, so
  // the exponent of G_re[0] is the smallest that can fit, and one more always
  // fits. A pass that finds a misfit is repeated once with that exponent.
  assign retry  = (count == 6'd32) && (failed || !fits) && (exponent != 2'd3);
  assign finish = passing && (count == 6'd32) && !retry;

  // Words
  // A word is written in the cycle that scales its last byte, from the seven
  // bytes before it and the byte being scaled.
  logic [55:0] word_bytes;

  assign spectrum_write_valid   = (count != 6'd0) && (count[2:0] == 3'd0);
  assign spectrum_write_address = {radius, count[4:3] - 2'd1};
  assign spectrum_write_data    = {shifted[7:0], word_bytes};

  // Exponent with the first word of the radius, again after a repeated pass
  assign exponent_write_valid  = spectrum_write_valid && (count[4:3] == 2'd1);
  assign exponent_write_radius = radius;
  assign exponent_write_value  = exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper      <= '0;
      lower      <= '0;
      word_bytes <= '0;
    end else begin
      upper      <= upper_next;
      lower      <= lower_next[14:10];
      word_bytes <= {shifted[7:0], word_bytes[55:8]};
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic last_radius;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle         <= '0;
      radius        <= '0;
      passing       <= 1'b0;
      count         <= '0;
      wide_family   <= '0;
      order         <= '0;
      swap          <= 1'b0;
      exponent      <= '0;
      failed        <= 1'b0;
      input_open    <= 1'b0;
      last_radius   <= 1'b0;
      spectrum_done <= 1'b0;
    end else begin

      // Samples
      if (take) begin
        angle <= angle + 5'd1;
        if (sample_first)
          radius <= '0;
      end
      // Exponent of G_re[0], from the sum of the samples
      if (radius_taken) begin
        passing  <= 1'b1;
        exponent <= dc_next[12] ? 2'd3 : dc_next[11] ? 2'd2 : dc_next[10] ? 2'd1 : 2'd0;
      end

      // Steps
      count <= count_next;
      for (int k = WIDE_FIRST; k < 10; k++)
        wide_family[k] <= (next_step.family == family_t'(k));
      order <= 4'(1) << next_step.order;
      swap  <= next_step.order[0];
      if (count != 6'd0)
        failed <= (failed && count != 6'd1) || !fits;
      if (retry)
        exponent <= exponent + 2'd1;
      if (finish) begin
        passing <= 1'b0;
        radius  <= radius + 4'd1;
      end
      // A frame's last radius keeps the input stopped until its done pulse,
      // so that the next frame's tag goes to the next spectrum buffer.
      input_open <= !(radius_taken || (passing && !finish) || (finish && radius == 4'd15) || last_radius);

      // Frame complete
      last_radius   <= finish && (radius == 4'd15);
      spectrum_done <= last_radius;
    end
  end

  // The angle count assumes whole radii, so a frame starts at angle 0
  always_ff @(posedge clk) begin
    assert (!(rst_n && take && sample_first && angle != 5'd0)) else $error("pfom_angft: frame start inside a radius");
  end

endmodule
