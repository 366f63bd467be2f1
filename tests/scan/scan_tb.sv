// Scan shift through every chain of the gate-level gateway
`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  // ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;

  logic         lnk_rx_hdr_valid = 1'b0;
  logic [1:0]   lnk_rx_hdr_vc = '0;
  logic [127:0] lnk_rx_hdr = '0;
  logic         lnk_rx_data_valid = 1'b0;
  logic [511:0] lnk_rx_data = '0;
  wire          lnk_rx_credit_snp;
  wire          lnk_rx_credit_rsp;
  wire          lnk_rx_credit_dat;
  wire          lnk_tx_hdr_valid;
  wire  [1:0]   lnk_tx_hdr_vc;
  wire  [127:0] lnk_tx_hdr;
  wire          lnk_tx_data_valid;
  wire  [511:0] lnk_tx_data;
  logic         lnk_tx_credit_req = 1'b0;
  logic         lnk_tx_credit_rsp = 1'b0;
  logic         lnk_tx_credit_dat = 1'b0;

  logic         l2_rx_valid = 1'b0;
  wire          l2_rx_ready;
  logic [127:0] l2_rx_hdr = '0;
  logic [511:0] l2_rx_data = '0;
  wire          l2_tx_valid;
  logic         l2_tx_ready = 1'b0;
  wire  [127:0] l2_tx_hdr;
  wire  [511:0] l2_tx_data;
  wire          l2_req_credit;

  dcoh dut (.*);

  // shift pattern
  // 0011 repeated past the longest chain, then a lone one between zeros, so a chain that is
  // one flop too long or too short shows up as well as a stuck or inverted one.
  int longest;
  int pattern_length;
  bit pattern [];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    pattern_length = 4 * (longest / 4 + 1) + 16;
    pattern = new[pattern_length];
    for (int index = 0; index < pattern_length; index++) begin
      pattern[index] = (index < pattern_length - 16) ? index[1] : (index == pattern_length - 9);
    end
  end

  function automatic bit stimulus(int index);
    return (index < pattern_length) ? pattern[index] : 1'b0;
  endfunction

  // shift and compare
  // hclk rises 2 ns after clk, so a chain that passes from a clk flop to an hclk flop loses a
  // cycle here instead of shifting cleanly.
  int first_error [CHAINS];
  int failures;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) first_error[chain] = -1;

    for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
      scan_in = {16{stimulus(cycle)}};
      #2 clk = 1'b1;
      #2 hclk = 1'b1;
      #2 clk = 1'b0;
      #2 hclk = 1'b0;
      #2;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle + 1 - LENGTH[chain];
        if (index < 0 || index >= pattern_length || first_error[chain] >= 0) continue;
        expected = pattern[index] ^ INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          first_error[chain] = cycle + 1;
          $display("chain %0d: shift cycle %0d, scan_out %b, expected %b", chain, cycle + 1,
                   scan_out[chain], expected);
        end
      end
    end

    // verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_error[chain] >= 0) failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_error[chain] >= 0) begin
        $display("SCAN FAIL chain %0d (%0d chains failed)", chain, failures);
        $fatal(1);
      end
    end
    $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, longest + pattern_length);
    $finish;
  end

endmodule
