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

  // ==========================================================================
  // Drain, harmonic h at edge D+1+h
  // ==========================================================================

  logic       draining;
  logic       shifting;
  logic [3:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_count <= '0;
    end else if (slot_drain) begin
      draining    <= 1'b1;
      drain_count <= 4'd1;
    end else if (draining) begin
      draining    <= drain_count != 4'd15;
      drain_count <= drain_count + 4'd1;
    end
  end

  assign shifting = slot_drain | draining;

  // The shadow turns one harmonic a cycle toward its head while it drains,
  // so the return register reads harmonic 0 alone and no wide multiplexer
  // is needed. After 16 turns the shadow is back in order. A request that
  // arrives during a drain starts from the harmonic at the head, not from 0.
  logic shadow_enable;
  logic shadow_clock;

  assign shadow_enable = sum_last | shifting;

  pfom_clkgate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_mode),
    .gated_clk   (shadow_clock)
  );

  logic [HARMONICS-1:0][2*ACCUM_WIDTH-1:0] shadow;

  // A copy wins over a turn, so it may land on the edge that the last
  // harmonic leaves
  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (sum_last) begin
      shadow <= sums;
    end else begin
      shadow <= {shadow[0], shadow[HARMONICS-1:1]};
    end
  end

  // Return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_data  <= '0;
    end else begin
      return_valid <= shifting;
      return_data  <= shadow[0];
    end
  end

  assign return_flag = 1'b0;

endmodule
