`timescale 1ns/1ps
// Transaction-level reference model of the gateway, kept per line
//
// The model follows every message that crosses the gateway's ports and says
// which answer or outcome the interface specification allows next. Where the
// specification leaves an order free, it accepts each allowed outcome and
// checks that later messages agree with the one that was taken. Each method
// returns an empty string when the message is allowed, else the reason.
package dcoh_ref_model_pkg;
  import dcoh_pkg::*;
  import dcoh_tb_pkg::*;

  // what the L2 holds, as the filter has to account for it
  typedef enum int {HOLD_I, HOLD_S, HOLD_O, HOLD_EVICTING, HOLD_PULLING} hold_e;

  class request_record;
    int unsigned serial;
    logic [3:0] l2_opcode;
    int l2_id;
    line_addr_t addr;
    bit dirty;
    longint unsigned accepted;
    int host_tag = -1;
    logic [3:0] host_opcode;
    longint unsigned sent;
    bit answered = 0;
    logic [3:0] answer_opcode;
    line_t answer_data;
    bit delivered = 0;
    longint unsigned delivered_cycle;
    real accepted_ns;
    real delivered_ns;
    bit must_read_own = 0;
    bit reported = 0;
  endclass

  class snoop_record;
    logic [3:0] opcode;
    int id;
    line_addr_t addr;
    longint unsigned arrived;
    real arrived_ns;
    bit decided = 0;
    longint unsigned decided_cycle;
    bit forwarded = 0;
    int forward_tag = -1;
    bit l2_answered = 0;
    bit l2_dirty;
    bit l2_shared;
    line_t l2_data;
    bit saw_invalid;
    bit saw_shared;
    bit window_frozen = 0;
    bit evicted_meanwhile = 0;
    bit arrived_giving_up = 0;
    request_record later_requests[$];
    request_record sent_requests[$];
    bit reported = 0;
  endclass

  class line_record;
    line_addr_t addr;
    hold_e hold = HOLD_I;
    int unsigned latest = 0;
    int unsigned written = 0;
    int unsigned memory = 0;
    request_record requests[$];
    snoop_record snoop;
    int unsigned pulled[$];
    bit pulled_for_evict[$];
    bit evicted_dirty = 0;
    int writebacks_open = 0;
    int evict_writebacks_open = 0;
    int binv_tag = -1;
    int evict_binvs_owed = 0;
    // a SNP_DATA was forwarded while the L2 held the line shared, which only a two-bit error in
    // the set allows; the next upgrade then goes to the host as RD_OWN
    bit data_forwarded_shared = 0;
  endclass

  // message counts, compared with the event counters
  class event_counts;
    int unsigned snoops_received;
    int unsigned snoops_answered;
    int unsigned snoops_forwarded;
    int unsigned l2_requests;
    int unsigned reads_sent;
    int unsigned upgrades_sent;
    int unsigned upgrades_as_read;
    int unsigned fills;
    int unsigned writebacks;
    int unsigned binvs;
    int unsigned set_conflicts;
  endclass

  class dcoh_ref_model;
    int tracker_entries;
    line_record lines[line_addr_t];
    request_record l2_live[int];
    request_record host_reads[int];
    line_record host_writebacks[int];
    bit writeback_for_evict[int];
    snoop_record host_snoops[int];
    snoop_record forwards[int];
    line_record binvs[int];
    // last answer to a snoop of each line, and whether it was forwarded
    logic [3:0] last_answer[line_addr_t];
    bit last_forwarded[line_addr_t];
    event_counts counts;
    int unsigned serial = 0;
    longint unsigned latency_cycles[$];

    // snoop-response lines that the ports show in use: forwards up to their host answer, and
    // back-invalidates up to their answer or writeback
    int forwards_answered_open = 0;
    int pulled_open = 0;

    // fill bandwidth and waits, by bank
    int unsigned fills_by_bank[2];
    real longest_wait_ns[2];
    real total_wait_ns = 0.0;
    real measure_from_ns = 0.0;
    bit measuring = 0;

    function new(int entries);
      tracker_entries = entries;
      counts = new;
    endfunction

    function line_record line_of(line_addr_t addr);
      if (!lines.exists(addr)) begin
        line_record line = new;
        line.addr = addr;
        lines[addr] = line;
      end
      return lines[addr];
    endfunction

    // newest data version of a line, and a new one for a writer
    function int unsigned latest(line_addr_t addr);
      return line_of(addr).latest;
    endfunction

    function int unsigned new_version(line_addr_t addr);
      line_record line = line_of(addr);
      line.written++;
      line.latest = line.written;
      return line.latest;
    endfunction

    function int unsigned memory_version(line_addr_t addr);
      return line_of(addr).memory;
    endfunction

    // another agent at the host wrote the line
    function void host_wrote(line_addr_t addr, int unsigned version);
      line_record line = line_of(addr);
      line.memory = version;
    endfunction

    // rst_n drops the work in flight on every side and the L2's lines with it, so the
    // host's copy of each line is again the newest one
    function void reset();
      foreach (lines[addr]) begin
        line_record line = lines[addr];
        line.hold = HOLD_I;
        line.latest = line.memory;
        line.requests.delete();
        line.snoop = null;
        line.pulled.delete();
        line.pulled_for_evict.delete();
        line.evicted_dirty = 0;
        line.writebacks_open = 0;
        line.evict_writebacks_open = 0;
        line.binv_tag = -1;
        line.evict_binvs_owed = 0;
      end
      forwards_answered_open = 0;
      pulled_open = 0;
      l2_live.delete();
      host_reads.delete();
      host_writebacks.delete();
      host_snoops.delete();
      forwards.delete();
      last_answer.delete();
      last_forwarded.delete();
      binvs.delete();
    endfunction

    // the snoop's view of the L2 while it can still be decided
    function void update_window(line_record line);
      snoop_record snoop = line.snoop;
      if (snoop == null || snoop.decided || snoop.window_frozen)
        return;
      if (line.hold == HOLD_I)
        snoop.saw_invalid = 1;
      if (line.hold == HOLD_I || line.hold == HOLD_S)
        snoop.saw_shared = 1;
    endfunction

    function void set_hold(line_record line, hold_e hold);
      line.hold = hold;
      update_window(line);
    endfunction

    function string describe(line_addr_t addr);
      return $sformatf("line 0x%012h (bank %0d set %0d)", addr, addr[0], addr[8:1]);
    endfunction

    // Snoops take the lowest free snoop-response line and back-invalidates the highest, and the tracker
    // holds at most one line per entry and a spare. A snoop therefore reaches this line only when the
    // snoop side holds every line below it, more than it ever has.
    function int snoop_line_limit();
      return RSP_LINES - tracker_entries - 1;
    endfunction

    // data that does not match says which version it holds, if any
    function string data_mismatch(line_addr_t addr, line_t data, line_t expected);
      int found = -1;
      line_record line = line_of(addr);
      for (int unsigned version = 0; version <= line.written; version++)
        if (line_data(addr, version) === data)
          found = int'(version);
      if (found >= 0)
        return $sformatf("data of %s is version %0d, expected version of newest %0d", describe(addr), found,
                         line.latest);
      return $sformatf("data of %s matches no version that was ever written", describe(addr));
    endfunction

    // L2 to gateway: requests
    function string l2_request(logic [3:0] opcode, int id, line_addr_t addr, bit dirty);
      line_record line = line_of(addr);
      request_record request;
      if (opcode != L_EVICT && l2_live.exists(id))
        return $sformatf("L2 request id %0d used again before its answer", id);
      request = new;
      request.serial = serial++;
      request.l2_opcode = opcode;
      request.l2_id = id;
      request.addr = addr;
      request.dirty = dirty;
      request.accepted = cycle;
      request.accepted_ns = $realtime;
      counts.l2_requests++;
      if (opcode == L_EVICT) begin
        // the L2 may give up the copy that a forwarded snoop left it before that snoop's answer arrives
        if (line.snoop != null && line.snoop.forwarded && !line.snoop.l2_answered)
          line.snoop.evicted_meanwhile = 1;
        set_hold(line, dirty ? HOLD_EVICTING : HOLD_I);
        line.evicted_dirty = dirty;
        if (dirty)
          line.evict_binvs_owed++;
        return "";
      end
      l2_live[id] = request;
      line.requests.push_back(request);
      if (line.snoop != null && !line.snoop.decided && line.snoop.arrived <= cycle)
        line.snoop.later_requests.push_back(request);
      return "";
    endfunction

    // host to gateway: snoops
    function string host_snoop(logic [3:0] opcode, int id, line_addr_t addr);
      line_record line = line_of(addr);
      snoop_record snoop;
      if (line.snoop != null)
        return $sformatf("host sent a second snoop to %s", describe(addr));
      if (host_snoops.exists(id))
        return $sformatf("host snoop id %0d used twice", id);
      snoop = new;
      snoop.opcode = opcode;
      snoop.id = id;
      snoop.addr = addr;
      snoop.arrived = cycle;
      snoop.arrived_ns = $realtime;
      snoop.arrived_giving_up = line.binv_tag >= 0 || line.pulled.size() != 0;
      foreach (line.requests[i])
        if (line.requests[i].host_tag >= 0 && line.requests[i].sent + 1 <= cycle)
          snoop.sent_requests.push_back(line.requests[i]);
      line.snoop = snoop;
      host_snoops[id] = snoop;
      update_window(line);
      counts.snoops_received++;
      return "";
    endfunction

    // the snoop's outcome is fixed: forwarded to the L2 or answered from the filter
    function string decide(line_record line, snoop_record snoop, bit forwarded);
      string problem = "";
      snoop.decided = 1;
      snoop.decided_cycle = cycle;
      snoop.forwarded = forwarded;
      foreach (snoop.sent_requests[i])
        if (!snoop.sent_requests[i].delivered)
          problem = $sformatf("snoop id %0d to %s was handled while the request sent before it (entry %0d) had not completed",
                              snoop.id, describe(line.addr), snoop.sent_requests[i].host_tag);
      if (forwarded)
        foreach (snoop.later_requests[i])
          if (snoop.later_requests[i].delivered)
            problem = $sformatf("snoop id %0d to %s reached the L2 after the fill of a request that arrived after it",
                                snoop.id, describe(line.addr));
      // an invalidating snoop that takes a shared copy turns a waiting upgrade into a read for ownership
      if (forwarded && snoop.opcode == H_SNP_INV && line.hold == HOLD_S)
        foreach (line.requests[i]) begin
          request_record request = line.requests[i];
          if (request.l2_opcode != L_UPGRADE || request.delivered)
            continue;
          if (request.host_tag >= 0 && request.host_opcode == G_UPGRADE)
            problem = $sformatf("UPGRADE of %s (entry %0d) was sent, then snoop id %0d took the L2's shared copy",
                                describe(line.addr), request.host_tag, snoop.id);
          request.must_read_own = 1;
        end
      return problem;
    endfunction

    // gateway to L2: forwarded snoops
    function string gw_forward(logic [3:0] opcode, int tag, line_addr_t addr);
      line_record line = line_of(addr);
      snoop_record snoop = line.snoop;
      string problem;
      if (snoop == null || snoop.decided)
        return $sformatf("forwarded snoop (tag %0d) to %s, which has no host snoop waiting", tag, describe(addr));
      if ((snoop.opcode == H_SNP_INV) != (opcode == F_SNP_INV))
        return $sformatf("host snoop id %0d to %s forwarded with opcode %0d", snoop.id, describe(addr), opcode);
      if (tag >= RSP_LINES)
        return $sformatf("forwarded snoop tag %0d is not a snoop-response line", tag);
      if (forwards.exists(tag) || binvs.exists(tag))
        return $sformatf("forwarded snoop tag %0d is still in use", tag);
      if (tag >= snoop_line_limit())
        return $sformatf("forwarded snoop to %s uses snoop-response line %0d, which snoops never reach (at most %0d)",
                         describe(addr), tag, snoop_line_limit() - 1);
      problem = decide(line, snoop, 1);
      // The back-invalidate shows that the line's lookup is done, so the snoop has to wait for the
      // writeback and be answered RSP_I, never forwarded.
      if (snoop.arrived_giving_up)
        problem = $sformatf("snoop id %0d to %s forwarded, though it arrived while the line was being given up",
                            snoop.id, describe(addr));
      // once a line's BINV is out, the L2 sees nothing more of the line until it has answered it
      if (line.binv_tag >= 0)
        problem = $sformatf("snoop id %0d to %s forwarded behind the line's BINV (tag %0d), which the L2 has not answered",
                            snoop.id, describe(addr), line.binv_tag);
      snoop.forward_tag = tag;
      forwards[tag] = snoop;
      counts.snoops_forwarded++;
      if (opcode == F_SNP_DATA && line.hold == HOLD_S)
        line.data_forwarded_shared = 1;
      if (opcode == F_SNP_INV)
        set_hold(line, (line.hold == HOLD_I) ? HOLD_I : HOLD_PULLING);
      else if (line.hold == HOLD_O || line.hold == HOLD_EVICTING)
        set_hold(line, HOLD_PULLING);
      return problem;
    endfunction

    // L2 to gateway: answers to forwarded snoops
    function string l2_snoop_answer(int tag, bit dirty, bit shared, line_t data);
      snoop_record snoop;
      line_record line;
      string problem = "";
      if (!forwards.exists(tag))
        return $sformatf("L2 answered forwarded snoop tag %0d, which is not outstanding", tag);
      snoop = forwards[tag];
      forwards.delete(tag);
      line = line_of(snoop.addr);
      snoop.l2_answered = 1;
      forwards_answered_open++;
      snoop.l2_dirty = dirty;
      snoop.l2_shared = shared;
      snoop.l2_data = data;
      if (dirty && data !== line_data(snoop.addr, line.latest))
        return {"L2 answer: ", data_mismatch(snoop.addr, data, line_data(snoop.addr, line.latest))};
      if (dirty)
        line.evicted_dirty = 0;
      // an upgrade already on its way to the host has lost the copy that it upgrades
      if (!shared && !snoop.evicted_meanwhile && line.hold == HOLD_S)
        foreach (line.requests[i])
          if (line.requests[i].l2_opcode == L_UPGRADE && !line.requests[i].delivered
              && line.requests[i].host_tag >= 0 && line.requests[i].host_opcode == G_UPGRADE)
            problem = $sformatf("UPGRADE of %s (entry %0d) was sent, then the L2 gave up its shared copy to forwarded snoop id %0d",
                                describe(snoop.addr), line.requests[i].host_tag, snoop.id);
      if (!snoop.evicted_meanwhile)
        set_hold(line, shared ? HOLD_S : HOLD_I);
      return problem;
    endfunction

    // gateway to host: snoop answers
    function string gw_snoop_answer(logic [3:0] opcode, int id, line_addr_t addr, line_t data);
      snoop_record snoop;
      line_record line;
      logic [3:0] expected;
      string problem = "";
      if (!host_snoops.exists(id))
        return $sformatf("snoop answer with id %0d, which the host has not sent or was already answered", id);
      snoop = host_snoops[id];
      line = line_of(snoop.addr);
      if (addr != snoop.addr)
        return $sformatf("snoop answer id %0d names %s, the snoop was to %s", id, describe(addr), describe(snoop.addr));
      if (snoop.opcode == H_SNP_INV && (opcode == G_RSP_S || opcode == G_RSP_S_DATA))
        return $sformatf("SNP_INV id %0d to %s answered with a shared copy kept", id, describe(addr));
      if (!snoop.decided) begin
        problem = decide(line, snoop, 0);
        counts.snoops_answered++;
        if (opcode == G_RSP_I_DATA || opcode == G_RSP_S_DATA)
          problem = $sformatf("snoop id %0d to %s answered with data that the L2 was never asked for", id, describe(addr));
        else if (opcode == G_RSP_I && !snoop.saw_invalid)
          problem = $sformatf("snoop id %0d answered RSP_I from the filter while the L2 held %s", id, describe(addr));
        else if (opcode == G_RSP_S && !snoop.saw_shared)
          problem = $sformatf("snoop id %0d answered RSP_S from the filter while the L2 owned %s", id, describe(addr));
        else if (line.pulled.size() != 0)
          problem = $sformatf("snoop id %0d to %s answered before the line's writeback left", id, describe(addr));
      end else begin
        if (!snoop.l2_answered)
          return $sformatf("snoop id %0d to %s answered before the L2 answered the forwarded snoop", id, describe(addr));
        forwards_answered_open--;
        if (snoop.l2_dirty)
          expected = snoop.l2_shared ? G_RSP_S_DATA : G_RSP_I_DATA;
        else
          expected = snoop.l2_shared ? G_RSP_S : G_RSP_I;
        if (opcode != expected)
          problem = $sformatf("snoop id %0d to %s answered with opcode %0d, the L2's answer gives %0d", id,
                              describe(addr), opcode, expected);
        else if (snoop.l2_dirty && data !== snoop.l2_data)
          problem = {"snoop answer: ", data_mismatch(addr, data, snoop.l2_data)};
        else if (!snoop.l2_dirty && line.pulled.size() != 0)
          problem = $sformatf("snoop id %0d to %s answered without data while the L2's dirty line waits in the gateway for its writeback",
                              id, describe(addr));
        else if (!snoop.l2_dirty && line.evicted_dirty)
          problem = $sformatf("snoop id %0d to %s answered without data while the L2's dirty EVICT of the line has not been pulled",
                              id, describe(addr));
        if (snoop.l2_dirty)
          line.memory = line.latest;
      end
      last_answer[snoop.addr] = opcode;
      last_forwarded[snoop.addr] = snoop.forwarded;
      host_snoops.delete(id);
      line.snoop = null;
      return problem;
    endfunction

    // A victim's line may be read again only after the entry that evicts it has retired, which is after
    // the victim's WB_ACK. Writebacks of an L2 EVICT are checked with the line's other give-up states.
    function int victim_entry(line_record line);
      foreach (host_writebacks[tag])
        if (host_writebacks[tag] == line && !writeback_for_evict[tag])
          return tag;
      return -1;
    endfunction

    // gateway to host: reads and upgrades
    function string gw_host_request(logic [3:0] opcode, int tag, line_addr_t addr);
      line_record line = line_of(addr);
      request_record request;
      logic [3:0] expected;
      string problem = "";
      int position = -1;
      foreach (line.requests[i])
        if (position < 0 && line.requests[i].host_tag < 0)
          position = i;
      if (position < 0)
        return $sformatf("request (opcode %0d, entry %0d) to %s that no L2 request asked for", opcode, tag,
                         describe(addr));
      request = line.requests[position];
      if (tag >= tracker_entries)
        return $sformatf("request tag %0d is beyond the tracker", tag);
      if (host_reads.exists(tag))
        problem = $sformatf("entry %0d sent a second request before the host answered the first", tag);
      else if (position > 0)
        problem = $sformatf("second request to %s sent before the first (L2 id %0d) had completed", describe(addr),
                            line.requests[0].l2_id);
      else if (line.binv_tag >= 0 || line.pulled.size() != 0 || line.evict_writebacks_open != 0
               || line.hold == HOLD_EVICTING)
        problem = $sformatf("request to %s sent while the line was being given up (back-invalidate tag %0d, %0d writebacks unsent, %0d of an EVICT unacknowledged, %s)",
                            describe(addr), line.binv_tag, line.pulled.size(), line.evict_writebacks_open,
                            line.hold.name());
      else if (line.snoop != null && line.snoop.l2_answered && line.snoop.l2_dirty)
        problem = $sformatf("request to %s left before the answer to snoop id %0d, which carries the L2's dirty line",
                            describe(addr), line.snoop.id);
      else if (victim_entry(line) >= 0)
        problem = $sformatf("request to %s (entry %0d) left before the WB_ACK of entry %0d, which holds it as a victim",
                            describe(addr), tag, victim_entry(line));
      request.host_tag = tag;
      request.host_opcode = opcode;
      request.sent = cycle;
      host_reads[tag] = request;
      case (request.l2_opcode)
        L_RD_SHARED: expected = G_RD_SHARED;
        L_RD_OWN: expected = G_RD_OWN;
        default: begin
          if (request.must_read_own || line.hold == HOLD_I || line.data_forwarded_shared)
            expected = G_RD_OWN;
          else if (line.snoop != null && (opcode == G_RD_OWN || opcode == G_UPGRADE))
            expected = opcode;
          else
            expected = G_UPGRADE;
        end
      endcase
      if (opcode == G_UPGRADE)
        counts.upgrades_sent++;
      else
        counts.reads_sent++;
      if (request.l2_opcode == L_UPGRADE && opcode == G_RD_OWN)
        counts.upgrades_as_read++;
      if (problem == "" && opcode != expected)
        problem = $sformatf("L2 request %0d to %s sent to the host as opcode %0d, expected %0d", request.l2_opcode,
                            describe(addr), opcode, expected);
      return problem;
    endfunction

    // host to gateway: answers
    function string host_answer(logic [3:0] opcode, int tag, line_t data);
      if (opcode == H_WB_ACK) begin
        line_record line;
        if (!host_writebacks.exists(tag))
          return $sformatf("WB_ACK for entry %0d, which has no writeback out", tag);
        line = host_writebacks[tag];
        host_writebacks.delete(tag);
        line.writebacks_open--;
        if (writeback_for_evict[tag])
          line.evict_writebacks_open--;
        return "";
      end
      if (!host_reads.exists(tag))
        return $sformatf("host answer %0d for entry %0d, which has no request out", opcode, tag);
      host_reads[tag].answered = 1;
      host_reads[tag].answer_opcode = opcode;
      host_reads[tag].answer_data = data;
      host_reads.delete(tag);
      return "";
    endfunction

    // gateway to L2: fills and grants
    function string gw_fill(logic [3:0] opcode, int id, line_addr_t addr, line_t data);
      request_record request;
      line_record line;
      logic [3:0] expected;
      int position = -1;
      if (!l2_live.exists(id))
        return $sformatf("fill (opcode %0d) for L2 id %0d, which has no request out", opcode, id);
      request = l2_live[id];
      line = line_of(request.addr);
      if (addr != 0 && addr != request.addr)
        return $sformatf("fill for L2 id %0d names %s, the request was to %s", id, describe(addr),
                         describe(request.addr));
      if (!request.answered)
        return $sformatf("fill for L2 id %0d (%s) before the host answered", id, describe(request.addr));
      case (request.answer_opcode)
        H_DATA_S: expected = F_FILL_S;
        H_DATA_E: expected = F_FILL_E;
        default: expected = F_GRANT_E;
      endcase
      l2_live.delete(id);
      foreach (line.requests[i])
        if (line.requests[i] == request)
          position = i;
      if (position >= 0)
        line.requests.delete(position);
      request.delivered = 1;
      request.delivered_cycle = cycle;
      request.delivered_ns = $realtime;
      counts.fills++;
      if (measuring && expected != F_GRANT_E) begin
        fills_by_bank[request.addr[0]]++;
        total_wait_ns += request.delivered_ns - request.accepted_ns;
        if (request.delivered_ns - request.accepted_ns > longest_wait_ns[request.addr[0]])
          longest_wait_ns[request.addr[0]] = request.delivered_ns - request.accepted_ns;
      end
      line.data_forwarded_shared = 0;
      set_hold(line, (opcode == F_FILL_S) ? HOLD_S : HOLD_O);
      // a snoop ordered before this request is judged on what the L2 held before the fill
      if (line.snoop != null && !line.snoop.decided) begin
        foreach (line.snoop.later_requests[i])
          if (line.snoop.later_requests[i] == request)
            line.snoop.window_frozen = 1;
        foreach (line.snoop.sent_requests[i])
          if (line.snoop.sent_requests[i] == request) begin
            line.snoop.saw_invalid = 0;
            line.snoop.saw_shared = (opcode == F_FILL_S);
          end
      end
      if (opcode != expected)
        return $sformatf("L2 id %0d (%s) got opcode %0d, the host's answer gives %0d", id, describe(request.addr),
                         opcode, expected);
      if (opcode != F_GRANT_E && data !== request.answer_data)
        return {"fill: ", data_mismatch(request.addr, data, request.answer_data)};
      return "";
    endfunction

    // gateway to L2: back-invalidates
    function string gw_binv(int tag, line_addr_t addr);
      line_record line = line_of(addr);
      if (tag >= RSP_LINES)
        return $sformatf("back-invalidate tag %0d is not a snoop-response line", tag);
      if (forwards.exists(tag) || binvs.exists(tag))
        return $sformatf("back-invalidate tag %0d is still in use", tag);
      if (line.binv_tag >= 0)
        return $sformatf("second back-invalidate of %s before the L2 answered the first", describe(addr));
      if (tag < snoop_line_limit())
        return $sformatf("back-invalidate of %s uses snoop-response line %0d, below the tracker's lines (from %0d)",
                         describe(addr), tag, snoop_line_limit());
      // each back-invalidate and its writeback also hold a write-back slot, so the tracker's lines are the
      // top WRITEBACK_SLOTS and its spare
      if (tag < RSP_LINES - WRITEBACK_SLOTS - 1)
        return $sformatf("back-invalidate of %s uses snoop-response line %0d, below the %0d lines that the write-back slots and the spare allow",
                         describe(addr), tag, WRITEBACK_SLOTS + 1);
      binvs[tag] = line;
      line.binv_tag = tag;
      counts.binvs++;
      // Each dirty EVICT sends exactly one back-invalidate of its line; every other one is a set
      // conflict's. When both are owed on one line the order does not change the count.
      if (line.evict_binvs_owed > 0)
        line.evict_binvs_owed--;
      else
        counts.set_conflicts++;
      set_hold(line, (line.hold == HOLD_I) ? HOLD_I : HOLD_PULLING);
      return "";
    endfunction

    // A snoop that arrived while its line was being given up may reach the L2 once the L2 has answered
    // the BINV and any dirty line has left as a WB. Beside a two-bit error in the set it then does, and
    // the L2 answers that it holds nothing.
    function void give_up_done(line_record line);
      if (line.snoop != null && line.binv_tag < 0 && line.pulled.size() == 0)
        line.snoop.arrived_giving_up = 0;
    endfunction

    // L2 to gateway: back-invalidate answers
    function string l2_binv_ack(int tag, bit dirty, line_t data);
      line_record line;
      if (!binvs.exists(tag))
        return $sformatf("L2 answered back-invalidate tag %0d, which is not outstanding", tag);
      line = binvs[tag];
      binvs.delete(tag);
      line.binv_tag = -1;
      if (dirty) begin
        if (data !== line_data(line.addr, line.latest))
          return {"L2 back-invalidate answer: ", data_mismatch(line.addr, data, line_data(line.addr, line.latest))};
        line.pulled.push_back(line.latest);
        line.pulled_for_evict.push_back(line.evicted_dirty);
        pulled_open++;
      end
      line.evicted_dirty = 0;
      set_hold(line, HOLD_I);
      give_up_done(line);
      return "";
    endfunction

    // gateway to host: writebacks
    function string gw_writeback(int tag, line_addr_t addr, line_t data);
      line_record line = line_of(addr);
      int unsigned version;
      bit for_evict;
      if (line.pulled.size() == 0)
        return $sformatf("writeback of %s, whose dirty line was never pulled from the L2", describe(addr));
      version = line.pulled.pop_front();
      for_evict = line.pulled_for_evict.pop_front();
      pulled_open--;
      if (tag < FIRST_WRITEBACK_TAG || tag >= FIRST_WRITEBACK_TAG + WRITEBACK_SLOTS)
        return $sformatf("writeback tag %0d is not a write-back slot's", tag);
      if (host_writebacks.exists(tag))
        return $sformatf("second writeback with tag %0d before the first was acknowledged", tag);
      host_writebacks[tag] = line;
      writeback_for_evict[tag] = for_evict;
      line.writebacks_open++;
      if (for_evict)
        line.evict_writebacks_open++;
      line.memory = version;
      counts.writebacks++;
      give_up_done(line);
      if (data !== line_data(addr, version))
        return {"writeback: ", data_mismatch(addr, data, line_data(addr, version))};
      return "";
    endfunction

    // the latency of an answer from the filter, from the ingress register to the link
    function void note_latency(longint unsigned cycles);
      latency_cycles.push_back(cycles);
    endfunction

    // Every forward that the ports show holds one of the egress answer slots until its answer leaves,
    // and every back-invalidate or pulled line belongs to one tracker entry, so these lines number at
    // most N + EGRESS_RSP_SLOTS, short of all RSP_LINES.
    function string lines_in_use();
      int snoop_side = forwards.size() + forwards_answered_open;
      int tracker_side = binvs.size() + pulled_open;
      if (snoop_side > EGRESS_RSP_SLOTS)
        return $sformatf("%0d forwarded snoops hold snoop-response lines, more than the %0d egress answer slots",
                         snoop_side, EGRESS_RSP_SLOTS);
      if (tracker_side > tracker_entries)
        return $sformatf("%0d back-invalidates and unsent writebacks hold snoop-response lines, more than the %0d tracker entries",
                         tracker_side, tracker_entries);
      if (tracker_side > WRITEBACK_SLOTS)
        return $sformatf("%0d back-invalidates and unsent writebacks hold snoop-response lines, more than the %0d write-back slots",
                         tracker_side, WRITEBACK_SLOTS);
      return "";
    endfunction

    // work that is still open, with its age
    function int open_items(bit print, real older_than_ns);
      int open = 0;
      real now_ns = $realtime;
      foreach (host_snoops[id])
        if (now_ns - host_snoops[id].arrived_ns > older_than_ns) begin
          open++;
          if (print && (older_than_ns <= 0.0 || !host_snoops[id].reported)) begin
            host_snoops[id].reported = 1;
            bench_error($sformatf("snoop id %0d to %s open since %.1f ns (forwarded %0d, L2 answered %0d)", id,
                                  describe(host_snoops[id].addr), host_snoops[id].arrived_ns,
                                  host_snoops[id].forwarded, host_snoops[id].l2_answered));
          end
        end
      foreach (l2_live[id])
        if (now_ns - l2_live[id].accepted_ns > older_than_ns) begin
          open++;
          if (print && (older_than_ns <= 0.0 || !l2_live[id].reported)) begin
            l2_live[id].reported = 1;
            bench_error($sformatf("L2 request id %0d (opcode %0d) to %s open since %.1f ns (entry %0d, answered %0d)",
                                  id, l2_live[id].l2_opcode, describe(l2_live[id].addr), l2_live[id].accepted_ns,
                                  l2_live[id].host_tag, l2_live[id].answered));
          end
        end
      if (older_than_ns <= 0.0) begin
        foreach (binvs[tag]) begin
          open++;
          if (print)
            bench_error($sformatf("back-invalidate tag %0d of %s never answered", tag, describe(binvs[tag].addr)));
        end
        foreach (lines[addr]) begin
          if (lines[addr].pulled.size() != 0) begin
            open++;
            if (print)
              bench_error($sformatf("dirty data of %s pulled from the L2 and never written back", describe(addr)));
          end
          if (lines[addr].writebacks_open != 0) begin
            open++;
            if (print)
              bench_error($sformatf("writeback of %s never acknowledged", describe(addr)));
          end
          if (lines[addr].evict_binvs_owed != 0) begin
            open++;
            if (print)
              bench_error($sformatf("dirty EVICT of %s sent no back-invalidate", describe(addr)));
          end
        end
      end
      return open;
    endfunction
  endclass

  dcoh_ref_model ref_model;
endpackage
