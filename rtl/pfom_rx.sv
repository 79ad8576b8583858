// ============================================================================
// pfom_rx.sv  Input packet parser and configuration registers
// ============================================================================

module pfom_rx (
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,

  // Frame header
  output logic        frame_start,
  output logic [15:0] frame_tag,
  output logic [9:0]  frame_center_x,
  output logic [9:0]  frame_center_y,
  output logic [5:0]  frame_radius_step,
  output logic [15:0] frame_threshold,

  // Frame words
  output logic        frame_write_valid,
  output logic [8:0]  frame_write_address,
  output logic [63:0] frame_write_data,
  output logic        frame_write_last,
  input  logic        frame_free,

  // Template words
  output logic        template_write_valid,
  output logic [6:0]  template_write_index,
  output logic [5:0]  template_write_word,
  output logic [63:0] template_write_data,
  input  logic        template_write_ready,

  input  logic        correlate_done
);

  // ==========================================================================
  // Packet types and registers
  // ==========================================================================

  localparam logic [3:0] TYPE_CONFIG   = 4'd1;
  localparam logic [3:0] TYPE_TEMPLATE = 4'd2;
  localparam logic [3:0] TYPE_FRAME    = 4'd3;

  localparam logic [3:0] REGISTER_CENTER_X    = 4'd0;
  localparam logic [3:0] REGISTER_CENTER_Y    = 4'd1;
  localparam logic [3:0] REGISTER_RADIUS_STEP = 4'd2;
  localparam logic [3:0] REGISTER_THRESHOLD   = 4'd3;

  localparam logic [9:0]  CENTER_RESET    = 10'd512;
  localparam logic [5:0]  STEP_RESET      = 6'd32;
  localparam logic [15:0] THRESHOLD_RESET = 16'd0;

  localparam logic [9:0] FRAME_LAST_BEAT    = 10'd1023;
  localparam logic [9:0] TEMPLATE_LAST_BEAT = 10'd127;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_FRAME,
    STATE_TEMPLATE
  } packet_state_t;

  packet_state_t packet_state;
  logic [9:0]    beat_count;
  logic [3:0]    frames_outstanding;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // Every beat is registered before decode. The data register loads in every
  // cycle and only a taken beat is marked valid, so the port sees no enable.
  logic        beat_taken;
  logic        stage_valid;
  logic [31:0] stage_data;

  assign beat_taken = rx_valid & rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
    end else begin
      stage_valid <= beat_taken;
      stage_data  <= rx_data;
    end
  end

  // ==========================================================================
  // Staged beat
  // ==========================================================================

  logic [3:0] header_type;
  logic       stage_header;
  logic       stage_opens;
  logic       header_taken;
  logic       payload_taken;
  logic       last_beat;

  assign header_type  = stage_data[31:28];
  assign stage_header = (packet_state == STATE_HEADER);
  assign stage_opens  = (header_type == TYPE_FRAME) | (header_type == TYPE_TEMPLATE);

  // A taken beat is never refused here, because rx_ready already checked it
  assign header_taken  = stage_valid & stage_header;
  assign payload_taken = stage_valid & ~stage_header;

  assign last_beat = (packet_state == STATE_FRAME) ? (beat_count == FRAME_LAST_BEAT)
                                                   : (beat_count == TEMPLATE_LAST_BEAT);

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  // The offered beat follows the staged one, so its place in the packet is
  // found from the staged beat and the state before it.
  logic port_header;
  logic port_frame;
  logic port_odd;

  assign port_header = stage_header ? ~(stage_valid & stage_opens) : (stage_valid & last_beat);
  assign port_frame  = stage_header ? (header_type == TYPE_FRAME) : (packet_state == STATE_FRAME);
  assign port_odd    = ~stage_header & (stage_valid ^ beat_count[0]);

  // A template word is busy while it can still be taken a cycle later. The
  // word completed by the staged beat counts, because it is offered next.
  logic template_pending;
  logic word_busy;

  assign template_pending = template_write_valid & ~template_write_ready;
  assign word_busy        = template_pending | (stage_valid & (packet_state == STATE_TEMPLATE) & beat_count[0]);

  // Frame and template headers wait for the last template word to leave,
  // because they reuse the word register and the template index.
  logic frame_ready;
  logic template_ready;
  logic header_ready;
  logic payload_ready;

  assign frame_ready    = frame_free & ~word_busy;
  assign template_ready = (frames_outstanding == '0) & ~word_busy;

  always_comb begin
    case (rx_data[31:28])
      TYPE_FRAME:    header_ready = frame_ready;
      TYPE_TEMPLATE: header_ready = template_ready;
      default:       header_ready = 1'b1;
    endcase
  end

  // The word register is shared, so the beat that completes a template word
  // waits while the previous word is offered and not taken.
  assign payload_ready = port_frame | ~(port_odd & template_pending);

  // The synchronized reset gates rx_ready directly, so that the first cycle
  // after the release can take a header.
  assign rx_ready = rst_n & (port_header ? header_ready : payload_ready);

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= STATE_HEADER;
      beat_count   <= '0;
    end else if (header_taken) begin
      beat_count <= '0;
      case (header_type)
        TYPE_FRAME:    packet_state <= STATE_FRAME;
        TYPE_TEMPLATE: packet_state <= STATE_TEMPLATE;
        default:       packet_state <= STATE_HEADER;
      endcase
    end else if (payload_taken) begin
      beat_count <= beat_count + 10'd1;
      if (last_beat) begin
        packet_state <= STATE_HEADER;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [9:0]  center_x;
  logic [9:0]  center_y;
  logic [5:0]  radius_step;
  logic [15:0] threshold;
  logic        config_write;

  assign config_write = header_taken & (header_type == TYPE_CONFIG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x    <= CENTER_RESET;
      center_y    <= CENTER_RESET;
      radius_step <= STEP_RESET;
      threshold   <= THRESHOLD_RESET;
    end else if (config_write) begin
      case (stage_data[19:16])
        REGISTER_CENTER_X:    center_x    <= stage_data[9:0];
        REGISTER_CENTER_Y:    center_y    <= stage_data[9:0];
        REGISTER_RADIUS_STEP: radius_step <= stage_data[5:0];
        REGISTER_THRESHOLD:   threshold   <= stage_data[15:0];
        default:              ;
      endcase
    end
  end

  // ==========================================================================
  // Frame header
  // ==========================================================================

  logic frame_header;

  assign frame_header = header_taken & (header_type == TYPE_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start       <= 1'b0;
      frame_tag         <= '0;
      frame_center_x    <= '0;
      frame_center_y    <= '0;
      frame_radius_step <= '0;
      frame_threshold   <= '0;
    end else begin
      frame_start <= frame_header;
      if (frame_header) begin
        frame_tag         <= stage_data[15:0];
        frame_center_x    <= center_x;
        frame_center_y    <= center_y;
        frame_radius_step <= radius_step;
        frame_threshold   <= threshold;
      end
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Template components of -128 become -127
  function automatic logic [31:0] clamp_components(input logic [31:0] beat);
    for (int b = 0; b < 4; b++) begin
      clamp_components[8*b +: 8] = (beat[8*b +: 8] == 8'h80) ? 8'h81 : beat[8*b +: 8];
    end
  endfunction

  logic [31:0] beat_data;
  logic [31:0] word_low;
  logic [63:0] word_data;
  logic        word_done;

  assign beat_data = (packet_state == STATE_TEMPLATE) ? clamp_components(stage_data) : stage_data;
  assign word_done = payload_taken & beat_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low  <= '0;
      word_data <= '0;
    end else if (payload_taken) begin
      if (beat_count[0]) begin
        word_data <= {beat_data, word_low};
      end else begin
        word_low <= beat_data;
      end
    end
  end

  assign frame_write_data    = word_data;
  assign template_write_data = word_data;

  // ==========================================================================
  // Frame writes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write_valid   <= 1'b0;
      frame_write_address <= '0;
      frame_write_last    <= 1'b0;
    end else begin
      frame_write_valid <= word_done & (packet_state == STATE_FRAME);
      frame_write_last  <= word_done & (packet_state == STATE_FRAME) & last_beat;
      if (word_done) begin
        frame_write_address <= beat_count[9:1];
      end
    end
  end

  // ==========================================================================
  // Template writes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_write_valid <= 1'b0;
      template_write_index <= '0;
      template_write_word  <= '0;
    end else begin
      if (header_taken & (header_type == TYPE_TEMPLATE)) begin
        template_write_index <= stage_data[6:0];
      end
      if (word_done & (packet_state == STATE_TEMPLATE)) begin
        template_write_valid <= 1'b1;
        template_write_word  <= beat_count[6:1];
      end else if (template_write_ready) begin
        template_write_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frames ahead of correlation
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_outstanding <= '0;
    end else begin
      case ({frame_header, correlate_done})
        2'b10:   frames_outstanding <= frames_outstanding + 4'd1;
        2'b01:   frames_outstanding <= frames_outstanding - 4'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(correlate_done && !frame_header && frames_outstanding == '0))
        else $error("pfom_rx: correlate_done with no frame outstanding");
    end
  end

endmodule
