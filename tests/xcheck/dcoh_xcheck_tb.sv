`timescale 1ns/1ps
// Four-state check: no control output of the gateway is unknown once reset has acted
module dcoh_xcheck_tb;
  import dcoh_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic checking = 1'b0;

  logic               lnk_rx_credit_snp;
  logic               lnk_rx_credit_rsp;
  logic               lnk_rx_credit_dat;
  logic               lnk_tx_hdr_valid;
  logic [1:0]         lnk_tx_hdr_vc;
  logic [HDR_W-1:0]   lnk_tx_hdr;
  logic               lnk_tx_data_valid;
  logic [LINE_W-1:0]  lnk_tx_data;
  logic               l2_rx_ready;
  logic               l2_tx_valid;
  logic [HDR_W-1:0]   l2_tx_hdr;
  logic [LINE_W-1:0]  l2_tx_data;
  logic               l2_req_credit;
  logic               hsel = 1'b0;
  logic [11:0]        haddr = '0;
  logic [1:0]         htrans = 2'b00;
  logic               hreadyout;
  logic [31:0]        hrdata;
  logic               hresp;
  logic [15:0]        scan_out;

  dcoh dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lnk_rx_hdr_valid  (1'b0),
    .lnk_rx_hdr_vc     (2'b00),
    .lnk_rx_hdr        ({HDR_W{1'b0}}),
    .lnk_rx_data_valid (1'b0),
    .lnk_rx_data       ({LINE_W{1'b0}}),
    .lnk_rx_credit_snp (lnk_rx_credit_snp),
    .lnk_rx_credit_rsp (lnk_rx_credit_rsp),
    .lnk_rx_credit_dat (lnk_rx_credit_dat),
    .lnk_tx_hdr_valid  (lnk_tx_hdr_valid),
    .lnk_tx_hdr_vc     (lnk_tx_hdr_vc),
    .lnk_tx_hdr        (lnk_tx_hdr),
    .lnk_tx_data_valid (lnk_tx_data_valid),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_credit_req (1'b0),
    .lnk_tx_credit_rsp (1'b0),
    .lnk_tx_credit_dat (1'b0),
    .l2_rx_valid       (1'b0),
    .l2_rx_ready       (l2_rx_ready),
    .l2_rx_hdr         ({HDR_W{1'b0}}),
    .l2_rx_data        ({LINE_W{1'b0}}),
    .l2_tx_valid       (l2_tx_valid),
    .l2_tx_ready       (1'b1),
    .l2_tx_hdr         (l2_tx_hdr),
    .l2_tx_data        (l2_tx_data),
    .l2_req_credit     (l2_req_credit),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (1'b0),
    .hsize             (3'b010),
    .hwdata            (32'h0),
    .hready            (hreadyout),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  always #0.443 clk = ~clk;
  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // the outputs that grant, offer or end a transfer
  localparam int CONTROLS = 9;
  string names[CONTROLS] = '{"lnk_rx_credit_snp", "lnk_rx_credit_rsp", "lnk_rx_credit_dat", "lnk_tx_hdr_valid",
                             "lnk_tx_data_valid", "l2_rx_ready", "l2_tx_valid", "l2_req_credit", "hreadyout/hresp"};
  int unknown_edges[CONTROLS] = '{default: 0};
  real first_unknown_ns[CONTROLS] = '{default: -1.0};
  int clk_edges = 0;
  int hclk_edges = 0;

  function automatic void note_unknown(int index, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_edges[index]++;
      if (first_unknown_ns[index] < 0.0)
        first_unknown_ns[index] = $realtime;
    end
  endfunction

  always @(posedge clk)
    if (checking) begin
      clk_edges++;
      note_unknown(0, lnk_rx_credit_snp);
      note_unknown(1, lnk_rx_credit_rsp);
      note_unknown(2, lnk_rx_credit_dat);
      note_unknown(3, lnk_tx_hdr_valid);
      note_unknown(4, lnk_tx_data_valid);
      note_unknown(5, l2_rx_ready);
      note_unknown(6, l2_tx_valid);
      note_unknown(7, l2_req_credit);
    end

  // hresp resets at the first hclk edge of hresetn, and the check of both outputs starts after it
  bit hclk_reset_seen = 0;

  always @(posedge hclk)
    if (checking && !hclk_reset_seen)
      hclk_reset_seen = 1;
    else if (checking) begin
      hclk_edges++;
      note_unknown(8, hreadyout);
      note_unknown(8, hresp);
    end

  initial begin
    int failed = 0;
    // a few cycles from the unknown power-up state, then both resets
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.05;
    checking = 1'b1;
    #40.0;
    hresetn = 1'b1;
    #20.0;
    rst_n = 1'b1;

    // through the sweep and the credit bursts, then one register read
    repeat (400) @(posedge clk);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= 12'h000;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    repeat (12) @(posedge hclk);
    if (hrdata !== 32'h4443_4F48)
      $display("XCHECK note: ID read 0x%08h", hrdata);
    repeat (100) @(posedge clk);

    $display("XCHECK checked %0d control outputs at %0d clk edges and hreadyout, hresp at %0d hclk edges",
             CONTROLS - 1, clk_edges, hclk_edges);
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_edges[i] != 0) begin
        failed++;
        $display("XCHECK %s unknown at %0d edges, first at %.3f ns", names[i], unknown_edges[i],
                 first_unknown_ns[i]);
      end
    if (failed != 0) begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset asserted", failed);
      $error("unknown control outputs");
    end else
      $display("XCHECK PASS");
    $finish;
  end
endmodule
