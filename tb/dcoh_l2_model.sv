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
    bit let_go;
  } beat_t;

  cache_line_t lines[line_addr_t];
  line_addr_t pool[$];
  line_addr_t id_line[int];
  int forward_tags[int];

  beat_t answers[$];
  beat_t directed[$];
  beat_t timed[$];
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

  // per line: answers held back by a run, and when messages of the line crossed the port
  bit held_lines[line_addr_t];
  int unsigned binvs_of[line_addr_t];
  int unsigned forwards_of[line_addr_t];
  int unsigned fills_of[line_addr_t];
  longint unsigned binv_cycle[line_addr_t];
  longint unsigned binv_ack_cycle[line_addr_t];
  longint unsigned forward_cycle[line_addr_t];
  longint unsigned fill_cycle[line_addr_t];

  // Back-invalidates taken and not yet answered, by line, with the forwarded snoops of the line that
  // came after them. Until the answer reaches the gateway the L2 accepts no fill, grant or second
  // BINV of the line, and one forwarded snoop only if the gateway has a victim buffer.
  int binv_open[line_addr_t];
  bit reread_after_snoop = 0;

  // lines whose owned copy a forwarded SNP_DATA always leaves shared, and lines whose forwarded snoop
  // makes the L2 stop taking beats from the gateway
  bit keep_shared[line_addr_t];
  bit stop_after_forward[line_addr_t];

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
    timed.delete();
    held_lines.delete();
    binv_open.delete();
    keep_shared.delete();
    stop_after_forward.delete();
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

  // a request sent at a given cycle, or as soon after it as a credit allows
  task automatic request_at(input logic [3:0] opcode, input line_addr_t addr, input longint unsigned at_cycle);
    beat_t item;
    int place = timed.size();
    item.due = at_cycle;
    item.addr = addr;
    item.hdr = header(opcode, 0, addr, 0, 0);
    item.data = '0;
    for (int i = timed.size() - 1; i >= 0; i--)
      if (timed[i].due > at_cycle)
        place = i;
    timed.insert(place, item);
  endtask

  // answers to back-invalidates and forwarded snoops of a line wait until released; a release
  // sends them from the given cycle on, in the order the L2 took the messages
  function automatic void hold_line(line_addr_t addr);
    held_lines[addr] = 1;
  endfunction

  function automatic void release_line(line_addr_t addr, longint unsigned at_cycle);
    held_lines.delete(addr);
    foreach (answers[i])
      if (answers[i].addr == addr)
        answers[i].due = at_cycle;
  endfunction

  // the oldest held answer of a line goes from the given cycle on, and the line stays held
  function automatic void release_oldest(line_addr_t addr, longint unsigned at_cycle);
    foreach (answers[i])
      if (answers[i].addr == addr) begin
        answers[i].due = at_cycle;
        answers[i].let_go = 1;
        return;
      end
  endfunction

  function automatic void release_all(longint unsigned at_cycle);
    line_addr_t addrs[$];
    foreach (held_lines[addr])
      addrs.push_back(addr);
    foreach (addrs[i])
      release_line(addrs[i], at_cycle);
  endfunction

  function automatic bit answer_waiting(line_addr_t addr);
    foreach (answers[i])
      if (answers[i].addr == addr)
        return 1;
    return have_beat && !beat_is_request && beat.addr == addr;
  endfunction

  // the next answer to send: the oldest one that is due, unless lines are held or the L2 answers out
  // of order, in which case any due answer whose line has no older one waiting
  function automatic int next_answer();
    int picked[$];
    bit older[line_addr_t];
    if (answers.size() == 0 || settings.hold_l2_answers)
      return -1;
    if (held_lines.size() == 0 && settings.l2_answer_reorder_percent == 0)
      return (answers[0].due <= cycle) ? 0 : -1;
    foreach (answers[i]) begin
      if (!older.exists(answers[i].addr) && (!held_lines.exists(answers[i].addr) || answers[i].let_go)
          && answers[i].due <= cycle)
        picked.push_back(i);
      older[answers[i].addr] = 1;
    end
    if (picked.size() == 0)
      return -1;
    if (random.percent(settings.l2_answer_reorder_percent))
      return picked[random.below(picked.size())];
    return picked[0];
  endfunction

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
    if (binv_open.exists(line_addr))
      bench_error($sformatf("L2: opcode %0d for line 0x%012h before the L2's answer to its BINV reached the gateway",
                            opcode, line_addr));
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
        fills_of[line_addr]++;
        fill_cycle[line_addr] = cycle;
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
      if (binv_open.exists(addr))
        bench_error($sformatf("L2: second BINV of line 0x%012h before its answer to the first reached the gateway", addr));
      binv_open[addr] = 0;
      last_binv_addr = addr;
      binvs_received++;
      binvs_of[addr]++;
      binv_cycle[addr] = cycle;
    end else begin
      if (binv_open.exists(addr)) begin
        if (settings.victim_entries == 0)
          bench_error($sformatf("L2: forwarded snoop of line 0x%012h after its BINV, before the answer reached the gateway",
                                addr));
        else if (binv_open[addr] != 0)
          bench_error($sformatf("L2: second forwarded snoop of line 0x%012h while its BINV is unanswered", addr));
        binv_open[addr]++;
      end
      forwards_received++;
      forwards_of[addr]++;
      forward_cycle[addr] = cycle;
      if (stop_after_forward.exists(addr)) begin
        stop_after_forward.delete(addr);
        settings.hold_l2_ready = 1;
      end
    end
    forward_tags[tag] = 1;
    if (line.state == L2_M || line.state == L2_EVICTING)
      dirty = 1;
    if (opcode == F_SNP_DATA && line.state != L2_I && line.state != L2_EVICTING)
      shared = (line.state == L2_S) || keep_shared.exists(addr) || random.percent(50);
    item.data = dirty ? line_data(addr, line.version) : '0;
    if (!shared && line.state != L2_I && line.state != L2_EVICTING)
      held--;
    line.state = shared ? L2_S : L2_I;
    lines[addr] = line;
    item.due = cycle + longint'(random.below(settings.l2_answer_delay + 1));
    item.addr = addr;
    item.hdr = header((opcode == F_BINV) ? L_BINV_ACK : L_SNP_RSP, tag, '0, dirty, shared);
    answers.push_back(item);
    // the L2 that gave up its dirty line to a snoop asks for it again at once
    if (reread_after_snoop && opcode != F_BINV && dirty) begin
      beat_t again;
      again.due = 0;
      again.addr = addr;
      again.hdr = header(L_RD_OWN, 0, addr, 0, 0);
      again.data = '0;
      directed.push_front(again);
    end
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
    int answer;
    bit timed_due;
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
        end else begin
          forward_tags.delete(hdr_tag(beat.hdr));
          if (hdr_opcode(beat.hdr) == L_BINV_ACK) begin
            binv_ack_cycle[beat.addr] = cycle;
            binv_open.delete(beat.addr);
          end
        end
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

      // next beat: requests due at a set cycle, then answers, then directed requests, then random ones
      if (!have_beat) begin
        answer = next_answer();
        timed_due = timed.size() != 0 && timed[0].due <= cycle && credits > 0 && inflight < settings.l2_inflight_limit;
        if (answer >= 0 && !timed_due) begin
          beat = answers[answer];
          answers.delete(answer);
          have_beat = 1;
          beat_is_request = 0;
        end else if (credits > 0 && inflight < settings.l2_inflight_limit) begin
          found = 0;
          if (timed_due) begin
            found = make_request(timed[0].addr, hdr_opcode(timed[0].hdr), item);
            if (!found)
              bench_note($sformatf("L2: timed opcode %0d to line 0x%012h dropped in state %s",
                                   hdr_opcode(timed[0].hdr), timed[0].addr, state_of(timed[0].addr).name()));
            void'(timed.pop_front());
          end else if (directed.size() != 0) begin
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
    int open = id_line.size() + answers.size() + directed.size() + timed.size() + (have_beat ? 1 : 0);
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
endmodule
