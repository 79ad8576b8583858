// ============================================================================
// pfom_frame.sv  Double-buffered frame store
// ============================================================================

module pfom_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Frame header
  input  logic        frame_start,
  input  logic [15:0] frame_tag,
  input  logic [9:0]  frame_center_x,
  input  logic [9:0]  frame_center_y,
  input  logic [5:0]  frame_radius_step,
  input  logic [15:0] frame_threshold,

  // Frame words
  input  logic        frame_write_valid,
  input  logic [8:0]  frame_write_address,
  input  logic [63:0] frame_write_data,
  input  logic        frame_write_last,
  output logic        frame_free,

  // Complete frame
  output logic        frame_full,
  output logic [15:0] full_tag,
  output logic [9:0]  full_center_x,
  output logic [9:0]  full_center_y,
  output logic [5:0]  full_radius_step,
  output logic [15:0] full_threshold,

  // Read port
  input  logic        frame_read_valid,
  input  logic [8:0]  frame_read_address,
  output logic [63:0] frame_read_data,
  input  logic        frame_release
);

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // Frames alternate between the buffers in stream order, so one pointer
  // names the buffer of the next header and another the buffer polar reads.
  // The centre has its own copy of the read pointer, because the centre
  // multiplexers start the resampler's position path.
  logic       next_buffer;
  logic       read_buffer;
  logic       center_buffer;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_full;
  logic       fill_buffer;

  assign fill_buffer = ~next_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer   <= 1'b0;
      read_buffer   <= 1'b0;
      center_buffer <= 1'b0;
      buffer_busy   <= '0;
      buffer_full   <= '0;
    end else begin
      if (frame_start) begin
        next_buffer              <= ~next_buffer;
        buffer_busy[next_buffer] <= 1'b1;
      end
      if (frame_write_valid && frame_write_last) begin
        buffer_full[fill_buffer] <= 1'b1;
      end
      if (frame_release) begin
        read_buffer              <= ~read_buffer;
        center_buffer            <= ~center_buffer;
        buffer_busy[read_buffer] <= 1'b0;
        buffer_full[read_buffer] <= 1'b0;
      end
    end
  end

  assign frame_free = ~buffer_busy[next_buffer];
  assign frame_full = buffer_full[read_buffer];

  // ==========================================================================
  // Frame metadata
  // ==========================================================================

  logic [15:0] buffer_tag         [2];
  logic [9:0]  buffer_center_x    [2];
  logic [9:0]  buffer_center_y    [2];
  logic [5:0]  buffer_radius_step [2];
  logic [15:0] buffer_threshold   [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        buffer_tag[b]         <= '0;
        buffer_center_x[b]    <= '0;
        buffer_center_y[b]    <= '0;
        buffer_radius_step[b] <= '0;
        buffer_threshold[b]   <= '0;
      end
    end else if (frame_start) begin
      buffer_tag[next_buffer]         <= frame_tag;
      buffer_center_x[next_buffer]    <= frame_center_x;
      buffer_center_y[next_buffer]    <= frame_center_y;
      buffer_radius_step[next_buffer] <= frame_radius_step;
      buffer_threshold[next_buffer]   <= frame_threshold;
    end
  end

  assign full_tag         = buffer_tag[read_buffer];
  assign full_center_x    = buffer_center_x[center_buffer];
  assign full_center_y    = buffer_center_y[center_buffer];
  assign full_radius_step = buffer_radius_step[read_buffer];
  assign full_threshold   = buffer_threshold[read_buffer];

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [8:0]  buffer_address [2];
  logic [63:0] buffer_data    [2];

  assign buffer_read[0]    = frame_read_valid & ~read_buffer;
  assign buffer_read[1]    = frame_read_valid & read_buffer;
  assign buffer_write[0]   = frame_write_valid & ~fill_buffer;
  assign buffer_write[1]   = frame_write_valid & fill_buffer;
  assign buffer_address[0] = buffer_write[0] ? frame_write_address : frame_read_address;
  assign buffer_address[1] = buffer_write[1] ? frame_write_address : frame_read_address;

  // Buffer 0, north
  pfom_sram_512x64 u_buffer0 (
    .clk        (clk),
    .read       (buffer_read[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (frame_write_data),
    .read_data  (buffer_data[0])
  );

  // Buffer 1, south
  pfom_sram_512x64 u_buffer1 (
    .clk        (clk),
    .read       (buffer_read[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (frame_write_data),
    .read_data  (buffer_data[1])
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // The buffer select has one copy per byte lane, so no flop drives all 64
  // read data multiplexers on the resampler's row path. The hold is written
  // as logic rather than an enable to keep synthesis from merging the copies.
  logic [1:0] read_issued;
  logic [7:0] data_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      data_buffer <= '0;
    end else begin
      read_issued <= buffer_read;
      data_buffer <= {8{read_issued[1]}} | (data_buffer & {8{~read_issued[0]}});
    end
  end

  // Each buffer has its own capture register at its pins, with no logic in
  // front of it, because the macro's slow clock-to-out takes 6.48 ns.
  logic [1:0]  capture_clock;
  logic [63:0] capture_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_capture
    pfom_clkgate u_gate (
      .clk         (clk),
      .enable      (read_issued[b]),
      .test_enable (scan_mode),
      .gated_clk   (capture_clock[b])
    );

    always_ff @(posedge capture_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        capture_data[b] <= '0;
      end else begin
        capture_data[b] <= buffer_data[b];
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign frame_read_data[8*lane +: 8] = capture_data[data_buffer[lane]][8*lane +: 8];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && buffer_busy[next_buffer]))
        else $error("pfom_frame: frame header with no free buffer");
      assert (!(frame_read_valid && !frame_full))
        else $error("pfom_frame: read with no complete frame");
      assert (!(frame_release && !frame_full))
        else $error("pfom_frame: release with no complete frame");
    end
  end

endmodule
