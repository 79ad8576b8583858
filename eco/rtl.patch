# ============================================================================
# rtl.patch  Saturation, return flag and template writes, partition ECO
# ============================================================================
#
# Applied with patch -p1 to a copy of rtl/ by make eco-src. The sums saturate
# at -2^19 and 2^19 - 1, and rt_flag_o[0] carries each harmonic's range flag
# (specification, section 5.4). The template memories' write address keeps
# no reset, so that a reset near a write's edge reaches no other word
# (specification, section 7).

--- a/rtl/pfom_corr.sv
+++ b/rtl/pfom_corr.sv
@@ -146,6 +146,8 @@
   // Lane l owns harmonics l, l + LANES, l + 2 LANES and so on
   wire [LANES-1:0][SUMS-1:0][2*ACCUM_WIDTH-1:0] lane_sums;
   wire [HARMONICS-1:0][2*ACCUM_WIDTH-1:0]       harmonic_sums;
+  wire [LANES-1:0][SUMS-1:0][2:0]               lane_saturation;
+  wire [HARMONICS-1:0][2:0]                     harmonic_saturation;
 
   generate
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -164,11 +166,13 @@
         .operand_exponent (operand_exponent),
         .north_word       (north_word),
         .south_word       (south_word),
-        .sums             (lane_sums[lane])
+        .sums             (lane_sums[lane]),
+        .saturation       (lane_saturation[lane])
       );
 
       for (genvar index = 0; index < SUMS; index++) begin : g_harmonic
-        assign harmonic_sums[LANES*index+lane] = lane_sums[lane][index];
+        assign harmonic_sums[LANES*index+lane]       = lane_sums[lane][index];
+        assign harmonic_saturation[LANES*index+lane] = lane_saturation[lane][index];
       end
     end
   endgenerate
@@ -183,6 +187,7 @@
     .scan_mode    (scan_mode),
     .operand_last (operand_last),
     .sums         (harmonic_sums),
+    .saturation   (harmonic_saturation),
     .slot_drain   (slot_drain),
     .return_valid (return_valid),
     .return_data  (return_data),
--- a/rtl/pfom_corr_drain.sv
+++ b/rtl/pfom_corr_drain.sv
@@ -9,9 +9,10 @@
   input  logic                                  rst_n,
   input  logic                                  scan_mode,
 
-  // Pass end, edge E+2, and harmonic sums
+  // Pass end, edge E+2, harmonic sums and their saturation
   input  logic                                  operand_last,
   input  logic [HARMONICS-1:0][2*ACCUM_WIDTH-1:0] sums,
+  input  logic [HARMONICS-1:0][2:0]             saturation,
 
   // Drain request, edge D
   input  logic                                  slot_drain,
@@ -79,30 +80,46 @@
   );
 
   logic [HARMONICS-1:0][2*ACCUM_WIDTH-1:0] shadow;
+  logic [HARMONICS-1:0][2:0]               shadow_saturation;
 
   // A copy wins over a turn, so it may land on the edge that the last
   // harmonic leaves
   always_ff @(posedge shadow_clock or negedge rst_n) begin
     if (!rst_n) begin
-      shadow <= '0;
+      shadow            <= '0;
+      shadow_saturation <= '0;
     end else if (sum_last) begin
-      shadow <= sums;
+      shadow            <= sums;
+      shadow_saturation <= saturation;
     end else begin
-      shadow <= {shadow[0], shadow[HARMONICS-1:1]};
+      shadow            <= {shadow[0], shadow[HARMONICS-1:1]};
+      shadow_saturation <= {shadow_saturation[0], shadow_saturation[HARMONICS-1:1]};
     end
   end
 
