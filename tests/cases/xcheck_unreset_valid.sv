// Gateway stand-in for the four-state check: l2_tx_valid comes from a flop that no reset clears
module dcoh
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 50
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lnk_rx_hdr_valid,
  input  logic [1:0]         lnk_rx_hdr_vc,
  input  logic [HDR_W-1:0]   lnk_rx_hdr,
  input  logic               lnk_rx_data_valid,
  input  logic [LINE_W-1:0]  lnk_rx_data,
  output logic               lnk_rx_credit_snp,
  output logic               lnk_rx_credit_rsp,
  output logic               lnk_rx_credit_dat,
  output logic               lnk_tx_hdr_valid,
  output logic [1:0]         lnk_tx_hdr_vc,
  output logic [HDR_W-1:0]   lnk_tx_hdr,
  output logic               lnk_tx_data_valid,
  output logic [LINE_W-1:0]  lnk_tx_data,
  input  logic               lnk_tx_credit_req,
  input  logic               lnk_tx_credit_rsp,
  input  logic               lnk_tx_credit_dat,
  input  logic               l2_rx_valid,
  output logic               l2_rx_ready,
  input  logic [HDR_W-1:0]   l2_rx_hdr,
  input  logic [LINE_W-1:0]  l2_rx_data,
  output logic               l2_tx_valid,
  input  logic               l2_tx_ready,
  output logic [HDR_W-1:0]   l2_tx_hdr,
  output logic [LINE_W-1:0]  l2_tx_data,
  output logic               l2_req_credit,
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  input  logic               hready,
  output logic               hreadyout,
  output logic [31:0]        hrdata,
  output logic               hresp,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  logic valid_q;

  // the fault: a hold flop with no reset, so it keeps its unknown power-up value
  always_ff @(posedge clk)
    valid_q <= valid_q || l2_rx_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lnk_rx_credit_snp <= 1'b0;
      lnk_rx_credit_rsp <= 1'b0;
      lnk_rx_credit_dat <= 1'b0;
      lnk_tx_hdr_valid <= 1'b0;
      lnk_tx_data_valid <= 1'b0;
      l2_rx_ready <= 1'b0;
      l2_req_credit <= 1'b0;
    end else begin
      lnk_rx_credit_snp <= 1'b0;
      lnk_rx_credit_rsp <= 1'b0;
      lnk_rx_credit_dat <= 1'b0;
      lnk_tx_hdr_valid <= 1'b0;
      lnk_tx_data_valid <= 1'b0;
      l2_rx_ready <= 1'b1;
      l2_req_credit <= 1'b0;
    end

  assign l2_tx_valid = valid_q;
  assign lnk_tx_hdr_vc = '0;
  assign lnk_tx_hdr = '0;
  assign lnk_tx_data = '0;
  assign l2_tx_hdr = '0;
  assign l2_tx_data = '0;
  assign hreadyout = 1'b1;
  assign hrdata = '0;
  assign hresp = 1'b0;
  assign scan_out = '0;
endmodule
