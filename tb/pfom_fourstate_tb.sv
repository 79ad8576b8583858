// ============================================================================
// pfom_fourstate_tb.sv  Four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module pfom_fourstate_tb;

  localparam int DEPTH = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready = 1'b1;
  logic [7:0]  scan_out;

  logic [35:0] stimulus [0:DEPTH-1];
  string       name;
  int          index = 0;
  int          records = 0;
  int          words = 0;
  int          failures = 0;
  bit          checking = 1'b0;
  bit          skip_reset;

  pfom dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #4.854 clk = ~clk;

  // Unknown control outputs
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(rx_ready) || $isunknown(res_valid)) begin
        failures++;
        if (failures < 10)
          $display("FOURSTATE unknown control output at %0t: rx_ready=%b res_valid=%b", $time, rx_ready, res_valid);
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        failures++;
        if (failures < 10)
          $display("FOURSTATE unknown result word at %0t: %h", $time, res_data);
      end
      if (res_valid === 1'b1 && res_ready) begin
        words++;
        if (words % 9 == 0)
          records++;
      end
    end
  end

  // Watchdog
  initial begin
    repeat (400000) @(posedge clk);
    $display("FOURSTATE FAIL: no end after 400000 cycles, %0d unknown outputs", failures);
    $finish;
  end

  task automatic apply_reset();
    rst_n    <= 1'b0;
    rx_valid <= 1'b0;
    checking = 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", name))
      name = "flat";
    skip_reset = $test$plusargs("skip_reset");

    // Reset edge at power-up
    #1;
    rst_n = skip_reset;
    $readmemh({"tests/cases/", name, ".stim"}, stimulus);

    // Power-up, reset left out on request
    if (skip_reset) begin
      rst_n <= 1'b1;
      repeat (3) @(posedge clk);
      checking = 1'b1;
    end else begin
      apply_reset();
    end

    // Stimulus
    while (index < DEPTH && stimulus[index][35:32] != 4'hf) begin
      case (stimulus[index][35:32])
        4'h0: begin
          rx_valid <= 1'b1;
          rx_data  <= stimulus[index][31:0];
          @(posedge clk);
          while (rx_ready !== 1'b1)
            @(posedge clk);
          rx_valid <= 1'b0;
        end
        4'h1: begin
          repeat (stimulus[index][15:0]) @(posedge clk);
          apply_reset();
        end
        default: ;
      endcase
      index++;
    end

    // Drain
    repeat (12000) @(posedge clk);
    if (records == 0) begin
      failures++;
      $display("FOURSTATE no result record arrived");
    end
    if (failures == 0)
      $display("FOURSTATE PASS: %0d beats, %0d records, no unknown control output", index, records);
    else
      $display("FOURSTATE FAIL: %0d unknown outputs", failures);
    $finish;
  end

endmodule