+  // A saturated part of the head is returned as its bound, whose sign is
+  // the inverse of the wrapped sum's
+  logic                   head_real_sign;
+  logic                   head_imag_sign;
+  logic [ACCUM_WIDTH-1:0] head_real;
+  logic [ACCUM_WIDTH-1:0] head_imag;
+
+  assign head_real_sign = shadow[0][ACCUM_WIDTH-1];
+  assign head_imag_sign = shadow[0][2*ACCUM_WIDTH-1];
+  assign head_real      = shadow_saturation[0][0] ? {~head_real_sign, {(ACCUM_WIDTH-1){head_real_sign}}} : shadow[0][ACCUM_WIDTH-1:0];
+  assign head_imag      = shadow_saturation[0][1] ? {~head_imag_sign, {(ACCUM_WIDTH-1){head_imag_sign}}} : shadow[0][2*ACCUM_WIDTH-1:ACCUM_WIDTH];
+
   // Return register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       return_valid <= 1'b0;
       return_data  <= '0;
+      return_flag  <= 1'b0;
     end else begin
       return_valid <= shifting;
-      return_data  <= shadow[0];
+      return_data  <= {head_imag, head_real};
+      return_flag  <= shadow_saturation[0][2];
     end
   end
 
-  assign return_flag = 1'b0;
-
 endmodule
--- a/rtl/pfom_corr_lane.sv
+++ b/rtl/pfom_corr_lane.sv
@@ -25,7 +25,10 @@
   input  logic [63:0]                           south_word,
 
   // Harmonic sums {imaginary, real}
-  output logic [HARMONICS/LANES-1:0][2*ACCUM_WIDTH-1:0] sums
+  output logic [HARMONICS/LANES-1:0][2*ACCUM_WIDTH-1:0] sums,
+
+  // Saturation {flag, imaginary, real} of each sum, as the next edge holds it
+  output logic [HARMONICS/LANES-1:0][2:0]               saturation
 );
 
   localparam int SUMS        = HARMONICS / LANES;
@@ -144,6 +147,31 @@
     end
   end
 
+  // Bounds of the sum that is read next. A saturated sum has wrapped past
+  // its bound, so its sign bit is the inverse of the bound's.
+  logic [SUMS-1:0] held_real;
+  logic [SUMS-1:0] held_imag;
+  logic [SUMS-1:0] wrapped_real;
+  logic [SUMS-1:0] wrapped_imag;
+  logic            positive_real;
+  logic            negative_real;
+  logic            positive_imag;
+  logic            negative_imag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      positive_real <= 1'b0;
+      negative_real <= 1'b0;
+      positive_imag <= 1'b0;
+      negative_imag <= 1'b0;
+    end else begin
+      positive_real <= held_real[operand_index] & wrapped_real[operand_index];
+      negative_real <= held_real[operand_index] & ~wrapped_real[operand_index];
+      positive_imag <= held_imag[operand_index] & wrapped_imag[operand_index];
+      negative_imag <= held_imag[operand_index] & ~wrapped_imag[operand_index];
+    end
+  end
+
   // ==========================================================================
   // Accumulate, edge E+4
   // ==========================================================================
@@ -161,14 +189,44 @@
     end
   end
 
-  // Radius 0 loads in place of adding
-  assign base_real = product_first ? '0 : current_sum[ACCUM_WIDTH-1:0];
-  assign base_imag = product_first ? '0 : current_sum[2*ACCUM_WIDTH-1:ACCUM_WIDTH];
+  // Radius 0 loads in place of adding, and a saturated sum is read as its
+  // bound, 2^19 - 1 or -2^19. The bound selects are registered an edge
+  // early, so that they stay off the adder's path.
+  assign base_real[ACCUM_WIDTH-2:0] = (product_first | negative_real) ? '0 : current_sum[ACCUM_WIDTH-2:0] | {(ACCUM_WIDTH-1){positive_real}};
+  assign base_real[ACCUM_WIDTH-1]   = (product_first | positive_real) ? 1'b0 : current_sum[ACCUM_WIDTH-1] | negative_real;
+  assign base_imag[ACCUM_WIDTH-2:0] = (product_first | negative_imag) ? '0 : current_sum[2*ACCUM_WIDTH-2:ACCUM_WIDTH] | {(ACCUM_WIDTH-1){positive_imag}};
+  assign base_imag[ACCUM_WIDTH-1]   = (product_first | positive_imag) ? 1'b0 : current_sum[2*ACCUM_WIDTH-1] | negative_imag;
 
