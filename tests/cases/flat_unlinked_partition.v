// ============================================================================
// flat_unlinked_partition.v  Partition netlist without the partition module
// ============================================================================

module pfom_corr_unused (
  input  wire clk,
  output wire clk_out
);

  assign clk_out = clk;

endmodule
