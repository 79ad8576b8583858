// ============================================================================
// pfom_peak.sv  Peak search with parabolic refinement
// ============================================================================

module pfom_peak (
  input  logic                clk,
  input  logic                rst_n,

  // Partial sums of one angle group, half scale
  input  logic                sum_valid,
  input  logic [3:0]          sum_group,
  input  logic                sum_odd,
  input  logic                sum_swap,
  input  logic [5:0][25:0]    sum_value,
  input  logic                sum_flag,

  // Peak of one template
  output logic                peak_valid,
  output logic [6:0]          peak_template,
  output logic [28:0]         peak_score,
  output logic [9:0]          peak_angle,
  output logic                peak_flag,
  output logic                peak_last
);

  // Values are half scale because every c[n] is even. The score gets its
  // bit 0 back on the way out.
  localparam int VALUE_WIDTH = 28;

  typedef logic signed [26:0]            half_sum_t;
  typedef logic signed [VALUE_WIDTH-1:0] value_t;

  // ==========================================================================
  // Cosine and sine sums
  // ==========================================================================

  // Odd groups send Ce and Se in two parts with Co and So apart. Even groups
  // send Co and So first and Ce and Se second, except group 4, which swaps.
  // Ce - Co is the sum less twice one part, so that part is kept in place of
  // the difference to take the adder out of this stage.
  half_sum_t     cosine_sum;
  logic [25:0]   cosine_part;
  half_sum_t     sine_sum;
  logic [25:0]   sine_part;

  function automatic half_sum_t total(input logic [25:0] first, input logic [25:0] second,
                                      input logic [25:0] apart, input logic odd);
    return half_sum_t'($signed(first)) + half_sum_t'($signed(second))
         + (odd ? half_sum_t'($signed(apart)) : half_sum_t'(0));
  endfunction

  function automatic logic [25:0] part(input logic [25:0] first, input logic [25:0] second,
                                       input logic [25:0] apart, input logic odd, input logic swap);
    return odd ? apart : (swap ? second : first);
  endfunction

  // Signs of Ss and Sd, each judged for every kind of group and picked late
  typedef logic signed [27:0] sign_sum_t;

  sign_sum_t sine_pair;
  sign_sum_t sine_triple;
  sign_sum_t sine_first_less;
  sign_sum_t sine_second_less;
  sign_sum_t sine_apart_more;
  logic      sine_positive;
  logic      sine_difference_negative;

  assign sine_pair        = -sign_sum_t'($signed(sum_value[3])) - sign_sum_t'($signed(sum_value[4]));
  assign sine_triple      = sine_pair - sign_sum_t'($signed(sum_value[5]));
  assign sine_first_less  = sign_sum_t'($signed(sum_value[3])) - sign_sum_t'($signed(sum_value[4]));
  assign sine_second_less = sign_sum_t'($signed(sum_value[4])) - sign_sum_t'($signed(sum_value[3]));
  assign sine_apart_more  = sign_sum_t'($signed(sum_value[3])) + sign_sum_t'($signed(sum_value[4]))
                          - sign_sum_t'($signed(sum_value[5]));

  assign sine_positive = sum_odd ? sine_triple[27] : sine_pair[27];
  assign sine_difference_negative = sum_odd  ? sine_apart_more[27]
                                  : sum_swap ? sine_first_less[27]
                                             : sine_second_less[27];

  logic       stage_valid;
  logic [3:0] stage_group;
  logic       outer_upper;
  logic       inner_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_group <= '0;
      cosine_sum  <= '0;
      cosine_part <= '0;
      sine_sum    <= '0;
      sine_part   <= '0;
      outer_upper <= 1'b0;
      inner_upper <= 1'b0;
    end else begin
      stage_valid <= sum_valid;
      stage_group <= sum_group;
      cosine_sum  <= total(sum_value[0], sum_value[1], sum_value[2], sum_odd);
      cosine_part <= part(sum_value[0], sum_value[1], sum_value[2], sum_odd, sum_swap);
      sine_sum    <= total(sum_value[3], sum_value[4], sum_value[5], sum_odd);
      sine_part   <= part(sum_value[3], sum_value[4], sum_value[5], sum_odd, sum_swap);
      outer_upper <= sine_positive;
      inner_upper <= sine_difference_negative;
    end
  end

  // Cd = Cs - 2 Pc holds only if no odd group is marked as swapped
  always_ff @(posedge clk) begin
    assert (!rst_n || !(sum_valid && sum_odd && sum_swap))
      else $error("pfom_peak: odd group marked as swapped");
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Group g gives angles g, 16 - g, 16 + g and 32 - g on lanes 0 to 3, which
  // is also their order, except that lane 3 of group 0 is angle 0 again.
  // Cd and Sd are Cs - 2 Pc and Ss - 2 Ps for the kept parts Pc and Ps.
  value_t [3:0]    lane_value;
  logic [3:0][4:0] lane_angle;
  value_t [3:0]    previous_value;
  value_t          cosine_twice;
  value_t          sine_twice;

  assign cosine_twice = value_t'($signed(cosine_part)) <<< 1;
  assign sine_twice   = value_t'($signed(sine_part)) <<< 1;

  // Lanes 1 and 2 share no partial sum with lanes 0 and 3, which would chain
  // two carry paths
  assign lane_value[0] = value_t'(cosine_sum) - value_t'(sine_sum);
  assign lane_value[1] = value_t'(cosine_sum) - cosine_twice + value_t'(sine_sum) - sine_twice;
  assign lane_value[2] = sine_twice - cosine_twice + value_t'(cosine_sum) - value_t'(sine_sum);
  assign lane_value[3] = value_t'(cosine_sum) + value_t'(sine_sum);

  assign lane_angle[0] = 5'(stage_group);
  assign lane_angle[1] = 5'(5'd16 - stage_group);
  assign lane_angle[2] = 5'(5'd16 + stage_group);
  assign lane_angle[3] = 5'(5'd0 - stage_group);

  // The neighbours of a lane lie in the groups before and after it, on the
  // same lane, so the previous group is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_value <= '0;
    else
      previous_value <= lane_value;
  end

  // ==========================================================================
  // Group winner
  // ==========================================================================

  // Lanes 0 and 3 differ by twice the sine sum and lanes 1 and 2 by twice the
  // sine difference, so the outer candidate is lane 3 when Ss > 0 and the
  // inner one lane 2 when Sd < 0. A tie keeps the lower angle, so the outer
  // lane wins it only as lane 0. Each of the four pairings is judged apart
  // from the parts, half their lane difference, and the signs pick one.
  logic [1:0]                  outer_lane;
  logic [1:0]                  inner_lane;
  logic signed [VALUE_WIDTH:0] upper_lower_margin;
  logic signed [VALUE_WIDTH:0] upper_upper_margin;
  logic signed [VALUE_WIDTH:0] lower_lower_margin;
  logic signed [VALUE_WIDTH:0] lower_upper_margin;
  logic                        outer_wins;
  logic [1:0]                  group_lane;

  function automatic logic signed [VALUE_WIDTH:0] widen(input logic [25:0] value);
    return (VALUE_WIDTH+1)'($signed(value));
  endfunction

  assign upper_lower_margin = -widen(cosine_part) - widen(sine_part);
  assign upper_upper_margin = widen(sine_part) - widen(cosine_part) - (VALUE_WIDTH+1)'(sine_sum);
  assign lower_lower_margin = widen(cosine_part) + widen(sine_part) - (VALUE_WIDTH+1)'(sine_sum);
  assign lower_upper_margin = widen(cosine_part) - widen(sine_part);

  assign outer_lane = outer_upper ? 2'd3 : 2'd0;
  assign inner_lane = inner_upper ? 2'd2 : 2'd1;

  // Lane 3 must win outright, so its margins are negated and read as < 0
  always_comb begin
    case ({outer_upper, inner_upper})
      2'b11:   outer_wins = upper_upper_margin[VALUE_WIDTH];
      2'b10:   outer_wins = upper_lower_margin[VALUE_WIDTH];
      2'b01:   outer_wins = !lower_upper_margin[VALUE_WIDTH];
      default: outer_wins = !lower_lower_margin[VALUE_WIDTH];
    endcase
  end

  assign group_lane = outer_wins ? outer_lane : inner_lane;

  // The winner waits one cycle with the neighbour it has in the previous
  // group. The other neighbour is in the group that arrives meanwhile, except
  // for group 8, whose winner takes both from group 7.
  logic       winner_valid;
  logic [3:0] winner_group;
  logic [1:0] winner_lane;
  value_t     winner_value;
  logic [4:0] winner_angle;
  value_t     winner_left;
  value_t     winner_right;

  // Candidates are picked by the signs alone, so that the margin only steers
  // the last 2:1 choice.
  value_t outer_value;
  value_t inner_value;
  value_t outer_left;
  value_t outer_right;
  value_t inner_left;
  value_t inner_right;
  logic   stage_final;

  assign stage_final = (stage_group == 4'd8);
  assign outer_value = lane_value[outer_lane];
  assign inner_value = lane_value[inner_lane];
  assign outer_left  = stage_final ? previous_value[{outer_lane[1], 1'b0}] : previous_value[outer_lane];
  assign outer_right = stage_final ? previous_value[{outer_lane[1], 1'b1}] : previous_value[outer_lane];
  assign inner_left  = stage_final ? previous_value[{inner_lane[1], 1'b0}] : previous_value[inner_lane];
  assign inner_right = stage_final ? previous_value[{inner_lane[1], 1'b1}] : previous_value[inner_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_group <= '0;
      winner_lane  <= '0;
      winner_value <= '0;
      winner_angle <= '0;
      winner_left  <= '0;
      winner_right <= '0;
    end else begin
      winner_valid <= stage_valid;
      winner_group <= stage_group;
      winner_lane  <= group_lane;
      winner_angle <= lane_angle[group_lane];
      winner_value <= outer_wins ? outer_value : inner_value;
      winner_left  <= outer_wins ? outer_left  : inner_left;
      winner_right <= outer_wins ? outer_right : inner_right;
    end
  end

  // ==========================================================================
  // Running best
  // ==========================================================================

  // A later group wins a tie only with a lower angle, again folded in as a
  // borrow. Lanes 0 and 2 take their left neighbour from the previous group,
  // lanes 1 and 3 their right one.
  value_t                      best_value;
  logic [4:0]                  best_angle;
  value_t                      best_left;
  value_t                      best_right;
  logic signed [VALUE_WIDTH:0] best_margin;
  logic                        winner_first;
  logic                        winner_final;
  logic                        take;
  logic [1:0]                  next_left;
  logic [1:0]                  next_right;

  assign winner_first = (winner_group == 4'd0);
  assign winner_final = (winner_group == 4'd8);
  assign best_margin  = (VALUE_WIDTH+1)'(winner_value) - (VALUE_WIDTH+1)'(best_value)
                      - (VALUE_WIDTH+1)'(!(winner_angle < best_angle));
  assign take         = winner_valid && (winner_first || !best_margin[VALUE_WIDTH]);

  // Lanes of group 1 that hold the neighbours of angles 0 and 16
  assign next_left  = winner_first ? (winner_lane[0] ? 2'd1 : 2'd3) : winner_lane;
  assign next_right = winner_first ? (winner_lane[0] ? 2'd2 : 2'd0) : winner_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_angle <= '0;
      best_left  <= '0;
      best_right <= '0;
    end else if (take) begin
      best_value <= winner_value;
      best_angle <= winner_angle;
      best_left  <= (winner_final || (!winner_first && !winner_lane[0])) ? winner_left
                                                                         : lane_value[next_left];
      best_right <= (winner_final || (!winner_first && winner_lane[0])) ? winner_right
                                                                        : lane_value[next_right];
    end
  end

  // ==========================================================================
  // Refinement
  // ==========================================================================

  // The peak is a maximum, so the denominator is never positive and the
  // numerator is no larger in magnitude. They are equal exactly when a
  // neighbour equals the peak, which gives 16. Otherwise the numerator is
  // loaded, made positive, and four restoring steps give 16 |num| / |den|.
  logic signed [VALUE_WIDTH+1:0] divisor;
  logic [VALUE_WIDTH+1:0]        remainder;
  logic [VALUE_WIDTH+1:0]        trial;
  logic                          numerator_positive;
  logic                          equal;
  logic                          fits;
  logic [3:0]                    quotient;
  logic                          dividing;
  logic [2:0]                    step;
  logic signed [5:0]             offset;
  logic                          frame_flag;
  logic [6:0]                    template_count;

  assign trial = {remainder[VALUE_WIDTH:0], 1'b0};
  assign fits  = (trial >= (VALUE_WIDTH+2)'(divisor));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing           <= 1'b0;
      step               <= '0;
      divisor            <= '0;
      remainder          <= '0;
      numerator_positive <= 1'b0;
      equal              <= 1'b0;
      quotient           <= '0;
      peak_valid         <= 1'b0;
    end else begin
      peak_valid <= dividing && (step == 3'd5);
      if (winner_valid && winner_final) begin
        dividing <= 1'b1;
        step     <= '0;
      end else if (dividing) begin
        step     <= step + 3'd1;
        dividing <= (step != 3'd5);
        case (step)
          3'd0: begin
            divisor   <= ((VALUE_WIDTH+2)'(best_value) <<< 1)
                       - (VALUE_WIDTH+2)'(best_left) - (VALUE_WIDTH+2)'(best_right);
            remainder <= (VALUE_WIDTH+2)'(best_left) - (VALUE_WIDTH+2)'(best_right);
            equal     <= (best_left == best_value) || (best_right == best_value);
          end
          3'd1: begin
            numerator_positive <= !remainder[VALUE_WIDTH+1] && (remainder != '0);
            remainder          <= remainder[VALUE_WIDTH+1] ? -remainder : remainder;
          end
          default: begin
            remainder <= fits ? trial - (VALUE_WIDTH+2)'(divisor) : trial;
            quotient  <= {quotient[2:0], fits};
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(winner_valid && winner_first && dividing))
      else $error("pfom_peak: template arrived while dividing");
  end

  // A zero divisor means a flat top, and the offset is zero by definition
  always_comb begin
    if (divisor == '0)
      offset = '0;
    else if (numerator_positive)
      offset = equal ? -6'sd16 : -$signed({2'b0, quotient});
    else
      offset = equal ? 6'sd16 : $signed({2'b0, quotient});
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The best registers hold until the next template's group 0 is judged,
  // after the result cycle, so the result is read from them directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flag     <= 1'b0;
      template_count <= '0;
    end else begin
      if (winner_valid && winner_first)
        frame_flag <= sum_flag;
      if (peak_valid)
        template_count <= template_count + 7'd1;
    end
  end

  assign peak_template = {template_count[1:0], template_count[6:2]};
  assign peak_score    = {best_value, 1'b0};
  assign peak_angle    = {best_angle, 5'd0} + 10'($signed(offset));
  assign peak_flag     = frame_flag;
  assign peak_last     = (template_count == 7'd127);

endmodule
