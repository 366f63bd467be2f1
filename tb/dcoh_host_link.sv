`timescale 1ns/1ps
// Host side of the coherent link: credits, memory, directory, snoops and answers
module dcoh_host_link
  import dcoh_pkg::*;
  import dcoh_tb_pkg::*;
  import dcoh_ref_model_pkg::*;
(
  input  logic               clk,
  input  logic               link_rst_n,

  output logic               lnk_rx_hdr_valid,
  output logic [1:0]         lnk_rx_hdr_vc,
  output header_t            lnk_rx_hdr,
  output logic               lnk_rx_data_valid,
  output line_t              lnk_rx_data,
  input  logic               lnk_rx_credit_snp,
  input  logic               lnk_rx_credit_rsp,
  input  logic               lnk_rx_credit_dat,

  input  logic               lnk_tx_hdr_valid,
  input  logic [1:0]         lnk_tx_hdr_vc,
  input  header_t            lnk_tx_hdr,
  input  logic               lnk_tx_data_valid,
  input  line_t              lnk_tx_data,
  output logic               lnk_tx_credit_req,
  output logic               lnk_tx_credit_rsp,
  output logic               lnk_tx_credit_dat
);

  typedef enum int {GPU_I, GPU_S, GPU_E} gpu_state_e;

  typedef struct {
    real due_ns;
    logic [1:0] vc;
    header_t hdr;
    line_t data;
    line_addr_t addr;
    bit injected;
  } message_t;

  typedef struct {
    line_addr_t addr;
    logic [3:0] opcode;
    bit owned_when_sent;
    bit granted_meanwhile;
    bit granted_owned_meanwhile;
    longint unsigned drive_cycle;
  } snoop_t;

  // memory and directory
  int unsigned memory[line_addr_t];
  gpu_state_e directory[line_addr_t];
  line_addr_t known_lines[$];
  bit known[line_addr_t];

  // snoops out, by id and by line
  snoop_t snoops[int];
  int snoop_of_line[line_addr_t];
  int next_snoop_id = 0;

  // requests and writebacks in the host, by entry
  line_addr_t reads_out[int];
  line_addr_t writebacks_out[int];
  message_t held_wb_acks[$];

  // messages to the gateway
  message_t answers[$];
  message_t directed_snoops[$];
  message_t injected[$];

  // credits to send on, granted by the gateway
  int snp_credits = 0;
  int rsp_credits = 0;
  int dat_credits = 0;
  bit seen_gateway_credit = 0;
  longint unsigned first_credit_cycle = 0;

  // credits granted to the gateway, per channel: REQ, RSP, DAT
  int initial_left[3] = '{0, 0, 0};
  int gateway_credits[3] = '{0, 0, 0};
  // A ring per channel rather than an array of queues, whose push_back Verilator loses inside a function
  localparam int DUE_SLOTS = 256;
  longint unsigned returns_due[3][DUE_SLOTS];
  int due_head[3] = '{0, 0, 0};
  int due_count[3] = '{0, 0, 0};
  int returns_ready[3] = '{0, 0, 0};

  // figures
  longint unsigned latencies[$];
  int unsigned data_answers = 0;
  int unsigned answers_sent = 0;
  real last_edge_ns = 0.0;
  bit enable_random_snoops = 1;

  dcoh_random random;

  initial begin
    random = new(1, 32'h4057);
    lnk_rx_hdr_valid = 1'b0;
    lnk_rx_hdr_vc = '0;
    lnk_rx_hdr = '0;
    lnk_rx_data_valid = 1'b0;
    lnk_rx_data = '0;
    lnk_tx_credit_req = 1'b0;
    lnk_tx_credit_rsp = 1'b0;
    lnk_tx_credit_dat = 1'b0;
  end

  function automatic void reseed(int unsigned value);
    random = new(value, 32'h4057);
  endfunction

  function automatic int unsigned memory_of(line_addr_t addr);
    return memory.exists(addr) ? memory[addr] : 0;
  endfunction

  function automatic gpu_state_e directory_of(line_addr_t addr);
    return directory.exists(addr) ? directory[addr] : GPU_I;
  endfunction

  function automatic void learn(line_addr_t addr);
    if (!known.exists(addr)) begin
      known[addr] = 1;
      known_lines.push_back(addr);
    end
  endfunction

  function automatic bit snoop_out(line_addr_t addr);
    return snoop_of_line.exists(addr);
  endfunction

  // link-layer reset: work in flight and credit state are dropped
  function automatic void drop_all();
    snoops.delete();
    snoop_of_line.delete();
    reads_out.delete();
    writebacks_out.delete();
    held_wb_acks.delete();
    answers.delete();
    directed_snoops.delete();
    injected.delete();
    snp_credits = 0;
    rsp_credits = 0;
    dat_credits = 0;
    seen_gateway_credit = 0;
    for (int vc = 0; vc < 3; vc++) begin
      initial_left[vc] = 0;
      gateway_credits[vc] = 0;
      due_head[vc] = 0;
      due_count[vc] = 0;
      returns_ready[vc] = 0;
    end
    // the GPU's L2 is reset with the gateway, so it holds nothing afterwards
    directory.delete();
  endfunction

  // directed snoop from a run
  task automatic snoop(input line_addr_t addr, input logic [3:0] opcode);
    message_t message;
    message.vc = VC_SNP;
    message.addr = addr;
    message.hdr = header(opcode, 0, addr, 0, 0);
    message.data = '0;
    message.injected = 0;
    message.due_ns = 0.0;
    learn(addr);
    directed_snoops.push_back(message);
  endtask

  // a message that the gateway must drop and count as a protocol error
  task automatic inject(input logic [1:0] vc, input logic [3:0] opcode, input int tag);
    message_t message;
    message.vc = vc;
    message.addr = '0;
    message.hdr = header(opcode, tag, '0, 0, 0);
    message.data = (vc == VC_DAT) ? line_data('0, 32'hBAD) : '0;
    message.injected = 1;
    message.due_ns = 0.0;
    injected.push_back(message);
  endtask

  function automatic int free_snoop_id();
    for (int tries = 0; tries < 256; tries++) begin
      int id = next_snoop_id;
      next_snoop_id = (next_snoop_id + 1) % 256;
      if (!snoops.exists(id))
        return id;
    end
    return -1;
  endfunction

  // a line for a random snoop: mostly lines that the GPU may hold
  function automatic int pick_snoop_line(output line_addr_t addr);
    bit want_hit = random.percent(settings.snoop_hit_percent);
    if (known_lines.size() == 0)
      return 0;
    for (int tries = 0; tries < 8; tries++) begin
      addr = known_lines[random.below(known_lines.size())];
      if (snoop_out(addr))
        continue;
      if (settings.snoop_bank >= 0 && addr[0] != settings.snoop_bank[0])
        continue;
      if (want_hit && directory_of(addr) == GPU_I)
        continue;
      return 1;
    end
    return 0;
  endfunction

  // answer to a read or upgrade, due one round trip after the request left the gateway; the host
  // reads its memory as the request arrives, so a snoop's data that comes later is too late
  function automatic void answer_request(logic [3:0] opcode, int tag, line_addr_t addr, real sent_ns);
    message_t message;
    logic [3:0] answer;
    case (opcode)
      G_RD_SHARED: answer = random.percent(settings.grant_exclusive_percent) ? H_DATA_E : H_DATA_S;
      G_RD_OWN: answer = H_DATA_E;
      default: answer = H_GO_E;
    endcase
    if (answer != H_GO_E && memory_of(addr) != ref_model.latest(addr))
      bench_error($sformatf("host: read of line 0x%012h arrived while version %0d is newer than memory's %0d",
                            addr, ref_model.latest(addr), memory_of(addr)));
    if (snoop_out(addr)) begin
      snoops[snoop_of_line[addr]].granted_meanwhile = 1;
      if (answer != H_DATA_S)
        snoops[snoop_of_line[addr]].granted_owned_meanwhile = 1;
    end
    message.vc = (answer == H_GO_E) ? VC_RSP : VC_DAT;
    message.addr = addr;
    message.hdr = header(answer, tag, '0, 0, 0);
    message.data = (answer == H_GO_E) ? '0 : line_data(addr, memory_of(addr));
    message.injected = 0;
    message.due_ns = sent_ns + settings.host_latency_ns;
    answers.push_back(message);
  endfunction

  function automatic void answer_writeback(int tag, line_addr_t addr, real sent_ns);
    message_t message;
    message.vc = VC_RSP;
    message.addr = addr;
    message.hdr = header(H_WB_ACK, tag, '0, 0, 0);
    message.data = '0;
    message.injected = 0;
    message.due_ns = sent_ns + settings.host_latency_ns;
    if (settings.hold_wb_ack_for_snoop && snoop_out(addr))
      held_wb_acks.push_back(message);
    else
      answers.push_back(message);
  endfunction

  function automatic void release_wb_acks(line_addr_t addr);
    for (int i = held_wb_acks.size() - 1; i >= 0; i--)
      if (held_wb_acks[i].addr == addr) begin
        answers.push_back(held_wb_acks[i]);
        held_wb_acks.delete(i);
      end
  endfunction

  // a snoop answer ends the snoop; the directory keeps any grant that crossed it
  function automatic void end_snoop(int id, logic [3:0] opcode, bit with_data);
    snoop_t ended = snoops[id];
    if (with_data && !ended.owned_when_sent && !ended.granted_owned_meanwhile)
      bench_error($sformatf("host: dirty data in the answer to snoop id %0d of line 0x%012h, which the GPU never owned",
                            id, ended.addr));
    if (with_data)
      memory[ended.addr] = ref_model.latest(ended.addr);
    if (!ended.granted_meanwhile)
      directory[ended.addr] = (opcode == G_RSP_S || opcode == G_RSP_S_DATA) ? GPU_S : GPU_I;
    // another agent takes the line and writes it, unless the GPU asked for it meanwhile
    if (ended.opcode == H_SNP_INV && !ended.granted_meanwhile && !read_out_for(ended.addr)
        && random.percent(settings.other_agent_write_percent)) begin
      int unsigned version = ref_model.new_version(ended.addr);
      memory[ended.addr] = version;
      ref_model.host_wrote(ended.addr, version);
    end
    snoops.delete(id);
    snoop_of_line.delete(ended.addr);
    release_wb_acks(ended.addr);
  endfunction

  // gateway to host
  function automatic void receive(logic [1:0] vc, header_t hdr, line_t data);
    logic [3:0] opcode = hdr_opcode(hdr);
    int tag = hdr_tag(hdr);
    line_addr_t addr = hdr_addr(hdr);
    int index = (vc == VC_REQ) ? 0 : (vc == VC_RSP) ? 1 : 2;
    if (vc == VC_SNP) begin
      bench_error($sformatf("host: gateway sent on the SNP channel (opcode %0d)", opcode));
      return;
    end
    if (gateway_credits[index] <= 0)
      bench_error($sformatf("host: gateway sent on channel %0d without a credit", vc));
    gateway_credits[index]--;
    if (due_count[index] == DUE_SLOTS)
      bench_error($sformatf("host: more than %0d credits of channel %0d due", DUE_SLOTS, vc));
    else begin
      returns_due[index][(due_head[index] + due_count[index]) % DUE_SLOTS] =
        cycle + longint'(settings.host_credit_delay);
      due_count[index]++;
    end
    case (vc)
      VC_REQ: begin
        if (opcode != G_RD_SHARED && opcode != G_RD_OWN && opcode != G_UPGRADE) begin
          bench_error($sformatf("host: opcode %0d on the REQ channel", opcode));
          return;
        end
        if (reads_out.exists(tag))
          bench_error($sformatf("host: entry %0d sent a request while its last one is unanswered", tag));
        if (opcode == G_UPGRADE && directory_of(addr) == GPU_I && !snoop_out(addr))
          bench_error($sformatf("host: UPGRADE of line 0x%012h, which the GPU does not hold", addr));
        reads_out[tag] = addr;
        learn(addr);
        answer_request(opcode, tag, addr, last_edge_ns);
      end
      VC_RSP: begin
        if (opcode != G_RSP_I && opcode != G_RSP_S) begin
          bench_error($sformatf("host: opcode %0d on the RSP channel", opcode));
          return;
        end
        if (!snoops.exists(tag)) begin
          bench_error($sformatf("host: snoop answer for id %0d, which is not out", tag));
          return;
        end
        latencies.push_back(cycle - snoops[tag].drive_cycle - 2);
        end_snoop(tag, opcode, 0);
      end
      default: begin
        if (opcode == G_WB) begin
          if (directory_of(addr) != GPU_E)
            bench_error($sformatf("host: writeback of line 0x%012h, which the GPU does not own", addr));
          if (writebacks_out.exists(tag))
            bench_error($sformatf("host: entry %0d sent a second writeback", tag));
          writebacks_out[tag] = addr;
          if (data === line_data(addr, ref_model.latest(addr)))
            memory[addr] = ref_model.latest(addr);
          directory[addr] = GPU_I;
          answer_writeback(tag, addr, last_edge_ns);
        end else if (opcode == G_RSP_I_DATA || opcode == G_RSP_S_DATA) begin
          if (!snoops.exists(tag)) begin
            bench_error($sformatf("host: snoop answer for id %0d, which is not out", tag));
            return;
          end
          data_answers++;
          end_snoop(tag, opcode, 1);
        end else
          bench_error($sformatf("host: opcode %0d on the DAT channel", opcode));
      end
    endcase
  endfunction

  // a grant leaves the host and the directory follows it
  function automatic void grant(ref message_t message);
    logic [3:0] opcode = hdr_opcode(message.hdr);
    int tag = hdr_tag(message.hdr);
    if (opcode == H_WB_ACK) begin
      writebacks_out.delete(tag);
      return;
    end
    directory[message.addr] = (opcode == H_DATA_S) ? GPU_S : GPU_E;
    if (snoop_out(message.addr)) begin
      snoops[snoop_of_line[message.addr]].granted_meanwhile = 1;
      if (opcode != H_DATA_S)
        snoops[snoop_of_line[message.addr]].granted_owned_meanwhile = 1;
    end
    reads_out.delete(tag);
  endfunction

  function automatic bit read_out_for(line_addr_t addr);
    foreach (reads_out[tag])
      if (reads_out[tag] == addr)
        return 1;
    return 0;
  endfunction

  // The answer to a read of addr falls due at once, behind the answers already due, so that answers
  // released in one step leave one a cycle in the order released.
  function automatic bit answer_now(line_addr_t addr);
    message_t message;
    int place = 0;
    while (place < answers.size() && answers[place].due_ns <= last_edge_ns)
      place++;
    for (int i = place; i < answers.size(); i++)
      if (answers[i].addr == addr && answers[i].vc != VC_SNP) begin
        message = answers[i];
        answers.delete(i);
        message.due_ns = 0.0;
        answers.insert(place, message);
        return 1;
      end
    return 0;
  endfunction

  // drive and sample on every edge
  always @(posedge clk) begin
    message_t message;
    bit sending;
    bit hold;
    bit pulse;
    bit have;
    int id;
    line_addr_t addr;
    snoop_t new_snoop;
    last_edge_ns = $realtime;
    lnk_rx_hdr_valid <= #(DRIVE_DELAY_NS) 1'b0;
    lnk_rx_data_valid <= #(DRIVE_DELAY_NS) 1'b0;
    lnk_rx_hdr_vc <= #(DRIVE_DELAY_NS) '0;
    lnk_rx_hdr <= #(DRIVE_DELAY_NS) '0;
    lnk_rx_data <= #(DRIVE_DELAY_NS) '0;
    lnk_tx_credit_req <= #(DRIVE_DELAY_NS) 1'b0;
    lnk_tx_credit_rsp <= #(DRIVE_DELAY_NS) 1'b0;
    lnk_tx_credit_dat <= #(DRIVE_DELAY_NS) 1'b0;

    if (!link_rst_n) begin
      drop_all();
    end else begin
      // credits from the gateway
      if (lnk_rx_credit_snp || lnk_rx_credit_rsp || lnk_rx_credit_dat) begin
        if (!seen_gateway_credit) begin
          first_credit_cycle = cycle;
          for (int vc = 0; vc < 3; vc++)
            initial_left[vc] = (vc == 0) ? settings.host_req_credits : (vc == 1) ? settings.host_rsp_credits
                                                                                : settings.host_dat_credits;
        end
        seen_gateway_credit = 1;
      end
      snp_credits += lnk_rx_credit_snp;
      rsp_credits += lnk_rx_credit_rsp;
      dat_credits += lnk_rx_credit_dat;
      if (snp_credits > HOST_SNP_CREDITS || rsp_credits > HOST_RSP_CREDITS || dat_credits > HOST_DAT_CREDITS)
        bench_error($sformatf("host: gateway returned more credits than it has (SNP %0d, RSP %0d, DAT %0d)",
                              snp_credits, rsp_credits, dat_credits));

      // messages from the gateway
      if (lnk_tx_hdr_valid)
        receive(lnk_tx_hdr_vc, lnk_tx_hdr, lnk_tx_data);

      // credits to the gateway, first the initial count, then one per message consumed
      for (int vc = 0; vc < 3; vc++) begin
        hold = (vc == 0) ? settings.hold_req_credits : (vc == 1) ? settings.hold_rsp_credits
                                                                : settings.hold_dat_credits;
        pulse = 0;
        while (due_count[vc] != 0 && returns_due[vc][due_head[vc]] <= cycle) begin
          due_head[vc] = (due_head[vc] + 1) % DUE_SLOTS;
          due_count[vc]--;
          returns_ready[vc]++;
        end
        if (initial_left[vc] > 0) begin
          initial_left[vc]--;
          pulse = 1;
        end else if (!hold && returns_ready[vc] > 0) begin
          returns_ready[vc]--;
          pulse = 1;
        end
        if (pulse) begin
          gateway_credits[vc]++;
          case (vc)
            0: lnk_tx_credit_req <= #(DRIVE_DELAY_NS) 1'b1;
            1: lnk_tx_credit_rsp <= #(DRIVE_DELAY_NS) 1'b1;
            default: lnk_tx_credit_dat <= #(DRIVE_DELAY_NS) 1'b1;
          endcase
        end
      end

      // one message a cycle: injected ones, then answers that are due, then snoops
      sending = 0;
      if (injected.size() != 0) begin
        message = injected[0];
        // a REQ header needs no credit, because the host never has one for that channel
        if ((message.vc == VC_SNP && snp_credits > 0) || message.vc == VC_REQ
            || (message.vc == VC_RSP && rsp_credits > 0) || (message.vc == VC_DAT && dat_credits > 0)) begin
          void'(injected.pop_front());
          sending = 1;
          dcoh_tb_pkg::injected_edges.push_back(cycle + 1);
        end
      end
      if (!sending)
        for (int i = 0; i < answers.size() && i < 4; i++) begin
          if (answers[i].due_ns > last_edge_ns)
            break;
          if ((answers[i].vc == VC_RSP && rsp_credits > 0) || (answers[i].vc == VC_DAT && dat_credits > 0)) begin
            message = answers[i];
            answers.delete(i);
            grant(message);
            answers_sent++;
            sending = 1;
            break;
          end
        end
      if (!sending && snp_credits > 0) begin
        have = 0;
        if (directed_snoops.size() != 0 && !snoop_out(directed_snoops[0].addr)) begin
          message = directed_snoops.pop_front();
          have = 1;
        end else if (directed_snoops.size() == 0 && enable_random_snoops
                     && random.permille(settings.snoop_permille) && pick_snoop_line(addr) != 0) begin
          message.vc = VC_SNP;
          message.addr = addr;
          message.hdr = header(random.percent(settings.snoop_inv_percent) ? H_SNP_INV : H_SNP_DATA, 0, addr, 0, 0);
          message.data = '0;
          message.injected = 0;
          have = 1;
        end
        if (have) begin
          id = free_snoop_id();
          message.hdr[HDR_TAG_LSB +: TAG_W] = TAG_W'(id);
          new_snoop.addr = message.addr;
          new_snoop.opcode = hdr_opcode(message.hdr);
          new_snoop.owned_when_sent = (directory_of(message.addr) == GPU_E) || read_out_for(message.addr);
          new_snoop.granted_meanwhile = 0;
          new_snoop.granted_owned_meanwhile = 0;
          new_snoop.drive_cycle = cycle;
          snoops[id] = new_snoop;
          snoop_of_line[message.addr] = id;
          sending = 1;
        end
      end
      if (sending) begin
        if (message.vc == VC_SNP)
          snp_credits--;
        else if (message.vc == VC_RSP)
          rsp_credits--;
        else if (message.vc == VC_DAT)
          dat_credits--;
        lnk_rx_hdr_valid <= #(DRIVE_DELAY_NS) 1'b1;
        lnk_rx_hdr_vc <= #(DRIVE_DELAY_NS) message.vc;
        lnk_rx_hdr <= #(DRIVE_DELAY_NS) message.hdr;
        lnk_rx_data_valid <= #(DRIVE_DELAY_NS) (message.vc == VC_DAT);
        lnk_rx_data <= #(DRIVE_DELAY_NS) message.data;
      end
    end
  end

  // the host is idle and holds every credit back
  function automatic int open_work(bit print);
    int open = snoops.size() + reads_out.size() + writebacks_out.size() + answers.size() + held_wb_acks.size()
               + directed_snoops.size() + injected.size();
    if (print && open != 0)
      bench_error($sformatf("host: %0d snoops, %0d reads, %0d writebacks and %0d answers still open",
                            snoops.size(), reads_out.size(), writebacks_out.size(),
                            answers.size() + held_wb_acks.size()));
    if (print && (snp_credits != HOST_SNP_CREDITS || rsp_credits != HOST_RSP_CREDITS || dat_credits != HOST_DAT_CREDITS))
      bench_error($sformatf("host: holds SNP %0d, RSP %0d, DAT %0d credits at the end, expected %0d, %0d, %0d",
                            snp_credits, rsp_credits, dat_credits, HOST_SNP_CREDITS, HOST_RSP_CREDITS,
                            HOST_DAT_CREDITS));
    return open;
  endfunction
endmodule
