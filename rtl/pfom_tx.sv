// ============================================================================
// pfom_tx.sv  Result record buffer and output stream
// ============================================================================

module pfom_tx (
  input  logic                clk,
  input  logic                rst_n,

  // Finished record from ranking
  input  logic                record_valid,
  input  logic [15:0]         record_tag,
  input  logic [2:0]          record_count,
  input  logic [3:0]          record_entry_valid,
  input  logic [3:0]          record_entry_flag,
  input  logic [3:0][6:0]     record_entry_template,
  input  logic [3:0][9:0]     record_entry_angle,
  input  logic [3:0][28:0]    record_entry_score,

  // Result stream
  output logic                res_valid,
  output logic [31:0]         res_data,
  input  logic                res_ready,
  output logic                record_sent
);

  // ==========================================================================
  // Two record slots
  // ==========================================================================

  logic [1:0][15:0]       slot_tag;
  logic [1:0][2:0]        slot_count;
  logic [1:0][3:0]        slot_valid;
  logic [1:0][3:0]        slot_flag;
  logic [1:0][3:0][6:0]   slot_template;
  logic [1:0][3:0][9:0]   slot_angle;
  logic [1:0][3:0][28:0]  slot_score;
  logic [1:0]             slot_full;
  logic                   write_slot;
  logic                   read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag      <= '0;
      slot_count    <= '0;
      slot_valid    <= '0;
      slot_flag     <= '0;
      slot_template <= '0;
      slot_angle    <= '0;
      slot_score    <= '0;
      write_slot    <= 1'b0;
    end else if (record_valid) begin
      slot_tag[write_slot]      <= record_tag;
      slot_count[write_slot]    <= record_count;
      slot_valid[write_slot]    <= record_entry_valid;
      slot_flag[write_slot]     <= record_entry_flag;
      slot_template[write_slot] <= record_entry_template;
      slot_angle[write_slot]    <= record_entry_angle;
      slot_score[write_slot]    <= record_entry_score;
      write_slot                <= !write_slot;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(record_valid && slot_full[write_slot])) else $error("pfom_tx: record buffer overflow");
  end

  // ==========================================================================
  // Word format
  // ==========================================================================

  function automatic logic [31:0] record_word(input logic [15:0]      tag,
                                              input logic [2:0]       count,
                                              input logic [3:0]       valid,
                                              input logic [3:0]       flag,
                                              input logic [3:0][6:0]  template_index,
                                              input logic [3:0][9:0]  angle,
                                              input logic [3:0][28:0] score,
                                              input logic [3:0]       word);
    logic [1:0]       entry;
    logic [3:0][6:0]  entry_template;
    logic [3:0][9:0]  entry_angle;
    logic [3:0][28:0] entry_score;
    entry          = 2'((word - 4'd1) >> 1);
    entry_template = template_index >> (7 * entry);
    entry_angle    = angle >> (10 * entry);
    entry_score    = score >> (29 * entry);
    if (word == 4'd0)
      return {tag, 13'd0, count};
    if (word[0])
      return {valid[entry], flag[entry], 7'd0, entry_template[0], 6'd0, entry_angle[0]};
    return {{3{entry_score[0][28]}}, entry_score[0]};
  endfunction

  logic       take;
  logic       last_take;
  logic [3:0] word;
  logic [31:0] continue_word;
  logic [31:0] first_word;

  assign take      = res_valid && res_ready;
  assign last_take = take && (word == 4'd8);

  assign continue_word = record_word(slot_tag[read_slot], slot_count[read_slot],
                                     slot_valid[read_slot], slot_flag[read_slot],
                                     slot_template[read_slot], slot_angle[read_slot],
                                     slot_score[read_slot], word + 4'd1);
  assign first_word = {slot_tag[read_slot], 13'd0, slot_count[read_slot]};

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_data    <= '0;
      word        <= '0;
      read_slot   <= 1'b0;
      slot_full   <= '0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= last_take;

      if (record_valid)
        slot_full[write_slot] <= 1'b1;

      if (last_take) begin
        slot_full[read_slot] <= 1'b0;
        read_slot            <= !read_slot;
      end

      // Records are separated by one idle cycle
      if (take && !last_take) begin
        res_data <= continue_word;
        word     <= word + 4'd1;
      end else if (last_take) begin
        res_valid <= 1'b0;
      end else if (!res_valid && slot_full[read_slot]) begin
        res_valid <= 1'b1;
        res_data  <= first_word;
        word      <= '0;
      end
    end
  end

endmodule
