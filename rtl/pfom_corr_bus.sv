// ============================================================================
// pfom_corr_bus.sv  Broadcast input registers and feedthroughs
// ============================================================================

module pfom_corr_bus
  import pfom_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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

  // Return buses
  input  logic [2:0]   rt_valid_i,
  input  logic [119:0] rt_data_i,
  input  logic [2:0]   rt_flag_i,
  output logic [3:0]   rt_valid_o,
  output logic [159:0] rt_data_o,
  output logic [3:0]   rt_flag_o,
  input  logic         return_valid,
  input  logic [39:0]  return_data,
  input  logic         return_flag,

  // Captured slot
  output logic         slot_read,
  output logic         slot_write,
  output logic         slot_drain,
  output logic [10:0]  slot_address,
  output logic [63:0]  word_data,

  // Memory choice of a read word, edge E+1
  output logic         read_south,

  // Lane operands
  output logic         operand_valid,
  output logic         operand_half,
  output logic [1:0]   operand_group,
  output logic         operand_first,
  output logic         operand_last,
  output logic [63:0]  operand_data,
  output logic [1:0]   operand_exponent
);

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================

  assign bc_valid_o = bc_valid_i;
  assign bc_write_o = bc_write_i;
  assign bc_sel_o   = {bc_sel_i[0], bc_sel_i[3:1]};
  assign bc_drain_o = {bc_drain_i[0], bc_drain_i[3:1]};
  assign bc_addr_o  = bc_addr_i;
  assign bc_data_o  = bc_data_i;
  assign bc_exp_o   = bc_exp_i;

  assign rt_valid_o = {rt_valid_i, return_valid};
  assign rt_data_o  = {rt_data_i, return_data};
  assign rt_flag_o  = {rt_flag_i, return_flag};

  // ==========================================================================
  // Control slot, edge E
  // ==========================================================================

  logic        control_valid;
  logic        control_write;
  logic        control_select;
  logic        control_drain;
  logic [10:0] control_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid   <= 1'b0;
      control_write   <= 1'b0;
      control_select  <= 1'b0;
      control_drain   <= 1'b0;
      control_address <= '0;
    end else begin
      control_valid   <= bc_valid_i;
      control_write   <= bc_write_i;
      control_select  <= bc_sel_i[0];
      control_drain   <= bc_drain_i[0];
      control_address <= bc_addr_i;
    end
  end

  assign slot_read    = control_valid & ~control_write;
  assign slot_write   = control_valid & control_write & control_select;
  assign slot_drain   = control_drain;
  assign slot_address = control_address;

  // Second slot of a word pair
  logic slot_second;

  generate
    if (LANES == 2) begin : g_pair
      logic        previous_valid;
      logic [10:0] previous_address;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          previous_valid   <= 1'b0;
          previous_address <= '0;
        end else if (slot_read) begin
          previous_valid   <= 1'b1;
          previous_address <= control_address;
        end
      end

      assign slot_second = slot_read & previous_valid & (control_address == previous_address);
    end else begin : g_single
      assign slot_second = 1'b0;
    end
  endgenerate

  // Words of radius 0 load the sums, the last word ends the pass
  logic radius_zero;
  logic word_last;

  assign radius_zero = control_address[5:2] == 4'd0;
  assign word_last   = (control_address[5:0] == 6'd63) & ((LANES == 4) | slot_second);

  // ==========================================================================
  // Data word and read control, edge E+1
  // ==========================================================================

  logic       read_valid;
  logic       read_half;
  logic [1:0] read_group;
  logic       read_first;
  logic       read_last;
  logic [1:0] word_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_south    <= 1'b0;
      read_half     <= 1'b0;
      read_group    <= '0;
      read_first    <= 1'b0;
      read_last     <= 1'b0;
      word_data     <= '0;
      word_exponent <= '0;
    end else begin
      read_valid    <= slot_read;
      read_south    <= control_address[10];
      read_half     <= slot_second;
      read_group    <= control_address[1:0];
      read_first    <= slot_read & radius_zero;
      read_last     <= slot_read & word_last;
      word_data     <= bc_data_i;
      word_exponent <= bc_exp_i;
    end
  end

  // ==========================================================================
  // Lane operands, edge E+2
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_half     <= 1'b0;
      operand_group    <= '0;
      operand_first    <= 1'b0;
      operand_last     <= 1'b0;
      operand_data     <= '0;
      operand_exponent <= '0;
    end else begin
      operand_valid    <= read_valid;
      operand_half     <= read_half;
      operand_group    <= read_group;
      operand_first    <= read_first;
      operand_last     <= read_last;
      operand_data     <= word_data;
      operand_exponent <= word_exponent;
    end
  end

endmodule
