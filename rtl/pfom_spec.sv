// ============================================================================
// pfom_spec.sv  Spectrum store and broadcast sequencer
// ============================================================================

module pfom_spec
  import pfom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        spectrum_begin,
  input  logic [31:0] spectrum_meta,
  output logic        spectrum_wait,
  input  logic        spectrum_write_valid,
  input  logic [5:0]  spectrum_write_address,
  input  logic [63:0] spectrum_write_data,
  input  logic        exponent_write_valid,
  input  logic [3:0]  exponent_write_radius,
  input  logic [1:0]  exponent_write_value,
  input  logic        spectrum_done,
  output logic        spectrum_free,

  input  logic        template_write_valid,
  input  logic [6:0]  template_write_index,
  input  logic [5:0]  template_write_word,
  input  logic [63:0] template_write_data,
  output logic        template_write_ready,

  output logic        correlate_start,
  output logic [31:0] correlate_meta,
  output logic        correlate_done,
  input  logic        record_sent,

  output logic        bc_valid,
  output logic        bc_write,
  output logic [3:0]  bc_sel,
  output logic [3:0]  bc_drain,
  output logic [10:0] bc_addr,
  output logic [63:0] bc_data,
  output logic [1:0]  bc_exp
);

  // Drain of partition p follows a pass's last read slot by 5 + 16p slots
  localparam int DRAIN_FIRST = 5;
  localparam int DRAIN_LAST  = DRAIN_FIRST + 16 * (PARTITIONS - 1);

  // ==========================================================================
  // Buffer bookkeeping
  // ==========================================================================

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] filled;
  logic [1:0] reserved;

  logic       reading;
  logic       frame_end;
  logic       start;
  logic       template_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      filled        <= '0;
      spectrum_free <= 1'b0;
      reserved      <= '0;
    end else begin
      if (spectrum_done)
        write_pointer <= ~write_pointer;

      // A buffer is released on the edge of its last read
      if (frame_end)
        read_pointer <= ~read_pointer;

      filled        <= filled + 2'(spectrum_done) - 2'(frame_end);
      spectrum_free <= (filled + 2'(spectrum_done) - 2'(frame_end)) != 2'd2;
      reserved      <= reserved + 2'(start) - 2'(record_sent);
    end
  end

  // Both buffers hold spectra that have not started correlation
  assign spectrum_wait = (filled == 2'd2) && !reading;

  // ==========================================================================
  // Frame tags
  // ==========================================================================

  // The tag and threshold of a frame are written when the transform takes
  // its first sample. The buffer's own entry is free then, because its last
  // frame has started correlation, and spectrum_wait holds the sample off
  // while both entries wait.
  logic [1:0]        meta_clock;
  logic [1:0][31:0]  frame_meta;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_meta
    pfom_clkgate u_meta_gate (
      .clk         (clk),
      .enable      (spectrum_begin && (write_pointer == buffer[0])),
      .test_enable (scan_mode),
      .gated_clk   (meta_clock[buffer])
    );

    logic [31:0] tag;

    always_ff @(posedge meta_clock[buffer] or negedge rst_n) begin
      if (!rst_n)
        tag <= '0;
      else
        tag <= spectrum_meta;
    end

    assign frame_meta[buffer] = tag;
  end

  // Valid with correlate_start
  assign correlate_meta = frame_meta[read_pointer];

  // ==========================================================================
  // Exponents
  // ==========================================================================

  logic [1:0] exponent_store [2][RADII];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++)
        for (int radius = 0; radius < RADII; radius++)
          exponent_store[buffer][radius] <= '0;
    end else if (exponent_write_valid) begin
      exponent_store[write_pointer][exponent_write_radius] <= exponent_write_value;
    end
  end

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  // The slot stage holds the address of the previous cycle's read, or 0.
  // The read address is that address plus its completed word, and it wraps
  // to 0 after a frame's last word, so no separate counter is kept.
  logic        slot_read;
  logic        slot_write;
  logic        slot_buffer;
  logic        slot_second;
  logic [10:0] slot_address;
  logic [10:0] read_address;
  logic        slot_advance;
  logic        word_done;
  logic        pass_end;
  logic        frame_waiting;

  // With two lanes every word is read in two consecutive slots
  assign slot_advance = slot_read && ((LANES == 4) || slot_second);
  assign read_address = slot_address + 11'(slot_advance);
  assign word_done    = (LANES == 4) || (slot_read && !slot_second);
  assign pass_end     = reading && word_done && (read_address[5:0] == 6'd63);
  assign frame_end    = pass_end && (read_address[10:6] == 5'd31);

  // Back to back with the previous frame when its last read is in this slot
  assign frame_waiting = reading ? (frame_end && filled == 2'd2) : (filled != 2'd0);
  assign start         = frame_waiting && (reserved != 2'd2) && !template_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      correlate_start <= 1'b0;
    end else begin
      correlate_start <= start;
      if (start)
        reading <= 1'b1;
      else if (frame_end)
        reading <= 1'b0;
    end
  end

  // ==========================================================================
  // Drain schedule
  // ==========================================================================

  // The count runs one cycle late, so the requests load the bus registers
  // directly.
  logic       drain_active;
  logic [5:0] drain_count;
  logic [3:0] drain_request;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++)
      drain_request[partition] = drain_active && (drain_count == 6'(DRAIN_FIRST + 1 + 16 * partition));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count  <= '0;
    end else if (pass_end) begin
      drain_active <= 1'b1;
      drain_count  <= 6'd1;
    end else if (drain_active) begin
      drain_count <= drain_count + 6'd1;
      if (drain_count == 6'(DRAIN_LAST + 1))
        drain_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Template writes
  // ==========================================================================

  // Writes are taken at most every other cycle and never in the cycle after
  // a frame's last read, so a template word can be loaded into bc_data one
  // cycle early without meeting a read word.
  assign template_take = template_write_valid && template_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      template_write_ready <= 1'b0;
    else
      template_write_ready <= !(start || reading) && !template_take;
  end

  // ==========================================================================
  // Spectrum buffers
  // ==========================================================================

  logic [1:0]       buffer_read;
  logic [1:0]       buffer_write;
  logic [1:0][5:0]  buffer_address;
  logic [1:0][63:0] buffer_data;
  logic [1:0]       capture_clock;
  logic [1:0][63:0] capture;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign buffer_read[buffer]    = reading && (read_pointer == buffer[0]);
    assign buffer_write[buffer]   = spectrum_write_valid && (write_pointer == buffer[0]);
    assign buffer_address[buffer] = buffer_write[buffer] ? spectrum_write_address : read_address[5:0];

    pfom_sram_64x64 u_sram (
      .clk        (clk),
      .read       (buffer_read[buffer]),
      .write      (buffer_write[buffer]),
      .address    (buffer_address[buffer]),
      .write_data (spectrum_write_data),
      .read_data  (buffer_data[buffer])
    );

    // Capture at the macro pins, clocked only after a read of this buffer
    pfom_clkgate u_capture_gate (
      .clk         (clk),
      .enable      (slot_read && (slot_buffer == buffer[0])),
      .test_enable (scan_mode),
      .gated_clk   (capture_clock[buffer])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clock[buffer] or negedge rst_n) begin
      if (!rst_n)
        captured <= '0;
      else
        captured <= buffer_data[buffer];
    end

    assign capture[buffer] = captured;
  end

  // ==========================================================================
  // Broadcast slots
  // ==========================================================================

  // Slot stage, aligned with the read edge of the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read    <= 1'b0;
      slot_write   <= 1'b0;
      slot_buffer  <= 1'b0;
      slot_second  <= 1'b0;
      slot_address <= '0;
    end else begin
      slot_read    <= reading;
      slot_write   <= template_take;
      slot_buffer  <= read_pointer;
      slot_second  <= (LANES == 2) && reading && word_done;
      slot_address <= reading ? read_address : 11'd0;
    end
  end

  // Control slot on the bus. A write's index and word still stand at the
  // template port in the cycle after the take.
  logic broadcast_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid         <= 1'b0;
      bc_write         <= 1'b0;
      bc_sel           <= '0;
      bc_drain         <= '0;
      bc_addr          <= '0;
      broadcast_buffer <= 1'b0;
      correlate_done   <= 1'b0;
    end else begin
      bc_valid         <= slot_read || slot_write;
      bc_write         <= slot_write;
      bc_sel           <= slot_write ? 4'(1 << template_write_index[6:5]) : 4'd0;
      bc_drain         <= drain_request;
      bc_addr          <= slot_write ? {template_write_index[4:0], template_write_word} : slot_address;
      broadcast_buffer <= slot_buffer;
      correlate_done   <= slot_advance && (slot_address == 11'h7FF);
    end
  end

  // Data one slot behind its control
  // A template word is loaded from the port in its write's slot stage and
  // held through the control slot, because the port may show the next word
  // by its data slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_data <= '0;
      bc_exp  <= '0;
    end else begin
      if (slot_write)
        bc_data <= template_write_data;
      else if (!bc_write)
        bc_data <= capture[broadcast_buffer];

      bc_exp <= bc_write ? 2'd0 : exponent_store[broadcast_buffer][bc_addr[5:2]];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [76:0] template_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      template_fields <= '0;
    else if (template_take)
      template_fields <= {template_write_index, template_write_word, template_write_data};
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spectrum_done && filled == 2'd2)) else $error("pfom_spec: spectrum done with no free buffer");
      assert (!(spectrum_write_valid && filled == 2'd2)) else $error("pfom_spec: spectrum write with no free buffer");
      assert (!(spectrum_begin && spectrum_wait)) else $error("pfom_spec: frame begun with both tags waiting");
      assert (!(record_sent && reserved == 2'd0 && !start)) else $error("pfom_spec: record sent with none reserved");
      assert (!(template_take && (reading || slot_read))) else $error("pfom_spec: template write next to a pass");
      assert (!(slot_write && template_fields != {template_write_index, template_write_word, template_write_data}))
        else $error("pfom_spec: template word changed in the cycle after its take");
    end
  end

endmodule
