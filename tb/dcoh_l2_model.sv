`timescale 1ns/1ps
// GPU L2 agent on the fabric port: cache states, request credits, snoop and back-invalidate answers
module dcoh_l2_model
  import dcoh_pkg::*;
  import dcoh_tb_pkg::*;
  import dcoh_ref_model_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  output logic               l2_rx_valid,
  input  logic               l2_rx_ready,
  output header_t            l2_rx_hdr,
  output line_t              l2_rx_data,

  input  logic               l2_tx_valid,
  output logic               l2_tx_ready,
  input  header_t            l2_tx_hdr,
  input  line_t              l2_tx_data,
  input  logic               l2_req_credit
);

  typedef struct {
    l2_state_e state;
    int unsigned version;
    int pending_id;
    logic [3:0] pending_opcode;
  } cache_line_t;

  typedef struct {
    longint unsigned due;
    header_t hdr;
    line_t data;
    line_addr_t addr;
  } beat_t;

  cache_line_t lines[line_addr_t];
  line_addr_t pool[$];
  line_addr_t id_line[int];
  int forward_tags[int];

  beat_t answers[$];
  beat_t directed[$];
  bit have_beat = 0;
  beat_t beat;
  bit beat_is_request = 0;

  // credits and figures
  int credits = 0;
  int unsigned credits_seen = 0;
  int unsigned requests_sent = 0;
  int inflight = 0;
  int next_id = 0;
  int unsigned fills_received = 0;
  int unsigned grants_received = 0;
  int inflight_peak = 0;
  int held = 0;
  bit evicting_now = 0;
  longint unsigned inflight_sum = 0;
  longint unsigned inflight_samples = 0;
  bit enable_random = 0;
  bit upgrade_after_fill = 0;
  line_addr_t last_binv_addr = '0;
  int unsigned binvs_received = 0;
  int unsigned forwards_received = 0;

  // lines whose copy a forwarded SNP_DATA always takes
  bit drop_shared[line_addr_t];

  dcoh_random random;

  initial begin
    random = new(1, 32'h12C0);
    l2_rx_valid = 1'b0;
    l2_rx_hdr = '0;
    l2_rx_data = '0;
    l2_tx_ready = 1'b0;
  end

  function automatic void reseed(int unsigned value);
    random = new(value, 32'h12C0);
  endfunction

  function automatic cache_line_t line_of(line_addr_t addr);
    cache_line_t line;
    if (lines.exists(addr))
      return lines[addr];
    line.state = L2_I;
    line.version = 0;
    line.pending_id = -1;
    line.pending_opcode = '0;
    return line;
  endfunction

  function automatic l2_state_e state_of(line_addr_t addr);
    return line_of(addr).state;
  endfunction

  function automatic bit pending(line_addr_t addr);
    return line_of(addr).pending_id >= 0;
  endfunction

  // working set of the random traffic
  function automatic void clear_pool();
    pool.delete();
  endfunction

  function automatic void add_pool(line_addr_t addr);
    pool.push_back(addr);
  endfunction

  // rst_n resets the L2 agent: requests in flight and every cached line are dropped
  function automatic void drop_all();
    lines.delete();
    id_line.delete();
    forward_tags.delete();
    answers.delete();
    directed.delete();
    drop_shared.delete();
    have_beat = 0;
    credits = 0;
    credits_seen = 0;
    requests_sent = 0;
    inflight = 0;
    held = 0;
  endfunction

  function automatic int free_id();
    for (int tries = 0; tries < 256; tries++) begin
      int id = next_id;
      next_id = (next_id + 1) % 256;
      if (!id_line.exists(id))
        return id;
    end
    return -1;
  endfunction

  // directed request from a run; it waits for a credit like any other
  task automatic request(input logic [3:0] opcode, input line_addr_t addr);
    beat_t item;
    item.due = 0;
    item.addr = addr;
    item.hdr = header(opcode, 0, addr, 0, 0);
    item.data = '0;
    directed.push_back(item);
  endtask

  // the L2 writes a line that it owns
  function automatic void write(line_addr_t addr);
    cache_line_t line = line_of(addr);
    if (line.state != L2_E && line.state != L2_M)
      return;
    line.state = L2_M;
    line.version = ref_model.new_version(addr);
    lines[addr] = line;
  endfunction

  // a request as the cache state allows; the request's own state change is made here. A random
  // request (opcode 0) reads, upgrades or evicts: the L2 evicts when it holds its footprint or
  // by the eviction percentage, and upgrades by the upgrade percentage.
  function automatic bit make_request(line_addr_t addr, logic [3:0] wanted, output beat_t item);
    cache_line_t line = line_of(addr);
    logic [3:0] opcode = wanted;
    bit dirty = 0;
    int id;
    if (line.pending_id >= 0)
      return 0;
    if (opcode == 0) begin
      if (evicting_now)
        opcode = (line.state == L2_S || line.state == L2_E || line.state == L2_M) ? L_EVICT : 4'd0;
      else if (line.state == L2_I)
        opcode = random.percent(settings.l2_read_own_percent) ? L_RD_OWN : L_RD_SHARED;
      else if (line.state == L2_S && random.percent(settings.l2_upgrade_percent))
        opcode = L_UPGRADE;
      if (opcode == 0)
        return 0;
    end
    case (opcode)
      L_RD_SHARED, L_RD_OWN: if (line.state != L2_I) return 0;
      L_UPGRADE: if (line.state != L2_S) return 0;
      L_EVICT: if (line.state == L2_I || line.state == L2_EVICTING) return 0;
      default: return 0;
    endcase
    id = free_id();
    if (id < 0)
      return 0;
    if (opcode == L_EVICT) begin
      dirty = (line.state == L2_M);
      line.state = dirty ? L2_EVICTING : L2_I;
      held--;
    end else begin
      line.pending_id = id;
      line.pending_opcode = opcode;
      id_line[id] = addr;
    end
    lines[addr] = line;
    item.due = 0;
    item.addr = addr;
    item.hdr = header(opcode, id, addr, dirty, 0);
    item.data = '0;
    return 1;
  endfunction

  // fills and grants
  function automatic void take_fill(logic [3:0] opcode, int id, line_addr_t addr, line_t data);
    cache_line_t line;
    line_addr_t line_addr;
    if (!id_line.exists(id)) begin
      bench_error($sformatf("L2: fill opcode %0d for id %0d, which has no request out", opcode, id));
      return;
    end
    line_addr = id_line[id];
    line = line_of(line_addr);
    id_line.delete(id);
    inflight--;
    case (opcode)
      F_FILL_S, F_FILL_E: begin
        if (opcode == F_FILL_S && line.pending_opcode != L_RD_SHARED)
          bench_error($sformatf("L2: FILL_S answers opcode %0d of line 0x%012h", line.pending_opcode, line_addr));
        if (data !== line_data(line_addr, ref_model.latest(line_addr)))
          bench_error($sformatf("L2: fill of line 0x%012h is not its newest data (version %0d)", line_addr,
                                ref_model.latest(line_addr)));
        line.state = (opcode == F_FILL_S) ? L2_S : L2_E;
        line.version = ref_model.latest(line_addr);
        fills_received++;
        held++;
      end
      F_GRANT_E: begin
        if (line.pending_opcode != L_UPGRADE)
          bench_error($sformatf("L2: GRANT_E answers opcode %0d of line 0x%012h", line.pending_opcode, line_addr));
        else if (line.state != L2_S)
          bench_error($sformatf("L2: GRANT_E for line 0x%012h, whose shared copy a snoop has taken", line_addr));
        if (line.state == L2_I)
          held++;
        line.state = L2_E;
        grants_received++;
      end
      default: ;
    endcase
    line.pending_id = -1;
    lines[line_addr] = line;
    if (upgrade_after_fill && opcode == F_FILL_S) begin
      beat_t item;
      item.due = 0;
      item.addr = line_addr;
      item.hdr = header(L_UPGRADE, 0, line_addr, 0, 0);
      item.data = '0;
      directed.push_front(item);
    end
  endfunction

  // forwarded snoops and back-invalidates; the answer goes out after a short delay
  function automatic void take_snoop(logic [3:0] opcode, int tag, line_addr_t addr);
    cache_line_t line = line_of(addr);
    beat_t item;
    bit dirty = 0;
    bit shared = 0;
    if (forward_tags.exists(tag))
      bench_error($sformatf("L2: tag %0d forwarded again before the L2 answered it", tag));
    if (opcode == F_BINV) begin
      last_binv_addr = addr;
      binvs_received++;
    end else
      forwards_received++;
    forward_tags[tag] = 1;
    if (line.state == L2_M || line.state == L2_EVICTING)
      dirty = 1;
    if (opcode == F_SNP_DATA && line.state != L2_I && line.state != L2_EVICTING)
      shared = !drop_shared.exists(addr) && ((line.state == L2_S) || random.percent(50));
    item.data = dirty ? line_data(addr, line.version) : '0;
    if (!shared && line.state != L2_I && line.state != L2_EVICTING)
      held--;
    line.state = shared ? L2_S : L2_I;
    lines[addr] = line;
    item.due = cycle + longint'(settings.l2_answer_delay_min)
               + longint'(random.below(settings.l2_answer_delay - settings.l2_answer_delay_min + 1));
    item.addr = addr;
    item.hdr = header((opcode == F_BINV) ? L_BINV_ACK : L_SNP_RSP, tag, '0, dirty, shared);
    answers.push_back(item);
  endfunction

  function automatic void receive(header_t hdr, line_t data);
    logic [3:0] opcode = hdr_opcode(hdr);
    case (opcode)
      F_FILL_S, F_FILL_E, F_GRANT_E: take_fill(opcode, hdr_tag(hdr), hdr_addr(hdr), data);
      F_SNP_INV, F_SNP_DATA, F_BINV: take_snoop(opcode, hdr_tag(hdr), hdr_addr(hdr));
      default: bench_error($sformatf("L2: unknown opcode %0d from the gateway", opcode));
    endcase
  endfunction

  always @(posedge clk) begin
    beat_t item;
    bit found;
    if (!rst_n) begin
      drop_all();
      l2_rx_valid <= #(DRIVE_DELAY_NS) 1'b0;
      l2_tx_ready <= #(DRIVE_DELAY_NS) 1'b0;
    end else begin
      // the last beat offered, taken or not
      if (have_beat && l2_rx_valid && l2_rx_ready) begin
        have_beat = 0;
        if (beat_is_request) begin
          requests_sent++;
        end else
          forward_tags.delete(hdr_tag(beat.hdr));
      end

      // credits
      if (l2_req_credit) begin
        credits++;
        credits_seen++;
        if (credits > settings.tracker_entries && settings.tracker_entries != 0)
          bench_error($sformatf("L2: holds %0d request credits, more than the %0d entries", credits,
                                settings.tracker_entries));
      end

      // from the gateway
      if (l2_tx_valid && l2_tx_ready)
        receive(l2_tx_hdr, l2_tx_data);

      // writes to owned lines
      if (enable_random && pool.size() != 0 && random.percent(settings.l2_write_percent))
        write(pool[random.below(pool.size())]);

      // next beat: answers first, then directed requests, then random ones
      if (!have_beat) begin
        if (answers.size() != 0 && !settings.hold_l2_answers && answers[0].due <= cycle) begin
          beat = answers.pop_front();
          have_beat = 1;
          beat_is_request = 0;
        end else if (credits > 0 && inflight < settings.l2_inflight_limit) begin
          found = 0;
          if (directed.size() != 0) begin
            // a directed request waits while its line has one out, and is dropped if the state forbids it
            if (!pending(directed[0].addr) && state_of(directed[0].addr) != L2_EVICTING) begin
              found = make_request(directed[0].addr, hdr_opcode(directed[0].hdr), item);
              if (!found)
                bench_note($sformatf("L2: directed opcode %0d to line 0x%012h dropped in state %s",
                                     hdr_opcode(directed[0].hdr), directed[0].addr,
                                     state_of(directed[0].addr).name()));
              void'(directed.pop_front());
            end
          end else if (enable_random && pool.size() != 0 && random.permille(settings.l2_request_permille)) begin
            // a busy L2 always finds some line to work on, so several lines are tried
            evicting_now = (held >= settings.l2_footprint) || random.percent(settings.l2_evict_percent);
            for (int tries = 0; tries < 16 && !found; tries++)
              found = make_request(pool[random.below(pool.size())], 4'd0, item);
          end
          if (found) begin
            beat = item;
            have_beat = 1;
            beat_is_request = 1;
            credits--;
            if (hdr_opcode(item.hdr) != L_EVICT)
              inflight++;
            if (inflight > inflight_peak)
              inflight_peak = inflight;
          end
        end
      end
      inflight_sum += longint'(inflight);
      inflight_samples++;
      l2_rx_valid <= #(DRIVE_DELAY_NS) have_beat;
      l2_rx_hdr <= #(DRIVE_DELAY_NS) have_beat ? beat.hdr : '0;
      l2_rx_data <= #(DRIVE_DELAY_NS) have_beat ? beat.data : '0;

      // readiness for the gateway's beats
      l2_tx_ready <= #(DRIVE_DELAY_NS) !settings.hold_l2_ready && random.percent(settings.l2_ready_percent);
    end
  end

  // every request answered and every credit back
  function automatic int open_work(bit print);
    int open = id_line.size() + answers.size() + directed.size() + (have_beat ? 1 : 0);
    int evicting = 0;
    foreach (lines[addr])
      if (lines[addr].state == L2_EVICTING)
        evicting++;
    open += evicting;
    if (print && open != 0)
      bench_error($sformatf("L2: %0d requests, %0d answers and %0d unpulled dirty evictions still open",
                            id_line.size(), answers.size() + directed.size(), evicting));
    if (print && credits != settings.tracker_entries)
      bench_error($sformatf("L2: holds %0d request credits at the end, expected %0d", credits,
                            settings.tracker_entries));
    return open;
  endfunction

  // The held answer for line first goes next, due now, and the one for line second gap cycles later
  function automatic void order_answers(line_addr_t first, line_addr_t second, int gap);
    beat_t item;
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < answers.size(); i++)
        if (answers[i].addr == ((pass == 0) ? second : first)) begin
          item = answers[i];
          answers.delete(i);
          item.due = cycle + longint'((pass == 0) ? gap : 0);
          answers.push_front(item);
          break;
        end
  endfunction
endmodule
