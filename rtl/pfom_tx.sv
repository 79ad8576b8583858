// ============================================================================
// pfom_tx.sv  Result record buffer and output stream
// ============================================================================

module pfom_tx (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // Frame metadata, one entry per correlation start
  input  logic                correlate_start,
  input  logic [31:0]         correlate_meta,
  output logic [15:0]         rank_threshold,

  // Finished list from ranking
  input  logic                record_valid,
  output logic                record_take,
  input  logic [3:0][1:0]     record_order,
  input  logic [3:0]          record_slot_valid,
  input  logic [3:0]          record_slot_flag,
  input  logic [3:0][6:0]     record_slot_template,
  input  logic [3:0][9:0]     record_slot_angle,
  input  logic [3:0][27:0]    record_slot_score,

  // Result stream
  output logic                res_valid,
  output logic [31:0]         res_data,
  input  logic                res_ready,
  output logic                record_sent
);

  // ==========================================================================
  // Frame metadata
  // ==========================================================================

  // The frame in ranking keeps its tag and threshold in the head register.
  // A frame that starts correlation before that list is taken parks its
  // metadata in the output register instead. This is safe because the
  // sequencer starts a frame only while fewer than two records are
  // reserved, so every record ahead of the one in ranking has been sent and
  // res_valid stays low until the list is taken. The parked entry then
  // moves to the head.
  logic [31:0] head_meta;
  logic        head_full;
  logic        parked;
  logic        park;
  logic        head_enable;
  logic        head_clock;

  assign park        = correlate_start && head_full && !record_take;
  assign head_enable = record_take || (correlate_start && !head_full);

  pfom_clkgate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n)
      head_meta <= '0;
    else
      head_meta <= parked ? res_data : correlate_meta;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      parked    <= 1'b0;
    end else begin
      if (record_take) begin
        head_full <= parked || correlate_start;
        parked    <= 1'b0;
      end else if (correlate_start) begin
        head_full <= 1'b1;
        parked    <= head_full;
      end
    end
  end

  assign rank_threshold = head_meta[15:0];

  always_ff @(posedge clk) begin
    assert (!rst_n || !(park && (parked || res_valid))) else $error("pfom_tx: no room for frame metadata");
    assert (!rst_n || !(record_take && parked && correlate_start)) else $error("pfom_tx: no room for frame metadata");
    assert (!rst_n || !(record_take && !head_full)) else $error("pfom_tx: record taken without metadata");
  end

  // ==========================================================================
  // Record store
  // ==========================================================================

  // The header goes straight to the output register, so only the slots and
  // their order are kept. The store is busy exactly while res_valid is high.
  logic [3:0][1:0]  store_order;
  logic [3:0]       store_valid;
  logic [3:0]       store_flag;
  logic [3:0][6:0]  store_template;
  logic [3:0][9:0]  store_angle;
  logic [3:0][27:0] store_score;
  logic             store_clock;

  assign record_take = record_valid && !res_valid;

  pfom_clkgate u_store_gate (
    .clk         (clk),
    .enable      (record_take),
    .test_enable (scan_mode),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock or negedge rst_n) begin
    if (!rst_n) begin
      store_order    <= '0;
      store_valid    <= '0;
      store_flag     <= '0;
      store_template <= '0;
      store_angle    <= '0;
      store_score    <= '0;
    end else begin
      store_order    <= record_order;
      store_valid    <= record_slot_valid;
      store_flag     <= record_slot_flag;
      store_template <= record_slot_template;
      store_angle    <= record_slot_angle;
      store_score    <= record_slot_score;
    end
  end

  // ==========================================================================
  // Word format
  // ==========================================================================

  logic [2:0]  record_count;
  logic [31:0] header_word;
  logic [3:0]  word;
  logic [1:0]  next_slot;
  logic [27:0] next_score;
  logic [31:0] next_word;

  assign record_count = 3'(record_slot_valid[0]) + 3'(record_slot_valid[1])
                      + 3'(record_slot_valid[2]) + 3'(record_slot_valid[3]);
  assign header_word  = {head_meta[31:16], 13'd0, record_count};

  // Word 1 + 2e follows an even word and word 2 + 2e an odd one. Scores
  // get their bit 0 back here.
  assign next_slot  = store_order[word[2:1]];
  assign next_score = store_score[next_slot];
  assign next_word  = word[0] ? {{3{next_score[27]}}, next_score, 1'b0}
                              : {store_valid[next_slot], store_flag[next_slot], 7'd0,
                                 store_template[next_slot], 6'd0, store_angle[next_slot]};

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Records are separated by one idle cycle
  logic take;
  logic last_take;
  logic data_enable;
  logic data_clock;

  assign take        = res_valid && res_ready;
  assign last_take   = take && (word == 4'd8);
  assign data_enable = record_take || park || (take && !last_take);

  pfom_clkgate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n)
      res_data <= '0;
    else if (record_take)
      res_data <= header_word;
    else if (park)
      res_data <= correlate_meta;
    else
      res_data <= next_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      word        <= '0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= last_take;
      if (record_take) begin
        res_valid <= 1'b1;
        word      <= '0;
      end else if (last_take) begin
        res_valid <= 1'b0;
      end else if (take) begin
        word <= word + 4'd1;
      end
    end
  end

endmodule
