// Fabric ingress. R0 registers every beat from the L2 with no logic in front
// of it, and its decode goes out as strobes: snoop answers to snoop control
// and back-invalidate answers to the tracker. Requests go to the tracker's
// R1, through a short queue while R1 waits for a free entry. A dirty line in
// an answer is written into the snoop-response line named by its tag.
// l2_rx_ready rises once the filter sweep is done and then stays high,
// because requests are paced by credits and answers are never refused.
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
  input  logic                  lreq_take,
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

  // Request queue. R1 takes the oldest request, from R0 when the queue is
  // empty. The tracker returns at most EARLY_CREDITS credits ahead of a free
  // entry, so no more requests than R1 and this queue hold can be waiting,
  // and R0 never has to stop for a request.
  localparam int QUEUE_PTR_W = $clog2(REQUEST_QUEUE_DEPTH);

  logic                   r0_request;
  logic [3:0]             queue_opcode [REQUEST_QUEUE_DEPTH];
  logic [TAG_W-1:0]       queue_tag [REQUEST_QUEUE_DEPTH];
  logic [ADDR_W-1:0]      queue_addr [REQUEST_QUEUE_DEPTH];
  logic                   queue_dirty [REQUEST_QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_head;
  logic [QUEUE_PTR_W-1:0] queue_tail;
  logic [QUEUE_PTR_W:0]   queue_count;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;

  assign r0_request = taken && is_request;
  assign queue_empty = queue_count == '0;
  assign queue_pop = lreq_take && !queue_empty;
  assign queue_push = r0_request && !(lreq_take && queue_empty);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_opcode[queue_tail] <= r0_opcode;
      queue_tag[queue_tail] <= r0_tag;
      queue_addr[queue_tail] <= r0_addr;
      queue_dirty[queue_tail] <= r0_dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_PTR_W + 1)'(queue_push) - (QUEUE_PTR_W + 1)'(queue_pop);
    end
  end

  assign lreq_valid = !queue_empty || r0_request;
  assign lreq_opcode = queue_empty ? r0_opcode : queue_opcode[queue_head];
  assign lreq_tag = queue_empty ? r0_tag : queue_tag[queue_head];
  assign lreq_addr = queue_empty ? r0_addr : queue_addr[queue_head];
  assign lreq_dirty = queue_empty ? r0_dirty : queue_dirty[queue_head];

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
