// ============================================================================
// pfom_peak.sv  Peak search with parabolic refinement
// ============================================================================

module pfom_peak (
  input  logic                clk,
  input  logic                rst_n,

  // Correlation from the inverse transform
  input  logic                correlation_valid,
  input  logic [3:0]          correlation_group,
  input  logic [3:0][28:0]    correlation_value,
  input  logic [6:0]          correlation_template,
  input  logic                correlation_flag,
  input  logic                correlation_last,

  // Peak of one template
  output logic                peak_valid,
  output logic [6:0]          peak_template,
  output logic [28:0]         peak_score,
  output logic [9:0]          peak_angle,
  output logic                peak_flag,
  output logic                peak_last
);

  // Values are even, so bit 0 is dropped on entry and restored on the score.
  localparam int VALUE_WIDTH = 28;

  // ==========================================================================
  // Window of three groups
  // ==========================================================================

  // Group g carries angles g, 16 - g, 16 + g and 32 - g on lanes 0 to 3. A
  // group is judged once the next one has arrived, so both neighbours of every
  // lane are at hand.
  logic [3:0][VALUE_WIDTH-1:0] next_value;
  logic [3:0][VALUE_WIDTH-1:0] current_value;
  logic [3:0][VALUE_WIDTH-1:0] previous_value;
  logic                        window_valid;
  logic [3:0]                  window_group;

  for (genvar lane = 0; lane < 4; lane++) begin : g_next
    assign next_value[lane] = correlation_value[lane][28:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_value  <= '0;
      previous_value <= '0;
      window_valid   <= 1'b0;
      window_group   <= '0;
    end else begin
      current_value  <= next_value;
      previous_value <= current_value;
      window_valid   <= correlation_valid;
      window_group   <= correlation_group;
    end
  end

  // ==========================================================================
  // Candidates and neighbours
  // ==========================================================================

  logic [3:0][4:0]             lane_angle;
  logic [3:0][VALUE_WIDTH-1:0] lane_left;
  logic [3:0][VALUE_WIDTH-1:0] lane_right;
  logic                        group_first;
  logic                        group_final;

  assign group_first = (window_group == 4'd0);
  assign group_final = (window_group == 4'd8);

  // Angles 0, 8, 16 and 24 take their outer neighbour from another lane
  always_comb begin
    lane_angle[0] = 5'(window_group);
    lane_angle[1] = 5'(5'd16 - window_group);
    lane_angle[2] = 5'(5'd16 + window_group);
    lane_angle[3] = 5'(5'd0 - window_group);

    lane_left[0]  = group_first ? next_value[3]     : previous_value[0];
    lane_right[0] = group_final ? previous_value[1] : next_value[0];
    lane_left[1]  = group_final ? previous_value[0] : next_value[1];
    lane_right[1] = group_first ? next_value[2]     : previous_value[1];
    lane_left[2]  = group_first ? next_value[1]     : previous_value[2];
    lane_right[2] = group_final ? previous_value[3] : next_value[2];
    lane_left[3]  = group_final ? previous_value[2] : next_value[3];
    lane_right[3] = group_first ? next_value[0]     : previous_value[3];
  end

  // Lane order is angle order inside a group, so a tie keeps the lower lane.
  // All six pairs are compared at once to keep one comparator in the path.
  logic [5:0] ahead;
  logic [3:0] lane_wins;

  assign ahead[0] = ($signed(current_value[0]) >= $signed(current_value[1]));
  assign ahead[1] = ($signed(current_value[0]) >= $signed(current_value[2]));
  assign ahead[2] = ($signed(current_value[0]) >= $signed(current_value[3]));
  assign ahead[3] = ($signed(current_value[1]) >= $signed(current_value[2]));
  assign ahead[4] = ($signed(current_value[1]) >= $signed(current_value[3]));
  assign ahead[5] = ($signed(current_value[2]) >= $signed(current_value[3]));

  assign lane_wins[0] =  ahead[0] &&  ahead[1] &&  ahead[2];
  assign lane_wins[1] = !ahead[0] &&  ahead[3] &&  ahead[4];
  assign lane_wins[2] = !ahead[1] && !ahead[3] &&  ahead[5];
  assign lane_wins[3] = !ahead[2] && !ahead[4] && !ahead[5];

  logic [VALUE_WIDTH-1:0] group_value;
  logic [4:0]             group_angle;
  logic [VALUE_WIDTH-1:0] group_left;
  logic [VALUE_WIDTH-1:0] group_right;

  always_comb begin
    group_value = '0;
    group_angle = '0;
    group_left  = '0;
    group_right = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_wins[lane]) begin
        group_value = group_value | current_value[lane];
        group_angle = group_angle | lane_angle[lane];
        group_left  = group_left  | lane_left[lane];
        group_right = group_right | lane_right[lane];
      end
    end
  end

  // ==========================================================================
  // Group winner
  // ==========================================================================

  logic                   pick_valid;
  logic                   pick_first;
  logic                   pick_final;
  logic [VALUE_WIDTH-1:0] pick_value;
  logic [4:0]             pick_angle;
  logic [VALUE_WIDTH-1:0] pick_left;
  logic [VALUE_WIDTH-1:0] pick_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      pick_final <= 1'b0;
      pick_value <= '0;
      pick_angle <= '0;
      pick_left  <= '0;
      pick_right <= '0;
    end else begin
      pick_valid <= window_valid;
      pick_first <= group_first;
      pick_final <= group_final;
      pick_value <= group_value;
      pick_angle <= group_angle;
      pick_left  <= group_left;
      pick_right <= group_right;
    end
  end

  // ==========================================================================
  // Running best
  // ==========================================================================

  logic [VALUE_WIDTH-1:0] best_value;
  logic [4:0]             best_angle;
  logic [VALUE_WIDTH-1:0] best_left;
  logic [VALUE_WIDTH-1:0] best_right;
  logic [6:0]             best_template;
  logic                   best_flag;
  logic                   best_last;
  logic                   best_ready;
  logic                   pick_wins;

  assign pick_wins = pick_first
                  || ($signed(pick_value) > $signed(best_value))
                  || (pick_value == best_value && pick_angle < best_angle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value    <= '0;
      best_angle    <= '0;
      best_left     <= '0;
      best_right    <= '0;
      best_template <= '0;
      best_flag     <= 1'b0;
      best_last     <= 1'b0;
      best_ready    <= 1'b0;
    end else begin
      best_ready <= pick_valid && pick_final;
      if (pick_valid && pick_wins) begin
        best_value <= pick_value;
        best_angle <= pick_angle;
        best_left  <= pick_left;
        best_right <= pick_right;
      end
      if (pick_valid && pick_first) begin
        best_template <= correlation_template;
        best_flag     <= correlation_flag;
        best_last     <= correlation_last;
      end
    end
  end

  // ==========================================================================
  // Refinement terms
  // ==========================================================================

  // The peak is a maximum, so the denominator is never positive and the
  // numerator is no larger than it in magnitude. The quotient is 16 exactly
  // when a neighbour equals the peak, and 0 to 15 otherwise.
  logic signed [VALUE_WIDTH:0]   numerator;
  logic signed [VALUE_WIDTH+1:0] denominator;
  logic [VALUE_WIDTH-1:0]        numerator_magnitude;
  logic [VALUE_WIDTH:0]          denominator_magnitude;

  assign numerator             = (VALUE_WIDTH+1)'($signed(best_left)) - (VALUE_WIDTH+1)'($signed(best_right));
  assign denominator           = (VALUE_WIDTH+2)'($signed(best_left)) + (VALUE_WIDTH+2)'($signed(best_right))
                               - ((VALUE_WIDTH+2)'($signed(best_value)) <<< 1);
  assign numerator_magnitude   = VALUE_WIDTH'(numerator[VALUE_WIDTH] ? -numerator : numerator);
  assign denominator_magnitude = (VALUE_WIDTH+1)'(-denominator);

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic [VALUE_WIDTH+1:0] remainder;
  logic [VALUE_WIDTH:0]   divisor;
  logic [3:0]             quotient;
  logic [1:0]             step;
  logic                   dividing;
  logic                   negative;
  logic                   flat;
  logic                   equal;
  logic [4:0]             divide_angle;
  logic [VALUE_WIDTH-1:0] divide_value;
  logic [6:0]             divide_template;
  logic                   divide_flag;
  logic                   divide_last;

  logic [VALUE_WIDTH+1:0] trial;
  logic                   fits;
  logic                   finishing;
  logic signed [5:0]      offset;

  assign trial = remainder << 1;
  assign fits  = (trial >= (VALUE_WIDTH+2)'(divisor));

  always_comb begin
    if (flat)
      offset = '0;
    else if (equal)
      offset = negative ? -6'sd16 : 6'sd16;
    else if (negative)
      offset = -$signed({2'b0, quotient});
    else
      offset = $signed({2'b0, quotient});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder       <= '0;
      divisor         <= '0;
      quotient        <= '0;
      step            <= '0;
      dividing        <= 1'b0;
      finishing       <= 1'b0;
      negative        <= 1'b0;
      flat            <= 1'b0;
      equal           <= 1'b0;
      divide_angle    <= '0;
      divide_value    <= '0;
      divide_template <= '0;
      divide_flag     <= 1'b0;
      divide_last     <= 1'b0;
    end else if (best_ready) begin
      finishing       <= 1'b0;
      remainder       <= (VALUE_WIDTH+2)'(numerator_magnitude);
      divisor         <= denominator_magnitude;
      quotient        <= '0;
      step            <= '0;
      dividing        <= 1'b1;
      negative        <= (numerator > 0);
      flat            <= (denominator == 0);
      equal           <= (best_left == best_value) || (best_right == best_value);
      divide_angle    <= best_angle;
      divide_value    <= best_value;
      divide_template <= best_template;
      divide_flag     <= best_flag;
      divide_last     <= best_last;
    end else if (dividing) begin
      remainder <= fits ? trial - (VALUE_WIDTH+2)'(divisor) : trial;
      quotient  <= {quotient[2:0], fits};
      step      <= step + 2'd1;
      dividing  <= (step != 2'd3);
      finishing <= (step == 2'd3);
    end else begin
      finishing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(best_ready && dividing)) else $error("pfom_peak: template arrived while dividing");
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid    <= 1'b0;
      peak_template <= '0;
      peak_score    <= '0;
      peak_angle    <= '0;
      peak_flag     <= 1'b0;
      peak_last     <= 1'b0;
    end else begin
      peak_valid <= finishing;
      if (finishing) begin
        peak_template <= divide_template;
        peak_score    <= {divide_value, 1'b0};
        peak_angle    <= {divide_angle, 5'd0} + 10'($signed(offset));
        peak_flag     <= divide_flag;
        peak_last     <= divide_last;
      end
    end
  end

endmodule
