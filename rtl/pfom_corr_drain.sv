// ============================================================================
// pfom_corr_drain.sv  Accumulator shadow and return register
// ============================================================================

module pfom_corr_drain
  import pfom_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,

  // Pass end, edge E+2, and harmonic sums
  input  logic                                  operand_last,
  input  logic [HARMONICS-1:0][2*ACCUM_WIDTH-1:0] sums,

  // Drain request, edge D
  input  logic                                  slot_drain,

  // Return bus 0
  output logic                                  return_valid,
  output logic [2*ACCUM_WIDTH-1:0]              return_data,
  output logic                                  return_flag
);

  // ==========================================================================
  // Shadow copy, edge E+5
  // ==========================================================================

  logic product_last;
  logic sum_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_last <= 1'b0;
      sum_last     <= 1'b0;
    end else begin
      product_last <= operand_last;
      sum_last     <= product_last;
    end
  end

  logic shadow_clock;

  pfom_clkgate u_shadow_gate (
    .clk         (clk),
    .enable      (sum_last),
    .test_enable (scan_mode),
    .gated_clk   (shadow_clock)
  );

  logic [HARMONICS-1:0][2*ACCUM_WIDTH-1:0] shadow;

  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= sums;
    end
  end

  // ==========================================================================
  // Drain, harmonic h at edge D+1+h
  // ==========================================================================

  logic       draining;
  logic [3:0] drain_index;
  logic [3:0] drain_select;

  // A new request restarts the sequence at harmonic 0
  assign drain_select = slot_drain ? 4'd0 : drain_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_index <= '0;
    end else if (slot_drain) begin
      draining    <= 1'b1;
      drain_index <= 4'd1;
    end else if (draining) begin
      draining    <= drain_index != 4'd15;
      drain_index <= drain_index + 4'd1;
    end
  end

  // Return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_data  <= '0;
    end else begin
      return_valid <= slot_drain | draining;
      return_data  <= shadow[drain_select];
    end
  end

  assign return_flag = 1'b0;

endmodule
