// ============================================================================
// pfom_pkg.sv  Shared parameters and cosine tables
// ============================================================================

package pfom_pkg;

  // Partition size
  localparam int LANES          = 4;
  localparam int PARTITIONS     = 4;
  localparam int SLOTS          = 32;
  localparam int TEMPLATES      = PARTITIONS * SLOTS;

  // Pattern geometry
  localparam int RADII          = 16;
  localparam int ANGLES         = 32;
  localparam int HARMONICS      = 16;
  localparam int WORDS          = RADII * HARMONICS / 4;

  // Number widths
  localparam int MANTISSA_WIDTH = 8;
  localparam int PRODUCT_WIDTH  = 17;
  localparam int ACCUM_WIDTH    = 20;
  localparam int SCORE_WIDTH    = 29;

  // Cosine, 128 full scale
  function automatic logic signed [8:0] cos7(input logic [4:0] index);
    logic [3:0] folded;
    logic       negate;
    logic [7:0] magnitude;
    folded = index[3:0];
    negate = index[4];
    if (folded > 4'd8) begin
      folded = 5'd16 - folded;
      negate = ~negate;
    end
    case (folded)
      4'd0:    magnitude = 8'd128;
      4'd1:    magnitude = 8'd126;
      4'd2:    magnitude = 8'd118;
      4'd3:    magnitude = 8'd106;
      4'd4:    magnitude = 8'd91;
      4'd5:    magnitude = 8'd71;
      4'd6:    magnitude = 8'd49;
      4'd7:    magnitude = 8'd25;
      default: magnitude = 8'd0;
    endcase
    return negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // Sine, 128 full scale
  function automatic logic signed [8:0] sin7(input logic [4:0] index);
    return cos7(5'd8 - index);
  endfunction

  // Cosine, 1024 full scale
  function automatic logic signed [11:0] cos10(input logic [4:0] index);
    logic [3:0]  folded;
    logic        negate;
    logic [10:0] magnitude;
    folded = index[3:0];
    negate = index[4];
    if (folded > 4'd8) begin
      folded = 5'd16 - folded;
      negate = ~negate;
    end
    case (folded)
      4'd0:    magnitude = 11'd1024;
      4'd1:    magnitude = 11'd1004;
      4'd2:    magnitude = 11'd946;
      4'd3:    magnitude = 11'd851;
      4'd4:    magnitude = 11'd724;
      4'd5:    magnitude = 11'd569;
      4'd6:    magnitude = 11'd392;
      4'd7:    magnitude = 11'd200;
      default: magnitude = 11'd0;
    endcase
    return negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // Sine, 1024 full scale
  function automatic logic signed [11:0] sin10(input logic [4:0] index);
    return cos10(5'd8 - index);
  endfunction

endpackage
