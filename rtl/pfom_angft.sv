// ============================================================================
// pfom_angft.sv  Angular transform and block scaling per radius
// ============================================================================

module pfom_angft
  import pfom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  input  logic        sample_first,
  input  logic [31:0] sample_meta,
  output logic        sample_ready,

  output logic        spectrum_write_valid,
  output logic [5:0]  spectrum_write_address,
  output logic [63:0] spectrum_write_data,
  output logic        exponent_write_valid,
  output logic [3:0]  exponent_write_radius,
  output logic [1:0]  exponent_write_value,
  output logic        spectrum_done,
  output logic [31:0] spectrum_meta,
  input  logic        spectrum_free
);

  // ==========================================================================
  // Coefficient helpers
  // ==========================================================================

  // Sign and magnitude index (0 to 8) of C7[index], or of -S7[index]
  function automatic logic [4:0] coefficient(input logic [4:0] index, input logic imaginary);
    logic [4:0] folded_index;
    logic [3:0] magnitude;
    logic       negate;
    folded_index = imaginary ? 5'd8 - index : index;
    magnitude    = folded_index[3:0];
    negate       = folded_index[4] ^ imaginary;
    if (magnitude > 4'd8) begin
      magnitude = 4'd0 - magnitude;
      negate    = ~negate;
    end
    return {negate, magnitude};
  endfunction

  // Negated terms of one harmonic over a radius
  function automatic logic [20:0] negated_terms(input int harmonic, input logic imaginary);
    logic [4:0] term;
    int         count;
    count = 0;
    for (int angle = 0; angle < ANGLES; angle++) begin
      term  = coefficient(5'(harmonic * angle), imaginary);
      count = count + int'(term[4]);
    end
    return 21'(count);
  endfunction

  // Mantissa of one component
  // No clamp: the chosen exponent always fits, since G_re[0] is at most 1,020 and
  // every other component lies within -324 to 324.
  function automatic logic [7:0] mantissa(input logic signed [10:0] value, input logic [1:0] shift);
    logic signed [10:0] shifted;
    shifted = value >>> shift;
    return shifted[7:0];
  endfunction

  // Fit at one exponent
  function automatic logic fits(input logic signed [10:0] value, input logic [1:0] shift);
    logic signed [10:0] shifted;
    shifted = value >>> shift;
    return (shifted <= 11'sd127) && (shifted >= -11'sd127);
  endfunction

  // ==========================================================================
  // Sample capture
  // ==========================================================================

  logic        sample_take;
  logic [8:0]  sample_count;
  logic [8:0]  sample_index;
  logic        input_valid;
  logic [7:0]  input_sample;
  logic [8:0]  input_index;
  logic [31:0] frame_meta;

  assign sample_take  = sample_valid & sample_ready;
  assign sample_index = sample_first ? 9'd0 : sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      input_valid  <= 1'b0;
      input_sample <= '0;
      input_index  <= '0;
      frame_meta   <= '0;
    end else begin
      input_valid <= sample_take;
      if (sample_take) begin
        sample_count <= sample_index + 9'd1;
        input_sample <= sample_data;
        input_index  <= sample_index;
      end
      if (sample_take && sample_first)
        frame_meta <= sample_meta;
    end
  end

  // ==========================================================================
  // Shared products
  // ==========================================================================

  // Sample times the eight magnitudes of C7, 128 first
  logic [7:0][14:0] product;
  logic [3:0]       radius;
  logic             radius_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product    <= '0;
      radius     <= '0;
      radius_end <= 1'b0;
    end else begin
      for (int magnitude = 0; magnitude < 8; magnitude++)
        product[magnitude] <= 15'(input_sample * $unsigned(cos7(5'(magnitude))));
      radius     <= input_index[8:5];
      radius_end <= input_valid && (input_index[4:0] == 5'd31);
    end
  end

  // ==========================================================================
  // Harmonic accumulators
  // ==========================================================================

  // Term of a free cycle: magnitude 0, not negated
  localparam logic [4:0] IDLE_TERM = 5'b01000;

  logic signed [10:0] scaled [2][HARMONICS];

  // Each accumulator registers its own coefficient one stage early, so the
  // angle and the sample valid do not fan out into the adder path. A negated
  // term is added as its ones' complement, so every accumulator is preset to
  // its count of negated terms, at reset and at the end of each radius.
  // The sample stream must therefore deliver whole radii.
  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar harmonic = 0; harmonic < HARMONICS; harmonic++) begin : g_harmonic
      if (part == 1 && harmonic == 0) begin : g_zero
        assign scaled[part][harmonic] = '0;
      end else begin : g_sum
        localparam logic [20:0] OFFSET = negated_terms(harmonic, part == 1);

        logic [4:0]         term;
        logic [14:0]        operand;
        logic               negate;
        logic signed [20:0] total;
        logic signed [20:0] next_total;
        logic signed [10:0] held;

        assign operand = (term[3:0] != 4'd8) ? product[term[2:0]] : '0;
        assign negate  = term[4];

        assign next_total = total + $signed({6'd0, operand} ^ {21{negate}});

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            term  <= IDLE_TERM;
            total <= OFFSET;
            held  <= '0;
          end else begin
            term  <= input_valid ? coefficient(5'(harmonic * input_index[4:0]), part == 1) : IDLE_TERM;
            total <= radius_end ? OFFSET : next_total;
            if (radius_end)
              held <= next_total[20:10];
          end
        end

        assign scaled[part][harmonic] = held;
      end
    end
  end

  // ==========================================================================
  // Block exponent
  // ==========================================================================

  logic [2:0] radius_fits;

  always_comb begin
    radius_fits = 3'b111;
    for (int part = 0; part < 2; part++)
      for (int harmonic = 0; harmonic < HARMONICS; harmonic++)
        for (int shift = 0; shift < 3; shift++)
          if (!fits(scaled[part][harmonic], 2'(shift)))
            radius_fits[shift] = 1'b0;
  end

  // ==========================================================================
  // Word output
  // ==========================================================================

  logic       output_pending;
  logic       exponent_ready;
  logic [1:0] output_group;
  logic [3:0] output_radius;
  logic [1:0] exponent;
  logic       write_allowed;
  logic       write_now;
  logic       last_word;

  // Only a frame's first word waits for a free buffer
  assign write_allowed = (output_radius != 4'd0) || (output_group != 2'd0) ||
                         (spectrum_free && !spectrum_done);
  assign write_now     = output_pending && exponent_ready && write_allowed;

  logic [63:0] group_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      group_word[16*lane +: 8]     = mantissa(scaled[0][4*output_group + lane], exponent);
      group_word[16*lane + 8 +: 8] = mantissa(scaled[1][4*output_group + lane], exponent);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending         <= 1'b0;
      exponent_ready         <= 1'b0;
      output_group           <= '0;
      output_radius          <= '0;
      exponent               <= '0;
      spectrum_write_valid   <= 1'b0;
      spectrum_write_address <= '0;
      spectrum_write_data    <= '0;
      exponent_write_valid   <= 1'b0;
      exponent_write_radius  <= '0;
      exponent_write_value   <= '0;
      last_word              <= 1'b0;
      spectrum_done          <= 1'b0;
      spectrum_meta          <= '0;
      sample_ready           <= 1'b0;
    end else begin

      // Radius taken over
      if (radius_end) begin
        output_pending <= 1'b1;
        exponent_ready <= 1'b0;
        output_group   <= '0;
        output_radius  <= radius;
        if (radius == 4'd0)
          spectrum_meta <= frame_meta;
      end

      // Exponent
      if (output_pending && !exponent_ready) begin
        exponent_ready <= 1'b1;
        exponent       <= radius_fits[0] ? 2'd0 :
                          radius_fits[1] ? 2'd1 :
                          radius_fits[2] ? 2'd2 : 2'd3;
      end

      // Four words
      spectrum_write_valid <= write_now;
      exponent_write_valid <= write_now && (output_group == 2'd0);
      if (write_now) begin
        spectrum_write_address <= {output_radius, output_group};
        spectrum_write_data    <= group_word;
        exponent_write_radius  <= output_radius;
        exponent_write_value   <= exponent;
        output_group           <= output_group + 2'd1;
        if (output_group == 2'd3)
          output_pending <= 1'b0;
      end

      // Frame complete
      last_word     <= write_now && (output_group == 2'd3) && (output_radius == 4'd15);
      spectrum_done <= last_word;

      // Input stalls only while a frame's first radius waits for a buffer
      sample_ready <= !(output_pending && !write_allowed);
    end
  end

  // A radius must be written out before the next one ends
  always_ff @(posedge clk) begin
    assert (!(radius_end && output_pending && rst_n)) else $error("pfom_angft: radius overrun");
  end

endmodule
