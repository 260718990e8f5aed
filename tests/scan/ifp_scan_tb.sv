// Scan shift of random patterns through every chain of a netlist.
`timescale 1ns / 1ps
`ifndef SCAN_TOP
`define SCAN_TOP ifp_array
`endif
module ifp_scan_tb;

  // CHAINS
  // The include gives CHAINS, LENGTHS, INVERTED and LONGEST as traced in the
  // netlist. Lengths come as one vector because Icarus takes no parameter arrays.
  `include "scan_chains.svh"

  function automatic int length(input int k);
    return LENGTHS[16*k +: 16];
  endfunction

  localparam real PERIOD = 40.0;
  localparam int PATTERN_BITS = 256;
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  shifted [CYCLES];
  int unsigned        seed = 1;
  int                 errors = 0;
  int                 compared = 0;
  int                 wrong [CHAINS];
  int                 unknown [CHAINS];

  always #(PERIOD / 2.0) clk = ~clk;

  // Ports other than clock, reset, test controls and scan stay open.
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // SHIFT
    // Inputs change at the falling edge. Outputs are sampled at the rising
    // edge, before any flop or lockup latch has moved, when a chain of length
    // L shows the bit driven L edges earlier.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      shifted[cycle] = $urandom;
      scan_in = shifted[cycle];
      @(posedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length(k)) begin
          compared++;
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) unknown[k]++;
          if (scan_out[k] !== (shifted[cycle - length(k)][k] ^ INVERTED[k])) begin
            wrong[k]++;
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], shifted[cycle - length(k)][k] ^ INVERTED[k]);
          end
        end
      end
    end

    // VERDICT
    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", k, length(k), CYCLES - length(k), wrong[k], unknown[k]);
    if (errors == 0 && compared > 0) $display("PASS %0d chains shift random patterns, %0d bits compared, none unknown", CHAINS, compared);
    else $display("FAIL %0d of %0d shifted bits wrong", errors, compared);
    $finish;
  end

endmodule
