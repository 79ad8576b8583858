// ============================================================================
// pfom_corr_tmem.sv  Template memories and read capture
// ============================================================================

module pfom_corr_tmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Captured slot
  input  logic        slot_read,
  input  logic        slot_write,
  input  logic [10:0] slot_address,
  input  logic [63:0] word_data,

  // Template words at the lane operands
  output logic [63:0] north_word,
  output logic [63:0] south_word
);

  // ==========================================================================
  // Write path, edge E+1
  // ==========================================================================

  logic        write_pending;
  logic [10:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      write_pending <= slot_write;
      write_address <= slot_address;
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic       north_read;
  logic       south_read;
  logic       north_write;
  logic       south_write;
  logic [9:0] north_address;
  logic [9:0] south_address;

  assign north_read    = slot_read & ~slot_address[10];
  assign south_read    = slot_read & slot_address[10];
  assign north_write   = write_pending & ~write_address[10];
  assign south_write   = write_pending & write_address[10];
  assign north_address = north_write ? write_address[9:0] : slot_address[9:0];
  assign south_address = south_write ? write_address[9:0] : slot_address[9:0];

  // Slots 0 to 15
  logic [63:0] north_read_data;

  pfom_sram_1024x64 u_north (
    .clk        (clk),
    .read       (north_read),
    .write      (north_write),
    .address    (north_address),
    .write_data (word_data),
    .read_data  (north_read_data)
  );

  // Slots 16 to 31
  logic [63:0] south_read_data;

  pfom_sram_1024x64 u_south (
    .clk        (clk),
    .read       (south_read),
    .write      (south_write),
    .address    (south_address),
    .write_data (word_data),
    .read_data  (south_read_data)
  );

  // ==========================================================================
  // Read capture, edge E+2
  // ==========================================================================

  logic north_issued;
  logic south_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_issued <= 1'b0;
      south_issued <= 1'b0;
    end else begin
      north_issued <= north_read;
      south_issued <= south_read;
    end
  end

  // The capture registers sit at the macro pins with nothing before them,
  // because the macro's slow clock-to-out leaves about 1.3 ns of the period.
  logic north_clock;
  logic south_clock;

  pfom_clkgate u_north_gate (
    .clk         (clk),
    .enable      (north_issued),
    .test_enable (scan_mode),
    .gated_clk   (north_clock)
  );

  pfom_clkgate u_south_gate (
    .clk         (clk),
    .enable      (south_issued),
    .test_enable (scan_mode),
    .gated_clk   (south_clock)
  );

  always_ff @(posedge north_clock or negedge rst_n) begin
    if (!rst_n) begin
      north_word <= '0;
    end else begin
      north_word <= north_read_data;
    end
  end

  always_ff @(posedge south_clock or negedge rst_n) begin
    if (!rst_n) begin
      south_word <= '0;
    end else begin
      south_word <= south_read_data;
    end
  end

endmodule
