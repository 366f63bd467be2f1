// Victim buffer. A lookup that finds its set full moves the victim's address
// out of the filter into a free entry here, and the entry then sends the
// back-invalidate and any writeback on its own while the request that
// displaced it goes on. Until the entry frees, its address is matched against
// the snoop in S1, the request in R1 and every lookup: a snoop gets its
// outcome from the entry's state, and a request or lookup waits on the entry.
module dcoh_victim_buffer
  import dcoh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,

  // R1 match
  input  logic                      lreq_valid,
  input  logic [ADDR_W-1:0]         lreq_addr,
  output logic                      r1_victim_hit,
  output logic [VICTIM_W-1:0]       r1_victim_index,

  // S1 match and the snoop's outcome at F4
  input  logic                      s1_snoop,
  input  logic                      s1_advance,
  input  logic [ADDR_W-1:0]         s1_victim_addr,
  output logic                      victim_snoop_valid,
  output logic                      victim_snoop_forward,
  output logic                      victim_snoop_hold,
  output logic [VICTIM_W-1:0]       victim_snoop_index,
  output logic [VICTIM_ENTRIES-1:0] victim_resolved,

  // lookup match, held at F4
  input  logic                      lookup_take,
  input  logic [ADDR_W-1:0]         lookup_addr,
  output logic                      victim_lookup_hold,
  output logic [VICTIM_W-1:0]       victim_lookup_index,
  output logic [VICTIM_ENTRIES-1:0] victim_busy,

  // taking a victim from the filter at F4
  output logic                      victim_ready,
  input  logic                      victim_take_valid,
  input  logic                      victim_take_bank,
  input  logic [7:0]                victim_take_set,
  input  logic [FILTER_TAG_W-1:0]   victim_take_tag,

  // forwarded snoop order, for the back-invalidate stamp
  input  logic                      forward_queued,
  input  logic                      forward_taken,

  // back-invalidates and their answers
  output logic                      vbinv_valid,
  input  logic                      vbinv_ready,
  output logic [RSP_LINE_W-1:0]     vbinv_line,
  output logic [ADDR_W-1:0]         vbinv_addr,
  input  logic                      binv_ack_valid,
  input  logic [RSP_LINE_W-1:0]     binv_ack_line,
  input  logic                      binv_ack_dirty,

  // writebacks and the host's completions
  output logic                      vwb_valid,
  input  logic                      vwb_ready,
  output logic [VICTIM_W-1:0]       vwb_index,
  output logic [ADDR_W-1:0]         vwb_addr,
  output logic [RSP_LINE_W-1:0]     vwb_line,
  input  logic                      vwb_sent_valid,
  input  logic [VICTIM_W-1:0]       vwb_sent_index,
  input  logic                      vack_valid,
  input  logic [VICTIM_W-1:0]       vack_index,

  // snoop-response lines
  output logic                      vic_line_req,
  input  logic                      vic_line_gnt,
  input  logic [RSP_LINE_W-1:0]     vic_line,
  output logic                      vic_line_free,
  output logic [RSP_LINE_W-1:0]     vic_line_free_index,

  output logic [VICTIM_W:0]         busy_count,
  output logic [EVENTS-1:0]         events
);

  localparam int V = VICTIM_ENTRIES;
  localparam int FORWARD_W = $clog2(EGRESS_RSP_SLOTS) + 1;

  // WB_QUEUED is a WB already loaded towards link egress
  typedef enum logic [2:0] {
    VS_FREE,
    VS_BINV,
    VS_BINV_SENT,
    VS_WB,
    VS_WB_QUEUED,
    VS_WB_SENT
  } victim_state_e;

  function automatic logic [V-1:0] first_one(input logic [V-1:0] vector);
    logic [V-1:0] below;
    below = {vector[V-2:0], 1'b0};
    for (int step = 1; step < V; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [VICTIM_W-1:0] encode(input logic [V-1:0] onehot);
    logic [VICTIM_W-1:0] index;
    index = '0;
    for (int v = 0; v < V; v++) begin
      index = index | ({VICTIM_W{onehot[v]}} & VICTIM_W'(v));
    end
    return index;
  endfunction

  // entry state
  victim_state_e         state_q [V];
  logic [V-1:0]          busy;
  logic [V-1:0]          resolved;
  logic [V-1:0]          is_binv;
  logic [V-1:0]          is_wb;
  logic [V-1:0]          forwards_ok_q;
  logic [RSP_LINE_W-1:0] line_q [V];
  logic [ADDR_W-1:0]     entry_addr [V];
  logic [FORWARD_W-1:0]  entry_stamp [V];

  always_comb begin
    for (int v = 0; v < V; v++) begin
      busy[v] = state_q[v] != VS_FREE;
      resolved[v] = state_q[v] == VS_FREE || state_q[v] == VS_WB_SENT;
      is_binv[v] = state_q[v] == VS_BINV;
      is_wb[v] = state_q[v] == VS_WB;
    end
  end

  assign victim_busy = busy;
  assign victim_resolved = resolved;

  // R1 match, on a copy of the request address of our own
  logic              r1_valid;
  logic [ADDR_W-1:0] r1_addr;
  logic [V-1:0]      r1_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= lreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_addr <= lreq_addr;
  end

  always_comb begin
    for (int v = 0; v < V; v++) begin
      r1_match[v] = busy[v] && entry_addr[v] == r1_addr;
    end
  end

  assign r1_victim_hit = r1_valid && |r1_match;
  assign r1_victim_index = encode(r1_match);

  // S1 match, carried with the snoop to F3. A bit drops in any cycle in which
  // its entry is free, so an entry taken again for another line is never
  // mistaken for the one the snoop met.
  logic [V-1:0] s1_match;
  logic [V-1:0] snoop_f2;
  logic [V-1:0] snoop_f3;
  logic [V-1:0] snoop_met;
  logic [V-1:0] snoop_met_binv;

  always_comb begin
    for (int v = 0; v < V; v++) begin
      s1_match[v] = busy[v] && entry_addr[v] == s1_victim_addr;
      snoop_met_binv[v] = snoop_met[v] && (state_q[v] == VS_BINV || state_q[v] == VS_BINV_SENT);
    end
  end

  assign snoop_met = snoop_f3 & busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_f2 <= '0;
      snoop_f3 <= '0;
      victim_snoop_valid <= 1'b0;
    end else begin
      snoop_f2 <= (s1_snoop && s1_advance) ? s1_match : '0;
      snoop_f3 <= snoop_f2 & busy;
      victim_snoop_valid <= |snoop_met;
    end
  end

  always_ff @(posedge clk) begin
    victim_snoop_forward <= |snoop_met_binv;
    victim_snoop_index <= encode(snoop_met);
  end

  // the state is looked at again in F4, so an answer whose victim has resolved since is not held
  assign victim_snoop_hold = victim_snoop_valid && !resolved[victim_snoop_index];

  // lookup match: the address is copied as the lookup enters F2 and compared there
  logic              lookup_f2_valid;
  logic [ADDR_W-1:0] lookup_f2_addr;
  logic              lookup_f3_valid;
  logic [V-1:0]      lookup_match;
  logic [V-1:0]      lookup_f3;
  logic [V-1:0]      lookup_met;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_f2_valid <= 1'b0;
      lookup_f3_valid <= 1'b0;
      lookup_f3 <= '0;
      victim_lookup_hold <= 1'b0;
    end else begin
      lookup_f2_valid <= lookup_take;
      lookup_f3_valid <= lookup_f2_valid;
      lookup_f3 <= lookup_f2_valid ? lookup_match : '0;
      victim_lookup_hold <= |lookup_met;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      lookup_f2_addr <= lookup_addr;
    end
  end

  always_comb begin
    for (int v = 0; v < V; v++) begin
      lookup_match[v] = busy[v] && entry_addr[v] == lookup_f2_addr;
    end
  end

  assign lookup_met = lookup_f3 & busy;

  always_ff @(posedge clk) begin
    victim_lookup_index <= encode(lookup_met);
  end

  // forwarded snoops queued and taken, for the stamp of rule 17
  logic [FORWARD_W-1:0] forwards_queued;
  logic [FORWARD_W-1:0] forwards_taken;
  logic [FORWARD_W-1:0] forward_stamp_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwards_queued <= '0;
      forwards_taken <= '0;
    end else begin
      forwards_queued <= forwards_queued + FORWARD_W'(forward_queued);
      forwards_taken <= forwards_taken + FORWARD_W'(forward_taken);
    end
  end

  assign forward_stamp_now = forwards_queued + FORWARD_W'(forward_queued);

  // take: the lowest entry that was free at the start of the cycle
  logic [V-1:0] take_onehot;

  assign take_onehot = victim_take_valid ? first_one(~busy) : '0;

  // spare snoop-response line for the next back-invalidate
  logic                  spare_valid;
  logic [RSP_LINE_W-1:0] spare_line;

  assign vic_line_req = !spare_valid;

  // back-invalidate and writeback picks share one address mux
  logic [V-1:0] binv_candidate;
  logic         binv_load;
  logic         binv_go;
  logic [V-1:0] wb_candidate;
  logic         wb_load;
  logic         wb_go;
  logic [V-1:0] select;

  assign binv_candidate = first_one(is_binv & forwards_ok_q);
  assign binv_load = !vbinv_valid || vbinv_ready;
  assign binv_go = |binv_candidate && spare_valid && binv_load;

  assign wb_candidate = first_one(is_wb);
  assign wb_load = !vwb_valid || vwb_ready;
  assign wb_go = |wb_candidate && wb_load && !binv_go;

  assign select = binv_go ? binv_candidate : wb_candidate;

  logic [ADDR_W-1:0]     select_addr;
  logic [RSP_LINE_W-1:0] select_line;

  always_comb begin
    select_addr = '0;
    select_line = '0;
    for (int v = 0; v < V; v++) begin
      select_addr = select_addr | ({ADDR_W{select[v]}} & entry_addr[v]);
      select_line = select_line | ({RSP_LINE_W{select[v]}} & line_q[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (vic_line_req && vic_line_gnt) begin
      spare_valid <= 1'b1;
    end else if (binv_go) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vic_line_req && vic_line_gnt) begin
      spare_line <= vic_line;
    end
  end

  // back-invalidate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vbinv_valid <= 1'b0;
    end else if (binv_go) begin
      vbinv_valid <= 1'b1;
    end else if (vbinv_ready) begin
      vbinv_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (binv_go) begin
      vbinv_line <= spare_line;
      vbinv_addr <= select_addr;
    end
  end

  // writeback register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vwb_valid <= 1'b0;
    end else if (wb_go) begin
      vwb_valid <= 1'b1;
    end else if (vwb_ready) begin
      vwb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_go) begin
      vwb_index <= encode(wb_candidate);
      vwb_addr <= select_addr;
      vwb_line <= select_line;
    end
  end

  // answers from the L2 and the host
  logic [V-1:0] ack_match;
  logic [V-1:0] sent_onehot;
  logic [V-1:0] done_onehot;
  logic         ack_unexpected;

  always_comb begin
    for (int v = 0; v < V; v++) begin
      ack_match[v] = binv_ack_valid && state_q[v] == VS_BINV_SENT && line_q[v] == binv_ack_line;
      sent_onehot[v] = vwb_sent_valid && vwb_sent_index == VICTIM_W'(v);
      done_onehot[v] = vack_valid && vack_index == VICTIM_W'(v) && state_q[v] == VS_WB_SENT;
    end
  end

  assign ack_unexpected = vack_valid && !(|done_onehot);

  // entry state machines
  victim_state_e state_d [V];
  logic [V-1:0]  busy_d;
  logic [V-1:0]  forwards_ok_d;

  always_comb begin
    for (int v = 0; v < V; v++) begin
      state_d[v] = state_q[v];
      forwards_ok_d[v] = forwards_ok_q[v] || forwards_taken == entry_stamp[v];

      unique case (state_q[v])
        VS_FREE: begin
          if (take_onehot[v]) begin
            state_d[v] = VS_BINV;
            forwards_ok_d[v] = 1'b0;
          end
        end

        VS_BINV: begin
          if (binv_go && binv_candidate[v]) begin
            state_d[v] = VS_BINV_SENT;
          end
        end

        VS_BINV_SENT: begin
          if (ack_match[v]) begin
            state_d[v] = binv_ack_dirty ? VS_WB : VS_FREE;
          end
        end

        VS_WB: begin
          if (wb_go && wb_candidate[v]) begin
            state_d[v] = VS_WB_QUEUED;
          end
        end

        VS_WB_QUEUED: begin
          if (sent_onehot[v]) begin
            state_d[v] = VS_WB_SENT;
          end
        end

        VS_WB_SENT: begin
          if (done_onehot[v]) begin
            state_d[v] = VS_FREE;
          end
        end

        default: begin
          state_d[v] = VS_FREE;
        end
      endcase

      busy_d[v] = state_d[v] != VS_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < V; v++) begin
        state_q[v] <= VS_FREE;
      end
    end else begin
      for (int v = 0; v < V; v++) begin
        state_q[v] <= state_d[v];
      end
    end
  end

  // fields that only matter while their state says so need no reset
  always_ff @(posedge clk) begin
    forwards_ok_q <= forwards_ok_d;
    for (int v = 0; v < V; v++) begin
      if (binv_go && binv_candidate[v]) begin
        line_q[v] <= spare_line;
      end
    end
  end

  // address and stamp load once per take, behind one clock gate per entry
  for (genvar v = 0; v < V; v++) begin : g_entry
    logic                 take_clk;
    logic [ADDR_W-1:0]    addr_q;
    logic [FORWARD_W-1:0] stamp_q;

    dcoh_clock_gate u_take_gate (
      .clk     (clk),
      .en      (take_onehot[v]),
      .test_en (scan_en),
      .gclk    (take_clk)
    );

    always_ff @(posedge take_clk) begin
      addr_q <= {victim_take_tag, victim_take_set, victim_take_bank};
      stamp_q <= forward_stamp_now;
    end

    assign entry_addr[v] = addr_q;
    assign entry_stamp[v] = stamp_q;
  end

  // Ready for the lookup in F3 in the next cycle: one entry free at the start
  // of that cycle beyond one kept for the lookup then in F4, which is the one
  // in F3 now. The count is taken from the next state, takes included.
  logic [V-1:0] free_d;
  logic         one_free;
  logic         two_free;

  assign free_d = ~busy_d;
  assign one_free = |free_d;
  assign two_free = |(free_d & (free_d - 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_ready <= 1'b0;
    end else begin
      victim_ready <= enable && (lookup_f3_valid ? two_free : one_free);
    end
  end

  // line release after a clean answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_line_free <= 1'b0;
    end else begin
      vic_line_free <= |ack_match && !binv_ack_dirty;
    end
  end

  always_ff @(posedge clk) begin
    vic_line_free_index <= binv_ack_line;
  end

  // busy count for VICTIM_STATUS
  logic [VICTIM_W:0] busy_total;

  always_comb begin
    busy_total = '0;
    for (int v = 0; v < V; v++) begin
      busy_total = busy_total + (VICTIM_W + 1)'(busy[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_total;
    end
  end

  // event strobes
  logic [EVENTS-1:0] events_d;

  always_comb begin
    events_d = '0;
    events_d[EV_BINV] = vbinv_valid && vbinv_ready;
    events_d[EV_PROTO_ERROR] = ack_unexpected;
    events_d[EV_VICTIM_TAKEN] = victim_take_valid;
    events_d[EV_VICTIM_FULL] = &busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events_d;
    end
  end

endmodule
