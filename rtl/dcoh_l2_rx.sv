// Fabric ingress. R0 registers every beat from the L2 with no logic in front
// of it, and its decode goes out as strobes: requests to the tracker,
// snoop answers to snoop control and back-invalidate answers to the tracker.
// A dirty line in an answer is written into the snoop-response line named
// by its tag. l2_rx_ready rises once the filter sweep is done and then stays
// high, because requests are paced by credits and answers are never refused.
module dcoh_l2_rx
  import dcoh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sweep_done,

  // L2 fabric
  input  logic                  l2_rx_valid,
  output logic                  l2_rx_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [HDR_W-1:0]      l2_rx_hdr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LINE_W-1:0]     l2_rx_data,

  // requests to the tracker
  output logic                  lreq_valid,
  output logic [3:0]            lreq_opcode,
  output logic [TAG_W-1:0]      lreq_tag,
  output logic [ADDR_W-1:0]     lreq_addr,
  output logic                  lreq_dirty,

  // answers to forwarded snoops and back-invalidates
  output logic                  fsnp_rsp_valid,
  output logic [RSP_LINE_W-1:0] fsnp_rsp_line,
  output logic                  fsnp_rsp_dirty,
  output logic                  fsnp_rsp_shared,
  output logic                  binv_ack_valid,
  output logic [RSP_LINE_W-1:0] binv_ack_line,
  output logic                  binv_ack_dirty,

  // snoop-response buffer write port
  output logic                  rsp_buf_wen,
  output logic [RSP_LINE_W-1:0] rsp_buf_waddr,
  output logic [LINE_W-1:0]     rsp_buf_wdata
);

  // ready clears at once when reset asserts
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_rx_ready <= 1'b0;
    end else begin
      l2_rx_ready <= sweep_done;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // R0 input registers
  logic                r0_valid;
  logic [3:0]          r0_opcode;
  logic [TAG_W-1:0]    r0_tag;
  logic [ADDR_W-1:0]   r0_addr;
  logic                r0_dirty;
  logic                r0_shared;
  logic [LINE_W-1:0]   r0_data;

  always_ff @(posedge clk) begin
    r0_valid <= l2_rx_valid;
    r0_opcode <= l2_rx_hdr[HDR_OPCODE_LSB +: 4];
    r0_tag <= l2_rx_hdr[HDR_TAG_LSB +: TAG_W];
    r0_addr <= l2_rx_hdr[HDR_ADDR_LSB +: ADDR_W];
    r0_dirty <= l2_rx_hdr[HDR_DIRTY_BIT];
    r0_shared <= l2_rx_hdr[HDR_SHARED_BIT];
    r0_data <= l2_rx_data;
  end

  // A beat moved at the edge where valid and our own ready were both high.
  // ready is copied into a flop beside R0 rather than gating the pin.
  logic ready_at_capture;
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_at_capture <= 1'b0;
    end else begin
      ready_at_capture <= l2_rx_ready;
    end
  end

  assign taken = r0_valid && ready_at_capture;

  // decode
  logic is_request;
  logic is_snoop_answer;
  logic is_binv_answer;

  assign is_request = r0_opcode == L_RD_SHARED || r0_opcode == L_RD_OWN
                      || r0_opcode == L_UPGRADE || r0_opcode == L_EVICT;
  assign is_snoop_answer = r0_opcode == L_SNP_RSP;
  assign is_binv_answer = r0_opcode == L_BINV_ACK;

  assign lreq_valid = taken && is_request;
  assign lreq_opcode = r0_opcode;
  assign lreq_tag = r0_tag;
  assign lreq_addr = r0_addr;
  assign lreq_dirty = r0_dirty;

  assign fsnp_rsp_valid = taken && is_snoop_answer;
  assign fsnp_rsp_line = r0_tag[RSP_LINE_W-1:0];
  assign fsnp_rsp_dirty = r0_dirty;
  assign fsnp_rsp_shared = r0_shared;

  assign binv_ack_valid = taken && is_binv_answer;
  assign binv_ack_line = r0_tag[RSP_LINE_W-1:0];
  assign binv_ack_dirty = r0_dirty;

  assign rsp_buf_wen = taken && (is_snoop_answer || is_binv_answer) && r0_dirty;
  assign rsp_buf_waddr = r0_tag[RSP_LINE_W-1:0];
  assign rsp_buf_wdata = r0_data;

endmodule
