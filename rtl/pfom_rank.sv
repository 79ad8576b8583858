// ============================================================================
// pfom_rank.sv  Top four templates of a frame
// ============================================================================

module pfom_rank (
  input  logic                clk,
  input  logic                rst_n,

  // Frame metadata, one entry per correlation start
  input  logic                correlate_start,
  input  logic [31:0]         correlate_meta,

  // Peak of one template
  input  logic                peak_valid,
  input  logic [6:0]          peak_template,
  input  logic [28:0]         peak_score,
  input  logic [9:0]          peak_angle,
  input  logic                peak_flag,
  input  logic                peak_last,

  // Finished record, valid for one cycle
  output logic                record_valid,
  output logic [15:0]         record_tag,
  output logic [2:0]          record_count,
  output logic [3:0]          record_entry_valid,
  output logic [3:0]          record_entry_flag,
  output logic [3:0][6:0]     record_entry_template,
  output logic [3:0][9:0]     record_entry_angle,
  output logic [3:0][28:0]    record_entry_score
);

  // ==========================================================================
  // Metadata queue
  // ==========================================================================

  logic [1:0][31:0] meta_entry;
  logic [1:0]       meta_count;
  logic             meta_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_entry <= '0;
      meta_count <= '0;
    end else begin
      if (meta_pop)
        meta_entry[0] <= meta_entry[1];
      if (correlate_start) begin
        if (meta_count == 2'd0 || (meta_count == 2'd1 && meta_pop))
          meta_entry[0] <= correlate_meta;
        else
          meta_entry[1] <= correlate_meta;
      end
      meta_count <= meta_count + 2'(correlate_start) - 2'(meta_pop);
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(correlate_start && !meta_pop && meta_count == 2'd2))
      else $error("pfom_rank: metadata queue overflow");
    assert (!rst_n || !(meta_pop && meta_count == 2'd0))
      else $error("pfom_rank: record closed without metadata");
  end

  // ==========================================================================
  // Sorted list
  // ==========================================================================

  // Entry 0 is the best. Equal scores keep the lower template index ahead,
  // because templates arrive in pass order and not in index order.
  logic [3:0]       entry_used;
  logic [3:0][28:0] entry_score;
  logic [3:0][6:0]  entry_template;
  logic [3:0][9:0]  entry_angle;
  logic [3:0]       entry_flag;
  logic [3:0]       beats;
  logic             closing;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      beats[entry] = !entry_used[entry]
                  || ($signed(peak_score) > $signed(entry_score[entry]))
                  || (peak_score == entry_score[entry] && peak_template < entry_template[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_used     <= '0;
      entry_score    <= '0;
      entry_template <= '0;
      entry_angle    <= '0;
      entry_flag     <= '0;
      closing        <= 1'b0;
    end else begin
      closing <= peak_valid && peak_last;
      if (closing) begin
        entry_used <= '0;
      end else if (peak_valid) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (beats[entry]) begin
            if (entry == 0 || !beats[entry-1]) begin
              entry_used[entry]     <= 1'b1;
              entry_score[entry]    <= peak_score;
              entry_template[entry] <= peak_template;
              entry_angle[entry]    <= peak_angle;
              entry_flag[entry]     <= peak_flag;
            end else begin
              entry_used[entry]     <= entry_used[entry-1];
              entry_score[entry]    <= entry_score[entry-1];
              entry_template[entry] <= entry_template[entry-1];
              entry_angle[entry]    <= entry_angle[entry-1];
              entry_flag[entry]     <= entry_flag[entry-1];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(closing && peak_valid)) else $error("pfom_rank: peak arrived while closing");
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  logic signed [28:0] threshold_score;

  assign meta_pop        = closing;
  assign threshold_score = {meta_entry[0][15], meta_entry[0][15:0], 12'd0};

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      record_entry_valid[entry] = ($signed(entry_score[entry]) >= threshold_score);
  end

  assign record_valid          = closing;
  assign record_tag            = meta_entry[0][31:16];
  assign record_count          = 3'(record_entry_valid[0]) + 3'(record_entry_valid[1])
                               + 3'(record_entry_valid[2]) + 3'(record_entry_valid[3]);
  assign record_entry_flag     = entry_flag;
  assign record_entry_template = entry_template;
  assign record_entry_angle    = entry_angle;
  assign record_entry_score    = entry_score;

endmodule
