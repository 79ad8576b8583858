// ============================================================================
// pfom_rank.sv  Top four templates of a frame
// ============================================================================

module pfom_rank (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // Threshold of the frame in ranking
  input  logic [15:0]         rank_threshold,

  // Peak of one template
  input  logic                peak_valid,
  input  logic [6:0]          peak_template,
  input  logic [28:0]         peak_score,
  input  logic [9:0]          peak_angle,
  input  logic                peak_flag,
  input  logic                peak_last,

  // Finished list, held until taken
  output logic                record_valid,
  input  logic                record_take,
  output logic [3:0][1:0]     record_order,
  output logic [3:0]          record_slot_valid,
  output logic [3:0]          record_slot_flag,
  output logic [3:0][6:0]     record_slot_template,
  output logic [3:0][9:0]     record_slot_angle,
  output logic [3:0][27:0]    record_slot_score
);

  // ==========================================================================
  // Slots and order
  // ==========================================================================

  // Four slots hold the best templates so far in no particular order, and
  // order[k] names the slot of rank k (0 is the best). A peak that beats
  // rank 3 overwrites its slot and then rises one rank a cycle while it
  // beats the rank above, so one comparator serves the whole list and the
  // slots are only ever written from the peak. Templates come 16 cycles
  // apart, and the rise takes at most three.
  typedef struct packed {
    logic        valid;
    logic        flag;
    logic [6:0]  template_index;
    logic [9:0]  angle;
    logic [27:0] score;
  } entry_t;

  entry_t [3:0]     slot;
  entry_t           peak;
  logic [3:0][1:0]  order;
  logic [3:0]       rank_used;
  logic             finished;

  // THRESHOLD x 4,096 compares with the score's upper 17 bits. Every c[n]
  // is even, so bit 0 of a score is not kept.
  logic signed [16:0] threshold_high;

  assign threshold_high      = {rank_threshold[15], rank_threshold};
  assign peak.valid          = ($signed(peak_score[28:12]) >= threshold_high);
  assign peak.flag           = peak_flag;
  assign peak.template_index = peak_template;
  assign peak.angle          = peak_angle;
  assign peak.score          = peak_score[28:1];

  // Templates arrive in pass order, partitions 0 to 3 within a pass, so a
  // later template has the lower index exactly when its partition is lower.
  // The key therefore holds the score and the inverted partition only.
  function automatic logic [29:0] rank_key(input entry_t candidate);
    return {!candidate.score[27], candidate.score[26:0], ~candidate.template_index[6:5]};
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // While idle the peak meets rank 3, and during the rise the new entry
  // meets the rank above it. Both slot numbers are registered, so the wide
  // operand multiplexers are steered from flops alone.
  logic [1:0] step;
  logic [1:0] moving_slot;
  logic [1:0] upper_slot;
  logic       idle;
  entry_t     lower;
  entry_t     upper;
  logic       upper_used;
  logic       beats;

  assign idle       = (step == 2'd0);
  assign lower      = idle ? peak : slot[moving_slot];
  assign upper      = slot[upper_slot];
  assign upper_used = idle ? rank_used[3] : rank_used[step - 2'd1];
  assign beats      = !upper_used || (rank_key(lower) > rank_key(upper));

  // ==========================================================================
  // Slot write and rise
  // ==========================================================================

  logic       insert;
  logic       rise;
  logic       settle;
  logic [3:0] slot_clock;

  assign insert = peak_valid && beats;
  assign rise   = !idle && beats;
  assign settle = !idle && (!beats || step == 2'd1);

  for (genvar index = 0; index < 4; index++) begin : g_slot
    entry_t stored;

    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (insert && upper_slot == 2'(index)),
      .test_enable (scan_mode),
      .gated_clk   (slot_clock[index])
    );

    always_ff @(posedge slot_clock[index] or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= peak;
    end

    assign slot[index] = stored;
  end

  // The rise stops at the first rank that the new entry does not beat,
  // because the ranks above it are already in order. Ranks fill from the
  // top, and the used bits count a new entry only once it has settled, so
  // an empty rank above it is always passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order       <= {2'd3, 2'd2, 2'd1, 2'd0};
      step        <= '0;
      moving_slot <= '0;
      upper_slot  <= 2'd3;
      rank_used   <= '0;
      finished    <= 1'b0;
    end else begin
      if (insert) begin
        step        <= 2'd3;
        moving_slot <= upper_slot;
        upper_slot  <= order[2];
      end else if (rise) begin
        order[step]         <= order[step - 2'd1];
        order[step - 2'd1]  <= order[step];
        step                <= step - 2'd1;
        upper_slot          <= (step == 2'd1) ? order[3] : order[step - 2'd2];
      end else if (settle) begin
        step       <= 2'd0;
        upper_slot <= order[3];
      end

      if (record_take)
        rank_used <= '0;
      else if (settle)
        rank_used <= {rank_used[2:0], 1'b1};

      if (record_take)
        finished <= 1'b0;
      else if (peak_valid)
        finished <= peak_last;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(peak_valid && (finished || !idle))) else $error("pfom_rank: peak arrived before the list was free");
    assert (!rst_n || !(record_take && !record_valid)) else $error("pfom_rank: list taken before it was finished");
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  assign record_valid = finished && idle;
  assign record_order = order;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      record_slot_valid[index]    = slot[index].valid;
      record_slot_flag[index]     = slot[index].flag;
      record_slot_template[index] = slot[index].template_index;
      record_slot_angle[index]    = slot[index].angle;
      record_slot_score[index]    = slot[index].score;
    end
  end

endmodule
