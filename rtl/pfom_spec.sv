// ============================================================================
// pfom_spec.sv  Spectrum store and broadcast sequencer
// ============================================================================

module pfom_spec
  import pfom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        spectrum_write_valid,
  input  logic [5:0]  spectrum_write_address,
  input  logic [63:0] spectrum_write_data,
  input  logic        exponent_write_valid,
  input  logic [3:0]  exponent_write_radius,
  input  logic [1:0]  exponent_write_value,
  input  logic        spectrum_done,
  input  logic [31:0] spectrum_meta,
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

  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  filled;
  logic [31:0] frame_meta [2];
  logic [1:0]  exponent_store [2][RADII];
  logic [1:0]  reserved;

  logic        reading;
  logic        frame_end;
  logic        start;
  logic        template_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      filled        <= '0;
      spectrum_free <= 1'b0;
      reserved      <= '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        frame_meta[buffer] <= '0;
        for (int radius = 0; radius < RADII; radius++)
          exponent_store[buffer][radius] <= '0;
      end
    end else begin
      if (exponent_write_valid)
        exponent_store[write_pointer][exponent_write_radius] <= exponent_write_value;

      if (spectrum_done) begin
        frame_meta[write_pointer] <= spectrum_meta;
        write_pointer             <= ~write_pointer;
      end

      // A buffer is released on the edge of its last read
      if (frame_end)
        read_pointer <= ~read_pointer;

      filled        <= filled + 2'(spectrum_done) - 2'(frame_end);
      spectrum_free <= (filled + 2'(spectrum_done) - 2'(frame_end)) != 2'd2;
      reserved      <= reserved + 2'(start) - 2'(record_sent);
    end
  end

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic [4:0] pass;
  logic [5:0] word;
  logic       second_slot;
  logic       word_done;
  logic       pass_end;
  logic       frame_waiting;

  // With two lanes every word is read in two consecutive slots
  assign word_done = (LANES == 4) || second_slot;
  assign pass_end  = reading && word_done && (word == 6'd63);
  assign frame_end = pass_end && (pass == 5'd31);

  // Back to back with the previous frame when its last read is in this slot
  assign frame_waiting = reading ? (frame_end && filled == 2'd2) : (filled != 2'd0);
  assign start         = frame_waiting && (reserved != 2'd2) && !template_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      pass            <= '0;
      word            <= '0;
      second_slot     <= 1'b0;
      correlate_start <= 1'b0;
      correlate_meta  <= '0;
    end else begin
      correlate_start <= start;
      if (start) begin
        reading        <= 1'b1;
        pass           <= '0;
        word           <= '0;
        second_slot    <= 1'b0;
        correlate_meta <= frame_meta[read_pointer ^ frame_end];
      end else if (reading) begin
        second_slot <= (LANES == 2) && !second_slot;
        if (word_done)
          word <= word + 6'd1;
        if (pass_end)
          pass <= pass + 5'd1;
        if (frame_end)
          reading <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Drain schedule
  // ==========================================================================

  logic       drain_active;
  logic [5:0] drain_count;
  logic [3:0] drain_request;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++)
      drain_request[partition] = drain_active && (drain_count == 6'(DRAIN_FIRST + 16 * partition));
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
      if (drain_count == 6'(DRAIN_LAST))
        drain_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Template writes
  // ==========================================================================

  // Writes are taken at most every other cycle, so the held word survives
  // until its data slot.
  logic [63:0] template_data;

  assign template_take = template_write_valid && template_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_write_ready <= 1'b0;
      template_data        <= '0;
    end else begin
      template_write_ready <= !(start || (reading && !frame_end)) && !template_take;
      if (template_take)
        template_data <= template_write_data;
    end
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

  logic             slot_valid;
  logic             slot_write;
  logic             slot_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign buffer_read[buffer]    = reading && (read_pointer == buffer[0]);
    assign buffer_write[buffer]   = spectrum_write_valid && (write_pointer == buffer[0]);
    assign buffer_address[buffer] = buffer_write[buffer] ? spectrum_write_address : word;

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
      .enable      (slot_valid && !slot_write && (slot_buffer == buffer[0])),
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
  logic [3:0]  slot_select;
  logic [3:0]  slot_drain;
  logic [10:0] slot_address;
  logic        slot_last;
  logic        broadcast_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      slot_write   <= 1'b0;
      slot_select  <= '0;
      slot_drain   <= '0;
      slot_address <= '0;
      slot_buffer  <= 1'b0;
      slot_last    <= 1'b0;
    end else begin
      slot_valid   <= reading || template_take;
      slot_write   <= template_take;
      slot_select  <= template_take ? 4'(1 << template_write_index[6:5]) : 4'd0;
      slot_drain   <= drain_request;
      slot_address <= template_take ? {template_write_index[4:0], template_write_word} : {pass, word};
      slot_buffer  <= read_pointer;
      slot_last    <= frame_end;
    end
  end

  // Control slot on the bus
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
      bc_valid         <= slot_valid;
      bc_write         <= slot_write;
      bc_sel           <= slot_select;
      bc_drain         <= slot_drain;
      bc_addr          <= slot_address;
      broadcast_buffer <= slot_buffer;
      correlate_done   <= slot_last;
    end
  end

  // Data one slot behind its control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_data <= '0;
      bc_exp  <= '0;
    end else if (bc_write) begin
      bc_data <= template_data;
      bc_exp  <= '0;
    end else begin
      bc_data <= capture[broadcast_buffer];
      bc_exp  <= exponent_store[broadcast_buffer][bc_addr[5:2]];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spectrum_done && filled == 2'd2)) else $error("pfom_spec: spectrum done with no free buffer");
      assert (!(spectrum_write_valid && filled == 2'd2)) else $error("pfom_spec: spectrum write with no free buffer");
      assert (!(record_sent && reserved == 2'd0 && !start)) else $error("pfom_spec: record sent with none reserved");
      assert (!(template_write_valid && template_write_ready && reading)) else $error("pfom_spec: template write during a pass");
    end
  end

endmodule
