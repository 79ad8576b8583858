// ============================================================================
// pfom_polar.sv  Polar coordinate generator and bilinear resampler
// ============================================================================

module pfom_polar
  import pfom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Complete frame
  input  logic        frame_full,
  input  logic [15:0] full_tag,
  input  logic [9:0]  full_center_x,
  input  logic [9:0]  full_center_y,
  input  logic [5:0]  full_radius_step,
  input  logic [15:0] full_threshold,

  // Frame store read port
  output logic        frame_read_valid,
  output logic [8:0]  frame_read_address,
  input  logic [63:0] frame_read_data,
  output logic        frame_release,

  // Sample stream
  output logic        sample_valid,
  output logic [7:0]  sample_data,
  output logic        sample_first,
  output logic [31:0] sample_meta,
  input  logic        sample_ready
);

  localparam int SLOTS_USED   = 4;
  localparam int OUTPUT_DEPTH = 8;

  // ==========================================================================
  // Frame control
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_RELEASE
  } frame_state_t;

  frame_state_t frame_state;
  logic         frame_begin;
  logic         frame_end;
  logic [9:0]   center_x;
  logic [9:0]   center_y;
  logic [5:0]   radius_step;

  assign frame_begin = (frame_state == STATE_IDLE) & frame_full;

  // The release waits one cycle in STATE_RELEASE, so that frame_full of the
  // next buffer has settled before it is looked at again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state   <= STATE_IDLE;
      frame_release <= 1'b0;
      center_x      <= '0;
      center_y      <= '0;
      radius_step   <= '0;
      sample_meta   <= '0;
    end else begin
      frame_release <= 1'b0;
      case (frame_state)
        STATE_IDLE: begin
          if (frame_full) begin
            frame_state <= STATE_RUN;
            center_x    <= full_center_x;
            center_y    <= full_center_y;
            radius_step <= full_radius_step;
            sample_meta <= {full_tag, full_threshold};
          end
        end
        STATE_RUN: begin
          if (frame_end) begin
            frame_state   <= STATE_RELEASE;
            frame_release <= 1'b1;
          end
        end
        default: begin
          frame_state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Sample counters
  // ==========================================================================

  logic       advance;
  logic       plan_load;
  logic       generating;
  logic [4:0] angle;
  logic [3:0] radius_index;
  logic [9:0] radius;
  logic       count_first;
  logic       count_last;

  assign count_first = (radius_index == 4'd0) & (angle == 5'd0);
  assign count_last  = (radius_index == 4'd15) & (angle == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating   <= 1'b0;
      angle        <= '0;
      radius_index <= '0;
      radius       <= '0;
    end else if (frame_begin) begin
      generating   <= 1'b1;
      angle        <= '0;
      radius_index <= '0;
      radius       <= {4'd0, full_radius_step};
    end else if (advance && generating) begin
      angle <= angle + 5'd1;
      if (angle == 5'd31) begin
        radius_index <= radius_index + 4'd1;
        radius       <= radius + {4'd0, radius_step};
      end
      if (count_last) begin
        generating <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Coordinate pipeline
  // ==========================================================================

  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;

  assign cos_value = cos10(angle);
  assign sin_value = sin10(angle);

  // Stage 1, table lookup
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic [9:0]  stage1_radius;
  logic [10:0] stage1_cos_magnitude;
  logic [10:0] stage1_sin_magnitude;
  logic        stage1_cos_negative;
  logic        stage1_sin_negative;

  // Stage 2, partial products
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic [15:0] stage2_cos_low;
  logic [14:0] stage2_cos_high;
  logic [15:0] stage2_sin_low;
  logic [14:0] stage2_sin_high;
  logic        stage2_cos_negative;
  logic        stage2_sin_negative;

  // Stage 3, positions in sixteenths
  logic               stage3_valid;
  logic               stage3_first;
  logic               stage3_last;
  logic signed [11:0] stage3_x;
  logic signed [11:0] stage3_y;

  // Stage 4, words and pixels of the sample
  logic            stage4_valid;
  logic            stage4_first;
  logic            stage4_last;
  logic [3:0]      stage4_need;
  logic [3:0][8:0] stage4_address;
  logic [3:0]      stage4_pixel_valid;
  logic [2:0]      stage4_offset;
  logic            stage4_crossing;
  logic [3:0]      stage4_fraction_x;
  logic [3:0]      stage4_fraction_y;

  // Products and offsets
  logic [20:0]        cos_product;
  logic [20:0]        sin_product;
  logic signed [21:0] cos_signed;
  logic signed [21:0] sin_signed;
  logic signed [11:0] x_position;
  logic signed [11:0] y_position;

  assign cos_product = {5'd0, stage2_cos_low} + {stage2_cos_high, 6'd0};
  assign sin_product = {5'd0, stage2_sin_low} + {stage2_sin_high, 6'd0};
  assign cos_signed  = stage2_cos_negative ? -$signed({1'b0, cos_product}) : $signed({1'b0, cos_product});
  assign sin_signed  = stage2_sin_negative ? -$signed({1'b0, sin_product}) : $signed({1'b0, sin_product});
  assign x_position  = $signed({2'b00, center_x}) + 12'(cos_signed >>> 10);
  assign y_position  = $signed({2'b00, center_y}) + 12'(sin_signed >>> 10);

  // Neighbourhood
  logic signed [7:0] column0;
  logic signed [7:0] column1;
  logic signed [7:0] row0;
  logic signed [7:0] row1;
  logic [3:0]        fraction_x;
  logic [3:0]        fraction_y;
  logic              left_valid;
  logic              right_valid;
  logic              row0_valid;
  logic              row1_valid;
  logic              crossing;
  logic              second_valid;

  assign column0      = stage3_x[11:4];
  assign column1      = column0 + 8'sd1;
  assign row0         = stage3_y[11:4];
  assign row1         = row0 + 8'sd1;
  assign fraction_x   = stage3_x[3:0];
  assign fraction_y   = stage3_y[3:0];
  assign left_valid   = (column0[7:6] == 2'b00);
  assign right_valid  = (column1[7:6] == 2'b00);
  assign row0_valid   = (row0[7:6] == 2'b00);
  assign row1_valid   = (row1[7:6] == 2'b00) & (fraction_y != 4'd0);
  assign crossing     = (column0[2:0] == 3'd7) & (fraction_x != 4'd0);
  assign second_valid = (fraction_x != 4'd0) & (crossing ? right_valid : left_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid         <= 1'b0;
      stage1_first         <= 1'b0;
      stage1_last          <= 1'b0;
      stage1_radius        <= '0;
      stage1_cos_magnitude <= '0;
      stage1_sin_magnitude <= '0;
      stage1_cos_negative  <= 1'b0;
      stage1_sin_negative  <= 1'b0;
      stage2_valid         <= 1'b0;
      stage2_first         <= 1'b0;
      stage2_last          <= 1'b0;
      stage2_cos_low       <= '0;
      stage2_cos_high      <= '0;
      stage2_sin_low       <= '0;
      stage2_sin_high      <= '0;
      stage2_cos_negative  <= 1'b0;
      stage2_sin_negative  <= 1'b0;
      stage3_valid         <= 1'b0;
      stage3_first         <= 1'b0;
      stage3_last          <= 1'b0;
      stage3_x             <= '0;
      stage3_y             <= '0;
      stage4_valid         <= 1'b0;
      stage4_first         <= 1'b0;
      stage4_last          <= 1'b0;
      stage4_need          <= '0;
      stage4_address       <= '0;
      stage4_pixel_valid   <= '0;
      stage4_offset        <= '0;
      stage4_crossing      <= 1'b0;
      stage4_fraction_x    <= '0;
      stage4_fraction_y    <= '0;
    end else if (advance) begin

      // Lookup
      stage1_valid         <= generating;
      stage1_first         <= count_first;
      stage1_last          <= count_last;
      stage1_radius        <= radius;
      stage1_cos_negative  <= cos_value[11];
      stage1_sin_negative  <= sin_value[11];
      stage1_cos_magnitude <= 11'(cos_value[11] ? -cos_value : cos_value);
      stage1_sin_magnitude <= 11'(sin_value[11] ? -sin_value : sin_value);

      // Partial products
      stage2_valid        <= stage1_valid;
      stage2_first        <= stage1_first;
      stage2_last         <= stage1_last;
      stage2_cos_low      <= stage1_radius * stage1_cos_magnitude[5:0];
      stage2_cos_high     <= stage1_radius * stage1_cos_magnitude[10:6];
      stage2_sin_low      <= stage1_radius * stage1_sin_magnitude[5:0];
      stage2_sin_high     <= stage1_radius * stage1_sin_magnitude[10:6];
      stage2_cos_negative <= stage1_cos_negative;
      stage2_sin_negative <= stage1_sin_negative;

      // Positions
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last  <= stage2_last;
      stage3_x     <= x_position;
      stage3_y     <= y_position;

      // Words: row 0 left and right, row 1 left and right
      stage4_valid          <= stage3_valid;
      stage4_first          <= stage3_first;
      stage4_last           <= stage3_last;
      stage4_need[0]        <= row0_valid & left_valid;
      stage4_need[1]        <= row0_valid & crossing & right_valid;
      stage4_need[2]        <= row1_valid & left_valid;
      stage4_need[3]        <= row1_valid & crossing & right_valid;
      stage4_address[0]     <= {row0[5:0], column0[5:3]};
      stage4_address[1]     <= {row0[5:0], column1[5:3]};
      stage4_address[2]     <= {row1[5:0], column0[5:3]};
      stage4_address[3]     <= {row1[5:0], column1[5:3]};
      stage4_pixel_valid[0] <= row0_valid & left_valid;
      stage4_pixel_valid[1] <= row0_valid & second_valid;
      stage4_pixel_valid[2] <= row1_valid & left_valid;
      stage4_pixel_valid[3] <= row1_valid & second_valid;
      stage4_offset         <= column0[2:0];
      stage4_crossing       <= crossing;
      stage4_fraction_x     <= fraction_x;
      stage4_fraction_y     <= fraction_y;
    end
  end

  // ==========================================================================
  // Word slots and read planning
  // ==========================================================================

  // Four slots hold the words of the latest samples. A needed word that
  // already has a slot is not read again, and a missing one takes a slot
  // that the new sample does not use.
  logic [SLOTS_USED-1:0][8:0] slot_tag;
  logic [SLOTS_USED-1:0]      slot_valid;

  logic [SLOTS_USED-1:0]      match [4];
  logic [3:0]                 hit;
  logic [3:0][1:0]            hit_slot;
  logic [SLOTS_USED-1:0]      slot_used;
  logic [SLOTS_USED-1:0]      slot_spare;
  logic [3:0]                 miss;
  logic [3:0][1:0]            load_slot;

  always_comb begin
    slot_used = '0;
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < SLOTS_USED; s++) begin
        match[q][s] = slot_valid[s] & (slot_tag[s] == stage4_address[q]);
      end
      hit[q]      = stage4_need[q] & (|match[q]);
      hit_slot[q] = 2'd0;
      for (int s = SLOTS_USED - 1; s >= 0; s--) begin
        if (match[q][s]) begin
          hit_slot[q] = 2'(s);
        end
      end
      if (stage4_need[q]) begin
        slot_used = slot_used | match[q];
      end
    end

    // Misses take the lowest spare slots in word order
    slot_spare = ~slot_used;
    for (int q = 0; q < 4; q++) begin
      miss[q]      = stage4_need[q] & ~hit[q];
      load_slot[q] = hit_slot[q];
      if (miss[q]) begin
        for (int s = SLOTS_USED - 1; s >= 0; s--) begin
          if (slot_spare[s]) begin
            load_slot[q] = 2'(s);
          end
        end
        slot_spare[load_slot[q]] = 1'b0;
      end
    end
  end

  // Plan of the current sample
  logic            plan_valid;
  logic [3:0]      plan_pending;
  logic [3:0][8:0] plan_address;
  logic [3:0][1:0] plan_slot;
  logic [3:0]      plan_pixel_valid;
  logic [2:0]      plan_offset;
  logic            plan_crossing;
  logic [3:0]      plan_fraction_x;
  logic [3:0]      plan_fraction_y;
  logic            plan_first;
  logic            plan_last;

  logic [1:0] issue_position;
  logic       issue;
  logic       plan_end;
  logic [3:0] samples_reserved;

  always_comb begin
    issue_position = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (plan_pending[q]) begin
        issue_position = 2'(q);
      end
    end
  end

  assign issue     = plan_valid & (|plan_pending);
  assign plan_end  = plan_valid & ((plan_pending & (plan_pending - 4'd1)) == 4'd0);
  assign plan_load = (~plan_valid | plan_end) & stage4_valid & (samples_reserved != 4'(OUTPUT_DEPTH));
  assign advance   = ~stage4_valid | plan_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag         <= '0;
      slot_valid       <= '0;
      plan_valid       <= 1'b0;
      plan_pending     <= '0;
      plan_address     <= '0;
      plan_slot        <= '0;
      plan_pixel_valid <= '0;
      plan_offset      <= '0;
      plan_crossing    <= 1'b0;
      plan_fraction_x  <= '0;
      plan_fraction_y  <= '0;
      plan_first       <= 1'b0;
      plan_last        <= 1'b0;
    end else begin
      if (issue) begin
        plan_pending[issue_position] <= 1'b0;
      end

      if (frame_begin) begin
        slot_valid <= '0;
      end

      if (plan_load) begin
        plan_valid       <= 1'b1;
        plan_pending     <= miss;
        plan_address     <= stage4_address;
        plan_slot        <= load_slot;
        plan_pixel_valid <= stage4_pixel_valid;
        plan_offset      <= stage4_offset;
        plan_crossing    <= stage4_crossing;
        plan_fraction_x  <= stage4_fraction_x;
        plan_fraction_y  <= stage4_fraction_y;
        plan_first       <= stage4_first;
        plan_last        <= stage4_last;
        for (int q = 0; q < 4; q++) begin
          if (miss[q]) begin
            slot_tag[load_slot[q]]   <= stage4_address[q];
            slot_valid[load_slot[q]] <= 1'b1;
          end
        end
      end else if (plan_end) begin
        plan_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Reads and returns
  // ==========================================================================

  logic       read_valid;
  logic [8:0] read_address;
  logic [1:0] read_slot;
  logic [1:0] return_valid;
  logic [1:0] return_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_address   <= '0;
      read_slot      <= '0;
      return_valid   <= '0;
      return_slot[0] <= '0;
      return_slot[1] <= '0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_address <= plan_address[issue_position];
        read_slot    <= plan_slot[issue_position];
      end
      return_valid   <= {return_valid[0], read_valid};
      return_slot[0] <= read_slot;
      return_slot[1] <= return_slot[0];
    end
  end

  assign frame_read_valid   = read_valid;
  assign frame_read_address = read_address;

  // A word stands on frame_read_data two cycles after its read
  logic [SLOTS_USED-1:0][63:0] slot_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else if (return_valid[1]) begin
      slot_data[return_slot[1]] <= frame_read_data;
    end
  end

  // ==========================================================================
  // Sample delay to the gather
  // ==========================================================================

  // A sample is gathered four cycles after its plan ends, when its last word
  // is in its slot. Reads of the next sample land one cycle after that.
  localparam int GATHER_DELAY = 4;

  typedef struct packed {
    logic [3:0][1:0] slot;
    logic [3:0]      pixel_valid;
    logic [2:0]      offset;
    logic            crossing;
    logic [3:0]      fraction_x;
    logic [3:0]      fraction_y;
    logic            first;
    logic            last;
  } sample_plan_t;

  logic [GATHER_DELAY-1:0] delay_valid;
  sample_plan_t            delay_plan [GATHER_DELAY];
  sample_plan_t            plan_entry;
  sample_plan_t            release_entry;

  assign plan_entry.slot        = plan_slot;
  assign plan_entry.pixel_valid = plan_pixel_valid;
  assign plan_entry.offset      = plan_offset;
  assign plan_entry.crossing    = plan_crossing;
  assign plan_entry.fraction_x  = plan_fraction_x;
  assign plan_entry.fraction_y  = plan_fraction_y;
  assign plan_entry.first       = plan_first;
  assign plan_entry.last        = plan_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      for (int d = 0; d < GATHER_DELAY; d++) begin
        delay_plan[d] <= '0;
      end
    end else begin
      delay_valid   <= {delay_valid[GATHER_DELAY-2:0], plan_end};
      delay_plan[0] <= plan_entry;
      for (int d = 1; d < GATHER_DELAY; d++) begin
        delay_plan[d] <= delay_plan[d-1];
      end
    end
  end

  // The frame store is released once the last read has been presented
  assign release_entry = delay_plan[0];
  assign frame_end     = delay_valid[0] & release_entry.last;

  // ==========================================================================
  // Pixel gather
  // ==========================================================================

  sample_plan_t    gather_plan;
  logic            gather_valid;
  logic [3:0]      gather_pixel_valid;
  logic [2:0]      gather_offset;
  logic            gather_crossing;
  logic [2:0]      next_offset;
  logic [63:0]     row0_word;
  logic [63:0]     row1_word;
  logic [63:0]     row0_right_word;
  logic [63:0]     row1_right_word;
  logic [7:0]      row0_right;
  logic [7:0]      row1_right;
  logic [3:0][7:0] pixel;

  assign gather_plan        = delay_plan[GATHER_DELAY-1];
  assign gather_valid       = delay_valid[GATHER_DELAY-1];
  assign gather_pixel_valid = gather_plan.pixel_valid;
  assign gather_offset      = gather_plan.offset;
  assign gather_crossing    = gather_plan.crossing;
  assign next_offset        = gather_offset + 3'd1;

  // Left words of both rows, and byte 0 of the right words
  assign row0_word       = slot_data[gather_plan.slot[0]];
  assign row1_word       = slot_data[gather_plan.slot[2]];
  assign row0_right_word = slot_data[gather_plan.slot[1]];
  assign row1_right_word = slot_data[gather_plan.slot[3]];
  assign row0_right      = row0_right_word[7:0];
  assign row1_right      = row1_right_word[7:0];

  always_comb begin
    pixel[0] = row0_word[8*gather_offset +: 8];
    pixel[1] = gather_crossing ? row0_right : row0_word[8*next_offset +: 8];
    pixel[2] = row1_word[8*gather_offset +: 8];
    pixel[3] = gather_crossing ? row1_right : row1_word[8*next_offset +: 8];

    // Off-frame and unread neighbours
    for (int p = 0; p < 4; p++) begin
      if (!gather_pixel_valid[p]) begin
        pixel[p] = 8'd0;
      end
    end
  end

  logic            neighbours_valid;
  logic [3:0][7:0] neighbours;
  logic [3:0]      neighbours_fraction_x;
  logic [3:0]      neighbours_fraction_y;
  logic            neighbours_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbours_valid      <= 1'b0;
      neighbours            <= '0;
      neighbours_fraction_x <= '0;
      neighbours_fraction_y <= '0;
      neighbours_first      <= 1'b0;
    end else begin
      neighbours_valid <= gather_valid;
      if (gather_valid) begin
        neighbours            <= pixel;
        neighbours_fraction_x <= gather_plan.fraction_x;
        neighbours_fraction_y <= gather_plan.fraction_y;
        neighbours_first      <= gather_plan.first;
      end
    end
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  // Rows first, then columns. Both forms give the same exact v.
  logic signed [12:0] row0_value;
  logic signed [12:0] row1_value;

  assign row0_value = 13'(16 * $signed({1'b0, neighbours[0]}))
                    + 13'($signed({1'b0, neighbours_fraction_x})
                          * ($signed({1'b0, neighbours[1]}) - $signed({1'b0, neighbours[0]})));
  assign row1_value = 13'(16 * $signed({1'b0, neighbours[2]}))
                    + 13'($signed({1'b0, neighbours_fraction_x})
                          * ($signed({1'b0, neighbours[3]}) - $signed({1'b0, neighbours[2]})));

  logic        rows_valid;
  logic [11:0] rows [2];
  logic [3:0]  rows_fraction_y;
  logic        rows_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid      <= 1'b0;
      rows[0]         <= '0;
      rows[1]         <= '0;
      rows_fraction_y <= '0;
      rows_first      <= 1'b0;
    end else begin
      rows_valid <= neighbours_valid;
      if (neighbours_valid) begin
        rows[0]         <= row0_value[11:0];
        rows[1]         <= row1_value[11:0];
        rows_fraction_y <= neighbours_fraction_y;
        rows_first      <= neighbours_first;
      end
    end
  end

  logic signed [17:0] column_value;
  logic [7:0]         sample_value;

  assign column_value = 18'(16 * $signed({1'b0, rows[0]}))
                      + 18'($signed({1'b0, rows_fraction_y})
                            * ($signed({1'b0, rows[1]}) - $signed({1'b0, rows[0]})))
                      + 18'sd128;
  assign sample_value = column_value[15:8];

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // Every sample holds a place from its plan to its handshake, so the
  // pipeline never has to stop behind a full queue.
  logic [8:0] queue [OUTPUT_DEPTH];
  logic [8:0] queue_head;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic       sample_taken;

  assign sample_taken = sample_valid & sample_ready;
  assign sample_valid = (queue_count != 4'd0);
  assign queue_head   = queue[queue_read];
  assign sample_data  = queue_head[7:0];
  assign sample_first = queue_head[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < OUTPUT_DEPTH; e++) begin
        queue[e] <= '0;
      end
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (rows_valid) begin
        queue[queue_write] <= {rows_first, sample_value};
        queue_write        <= queue_write + 3'd1;
      end
      if (sample_taken) begin
        queue_read <= queue_read + 3'd1;
      end
      case ({rows_valid, sample_taken})
        2'b10:   queue_count <= queue_count + 4'd1;
        2'b01:   queue_count <= queue_count - 4'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_reserved <= '0;
    end else begin
      case ({plan_load, sample_taken})
        2'b10:   samples_reserved <= samples_reserved + 4'd1;
        2'b01:   samples_reserved <= samples_reserved - 4'd1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rows_valid && queue_count == 4'(OUTPUT_DEPTH)))
        else $error("pfom_polar: output queue overflow");
    end
  end

endmodule