-  // Sums wrap modulo 2^20
+  // Sums wrap modulo 2^20 here and are checked one edge later
   assign next_real = base_real + product_real;
   assign next_imag = base_imag + product_imag;
 
+  // Update and operand signs, for the check one edge later
+  logic [SUMS-1:0] sum_written;
+  logic            sum_first;
+  logic            operands_positive_real;
+  logic            operands_negative_real;
+  logic            operands_positive_imag;
+  logic            operands_negative_imag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_written            <= '0;
+      sum_first              <= 1'b0;
+      operands_positive_real <= 1'b0;
+      operands_negative_real <= 1'b0;
+      operands_positive_imag <= 1'b0;
+      operands_negative_imag <= 1'b0;
+    end else begin
+      sum_written            <= sum_enable;
+      sum_first              <= product_first;
+      operands_positive_real <= ~base_real[ACCUM_WIDTH-1] & ~product_real[ACCUM_WIDTH-1];
+      operands_negative_real <= base_real[ACCUM_WIDTH-1] & product_real[ACCUM_WIDTH-1];
+      operands_positive_imag <= ~base_imag[ACCUM_WIDTH-1] & ~product_imag[ACCUM_WIDTH-1];
+      operands_negative_imag <= base_imag[ACCUM_WIDTH-1] & product_imag[ACCUM_WIDTH-1];
+    end
+  end
+
   generate
     for (genvar index = 0; index < SUMS; index++) begin : g_sum
       logic                     sum_clock;
@@ -190,6 +248,31 @@
       end
 
       assign sums[index] = value;
+
+      // Saturation check, edge E+5. An update overflowed when both operands
+      // had one sign and the sum has the other. Radius 0 clears the flag.
+      logic [2:0] state;
+      logic [2:0] state_next;
+      logic       over_real;
+      logic       over_imag;
+
+      assign over_real  = (operands_positive_real & value[ACCUM_WIDTH-1]) | (operands_negative_real & ~value[ACCUM_WIDTH-1]);
+      assign over_imag  = (operands_positive_imag & value[2*ACCUM_WIDTH-1]) | (operands_negative_imag & ~value[2*ACCUM_WIDTH-1]);
+      assign state_next = sum_written[index] ? {over_real | over_imag | (state[2] & ~sum_first), over_imag, over_real} : state;
+
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          state <= '0;
+        end else begin
+          state <= state_next;
+        end
+      end
+
+      assign saturation[index]   = state_next;
+      assign held_real[index]    = state[0];
+      assign held_imag[index]    = state[1];
+      assign wrapped_real[index] = value[ACCUM_WIDTH-1];
+      assign wrapped_imag[index] = value[2*ACCUM_WIDTH-1];
     end
   endgenerate
 
--- a/rtl/pfom_corr_tmem.sv
+++ b/rtl/pfom_corr_tmem.sv
@@ -28,13 +28,19 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pending <= 1'b0;
-      write_address <= '0;
     end else begin
       write_pending <= slot_write;
-      write_address <= slot_address;
     end
   end
 
+  // The address has no reset and the read request steers the address
+  // multiplexers. A reset asserted near a write's edge then leaves the
+  // macro pins on the cut write's own word while its enable falls, in
+  // whatever order the reset tree clears them.
+  always_ff @(posedge clk) begin
+    write_address <= slot_address;
+  end
+
   // ==========================================================================
   // Memory requests
   // ==========================================================================
@@ -50,8 +56,8 @@
   assign south_read    = slot_read & slot_address[10];
   assign north_write   = write_pending & ~write_address[10];
   assign south_write   = write_pending & write_address[10];
-  assign north_address = north_write ? write_address[9:0] : slot_address[9:0];
-  assign south_address = south_write ? write_address[9:0] : slot_address[9:0];
+  assign north_address = north_read ? slot_address[9:0] : write_address[9:0];
+  assign south_address = south_read ? slot_address[9:0] : write_address[9:0];
 
   // Slots 0 to 15
   logic [63:0] north_read_data;
