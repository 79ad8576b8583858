// ============================================================================
// pfom_corr_lane.sv  Complex multiply-accumulate lane
// ============================================================================

module pfom_corr_lane
  import pfom_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,

  // Memory choice, edge E+1
  input  logic                                  read_south,

  // Operands, edge E+2
  input  logic                                  operand_valid,
  input  logic                                  operand_half,
  input  logic [1:0]                            operand_group,
  input  logic                                  operand_first,
  input  logic [63:0]                           operand_data,
  input  logic [1:0]                            operand_exponent,
  input  logic [63:0]                           north_word,
  input  logic [63:0]                           south_word,

  // Harmonic sums {imaginary, real}
  output logic [HARMONICS/LANES-1:0][2*ACCUM_WIDTH-1:0] sums
);

  localparam int SUMS        = HARMONICS / LANES;
  localparam int INDEX_WIDTH = $clog2(SUMS);

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [63:0]            template_word;
  logic [15:0]            spectrum_value;
  logic [15:0]            template_value;
  logic [INDEX_WIDTH-1:0] operand_index;

  // Each lane registers its own one-hot memory choice and gates the words
  // with it, to keep a select shared by all lanes off the multiply path
  logic use_north;
  logic use_south;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_north <= 1'b0;
      use_south <= 1'b0;
    end else begin
      use_north <= ~read_south;
      use_south <= read_south;
    end
  end

  assign template_word = (north_word & {64{use_north}}) | (south_word & {64{use_south}});

  generate
    if (LANES == 2) begin : g_pair
      assign spectrum_value = operand_half ? operand_data[16*(LANE+2) +: 16] : operand_data[16*LANE +: 16];
      assign template_value = operand_half ? template_word[16*(LANE+2) +: 16] : template_word[16*LANE +: 16];
      assign operand_index  = {operand_group, operand_half};
    end else begin : g_single
      assign spectrum_value = operand_data[16*LANE +: 16];
      assign template_value = template_word[16*LANE +: 16];
      assign operand_index  = operand_group;
    end
  endgenerate

  // ==========================================================================
  // Product S x conj(T)
  // ==========================================================================

  logic signed [MANTISSA_WIDTH-1:0]   spectrum_real;
  logic signed [MANTISSA_WIDTH-1:0]   spectrum_imag;
  logic signed [MANTISSA_WIDTH-1:0]   template_real;
  logic signed [MANTISSA_WIDTH-1:0]   template_imag;
  logic signed [2*MANTISSA_WIDTH-1:0] real_real;
  logic signed [2*MANTISSA_WIDTH-1:0] imag_imag;
  logic signed [2*MANTISSA_WIDTH-1:0] imag_real;
  logic signed [2*MANTISSA_WIDTH-1:0] real_imag;
  logic signed [PRODUCT_WIDTH-1:0]    product_real_sum;
  logic signed [PRODUCT_WIDTH-1:0]    product_imag_sum;
  logic [ACCUM_WIDTH-1:0]             product_real_next;
  logic [ACCUM_WIDTH-1:0]             product_imag_next;

  assign spectrum_real     = spectrum_value[7:0];
  assign spectrum_imag     = spectrum_value[15:8];
  assign template_real     = template_value[7:0];
  assign template_imag     = template_value[15:8];
  assign real_real         = spectrum_real * template_real;
  assign imag_imag         = spectrum_imag * template_imag;
  assign imag_real         = spectrum_imag * template_real;
  assign real_imag         = spectrum_real * template_imag;
  assign product_real_sum  = real_real + imag_imag;
  assign product_imag_sum  = imag_real - real_imag;

  // The exponent shift is taken here, where the multiply leaves time, so
  // that the accumulate stage holds only its adder
  assign product_real_next = ACCUM_WIDTH'(product_real_sum) << operand_exponent;
  assign product_imag_next = ACCUM_WIDTH'(product_imag_sum) << operand_exponent;

  // ==========================================================================
  // Product register, edge E+3
  // ==========================================================================

  logic product_clock;

  pfom_clkgate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_mode),
    .gated_clk   (product_clock)
  );

  logic [ACCUM_WIDTH-1:0] product_real;
  logic [ACCUM_WIDTH-1:0] product_imag;
  logic                   product_first;

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_real  <= '0;
      product_imag  <= '0;
      product_first <= 1'b0;
    end else begin
      product_real  <= product_real_next;
      product_imag  <= product_imag_next;
      product_first <= operand_first;
    end
  end

  // Accumulator enables, one-hot, which also select the sum that is read
  logic [SUMS-1:0] sum_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_enable <= '0;
    end else begin
      for (int index = 0; index < SUMS; index++) begin
        sum_enable[index] <= operand_valid && (operand_index == INDEX_WIDTH'(index));
      end
    end
  end

  // ==========================================================================
  // Accumulate, edge E+4
  // ==========================================================================

  logic [2*ACCUM_WIDTH-1:0] current_sum;
  logic [ACCUM_WIDTH-1:0]   base_real;
  logic [ACCUM_WIDTH-1:0]   base_imag;
  logic [ACCUM_WIDTH-1:0]   next_real;
  logic [ACCUM_WIDTH-1:0]   next_imag;

  always_comb begin
    current_sum = '0;
    for (int index = 0; index < SUMS; index++) begin
      current_sum = current_sum | (sums[index] & {2*ACCUM_WIDTH{sum_enable[index]}});
    end
  end

  // Radius 0 loads in place of adding
  assign base_real = product_first ? '0 : current_sum[ACCUM_WIDTH-1:0];
  assign base_imag = product_first ? '0 : current_sum[2*ACCUM_WIDTH-1:ACCUM_WIDTH];

  // Sums wrap modulo 2^20
  assign next_real = base_real + product_real;
  assign next_imag = base_imag + product_imag;

  generate
    for (genvar index = 0; index < SUMS; index++) begin : g_sum
      logic                     sum_clock;
      logic [2*ACCUM_WIDTH-1:0] value;

      pfom_clkgate u_gate (
        .clk         (clk),
        .enable      (sum_enable[index]),
        .test_enable (scan_mode),
        .gated_clk   (sum_clock)
      );

      always_ff @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= {next_imag, next_real};
        end
      end

      assign sums[index] = value;
    end
  endgenerate

endmodule
