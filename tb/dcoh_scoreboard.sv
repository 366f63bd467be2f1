`timescale 1ns/1ps
// Port monitor: each message against the reference model, each port against its rules
module dcoh_scoreboard
  import dcoh_pkg::*;
  import dcoh_tb_pkg::*;
  import dcoh_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  input  logic        lnk_rx_hdr_valid,
  input  logic [1:0]  lnk_rx_hdr_vc,
  input  header_t     lnk_rx_hdr,
  input  logic        lnk_rx_data_valid,
  input  line_t       lnk_rx_data,
  input  logic        lnk_rx_credit_snp,
  input  logic        lnk_rx_credit_rsp,
  input  logic        lnk_rx_credit_dat,

  input  logic        lnk_tx_hdr_valid,
  input  logic [1:0]  lnk_tx_hdr_vc,
  input  header_t     lnk_tx_hdr,
  input  logic        lnk_tx_data_valid,
  input  line_t       lnk_tx_data,

  input  logic        l2_rx_valid,
  input  logic        l2_rx_ready,
  input  header_t     l2_rx_hdr,
  input  line_t       l2_rx_data,

  input  logic        l2_tx_valid,
  input  logic        l2_tx_ready,
  input  header_t     l2_tx_hdr,
  input  line_t       l2_tx_data,
  input  logic        l2_req_credit
);

  localparam int SWEEP_CYCLES = FILTER_SETS;

  bit in_reset = 1;
  longint unsigned release_cycle = 0;
  bit ready_seen = 0;
  bit ready_dropped = 0;

  // initial credit bursts: count left and cycle of the last pulse, per output
  int initial_left[4] = '{0, 0, 0, 0};
  longint unsigned last_pulse[4] = '{0, 0, 0, 0};
  bit burst_started[4] = '{0, 0, 0, 0};
  longint unsigned first_credit_delay = 0;

  // N is learnt from the first l2_req_credit burst, which comes one pulse a cycle
  bit entries_known = 0;
  int burst_count = 0;

  // RSP and DAT messages whose credit is still owed
  longint unsigned rsp_owed[$];
  longint unsigned dat_owed[$];

  // the first credit on each port after a reset, and the first access that used one
  longint unsigned first_snoop_credit = 0;
  longint unsigned first_l2_credit = 0;
  longint unsigned first_snoop = 0;
  longint unsigned first_request = 0;

  int unsigned l2_credits = 0;
  int unsigned l2_requests = 0;
  int unsigned proto_errors_sent = 0;
  int unsigned snoops_arrived = 0;

  // +trace prints every message at the ports
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  function automatic void show(string port, header_t hdr);
    if (trace)
      bench_note($sformatf("%-6s opcode %0d tag %0d addr 0x%012h dirty %0d shared %0d", port, hdr_opcode(hdr),
                           hdr_tag(hdr), hdr_addr(hdr), hdr[HDR_DIRTY_BIT], hdr[HDR_SHARED_BIT]));
  endfunction

  // a gateway beat offered to the L2 and not yet taken
  bit tx_waiting = 0;
  header_t tx_waiting_hdr;
  line_t tx_waiting_data;

  function automatic void report(string problem);
    if (problem != "")
      bench_error(problem);
  endfunction

  function automatic bit transfer_outputs();
    return lnk_rx_credit_snp || lnk_rx_credit_rsp || lnk_rx_credit_dat || l2_req_credit || l2_rx_ready
           || l2_tx_valid || lnk_tx_hdr_valid || lnk_tx_data_valid;
  endfunction

  function automatic void start_over();
    ref_model.reset();
    ready_seen = 0;
    ready_dropped = 0;
    initial_left = '{HOST_SNP_CREDITS, HOST_RSP_CREDITS, HOST_DAT_CREDITS,
                     entries_known ? settings.tracker_entries : 255};
    burst_count = 0;
    burst_started = '{0, 0, 0, 0};
    rsp_owed.delete();
    dat_owed.delete();
    l2_credits = 0;
    l2_requests = 0;
    tx_waiting = 0;
    first_snoop_credit = 0;
    first_l2_credit = 0;
    first_snoop = 0;
    first_request = 0;
  endfunction

  // every credit burst after the sweep has been returned
  function automatic bit credits_returned();
    return entries_known && ready_seen && initial_left[0] == 0 && initial_left[1] == 0 && initial_left[2] == 0
           && initial_left[3] == 0;
  endfunction

  // L2 to gateway
  function automatic void l2_beat(header_t hdr, line_t data);
    logic [3:0] opcode = hdr_opcode(hdr);
    if (hdr[HDR_W-1:HDR_SHARED_BIT+1] != 0)
      bench_error("L2 header with reserved bits set");
    case (opcode)
      L_RD_SHARED, L_RD_OWN, L_UPGRADE, L_EVICT: begin
        if (l2_requests == 0)
          first_request = cycle;
        l2_requests++;
        report(ref_model.l2_request(opcode, hdr_tag(hdr), hdr_addr(hdr), hdr[HDR_DIRTY_BIT]));
      end
      L_SNP_RSP: report(ref_model.l2_snoop_answer(hdr_tag(hdr), hdr[HDR_DIRTY_BIT], hdr[HDR_SHARED_BIT], data));
      L_BINV_ACK: report(ref_model.l2_binv_ack(hdr_tag(hdr), hdr[HDR_DIRTY_BIT], data));
      default: bench_error($sformatf("L2 sent unknown opcode %0d", opcode));
    endcase
  endfunction

  // host to gateway
  function automatic void host_message(logic [1:0] vc, header_t hdr, line_t data);
    logic [3:0] opcode = hdr_opcode(hdr);
    bit injected = 0;
    while (injected_edges.size() != 0 && injected_edges[0] < cycle)
      void'(injected_edges.pop_front());
    if (injected_edges.size() != 0 && injected_edges[0] == cycle) begin
      void'(injected_edges.pop_front());
      injected = 1;
      proto_errors_sent++;
    end
    if (vc == VC_RSP)
      rsp_owed.push_back(cycle);
    if (vc == VC_DAT)
      dat_owed.push_back(cycle);
    if (injected)
      return;
    case (vc)
      VC_SNP: begin
        if (first_snoop == 0)
          first_snoop = cycle;
        snoops_arrived++;
        report(ref_model.host_snoop(opcode, hdr_tag(hdr), hdr_addr(hdr)));
      end
      VC_RSP, VC_DAT: report(ref_model.host_answer(opcode, hdr_tag(hdr), data));
      default: bench_error("host sent on the REQ channel");
    endcase
  endfunction

  // gateway to L2
  function automatic void gateway_to_l2(header_t hdr, line_t data);
    logic [3:0] opcode = hdr_opcode(hdr);
    if (hdr[HDR_W-1:HDR_DIRTY_BIT] != 0)
      bench_error($sformatf("gateway header to the L2 with reserved, dirty or shared bits set (opcode %0d)", opcode));
    case (opcode)
      F_FILL_S, F_FILL_E, F_GRANT_E: report(ref_model.gw_fill(opcode, hdr_tag(hdr), hdr_addr(hdr), data));
      F_SNP_INV, F_SNP_DATA: report(ref_model.gw_forward(opcode, hdr_tag(hdr), hdr_addr(hdr)));
      F_BINV: report(ref_model.gw_binv(hdr_tag(hdr), hdr_addr(hdr)));
      default: bench_error($sformatf("gateway sent unknown opcode %0d to the L2", opcode));
    endcase
  endfunction

  // gateway to host
  function automatic void gateway_to_host(logic [1:0] vc, header_t hdr, line_t data);
    logic [3:0] opcode = hdr_opcode(hdr);
    if (hdr[HDR_W-1:HDR_DIRTY_BIT] != 0)
      bench_error($sformatf("gateway header to the host with reserved, dirty or shared bits set (opcode %0d)", opcode));
    case (vc)
      VC_REQ:
        if (opcode == G_RD_SHARED || opcode == G_RD_OWN || opcode == G_UPGRADE)
          report(ref_model.gw_host_request(opcode, hdr_tag(hdr), hdr_addr(hdr)));
        else
          bench_error($sformatf("gateway sent opcode %0d on REQ", opcode));
      VC_RSP:
        if (opcode == G_RSP_I || opcode == G_RSP_S)
          report(ref_model.gw_snoop_answer(opcode, hdr_tag(hdr), hdr_addr(hdr), data));
        else
          bench_error($sformatf("gateway sent opcode %0d on RSP", opcode));
      VC_DAT:
        if (opcode == G_WB)
          report(ref_model.gw_writeback(hdr_tag(hdr), hdr_addr(hdr), data));
        else if (opcode == G_RSP_I_DATA || opcode == G_RSP_S_DATA)
          report(ref_model.gw_snoop_answer(opcode, hdr_tag(hdr), hdr_addr(hdr), data));
        else
          bench_error($sformatf("gateway sent opcode %0d on DAT", opcode));
      default: bench_error($sformatf("gateway sent opcode %0d on SNP", opcode));
    endcase
  endfunction

  // a credit pulse; the first ones after reset come back to back, after the sweep
  function automatic void credit_pulse(int output_index, string name);
    if (initial_left[output_index] == 0)
      return;
    if (!burst_started[output_index]) begin
      burst_started[output_index] = 1;
      if (trace)
        bench_note($sformatf("%s: first credit %0d cycles after rst_n released", name, cycle - release_cycle));
      if (cycle - release_cycle < SWEEP_CYCLES)
        bench_error($sformatf("%s returned %0d cycles after rst_n released, before the sweep could end", name,
                              cycle - release_cycle));
      if (output_index == 0) begin
        first_credit_delay = cycle - release_cycle;
        first_snoop_credit = cycle;
      end
      if (output_index == 3)
        first_l2_credit = cycle;
    end else if (cycle != last_pulse[output_index] + 1)
      bench_error($sformatf("%s: gap in the credits returned after the sweep", name));
    last_pulse[output_index] = cycle;
    initial_left[output_index]--;
  endfunction

  function automatic void pay(ref longint unsigned owed[$], input int output_index, input string name);
    if (initial_left[output_index] != 0)
      return;
    if (owed.size() == 0)
      bench_error($sformatf("%s credit returned for no message", name));
    else
      void'(owed.pop_front());
  endfunction

  always @(posedge clk) begin
    if (!active) begin
      in_reset = 1;
    end else if (!rst_n) begin
      if (transfer_outputs())
        bench_error("a credit, ready or valid output is high while rst_n is low");
      if (!in_reset)
        start_over();
      in_reset = 1;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        start_over();
      end

      // L2 to gateway; ready stays high once the sweep is over
      if (l2_rx_valid && l2_rx_ready) begin
        show("l2_rx", l2_rx_hdr);
        l2_beat(l2_rx_hdr, l2_rx_data);
      end
      if (ready_seen && !l2_rx_ready && !ready_dropped) begin
        ready_dropped = 1;
        bench_error("l2_rx_ready fell after the sweep");
      end
      if (l2_rx_ready && !ready_seen) begin
        ready_seen = 1;
        if (trace)
          bench_note($sformatf("l2_rx_ready rose %0d cycles after rst_n released", cycle - release_cycle));
        if (cycle - release_cycle < SWEEP_CYCLES)
          bench_error("l2_rx_ready rose before the sweep could end");
      end

      // host to gateway
      if (lnk_rx_hdr_valid) begin
        show($sformatf("rx vc%0d", lnk_rx_hdr_vc), lnk_rx_hdr);
        host_message(lnk_rx_hdr_vc, lnk_rx_hdr, lnk_rx_data);
      end

      // gateway to L2, held stable until taken
      if (tx_waiting && (!l2_tx_valid || l2_tx_hdr !== tx_waiting_hdr || l2_tx_data !== tx_waiting_data))
        bench_error("l2_tx beat changed or was withdrawn before the L2 took it");
      tx_waiting = l2_tx_valid && !l2_tx_ready;
      tx_waiting_hdr = l2_tx_hdr;
      tx_waiting_data = l2_tx_data;
      if (l2_tx_valid && l2_tx_ready) begin
        show("l2_tx", l2_tx_hdr);
        gateway_to_l2(l2_tx_hdr, l2_tx_data);
      end

      // gateway to host
      if (lnk_tx_data_valid != (lnk_tx_hdr_valid && lnk_tx_hdr_vc == VC_DAT))
        bench_error("lnk_tx_data_valid does not match a DAT header");
      if (lnk_tx_hdr_valid) begin
        show($sformatf("tx vc%0d", lnk_tx_hdr_vc), lnk_tx_hdr);
        gateway_to_host(lnk_tx_hdr_vc, lnk_tx_hdr, lnk_tx_data);
      end

      // credits
      if (lnk_rx_credit_snp)
        credit_pulse(0, "lnk_rx_credit_snp");
      if (lnk_rx_credit_rsp) begin
        pay(rsp_owed, 1, "RSP");
        credit_pulse(1, "lnk_rx_credit_rsp");
      end
      if (lnk_rx_credit_dat) begin
        pay(dat_owed, 2, "DAT");
        credit_pulse(2, "lnk_rx_credit_dat");
      end
      if (rsp_owed.size() != 0 && cycle > rsp_owed[0] + 3)
        bench_error($sformatf("RSP credit for the message of cycle %0d not returned", rsp_owed.pop_front()));
      if (dat_owed.size() != 0 && cycle > dat_owed[0] + 3)
        bench_error($sformatf("DAT credit for the message of cycle %0d not returned", dat_owed.pop_front()));
      if (!entries_known && burst_started[3] && !l2_req_credit) begin
        entries_known = 1;
        initial_left[3] = 0;
        settings.tracker_entries = burst_count;
        settings.l2_inflight_limit = burst_count;
        ref_model.tracker_entries = burst_count;
        bench_note($sformatf("the gateway returned %0d request credits after its first sweep", burst_count));
      end
      if (l2_req_credit && initial_left[3] != 0)
        burst_count++;
      if (l2_req_credit) begin
        if (trace && initial_left[3] == 0)
          bench_note("credit l2_req_credit");
        l2_credits++;
        credit_pulse(3, "l2_req_credit");
        if (l2_credits > l2_requests + settings.tracker_entries)
          bench_error("l2_req_credit returned more credits than requests were taken");
      end

      report(ref_model.lines_in_use());

      // work that waits too long
      if (cycle % 1024 == 0)
        void'(ref_model.open_items(1, settings.age_limit_ns));
    end
  end

  // The interface gives a DAT header without its line no outcome, so the host must never send one,
  // nor a line without a DAT header; checked at every edge, in reset too.
  bit data_slot_reported = 0;

  always @(posedge clk)
    if (lnk_rx_data_valid !== (lnk_rx_hdr_valid === 1'b1 && lnk_rx_hdr_vc === VC_DAT) && !data_slot_reported) begin
      data_slot_reported = 1;
      bench_error($sformatf("host sent %s", lnk_rx_data_valid ? "a line without a DAT header" : "a DAT header without its line"));
    end

  // the asynchronous clear of the transfer outputs
  always @(negedge rst_n) begin
    #0.02;
    if (active && !rst_n && transfer_outputs())
      bench_error("a credit, ready or valid output did not clear when rst_n asserted");
  end

  // at the end of a run: nothing open in the gateway
  function automatic int open_work(bit print);
    int open = ref_model.open_items(print, 0.0) + rsp_owed.size() + dat_owed.size();
    return open;
  endfunction
endmodule
