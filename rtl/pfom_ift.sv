// ============================================================================
// pfom_ift.sv  32-point inverse transform of template returns
// ============================================================================

module pfom_ift
  import pfom_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Return buses from P0
  input  logic [3:0]              rt_valid,
  input  logic [159:0]            rt_data,
  input  logic [3:0]              rt_flag,

  // Correlation, four angles a cycle
  output logic                    correlation_valid,
  output logic [3:0]              correlation_group,
  output logic [3:0][28:0]        correlation_value,
  output logic [6:0]              correlation_template,
  output logic                    correlation_flag,
  output logic                    correlation_last
);

  localparam int HALF_WIDTH     = 16;
  localparam int MULTIPLE_WIDTH = 23;
  localparam int SUM_WIDTH      = 26;
  localparam int GROUPS         = 9;

  // Ring positions: each adder serves one even-harmonic and one odd-harmonic
  // sum. Pairs are chosen so that the two sums draw on few common multiples.
  localparam logic [15:0] EVEN_SINE  = 16'b1110_0000_1111_0000;
  localparam logic [63:0] EVEN_INDEX = {4'd6, 4'd4, 4'd2, 4'd8, 4'd6, 4'd4, 4'd2, 4'd0,
                                        4'd7, 4'd5, 4'd3, 4'd1, 4'd7, 4'd5, 4'd3, 4'd1};
  localparam logic [15:0] ODD_SINE   = 16'b1111_0000_1111_0000;
  localparam logic [63:0] ODD_INDEX  = {4'd7, 4'd5, 4'd3, 4'd1, 4'd7, 4'd5, 4'd3, 4'd1,
                                        4'd6, 4'd4, 4'd2, 4'd8, 4'd6, 4'd4, 4'd2, 4'd0};

  // Half-scale coefficient of harmonic k at angle n
  function automatic logic signed [8:0] coefficient(input logic       sine,
                                                    input logic [3:0] index,
                                                    input logic [3:0] harmonic);
    logic [7:0] angle;
    angle = harmonic * index;
    if (harmonic == 4'd0)
      return sine ? 9'sd0 : 9'sd64;
    return sine ? sin7(angle[4:0]) : cos7(angle[4:0]);
  endfunction

  // Source of a table magnitude: 0 to 8 for x128, x126 ... x25, x64
  function automatic logic [3:0] source(input logic [7:0] magnitude);
    case (magnitude)
      8'd128:  return 4'd0;
      8'd126:  return 4'd1;
      8'd118:  return 4'd2;
      8'd106:  return 4'd3;
      8'd91:   return 4'd4;
      8'd71:   return 4'd5;
      8'd49:   return 4'd6;
      8'd25:   return 4'd7;
      8'd64:   return 4'd8;
      default: return 4'd15;
    endcase
  endfunction

  // Seven table multiples from shared shift-add terms
  function automatic logic [6:0][MULTIPLE_WIDTH-1:0] multiples(
      input logic signed [HALF_WIDTH-1:0] component);
    logic signed [MULTIPLE_WIDTH-1:0] x;
    logic signed [MULTIPLE_WIDTH-1:0] x3;
    logic signed [MULTIPLE_WIDTH-1:0] x5;
    logic signed [MULTIPLE_WIDTH-1:0] x7;
    logic signed [MULTIPLE_WIDTH-1:0] x11;
    logic [6:0][MULTIPLE_WIDTH-1:0]   result;
    x         = MULTIPLE_WIDTH'(component);
    x3        = (x <<< 1) + x;
    x5        = (x <<< 2) + x;
    x7        = (x <<< 3) - x;
    x11       = (x <<< 3) + x3;
    result[0] = (x3 <<< 3) + x;
    result[1] = (x7 <<< 3) - x7;
    result[2] = (x <<< 6) + x7;
    result[3] = (x3 <<< 5) - x5;
    result[4] = (x <<< 7) - (x11 <<< 1);
    result[5] = (x <<< 7) - (x5 <<< 1);
    result[6] = (x <<< 7) - (x <<< 1);
    return result;
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [3:0]   capture_valid;
  logic [159:0] capture_data;
  logic [3:0]   capture_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_data  <= '0;
      capture_flag  <= '0;
    end else begin
      capture_valid <= rt_valid;
      capture_data  <= rt_data;
      capture_flag  <= rt_flag;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || (capture_valid & (capture_valid - 4'd1)) == 4'd0)
      else $error("pfom_ift: two return buses valid at once");
  end

  // ==========================================================================
  // Bus select
  // ==========================================================================

  logic [39:0] capture_word;
  logic        capture_any;

  always_comb begin
    capture_word = '0;
    for (int bus = 0; bus < 4; bus++) begin
      if (capture_valid[bus])
        capture_word = capture_word | capture_data[40*bus +: 40];
    end
  end

  assign capture_any = |capture_valid;

  logic                         harmonic_valid;
  logic                         harmonic_flag;
  logic [3:0]                   harmonic_index;
  logic [3:0]                   harmonic_count;
  logic signed [HALF_WIDTH-1:0] harmonic_real;
  logic signed [HALF_WIDTH-1:0] harmonic_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic_valid <= 1'b0;
      harmonic_flag  <= 1'b0;
      harmonic_index <= '0;
      harmonic_count <= '0;
      harmonic_real  <= '0;
      harmonic_imag  <= '0;
    end else begin
      harmonic_valid <= capture_any;
      harmonic_flag  <= |(capture_valid & capture_flag);
      harmonic_index <= harmonic_count;
      harmonic_real  <= capture_word[19:4];
      harmonic_imag  <= capture_word[39:24];
      if (capture_any)
        harmonic_count <= harmonic_count + 4'd1;
    end
  end

  // ==========================================================================
  // Table multiples and terms
  // ==========================================================================

  logic [6:0][MULTIPLE_WIDTH-1:0]  real_multiple;
  logic [6:0][MULTIPLE_WIDTH-1:0]  imag_multiple;
  logic [17:0][MULTIPLE_WIDTH-1:0] term_source;

  assign real_multiple = multiples(harmonic_real);
  assign imag_multiple = multiples(harmonic_imag);

  always_comb begin
    term_source[0]  = MULTIPLE_WIDTH'(harmonic_real) <<< 7;
    term_source[8]  = MULTIPLE_WIDTH'(harmonic_real) <<< 6;
    term_source[9]  = MULTIPLE_WIDTH'(harmonic_imag) <<< 7;
    term_source[17] = MULTIPLE_WIDTH'(harmonic_imag) <<< 6;
    for (int multiple = 0; multiple < 7; multiple++) begin
      term_source[1 + multiple]  = real_multiple[6 - multiple];
      term_source[10 + multiple] = imag_multiple[6 - multiple];
    end
  end

  // Every position takes one of 9 real or 9 imaginary multiples, chosen by
  // the harmonic and the position's two sums. A negative weight inverts the
  // term here and adds its 1 as the ring adder's carry-in.
  logic [15:0][MULTIPLE_WIDTH-1:0] term_next;
  logic [15:0]                     negate_next;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic              sine;
      logic signed [8:0] weight;
      logic [3:0]        index;
      logic [4:0]        choice;

      if (harmonic_index[0]) begin
        sine   = ODD_SINE[position];
        weight = coefficient(ODD_SINE[position], ODD_INDEX[4*position +: 4], harmonic_index);
      end else begin
        sine   = EVEN_SINE[position];
        weight = coefficient(EVEN_SINE[position], EVEN_INDEX[4*position +: 4], harmonic_index);
      end

      index               = source(weight[8] ? 8'(-weight) : weight[7:0]);
      choice              = 5'(index) + (sine ? 5'd9 : 5'd0);
      term_next[position] = '0;
      for (int candidate = 0; candidate < 18; candidate++) begin
        if (index != 4'd15 && choice == 5'(candidate))
          term_next[position] = term_next[position] | term_source[candidate];
      end
      negate_next[position] = weight[8];
      term_next[position]   = term_next[position] ^ {MULTIPLE_WIDTH{weight[8]}};
    end
  end

  logic                            product_flag;
  logic                            product_last;
  logic [15:0][MULTIPLE_WIDTH-1:0] term;
  logic [15:0]                     term_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_flag <= 1'b0;
      product_last <= 1'b0;
      term         <= '0;
      term_negate  <= '0;
    end else begin
      product_flag <= harmonic_flag | (product_flag && harmonic_index != 4'd0);
      product_last <= harmonic_valid && (harmonic_index == 4'd15);
      term         <= term_next;
      term_negate  <= negate_next;
    end
  end

  // ==========================================================================
  // Accumulator ring
  // ==========================================================================

  // The ring turns every cycle, so an accumulator meets its adder on every
  // harmonic of its parity. The head is loaded with zero ahead of harmonics
  // 0 and 1, which starts every sum and realigns the ring after a gap.
  logic [15:0][SUM_WIDTH-1:0] ring_head;
  logic [15:0][SUM_WIDTH-1:0] ring_tail;
  logic [15:0][SUM_WIDTH-1:0] ring_sum;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic [SUM_WIDTH-1:0] addend;
      logic [SUM_WIDTH:0]   total;

      addend             = SUM_WIDTH'($signed(term[position]));
      total              = {ring_head[position], 1'b1} + {addend, term_negate[position]};
      ring_sum[position] = total[SUM_WIDTH:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head <= '0;
      ring_tail <= '0;
    end else begin
      ring_head <= (harmonic_index[3:1] == 3'd0) ? '0 : ring_tail;
      ring_tail <= ring_sum;
    end
  end

  // ==========================================================================
  // Shadow of the finished sums
  // ==========================================================================

  // The shadow is loaded on the edge that adds harmonic 15, from the even sums
  // in the tail and the odd sums leaving the adders, because the head is
  // cleared on that same edge. Group g holds the sums of angle g and the
  // shadow shifts one group a cycle towards the butterfly.
  logic                             shadow_load;
  logic [6:0]                       template_count;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] load_cos_even;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] load_cos_odd;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] load_sin_even;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] load_sin_odd;

  assign shadow_load = product_last;

  always_comb begin
    load_cos_even = '0;
    load_cos_odd  = '0;
    load_sin_even = '0;
    load_sin_odd  = '0;
    for (int position = 0; position < 16; position++) begin
      if (EVEN_SINE[position])
        load_sin_even[EVEN_INDEX[4*position +: 4]] = ring_tail[position];
      else
        load_cos_even[EVEN_INDEX[4*position +: 4]] = ring_tail[position];
      if (ODD_SINE[position])
        load_sin_odd[ODD_INDEX[4*position +: 4]] = ring_sum[position];
      else
        load_cos_odd[ODD_INDEX[4*position +: 4]] = ring_sum[position];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      template_count <= '0;
    else if (shadow_load)
      template_count <= template_count + 7'd1;
  end

  logic [GROUPS-1:0][SUM_WIDTH-1:0] shadow_cos_even;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] shadow_cos_odd;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] shadow_sin_even;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] shadow_sin_odd;
  logic                             shadow_active;
  logic [3:0]                       shadow_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_cos_even      <= '0;
      shadow_cos_odd       <= '0;
      shadow_sin_even      <= '0;
      shadow_sin_odd       <= '0;
      shadow_active        <= 1'b0;
      shadow_group         <= '0;
      correlation_template <= '0;
      correlation_flag     <= 1'b0;
      correlation_last     <= 1'b0;
    end else if (shadow_load) begin
      shadow_cos_even      <= load_cos_even;
      shadow_cos_odd       <= load_cos_odd;
      shadow_sin_even      <= load_sin_even;
      shadow_sin_odd       <= load_sin_odd;
      shadow_active        <= 1'b1;
      shadow_group         <= '0;
      correlation_template <= {template_count[1:0], template_count[6:2]};
      correlation_flag     <= product_flag;
      correlation_last     <= (template_count == 7'd127);
    end else begin
      shadow_cos_even      <= shadow_cos_even >> SUM_WIDTH;
      shadow_cos_odd       <= shadow_cos_odd  >> SUM_WIDTH;
      shadow_sin_even      <= shadow_sin_even >> SUM_WIDTH;
      shadow_sin_odd       <= shadow_sin_odd  >> SUM_WIDTH;
      shadow_active        <= shadow_active && (shadow_group != 4'd8);
      shadow_group         <= shadow_group + 4'd1;
    end
  end

  // ==========================================================================
  // Butterfly and output
  // ==========================================================================

  // Every c[n] is even, because harmonics 1 to 15 carry weight 2 and the
  // harmonic-0 cosine is 128. Sums are kept at half scale and bit 0 is zero.
  logic signed [SUM_WIDTH:0] cos_sum;
  logic signed [SUM_WIDTH:0] cos_difference;
  logic signed [SUM_WIDTH:0] sin_sum;
  logic signed [SUM_WIDTH:0] sin_difference;
  logic [3:0][SUM_WIDTH+1:0] lane_half;
  logic [3:0][SUM_WIDTH+1:0] output_half;

  assign cos_sum        = $signed(shadow_cos_even[0]) + $signed(shadow_cos_odd[0]);
  assign cos_difference = $signed(shadow_cos_even[0]) - $signed(shadow_cos_odd[0]);
  assign sin_sum        = $signed(shadow_sin_even[0]) + $signed(shadow_sin_odd[0]);
  assign sin_difference = $signed(shadow_sin_even[0]) - $signed(shadow_sin_odd[0]);

  assign lane_half[0] = cos_sum - sin_sum;
  assign lane_half[1] = cos_difference + sin_difference;
  assign lane_half[2] = cos_difference - sin_difference;
  assign lane_half[3] = cos_sum + sin_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_valid <= 1'b0;
      correlation_group <= '0;
      output_half       <= '0;
    end else begin
      correlation_valid <= shadow_active;
      correlation_group <= shadow_group;
      output_half       <= lane_half;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      correlation_value[lane] = {output_half[lane], 1'b0};
  end

endmodule
