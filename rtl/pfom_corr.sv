// ============================================================================
// pfom_corr.sv  Correlation partition
// ============================================================================

module pfom_corr
  import pfom_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Broadcast from the west
  input  logic         bc_valid_i,
  input  logic         bc_write_i,
  input  logic [3:0]   bc_sel_i,
  input  logic [3:0]   bc_drain_i,
  input  logic [10:0]  bc_addr_i,
  input  logic [63:0]  bc_data_i,
  input  logic [1:0]   bc_exp_i,

  // Broadcast to the east
  output logic         bc_valid_o,
  output logic         bc_write_o,
  output logic [3:0]   bc_sel_o,
  output logic [3:0]   bc_drain_o,
  output logic [10:0]  bc_addr_o,
  output logic [63:0]  bc_data_o,
  output logic [1:0]   bc_exp_o,

  // Return to the west
  output logic [3:0]   rt_valid_o,
  output logic [159:0] rt_data_o,
  output logic [3:0]   rt_flag_o,

  // Return from the east
  input  logic [2:0]   rt_valid_i,
  input  logic [119:0] rt_data_i,
  input  logic [2:0]   rt_flag_i
);

  localparam int SUMS = HARMONICS / LANES;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Local reset release. The pin's release is timed against the top's
  // register, and a register here gives the tree to 1,800 flops a whole
  // cycle of its own. The logic leaves reset two cycles after the pin.
  logic logic_rst_n;

  pfom_rstsync u_rstsync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (logic_rst_n)
  );

  // ==========================================================================
  // Broadcast and return buses
  // ==========================================================================

  logic        slot_read;
  logic        slot_write;
  logic        slot_drain;
  logic [10:0] slot_address;
  logic [63:0] word_data;
  logic        read_south;
  logic        operand_valid;
  logic        operand_half;
  logic [1:0]  operand_group;
  logic        operand_first;
  logic        operand_last;
  logic [63:0] operand_data;
  logic [1:0]  operand_exponent;
  logic        return_valid;
  logic [39:0] return_data;
  logic        return_flag;

  pfom_corr_bus u_bus (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .bc_valid_i       (bc_valid_i),
    .bc_write_i       (bc_write_i),
    .bc_sel_i         (bc_sel_i),
    .bc_drain_i       (bc_drain_i),
    .bc_addr_i        (bc_addr_i),
    .bc_data_i        (bc_data_i),
    .bc_exp_i         (bc_exp_i),
    .bc_valid_o       (bc_valid_o),
    .bc_write_o       (bc_write_o),
    .bc_sel_o         (bc_sel_o),
    .bc_drain_o       (bc_drain_o),
    .bc_addr_o        (bc_addr_o),
    .bc_data_o        (bc_data_o),
    .bc_exp_o         (bc_exp_o),
    .rt_valid_i       (rt_valid_i),
    .rt_data_i        (rt_data_i),
    .rt_flag_i        (rt_flag_i),
    .rt_valid_o       (rt_valid_o),
    .rt_data_o        (rt_data_o),
    .rt_flag_o        (rt_flag_o),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .return_flag      (return_flag),
    .slot_read        (slot_read),
    .slot_write       (slot_write),
    .slot_drain       (slot_drain),
    .slot_address     (slot_address),
    .word_data        (word_data),
    .read_south       (read_south),
    .operand_valid    (operand_valid),
    .operand_half     (operand_half),
    .operand_group    (operand_group),
    .operand_first    (operand_first),
    .operand_last     (operand_last),
    .operand_data     (operand_data),
    .operand_exponent (operand_exponent)
  );

  // ==========================================================================
  // Template memories
  // ==========================================================================

  logic [63:0] north_word;
  logic [63:0] south_word;

  pfom_corr_tmem u_tmem (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_mode    (scan_mode),
    .slot_read    (slot_read),
    .slot_write   (slot_write),
    .slot_address (slot_address),
    .word_data    (word_data),
    .north_word   (north_word),
    .south_word   (south_word)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane l owns harmonics l, l + LANES, l + 2 LANES and so on
  wire [LANES-1:0][SUMS-1:0][2*ACCUM_WIDTH-1:0] lane_sums;
  wire [HARMONICS-1:0][2*ACCUM_WIDTH-1:0]       harmonic_sums;

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      pfom_corr_lane #(
        .LANE (lane)
      ) u_lane (
        .clk              (clk),
        .rst_n            (logic_rst_n),
        .scan_mode        (scan_mode),
        .read_south       (read_south),
        .operand_valid    (operand_valid),
        .operand_half     (operand_half),
        .operand_group    (operand_group),
        .operand_first    (operand_first),
        .operand_data     (operand_data),
        .operand_exponent (operand_exponent),
        .north_word       (north_word),
        .south_word       (south_word),
        .sums             (lane_sums[lane])
      );

      for (genvar index = 0; index < SUMS; index++) begin : g_harmonic
        assign harmonic_sums[LANES*index+lane] = lane_sums[lane][index];
      end
    end
  endgenerate

  // ==========================================================================
  // Shadow and drain
  // ==========================================================================

  pfom_corr_drain u_drain (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_mode    (scan_mode),
    .operand_last (operand_last),
    .sums         (harmonic_sums),
    .slot_drain   (slot_drain),
    .return_valid (return_valid),
    .return_data  (return_data),
    .return_flag  (return_flag)
  );

endmodule
