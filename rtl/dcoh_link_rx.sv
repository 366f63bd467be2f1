// Link ingress. Every header and data slot from the host is registered in S0
// with no logic in front of it. Snoops go to snoop control straight from S0,
// or through an 8-entry queue when snoop control is not taking them; host
// answers go to the tracker as strobes, and read data is written into the
// fill buffer line named by the tag. Credits go back one pulse per cycle per
// channel, with the full counts after the filter sweep.
module dcoh_link_rx
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64,
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep_done,

  // host link
  input  logic               lnk_rx_hdr_valid,
  input  logic [1:0]         lnk_rx_hdr_vc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [HDR_W-1:0]   lnk_rx_hdr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               lnk_rx_data_valid,
  input  logic [LINE_W-1:0]  lnk_rx_data,
  output logic               lnk_rx_credit_snp,
  output logic               lnk_rx_credit_rsp,
  output logic               lnk_rx_credit_dat,

  // snoops to snoop control
  output logic               snp_valid,
  input  logic               snp_ready,
  output logic [3:0]         snp_opcode,
  output logic [TAG_W-1:0]   snp_tag,
  output logic [ADDR_W-1:0]  snp_addr,
  output logic               snp_arrived,

  // host answers to the tracker
  output logic               hrsp_valid,
  output logic [3:0]         hrsp_opcode,
  output logic [ENTRY_W-1:0] hrsp_entry,
  output logic               wback_ack_valid,
  output logic [TAG_W-1:0]   wback_ack_tag,

  // fill buffer write port
  output logic               fill_buf_wen,
  output logic [ENTRY_W-1:0] fill_buf_waddr,
  output logic [LINE_W-1:0]  fill_buf_wdata,

  output logic               proto_error
);

  localparam int QUEUE_PTR_W = $clog2(SNOOP_QUEUE_DEPTH);
  localparam int CREDIT_W = 4;

  // S0 ingress registers
  logic                s0_hdr_valid;
  logic [1:0]          s0_vc;
  logic [3:0]          s0_opcode;
  logic [TAG_W-1:0]    s0_tag;
  logic [ADDR_W-1:0]   s0_addr;
  logic                s0_data_valid;
  logic [LINE_W-1:0]   s0_data;

  // The ingress registers have no reset so that nothing stands between the
  // pins and the flops. They are qualified by live, which is low in reset
  // and in the first cycle after it.
  always_ff @(posedge clk) begin
    s0_hdr_valid <= lnk_rx_hdr_valid;
    s0_vc <= lnk_rx_hdr_vc;
    s0_opcode <= lnk_rx_hdr[HDR_OPCODE_LSB +: 4];
    s0_tag <= lnk_rx_hdr[HDR_TAG_LSB +: TAG_W];
    s0_addr <= lnk_rx_hdr[HDR_ADDR_LSB +: ADDR_W];
    s0_data_valid <= lnk_rx_data_valid;
    s0_data <= lnk_rx_data;
  end

  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // channel decode
  logic s0_valid;
  logic tag_in_range;
  logic s0_snoop;
  logic s0_grant;
  logic s0_read_data;
  logic s0_unexpected;

  assign s0_valid = s0_hdr_valid && live;
  assign tag_in_range = s0_tag < TAG_W'(TRACKER_ENTRIES);

  assign s0_snoop = s0_valid && s0_vc == VC_SNP
                    && (s0_opcode == H_SNP_INV || s0_opcode == H_SNP_DATA);
  assign s0_grant = s0_valid && s0_vc == VC_RSP && tag_in_range && s0_opcode == H_GO_E;
  assign wback_ack_valid = s0_valid && s0_vc == VC_RSP && s0_opcode == H_WB_ACK;
  assign wback_ack_tag = s0_tag;
  assign s0_read_data = s0_valid && s0_vc == VC_DAT && tag_in_range && s0_data_valid
                        && (s0_opcode == H_DATA_S || s0_opcode == H_DATA_E);
  assign s0_unexpected = s0_valid && !s0_snoop && !s0_grant && !wback_ack_valid && !s0_read_data;

  assign snp_arrived = s0_snoop;

  // The tracker registers its own checks of a header once after S0, so this
  // strobe is registered too. Each S0 header then has exactly one unit that
  // may flag it, one cycle later, and two flags never share a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_error <= 1'b0;
    end else begin
      proto_error <= s0_unexpected;
    end
  end

  // host answers and read data
  assign hrsp_valid = s0_grant || s0_read_data;
  assign hrsp_opcode = s0_opcode;
  assign hrsp_entry = s0_tag[ENTRY_W-1:0];

  assign fill_buf_wen = s0_read_data;
  assign fill_buf_waddr = s0_tag[ENTRY_W-1:0];
  assign fill_buf_wdata = s0_data;

  // snoop queue
  logic [3:0]             queue_opcode [SNOOP_QUEUE_DEPTH];
  logic [TAG_W-1:0]       queue_tag [SNOOP_QUEUE_DEPTH];
  logic [ADDR_W-1:0]      queue_addr [SNOOP_QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_head;
  logic [QUEUE_PTR_W-1:0] queue_tail;
  logic [QUEUE_PTR_W:0]   queue_count;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   snoop_taken;

  assign queue_empty = queue_count == '0;

  // S0 bypasses the queue only while the queue is empty, so order is kept
  assign snp_valid = queue_empty ? s0_snoop : 1'b1;
  assign snp_opcode = queue_empty ? s0_opcode : queue_opcode[queue_head];
  assign snp_tag = queue_empty ? s0_tag : queue_tag[queue_head];
  assign snp_addr = queue_empty ? s0_addr : queue_addr[queue_head];

  assign snoop_taken = snp_valid && snp_ready;
  assign queue_pop = !queue_empty && snp_ready;
  assign queue_push = s0_snoop && !(queue_empty && snp_ready);

  // Every S0 snoop is written at the tail, taken or not, so that snp_ready
  // reaches only the pointers. The tail entry is always free then, because
  // the host holds no more snoop credits than the queue has entries.
  always_ff @(posedge clk) begin
    if (s0_snoop) begin
      queue_opcode[queue_tail] <= s0_opcode;
      queue_tag[queue_tail] <= s0_tag;
      queue_addr[queue_tail] <= s0_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      queue_count <= queue_count + queue_push - queue_pop;
    end
  end

  // credit events
  logic sweep_seen;
  logic sweep_rise;
  logic snp_dropped;
  logic rsp_event;
  logic dat_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seen <= 1'b0;
    end else begin
      sweep_seen <= sweep_done;
    end
  end

  assign sweep_rise = sweep_done && !sweep_seen;

  // A dropped header returns the credit of its own channel. The host holds
  // no credit for REQ, so a REQ header returns nothing.
  assign snp_dropped = s0_unexpected && s0_vc == VC_SNP;
  assign rsp_event = s0_valid && s0_vc == VC_RSP;
  assign dat_event = s0_valid && s0_vc == VC_DAT;

  // Each channel keeps a count of credits still to return and sends at most
  // one pulse per cycle. A taken snoop and a dropped one can land in the
  // same cycle, so the snoop count can rise by two.
  logic [CREDIT_W-1:0] snp_owed;
  logic [CREDIT_W-1:0] rsp_owed;
  logic [CREDIT_W-1:0] dat_owed;
  logic [CREDIT_W-1:0] snp_owed_total;
  logic [CREDIT_W-1:0] rsp_owed_total;
  logic [CREDIT_W-1:0] dat_owed_total;
  logic                snp_pulse;
  logic                rsp_pulse;
  logic                dat_pulse;

  assign snp_owed_total = snp_owed + (sweep_rise ? CREDIT_W'(HOST_SNP_CREDITS) : '0)
                          + snoop_taken + snp_dropped;
  assign rsp_owed_total = rsp_owed + (sweep_rise ? CREDIT_W'(HOST_RSP_CREDITS) : '0) + rsp_event;
  assign dat_owed_total = dat_owed + (sweep_rise ? CREDIT_W'(HOST_DAT_CREDITS) : '0) + dat_event;

  assign snp_pulse = snp_owed_total != '0;
  assign rsp_pulse = rsp_owed_total != '0;
  assign dat_pulse = dat_owed_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_owed <= '0;
      rsp_owed <= '0;
      dat_owed <= '0;
    end else begin
      snp_owed <= snp_owed_total - snp_pulse;
      rsp_owed <= rsp_owed_total - rsp_pulse;
      dat_owed <= dat_owed_total - dat_pulse;
    end
  end

  // credit outputs clear at once when reset asserts
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_rx_credit_snp <= 1'b0;
      lnk_rx_credit_rsp <= 1'b0;
      lnk_rx_credit_dat <= 1'b0;
    end else begin
      lnk_rx_credit_snp <= snp_pulse;
      lnk_rx_credit_rsp <= rsp_pulse;
      lnk_rx_credit_dat <= dat_pulse;
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
