// ============================================================================
// pfom_rstsync.sv  Reset release synchronizer
// ============================================================================

module pfom_rstsync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan bypass
  assign rst_sync_n = scan_mode ? rst_n : stage2_n;

endmodule
