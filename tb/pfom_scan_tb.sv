// ============================================================================
// pfom_scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module pfom_scan_tb;

  localparam int  CHAINS = 8;
  localparam time PERIOD = 40ns;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode with the reset released
`ifdef SCAN_LEVEL_TOP
  pfom dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .rx_valid  (1'b0),
    .rx_data   (32'd0),
    .rx_ready  (),
    .res_valid (),
    .res_data  (),
    .res_ready (1'b0),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  pfom_corr dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bc_valid_i (1'b0),
    .bc_write_i (1'b0),
    .bc_sel_i   (4'd0),
    .bc_drain_i (4'd0),
    .bc_addr_i  (11'd0),
    .bc_data_i  (64'd0),
    .bc_exp_i   (2'd0),
    .bc_valid_o (),
    .bc_write_o (),
    .bc_sel_o   (),
    .bc_drain_o (),
    .bc_addr_o  (),
    .bc_data_o  (),
    .bc_exp_o   (),
    .rt_valid_o (),
    .rt_data_o  (),
    .rt_flag_o  (),
    .rt_valid_i (3'd0),
    .rt_data_i  (120'd0),
    .rt_flag_i  (3'd0)
  );
`endif

  // Pattern per chain
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int flops;
  int limit;
  int window = 64;
  int total;
  int failures = 0;
  int length [CHAINS];
  int measured;
  logic [15:0] state [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  // One shift cycle: scan_in is set while the clock is low, scan_out is
  // read just before the rising edge, after the lockup latches have passed
  // the last flop's bit on the falling edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    scan_in = bits;
    #(PERIOD / 2 - 1ns);
    sample = scan_out;
    #1ns;
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sample;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL no +flops given");
      $finish;
    end
    limit = (flops + CHAINS - 1) / CHAINS + 64;
    void'($value$plusargs("limit=%d", limit));
    total = limit + window;

    // Flush with zeros: every chain must then read a known 0
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift('0, sample);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (sample[chain] !== 1'b0) begin
        $display("ERROR: chain %0d reads %b after %0d zeros", chain, sample[chain], limit);
        failures++;
      end
    end

    // A leading 1, then a different pseudo-random sequence on each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hace1 ^ (16'h1111 * (chain + 1));
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = cycle == 0 ? 1'b1 : state[chain][15];
        state[chain] = lfsr_step(state[chain]);
      end
      shift(bits, sample);
      sent.push_back(bits);
      seen.push_back(sample);
    end

    // Length from the leading 1, then every later bit against its input
    measured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int cycle = 0; cycle < total; cycle++) begin
        sample = seen[cycle];
        if (sample[chain] !== 1'b0) begin
          length[chain] = sample[chain] === 1'b1 ? cycle : -2;
          break;
        end
      end
      if (length[chain] == -2) begin
        $display("ERROR: chain %0d reads %b before the leading 1", chain, sample[chain]);
        failures++;
        continue;
      end
      if (length[chain] < 0 || length[chain] > limit) begin
        $display("ERROR: chain %0d passes no bit within %0d cycles", chain, limit);
        failures++;
        continue;
      end
      for (int cycle = length[chain]; cycle < total; cycle++) begin
        sample = seen[cycle];
        bits   = sent[cycle - length[chain]];
        if (sample[chain] !== bits[chain]) begin
          $display("ERROR: chain %0d cycle %0d reads %b, %b expected", chain, cycle,
                   sample[chain], bits[chain]);
          failures++;
          break;
        end
      end
      $display("chain %0d length %0d", chain, length[chain]);
      measured += length[chain];
    end

    if (measured != flops) begin
      $display("ERROR: chains hold %0d flops, the netlist %0d", measured, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops", CHAINS, measured);
    end else begin
      $display("SCAN FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
