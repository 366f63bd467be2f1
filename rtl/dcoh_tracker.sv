// Transient-state tracker. Every L2 request takes an entry in R1, and every
// entry's line address is matched in one cycle against the snoop in S1 (to
// block or hold it) and the request in R1 (to chain a second request to the
// same line behind the first). Each entry then walks its own state machine:
// filter lookup, back-invalidate of a victim, host request, fill to the L2,
// install and replay of its blocked snoops, then retire. Clean EVICTs that
// meet no live entry wait for their lookup in slots of their own, and sent
// writebacks wait for WB_ACK in write-back slots, so neither holds an entry.
// Outgoing ports are loaded from registered per-entry state through
// find-first picks, so none of them sits behind the S1 match.
module dcoh_tracker
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64,
  parameter int MATCH_COPIES = 4,
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // L2 requests from fabric ingress, taken into R1
  input  logic                    lreq_valid,
  output logic                    lreq_take,
  input  logic [3:0]              lreq_opcode,
  input  logic [TAG_W-1:0]        lreq_tag,
  input  logic [ADDR_W-1:0]       lreq_addr,
  input  logic                    lreq_dirty,

  // snoop order counts
  input  logic                    snp_arrived,
  input  logic                    snoop_departed,
  input  logic                    forward_queued,
  input  logic                    forward_taken,
  input  logic [1:0]              answer_counted,
  input  logic                    answer_sent,

  // S1 match
  input  logic                    s1_snoop,
  input  logic                    s1_replay,
  input  logic [ENTRY_W-1:0]      s1_entry,
  input  logic [MATCH_COPIES-1:0][ADDR_W-1:0] s1_match_addr,
  input  logic                    s1_advance,
  output logic                    s1_blocked,
  output logic [ENTRY_W-1:0]      s1_block_entry,
  output logic                    s1_victim,
  output logic [ENTRY_W-1:0]      s1_victim_entry,

  // filter lookups
  output logic                    lookup_valid,
  output logic [ENTRY_W-1:0]      lookup_entry,
  output logic [ADDR_W-1:0]       lookup_addr,
  output logic                    lookup_upgrade,
  output logic                    lookup_evict,
  input  logic                    lookup_take,

  // lookup results from F4
  input  logic                    lres_valid,
  input  logic [ENTRY_W-1:0]      lres_entry,
  input  logic                    lres_reserve,
  input  logic                    lres_shared,
  input  logic                    lres_conflict,
  input  logic                    lres_full,
  input  logic                    lres_wait,
  input  logic [2:0]              lres_way,
  input  logic [FILTER_TAG_W-1:0] lres_tag,
  input  logic [ENTRY_W-1:0]      lres_owner,
  input  logic                    lres_bad,
  output logic                    lookup_hold,

  // installs and claims, through the snoop-class S1 slot
  output logic                    update_valid,
  output logic [ENTRY_W-1:0]      update_entry,
  output logic [ADDR_W-1:0]       update_addr,
  output logic [2:0]              update_way,
  output logic                    update_claim,
  output logic                    update_exclusive,
  input  logic                    update_take,
  input  logic                    s1_update_pending,

  // replay of an entry's blocked snoops
  output logic                    replay_enable,
  output logic [ENTRY_W-1:0]      replay_list,
  input  logic                    replay_pending,
  input  logic                    replay_busy,

  // forwards that the L2 has not answered
  input  logic [EGRESS_RSP_SLOTS-1:0] forward_open,
  input  logic [EGRESS_RSP_SLOTS-1:0][BANK_SET_W-1:0] forward_open_set,
  input  logic                    forward_answered,

  // host answers
  input  logic                    hrsp_valid,
  input  logic [3:0]              hrsp_opcode,
  input  logic [ENTRY_W-1:0]      hrsp_entry,
  input  logic                    wback_ack_valid,
  input  logic [TAG_W-1:0]        wback_ack_tag,

  // requests and writebacks to the host
  output logic                    treq_valid,
  input  logic                    treq_ready,
  input  logic                    treq_credit,
  output logic [3:0]              treq_opcode,
  output logic [TAG_W-1:0]        treq_tag,
  output logic [ADDR_W-1:0]       treq_addr,
  output logic [RSP_LINE_W-1:0]   treq_line,
  input  logic                    wb_sent_valid,
  input  logic [WRITEBACK_SLOT_W-1:0] wb_sent_slot,

  // fills and grants to the L2
  output logic                    fill_valid,
  input  logic                    fill_ready,
  output logic [3:0]              fill_opcode,
  output logic [TAG_W-1:0]        fill_tag,
  output logic [ENTRY_W-1:0]      fill_entry,
  input  logic                    fill_done,
  input  logic [ENTRY_W-1:0]      fill_done_entry,

  // back-invalidates
  output logic                    binv_valid,
  input  logic                    binv_ready,
  output logic [RSP_LINE_W-1:0]   binv_line,
  output logic [ADDR_W-1:0]       binv_addr,
  input  logic                    binv_ack_valid,
  input  logic [RSP_LINE_W-1:0]   binv_ack_line,
  input  logic                    binv_ack_dirty,

  output logic [1:0]              credit_return,

  // snoop-response lines for back-invalidates
  output logic                    trk_line_req,
  input  logic                    trk_line_gnt,
  input  logic [RSP_LINE_W-1:0]   trk_line,
  output logic                    trk_line_free,
  output logic [RSP_LINE_W-1:0]   trk_line_free_index,

  output logic [EVENTS-1:0]       events
);

  localparam int N = TRACKER_ENTRIES;
  localparam int ORDER_W = 5;
  localparam int FORWARD_W = $clog2(EGRESS_RSP_SLOTS) + 1;
  localparam int SET_BITS = BANK_SET_W;
  localparam int COPY_SHARE = (TRACKER_ENTRIES + MATCH_COPIES - 1) / MATCH_COPIES;
  localparam int LOOKUPS = TRACKER_ENTRIES + EVICT_SLOTS;
  localparam int LOOKUP_W = $clog2(LOOKUPS);

  typedef enum logic [4:0] {
    ST_FREE,
    ST_WAIT_ENTRY,
    ST_WAIT_ANY,
    ST_LOOKUP,
    ST_RELOOKUP,
    ST_LOOKING,
    ST_BINV,
    ST_BINV_WAIT,
    ST_WB,
    ST_WB_WAIT,
    ST_CLAIM,
    ST_READY,
    ST_SENT,
    ST_FILL,
    ST_FILL_WAIT,
    ST_COMPLETE
  } entry_state_e;

  // L2 request kinds
  localparam logic [1:0] KIND_READ_SHARED = 2'd0;
  localparam logic [1:0] KIND_READ_OWN = 2'd1;
  localparam logic [1:0] KIND_UPGRADE = 2'd2;
  localparam logic [1:0] KIND_EVICT = 2'd3;

  // host answer kinds, held until the fill goes out
  localparam logic [1:0] ANSWER_FILL_S = 2'd0;
  localparam logic [1:0] ANSWER_FILL_E = 2'd1;
  localparam logic [1:0] ANSWER_GRANT_E = 2'd2;

  function automatic logic [N-1:0] first_one(input logic [N-1:0] vector);
    logic [N-1:0] below;
    below = {vector[N-2:0], 1'b0};
    for (int step = 1; step < N; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // first one above the last pick, else the first one; after_mask has the bits above that pick
  function automatic logic [N-1:0] next_one(input logic [N-1:0] vector, input logic [N-1:0] after_mask);
    logic [N-1:0] above;
    above = vector & after_mask;
    return |above ? first_one(above) : first_one(vector);
  endfunction

  function automatic logic [N-1:0] mask_above(input logic [N-1:0] onehot);
    logic [N-1:0] upto;
    upto = onehot;
    for (int step = 1; step < N; step = step * 2) begin
      upto = upto | (upto << step);
    end
    return upto & ~onehot;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input logic [N-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int k = 0; k < N; k++) begin
      index = index | ({ENTRY_W{onehot[k]}} & ENTRY_W'(k));
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [ENTRY_W-1:0] index);
    logic [N-1:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // per-entry state
  entry_state_e         state_q [N];
  logic [N-1:0]         valid_q;
  logic [N-1:0]         blocks_q;
  logic [N-1:0]         tail_q;
  logic [N-1:0]         order_ok_q;
  logic [N-1:0]         upgrade_ok_q;
  logic [N-1:0]         early_q;
  logic [N-1:0]         forwards_ok_q;
  logic [FORWARD_W-1:0] forward_stamp_q [N];
  logic [N-1:0]         answers_ok_q;
  logic [FORWARD_W-1:0] answer_stamp_q [N];
  logic [ENTRY_W-1:0]   pred_q [N];
  logic [2:0]           way_q [N];
  logic [RSP_LINE_W-1:0] line_q [N];
  logic [1:0]           host_op_q [N];
  logic [1:0]           answer_q [N];

  // host_op_q holds the request sent to the host, coded as the L2 kinds

  // per-entry fields behind clock gates
  logic [ADDR_W-1:0]       entry_addr [N];
  logic [TAG_W-1:0]        entry_tag [N];
  logic [1:0]              entry_kind [N];
  logic                    entry_dirty [N];
  logic [ORDER_W-1:0]      entry_stamp [N];
  logic [FILTER_TAG_W-1:0] entry_victim [N];
  logic [WRITEBACK_SLOT_W-1:0] entry_slot [N];

  // R1, the registered L2 request, held while it waits for an entry
  logic              r1_valid;
  logic              r1_load;
  logic              r1_take;
  logic              r1_clk;
  logic [1:0]        r1_kind;
  logic [TAG_W-1:0]  r1_tag;
  logic [MATCH_COPIES-1:0][ADDR_W-1:0] r1_addr;
  logic              r1_dirty;
  logic [1:0]        lreq_kind;

  always_comb begin
    unique case (lreq_opcode)
      L_RD_OWN: lreq_kind = KIND_READ_OWN;
      L_UPGRADE: lreq_kind = KIND_UPGRADE;
      L_EVICT: lreq_kind = KIND_EVICT;
      default: lreq_kind = KIND_READ_SHARED;
    endcase
  end

  assign r1_load = !r1_valid || r1_take;
  assign lreq_take = r1_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (r1_load) begin
      r1_valid <= lreq_valid;
    end
  end

  dcoh_clock_gate u_r1_gate (
    .clk     (clk),
    .en      (r1_load),
    .test_en (scan_en),
    .gclk    (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_kind <= lreq_kind;
    r1_tag <= lreq_tag;
    for (int copy = 0; copy < MATCH_COPIES; copy++) begin
      r1_addr[copy] <= lreq_addr;
    end
    r1_dirty <= lreq_dirty;
  end

  // snoop arrival and departure counts
  logic [ORDER_W-1:0] arrived_count;
  logic [ORDER_W-1:0] departed_count;
  logic [ORDER_W-1:0] stamp_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_count <= '0;
      departed_count <= '0;
    end else begin
      arrived_count <= arrived_count + ORDER_W'(snp_arrived);
      departed_count <= departed_count + ORDER_W'(snoop_departed);
    end
  end

  // a snoop in S0 this cycle is counted as ahead of the request
  assign stamp_now = arrived_count + ORDER_W'(snp_arrived);

  // Forwarded snoops wait in snoop control for the fabric egress, which
  // keeps one order from the moment it takes a message. A fill or a
  // back-invalidate is offered only once every forward queued before the
  // entry's request or lookup has been taken, so none overtakes a forward
  // to its line. At most EGRESS_RSP_SLOTS forwards wait at a time.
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

  // Snoop answers owed to the link. A dirty answer from the L2 can still be
  // waiting for a DAT credit when the L2 asks for the line again, so an entry
  // records at its lookup how many answers have been counted and goes to the
  // host only once that many have left. Snoop control counts them in the
  // order they leave, and at most EGRESS_RSP_SLOTS are owed at a time.
  logic [FORWARD_W-1:0] answers_counted;
  logic [FORWARD_W-1:0] answers_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answers_counted <= '0;
      answers_sent <= '0;
    end else begin
      answers_counted <= answers_counted + FORWARD_W'(answer_counted);
      answers_sent <= answers_sent + FORWARD_W'(answer_sent);
    end
  end

  // Address match, one comparator per entry for each of S1 and R1. Both
  // addresses come from register copies, each serving a share of the
  // entries, so that no single flop drives all of them.
  logic [N-1:0] snoop_match;
  logic [N-1:0] request_match;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      snoop_match[k] = valid_q[k] && entry_addr[k] == s1_match_addr[k / COPY_SHARE];
      request_match[k] = valid_q[k] && entry_addr[k] == r1_addr[k / COPY_SHARE];
    end
  end

  // state decode
  logic [N-1:0] is_ready;
  logic [N-1:0] is_relookup;
  logic [N-1:0] is_binv;
  logic [N-1:0] is_wb;
  logic [N-1:0] is_fill;
  logic [N-1:0] is_sequence;
  logic [N-1:0] needs_update;
  logic [N-1:0] retires_after;
  logic [N-1:0] is_evict;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      is_evict[k] = entry_kind[k] == KIND_EVICT;
      is_ready[k] = state_q[k] == ST_READY;
      is_relookup[k] = state_q[k] == ST_RELOOKUP;
      is_binv[k] = state_q[k] == ST_BINV;
      is_wb[k] = state_q[k] == ST_WB;
      is_fill[k] = state_q[k] == ST_FILL;
      is_sequence[k] = state_q[k] == ST_CLAIM || state_q[k] == ST_COMPLETE;
      needs_update[k] = state_q[k] == ST_CLAIM || (state_q[k] == ST_COMPLETE && !is_evict[k]);
      retires_after[k] = state_q[k] == ST_COMPLETE;
    end
  end

  // completion sequencer: one entry at a time runs its install or claim and then its replays
  logic               seq_running;
  logic [ENTRY_W-1:0] seq_entry;
  logic [N-1:0]       seq_onehot;
  logic [N-1:0]       seq_pick;
  logic               seq_start;
  logic               seq_start_update;
  logic               seq_done;
  logic               seq_finish;
  logic               retire_now;
  logic [N-1:0]       retire_onehot;
  logic               update_valid_q;

  // Host answers can bring low entries back faster than the sequencer
  // retires them, so the lowest-first pick takes turns (dcoh_turn). The next
  // entry is picked a cycle ahead, leaving out the running one, so that the
  // start and the filter address mux see only registers.
  logic [N-1:0] seq_ready;
  logic [N-1:0] seq_next;
  logic         seq_next_valid;
  logic         seq_next_update;
  logic [N-1:0] seq_choice;

  dcoh_turn #(.ENTRIES(N)) u_seq_turn (
    .clk        (clk),
    .rst_n      (rst_n),
    .waiting    (is_sequence),
    .busy_valid (seq_running),
    .busy_index (seq_entry),
    .taken      (seq_start ? seq_next : '0),
    .eligible   (seq_ready)
  );

  assign seq_choice = first_one(seq_ready & ~(seq_running ? seq_onehot : '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_next_valid <= 1'b0;
    end else begin
      seq_next_valid <= |seq_choice;
    end
  end

  always_ff @(posedge clk) begin
    seq_next <= seq_choice;
    seq_next_update <= |(seq_choice & needs_update);
  end

  assign seq_pick = seq_next;
  assign seq_start = !seq_running && seq_next_valid;
  assign seq_start_update = seq_start && seq_next_update;

  // The sequence ends a cycle after it is seen drained, if no snoop has
  // joined the list since. Nothing else can start in between, because a
  // replay or an install needs the list or the update register.
  logic seq_drained;

  assign seq_done = !update_valid_q && !s1_update_pending && !replay_pending && !replay_busy;
  assign seq_finish = seq_running && seq_drained && !replay_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_drained <= 1'b0;
    end else begin
      seq_drained <= seq_running && !seq_finish && seq_done;
    end
  end

  assign retire_now = seq_finish && |(seq_onehot & retires_after);
  assign retire_onehot = retire_now ? seq_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_running <= 1'b0;
    end else if (seq_start) begin
      seq_running <= 1'b1;
    end else if (seq_finish) begin
      seq_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_start) begin
      seq_entry <= encode(seq_pick);
      seq_onehot <= seq_pick;
    end
  end

  assign replay_enable = seq_running;
  assign replay_list = seq_entry;

  // snoop holds from S1 to F4
  logic [N-1:0] hold_f2;
  logic [N-1:0] hold_f3;
  logic [N-1:0] hold_f4;
  logic [N-1:0] held;

  assign held = hold_f2 | hold_f3 | hold_f4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_f2 <= '0;
      hold_f3 <= '0;
      hold_f4 <= '0;
    end else begin
      hold_f2 <= (s1_snoop && s1_advance) ? snoop_match & ~blocks_q : '0;
      hold_f3 <= hold_f2;
      hold_f4 <= hold_f3;
    end
  end

  // host request pick
  logic         treq_valid_q;
  logic         treq_load;
  logic [N-1:0] own_eligible;
  logic [N-1:0] own_first;
  logic         own_load;
  logic [N-1:0] own_pick;
  logic         own_go;
  logic [N-1:0] own_after;
  logic         wb_turn;

  // A snoop in S1 that matches the first eligible entry holds it in this
  // cycle as well, so the entry never leaves ahead of a snoop that the host
  // sent first. The tracker takes a request only with a REQ credit that
  // link egress has not promised to another, so a request never waits
  // there as sent while a snoop to its line blocks behind it. The S1 match
  // gates each entry's own pick bit and the valid flop alone, which keeps
  // it off the request register's data and enable.
  assign own_eligible = is_ready & order_ok_q & answers_ok_q & ~held;
  assign treq_load = !treq_valid_q || treq_ready;
  assign own_first = next_one(own_eligible, own_after);
  assign own_load = treq_load && treq_credit && |own_first && !(wb_turn && |is_wb);
  assign own_pick = own_load ? own_first & ~(s1_snoop ? snoop_match : '0) : '0;
  assign own_go = |own_pick;

  // Round robin from the last entry sent. With few REQ credits a fixed
  // priority starves the highest entries while lower ones keep refilling.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_after <= '0;
    end else if (own_go) begin
      own_after <= mask_above(own_pick);
    end
  end

  // S1 blocking. An entry that retires in this cycle no longer blocks, so a
  // snoop is never appended to an entry in its retiring cycle.
  logic [N-1:0] replay_own;
  logic [N-1:0] block_vector;

  assign replay_own = s1_replay ? decode(s1_entry) : '0;
  assign block_vector = snoop_match & blocks_q & ~retire_onehot & ~replay_own;
  assign s1_blocked = s1_snoop && |block_vector;
  assign s1_block_entry = encode(block_vector);

  // R1 allocation. A clean EVICT that matches no live entry takes an EVICT
  // slot, and any other request the lowest free entry. Without either, R1
  // waits and matches again in the next cycle.
  logic [EVICT_SLOTS-1:0] slot_valid;
  logic [EVICT_SLOTS-1:0] slot_free_first;
  logic [EVICT_SLOTS-1:0] slot_alloc;
  logic [EVICT_SLOTS-1:0] slot_release;
  logic [ADDR_W-1:0]      slot_addr [EVICT_SLOTS];
  logic [LOOKUP_W-1:0]    slot_index;
  logic                   r1_to_slot;
  logic                   r1_to_entry;
  logic [N-1:0]           alloc;
  logic [N-1:0]           r1_tail_match;
  logic                   r1_waits;
  logic [ENTRY_W-1:0]     r1_pred;

  always_comb begin
    slot_free_first = '0;
    slot_index = '0;
    for (int s = EVICT_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        slot_free_first = '0;
        slot_free_first[s] = 1'b1;
        slot_index = LOOKUP_W'(N + s);
      end
    end
  end

  assign r1_to_slot = r1_valid && r1_kind == KIND_EVICT && !r1_dirty && !(|request_match) && !(&slot_valid);
  assign r1_to_entry = r1_valid && !r1_to_slot && !(&valid_q);
  assign r1_take = r1_to_slot || r1_to_entry;
  assign slot_alloc = r1_to_slot ? slot_free_first : '0;
  assign alloc = r1_to_entry ? first_one(~valid_q) : '0;
  assign r1_tail_match = request_match & tail_q;
  assign r1_waits = |(r1_tail_match & ~retire_onehot);
  assign r1_pred = encode(r1_tail_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | slot_alloc) & ~slot_release;
    end
  end

  for (genvar s = 0; s < EVICT_SLOTS; s++) begin : g_slot
    logic              slot_clk;
    logic [ADDR_W-1:0] addr_q;

    dcoh_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_alloc[s]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr_q <= r1_addr[0];
    end

    assign slot_addr[s] = addr_q;
  end

  // First lookups in allocation order, entries and EVICT slots alike. A
  // lookup index of N or more names an EVICT slot.
  localparam int FIFO_DEPTH = 1 << LOOKUP_W;

  logic [LOOKUP_W-1:0] lookup_fifo [FIFO_DEPTH];
  logic [LOOKUP_W:0]   fifo_head;
  logic [LOOKUP_W:0]   fifo_tail;
  logic                fifo_empty;
  logic                fifo_push;
  logic                fifo_pop;
  logic [LOOKUPS-1:0]  fifo_onehot;

  assign fifo_empty = fifo_head == fifo_tail;
  assign fifo_push = r1_take && !r1_waits;

  always_comb begin
    fifo_onehot = '0;
    if (!fifo_empty) begin
      fifo_onehot[lookup_fifo[fifo_head[LOOKUP_W-1:0]]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      lookup_fifo[fifo_tail[LOOKUP_W-1:0]] <= r1_to_slot ? slot_index : LOOKUP_W'(encode(alloc));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
    end
  end

  // Lookup pick: woken entries and new ones oldest first take turns while
  // both wait, and woken entries go lowest first with turns, because held
  // lookups woken again and again could otherwise keep the rest out. Whether
  // woken entries wait is taken from a flop, which costs at most a cycle. An
  // EVICT slot frees as its lookup loads, because every later lookup of its
  // set is loaded after it and stalls in F1 until its write is done.
  logic               lookup_valid_q;
  logic [LOOKUPS-1:0] lookup_candidate;
  logic               lookup_go;
  logic [N-1:0]       lookup_pick;
  logic [N-1:0]       restamp;
  logic [N-1:0]       relookup_ready;
  logic               fifo_first;
  logic               fifo_turn;
  logic               relookup_waits;

  dcoh_turn #(.ENTRIES(N)) u_relookup_turn (
    .clk        (clk),
    .rst_n      (rst_n),
    .waiting    (is_relookup),
    .busy_valid (1'b0),
    .busy_index ('0),
    .taken      (restamp),
    .eligible   (relookup_ready)
  );

  assign fifo_first = !fifo_empty && (fifo_turn || !relookup_waits);
  assign lookup_candidate = fifo_first ? fifo_onehot : LOOKUPS'(first_one(relookup_ready));
  assign lookup_go = (!lookup_valid_q || lookup_take) && !seq_start_update && |lookup_candidate;
  assign lookup_pick = lookup_go ? lookup_candidate[N-1:0] : '0;
  assign restamp = lookup_pick & is_relookup;
  assign slot_release = lookup_go ? lookup_candidate[LOOKUPS-1:N] : '0;
  assign fifo_pop = lookup_go && fifo_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_turn <= 1'b0;
      relookup_waits <= 1'b0;
    end else begin
      if (lookup_go) begin
        fifo_turn <= !fifo_first;
      end
      relookup_waits <= |is_relookup;
    end
  end

  // one address mux serves both lookups and installs
  logic [LOOKUPS-1:0]  filter_select;
  logic [ADDR_W-1:0]   filter_addr;
  logic [1:0]          filter_kind;
  logic                filter_dirty;
  logic [2:0]          filter_way;
  logic                filter_claim;
  logic                filter_exclusive;

  assign filter_select = seq_start_update ? LOOKUPS'(seq_pick) : lookup_candidate;

  always_comb begin
    filter_addr = '0;
    filter_kind = '0;
    filter_dirty = 1'b0;
    filter_way = '0;
    filter_claim = 1'b0;
    filter_exclusive = 1'b0;
    for (int k = 0; k < N; k++) begin
      filter_addr = filter_addr | ({ADDR_W{filter_select[k]}} & entry_addr[k]);
      filter_kind = filter_kind | ({2{filter_select[k]}} & entry_kind[k]);
      filter_dirty = filter_dirty | (filter_select[k] && entry_dirty[k]);
      filter_way = filter_way | ({3{filter_select[k]}} & way_q[k]);
      filter_claim = filter_claim | (filter_select[k] && state_q[k] == ST_CLAIM);
      filter_exclusive = filter_exclusive | (filter_select[k] && answer_q[k] != ANSWER_FILL_S);
    end
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      filter_addr = filter_addr | ({ADDR_W{filter_select[N + s]}} & slot_addr[s]);
      filter_kind = filter_kind | ({2{filter_select[N + s]}} & KIND_EVICT);
    end
  end

  function automatic logic [LOOKUP_W-1:0] encode_lookup(input logic [LOOKUPS-1:0] onehot);
    logic [LOOKUP_W-1:0] index;
    index = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      index = index | ({LOOKUP_W{onehot[k]}} & LOOKUP_W'(k));
    end
    return index;
  endfunction

  logic [ENTRY_W-1:0] lookup_entry_q;
  logic [ADDR_W-1:0]  lookup_addr_q;
  logic               lookup_upgrade_q;
  logic               lookup_evict_q;
  logic               lookup_dirty_q;
  logic               lookup_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else if (lookup_go) begin
      lookup_valid_q <= 1'b1;
    end else if (lookup_take) begin
      lookup_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      lookup_entry_q <= ENTRY_W'(encode_lookup(lookup_candidate));
      lookup_slot_q <= |lookup_candidate[LOOKUPS-1:N];
      lookup_addr_q <= filter_addr;
      lookup_upgrade_q <= filter_kind == KIND_UPGRADE;
      lookup_evict_q <= filter_kind == KIND_EVICT;
      lookup_dirty_q <= filter_kind == KIND_EVICT && filter_dirty;
    end
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_entry = lookup_entry_q;
  assign lookup_addr = lookup_addr_q;
  assign lookup_upgrade = lookup_upgrade_q;
  assign lookup_evict = lookup_evict_q;

  // Write-back slots. The lookup that sends a BINV (a set conflict or a
  // dirty EVICT) takes a slot in F4, and a lookup that finds none free is
  // dropped there and waits, before its entry blocks any snoop. A WB
  // therefore never waits for a slot, so no snoop waits behind the WB_ACK
  // of another line. The WB leaves with tag FIRST_WRITEBACK_TAG plus its
  // slot, and the slot keeps the victim's bank and set until WB_ACK, or
  // frees at a clean BINV_ACK.
  logic [WRITEBACK_SLOTS-1:0]  wback_valid;
  logic [WRITEBACK_SLOTS-1:0]  wback_sent;
  logic [SET_BITS-1:0]         wback_set [WRITEBACK_SLOTS];
  logic [ENTRY_W-1:0]          wback_entry [WRITEBACK_SLOTS];
  logic [WRITEBACK_SLOT_W-1:0] wback_free_slot;
  logic                        wback_room;
  logic [WRITEBACK_SLOTS-1:0]  wback_alloc;
  logic [WRITEBACK_SLOTS-1:0]  wback_departs;
  logic [WRITEBACK_SLOTS-1:0]  wback_acked;
  logic [WRITEBACK_SLOTS-1:0]  wback_clean;
  logic                        wback_ack_known;
  logic                        wback_freed;
  logic                        wback_freed_q;
  logic                        slot_needed;
  logic                        slot_wait;
  logic                        slot_take;
  logic [WRITEBACK_SLOTS-1:0]  wback_out;
  logic [WRITEBACK_SLOTS-1:0]  wback_left;

  assign wback_room = !(&wback_valid);

  always_comb begin
    wback_free_slot = '0;
    for (int s = WRITEBACK_SLOTS - 1; s >= 0; s--) begin
      if (!wback_valid[s]) begin
        wback_free_slot = WRITEBACK_SLOT_W'(s);
      end
    end
  end

  // A WB_ACK whose tag names no write-back slot in use is a protocol error.
  always_comb begin
    wback_acked = '0;
    for (int s = 0; s < WRITEBACK_SLOTS; s++) begin
      wback_acked[s] = wback_ack_valid && wback_ack_tag == (FIRST_WRITEBACK_TAG | TAG_W'(s));
    end
  end

  assign wback_ack_known = |(wback_acked & wback_sent);
  assign wback_freed = wback_ack_known || |wback_clean;
  assign wback_left = wb_sent_valid ? WRITEBACK_SLOTS'(1) << wb_sent_slot : '0;

  // Waiting entries see a free one cycle late, from a flop, to keep the link
  // ingress tag off their next state. A lookup whose F3 compare saw the slot
  // just before it went reaches F4 in that same late cycle and looks up
  // again at once.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wback_valid <= '0;
      wback_sent <= '0;
      wback_out <= '0;
      wback_freed_q <= 1'b0;
    end else begin
      wback_valid <= (wback_valid | wback_alloc) & ~(wback_acked & wback_sent) & ~wback_clean;
      wback_sent <= (wback_sent | wback_departs) & ~wback_acked;
      wback_out <= (wback_out | wback_alloc) & ~wback_left & ~wback_clean;
      wback_freed_q <= wback_freed;
    end
  end

  // Victims out. From its lookup until the L2 has answered its BINV clean, or
  // until its writeback has left on the link, a victim's line is held only by
  // its EVICT way, and a way with a two-bit error matches nothing. So while a
  // victim of a set is out, a snoop that misses in that set beside a bad way
  // joins the victim's entry (the filter decides from this S1 flag) and a
  // lookup that would go on waits. A snoop to the set waits in F1 while the
  // victim's lookup is in F2 to F4, so its flag is never taken before the
  // slot. A snoop that misses beside a bad way cannot tell which of the set's
  // victims it is to, so a replay is flagged too and joins the entry of a
  // victim still out. The replaying entry's own victim is resolved by then.
  logic [WRITEBACK_SLOTS-1:0] s1_victim_match;
  logic [ENTRY_W-1:0]         s1_victim_owner;

  always_comb begin
    s1_victim_owner = '0;
    for (int s = WRITEBACK_SLOTS - 1; s >= 0; s--) begin
      s1_victim_match[s] = wback_out[s] && wback_set[s] == s1_match_addr[0][SET_BITS-1:0];
      if (s1_victim_match[s]) begin
        s1_victim_owner = wback_entry[s];
      end
    end
  end

  assign s1_victim = s1_snoop && |s1_victim_match;
  assign s1_victim_entry = s1_victim_owner;

  // Once a dirty victim's writeback has left, its way is claimed for the
  // entry's own line and nothing matches the victim any more. A lookup in
  // the set of a slot whose WB has left is therefore held in F4, where the
  // filter drops its write, and looks up again once a slot frees. Before
  // that the victim way is still EVICT and names its entry. The victim
  // always shares its entry's set, so bank and set are enough. The compare
  // is taken in F3, after the set was read: a claim that comes later leaves
  // the EVICT way for the filter to find.
  //
  // A lookup in the set of a forward that the L2 has not answered is held
  // the same way until the L2's next answer, because the L2 may ask for a
  // line again while its dirty answer is still on the way, and the request
  // must not reach the host ahead of it.
  //
  // An EVICT slot's lookup is never held: a line that the L2 holds clean is
  // neither such a victim nor a line with a dirty answer outstanding.
  logic                victim_f2_valid;
  logic                victim_f2_slot;
  logic [SET_BITS-1:0] victim_f2_set;
  logic                victim_f2_dirty;
  logic                victim_f3_valid;
  logic                victim_f3_slot;
  logic [SET_BITS-1:0] victim_f3_set;
  logic                victim_f3_dirty;
  logic                victim_f4_slot;
  logic [SET_BITS-1:0] victim_f4_set;
  logic                victim_f4_dirty;
  logic [WRITEBACK_SLOTS-1:0] victim_set_same;
  logic [WRITEBACK_SLOTS-1:0] victim_set_match;
  logic [EGRESS_RSP_SLOTS-1:0] forward_set_match;
  logic                victim_hold_q;
  logic                victim_out_q;
  logic                victim_bad_hold;
  logic                forward_answered_q;
  logic                lres_mine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_f2_valid <= 1'b0;
      victim_f3_valid <= 1'b0;
      victim_hold_q <= 1'b0;
      victim_out_q <= 1'b0;
      forward_answered_q <= 1'b0;
    end else begin
      victim_f2_valid <= lookup_take;
      victim_f3_valid <= victim_f2_valid;
      victim_hold_q <= victim_f3_valid && !victim_f3_slot && (|victim_set_match || |forward_set_match);
      victim_out_q <= victim_f3_valid && !victim_f3_slot && |(wback_out & victim_set_same);
      forward_answered_q <= forward_answered;
    end
  end

  always_comb begin
    for (int s = 0; s < WRITEBACK_SLOTS; s++) begin
      victim_set_same[s] = wback_set[s] == victim_f3_set;
      victim_set_match[s] = wback_sent[s] && victim_set_same[s];
    end
    for (int s = 0; s < EGRESS_RSP_SLOTS; s++) begin
      forward_set_match[s] = forward_open[s] && forward_open_set[s] == victim_f3_set;
    end
  end

  always_ff @(posedge clk) begin
    victim_f2_set <= lookup_addr_q[SET_BITS-1:0];
    victim_f3_set <= victim_f2_set;
    victim_f4_set <= victim_f3_set;
    victim_f2_slot <= lookup_slot_q;
    victim_f3_slot <= victim_f2_slot;
    victim_f4_slot <= victim_f3_slot;
    victim_f2_dirty <= lookup_dirty_q;
    victim_f3_dirty <= victim_f2_dirty;
    victim_f4_dirty <= victim_f3_dirty;
  end

  // an EVICT slot's result needs nothing more
  assign lres_mine = lres_valid && !victim_f4_slot;

  // A lookup that found no pending way of its line in a set with a bad way
  // waits while a victim of the set is out, as it would behind that victim's
  // EVICT way.
  assign victim_bad_hold = victim_out_q && lres_bad && !lres_wait;

  // write-back slot for a lookup that sends a BINV
  assign slot_needed = lres_mine && !victim_hold_q && !victim_bad_hold
                       && (lres_conflict || (victim_f4_dirty && !lres_wait));
  assign slot_wait = slot_needed && !wback_room;
  assign slot_take = slot_needed && wback_room;
  assign wback_alloc = slot_take ? WRITEBACK_SLOTS'(1) << wback_free_slot : '0;
  assign lookup_hold = victim_hold_q || victim_bad_hold || slot_wait;

  always_ff @(posedge clk) begin
    for (int s = 0; s < WRITEBACK_SLOTS; s++) begin
      if (wback_alloc[s]) begin
        wback_set[s] <= victim_f4_set;
        wback_entry[s] <= lres_entry;
      end
    end
  end

  logic [ENTRY_W-1:0] update_entry_q;
  logic [ADDR_W-1:0]  update_addr_q;
  logic [2:0]         update_way_q;
  logic               update_claim_q;
  logic               update_exclusive_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else if (seq_start_update) begin
      update_valid_q <= 1'b1;
    end else if (update_take) begin
      update_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_start_update) begin
      update_entry_q <= encode(seq_pick);
      update_addr_q <= filter_addr;
      update_way_q <= filter_way;
      update_claim_q <= filter_claim;
      update_exclusive_q <= filter_exclusive;
    end
  end

  assign update_valid = update_valid_q;
  assign update_entry = update_entry_q;
  assign update_addr = update_addr_q;
  assign update_way = update_way_q;
  assign update_claim = update_claim_q;
  assign update_exclusive = update_exclusive_q;

  // spare snoop-response line for the next back-invalidate
  logic                  spare_line_valid;
  logic [RSP_LINE_W-1:0] spare_line;

  assign trk_line_req = !spare_line_valid;

  // back-invalidate and writeback picks share the victim address mux
  logic         binv_valid_q;
  logic         binv_load;
  logic [N-1:0] binv_candidate;
  logic         binv_go;
  logic [N-1:0] binv_pick;
  logic [N-1:0] wb_candidate;
  logic         wb_go;
  logic [N-1:0] wb_pick;
  logic [N-1:0] victim_select;

  logic [N-1:0] binv_ready_entries;
  logic [N-1:0] wb_ready_entries;

  dcoh_turn #(.ENTRIES(N)) u_binv_turn (
    .clk        (clk),
    .rst_n      (rst_n),
    .waiting    (is_binv & forwards_ok_q),
    .busy_valid (1'b0),
    .busy_index ('0),
    .taken      (binv_pick),
    .eligible   (binv_ready_entries)
  );

  assign binv_load = !binv_valid_q || binv_ready;
  assign binv_candidate = first_one(binv_ready_entries);
  assign binv_go = |binv_candidate && spare_line_valid && binv_load;
  assign binv_pick = binv_go ? binv_candidate : '0;

  // A writeback goes when no host request wants the port, and after each
  // request that went while a writeback waited it has the port first.
  dcoh_turn #(.ENTRIES(N)) u_wb_turn (
    .clk        (clk),
    .rst_n      (rst_n),
    .waiting    (is_wb),
    .busy_valid (1'b0),
    .busy_index ('0),
    .taken      (wb_pick),
    .eligible   (wb_ready_entries)
  );

  assign wb_candidate = first_one(wb_ready_entries);
  assign wb_go = |wb_candidate && treq_load && !own_load && !binv_go;
  assign wb_pick = wb_go ? wb_candidate : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_turn <= 1'b0;
    end else if (wb_go) begin
      wb_turn <= 1'b0;
    end else if (own_go && |is_wb) begin
      wb_turn <= 1'b1;
    end
  end

  assign victim_select = binv_go ? binv_candidate : wb_candidate;

  logic [ADDR_W-1:0]           victim_addr;
  logic [RSP_LINE_W-1:0]       victim_line;
  logic [WRITEBACK_SLOT_W-1:0] victim_slot;

  always_comb begin
    victim_addr = '0;
    victim_line = '0;
    victim_slot = '0;
    for (int k = 0; k < N; k++) begin
      victim_addr = victim_addr
                    | ({ADDR_W{victim_select[k]}} & {entry_victim[k], entry_addr[k][SET_BITS-1:0]});
      victim_line = victim_line | ({RSP_LINE_W{victim_select[k]}} & line_q[k]);
      victim_slot = victim_slot | ({WRITEBACK_SLOT_W{victim_select[k]}} & entry_slot[k]);
    end
  end

  assign wback_departs = wb_go ? WRITEBACK_SLOTS'(1) << victim_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_line_valid <= 1'b0;
    end else if (trk_line_gnt && trk_line_req) begin
      spare_line_valid <= 1'b1;
    end else if (binv_go) begin
      spare_line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_line_gnt && trk_line_req) begin
      spare_line <= trk_line;
    end
  end

  logic [RSP_LINE_W-1:0] binv_line_q;
  logic [ADDR_W-1:0]     binv_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binv_valid_q <= 1'b0;
    end else if (binv_go) begin
      binv_valid_q <= 1'b1;
    end else if (binv_ready) begin
      binv_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (binv_go) begin
      binv_line_q <= spare_line;
      binv_addr_q <= victim_addr;
    end
  end

  assign binv_valid = binv_valid_q;
  assign binv_line = binv_line_q;
  assign binv_addr = binv_addr_q;

  // host request register
  logic [ADDR_W-1:0] own_addr;
  logic [1:0]        own_kind;
  logic              own_upgrade_ok;
  logic [3:0]        own_opcode;

  always_comb begin
    own_addr = '0;
    own_kind = '0;
    own_upgrade_ok = 1'b0;
    for (int k = 0; k < N; k++) begin
      own_addr = own_addr | ({ADDR_W{own_first[k]}} & entry_addr[k]);
      own_kind = own_kind | ({2{own_first[k]}} & entry_kind[k]);
      own_upgrade_ok = own_upgrade_ok | (own_first[k] && upgrade_ok_q[k]);
    end
  end

  always_comb begin
    unique case (own_kind)
      KIND_READ_SHARED: own_opcode = G_RD_SHARED;
      KIND_UPGRADE: own_opcode = own_upgrade_ok ? G_UPGRADE : G_RD_OWN;
      default: own_opcode = G_RD_OWN;
    endcase
  end

  logic [3:0]            treq_opcode_q;
  logic [TAG_W-1:0]      treq_tag_q;
  logic [ADDR_W-1:0]     treq_addr_q;
  logic [RSP_LINE_W-1:0] treq_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      treq_valid_q <= 1'b0;
    end else if (own_go || wb_go) begin
      treq_valid_q <= 1'b1;
    end else if (treq_ready) begin
      treq_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (own_load) begin
      treq_opcode_q <= own_opcode;
      treq_tag_q <= TAG_W'(encode(own_first));
      treq_addr_q <= own_addr;
      treq_line_q <= '0;
    end else if (wb_go) begin
      treq_opcode_q <= G_WB;
      treq_tag_q <= FIRST_WRITEBACK_TAG | TAG_W'(victim_slot);
      treq_addr_q <= victim_addr;
      treq_line_q <= victim_line;
    end
  end

  assign treq_valid = treq_valid_q;
  assign treq_opcode = treq_opcode_q;
  assign treq_tag = treq_tag_q;
  assign treq_addr = treq_addr_q;
  assign treq_line = treq_line_q;

  // fill register
  logic               fill_valid_q;
  logic               fill_load;
  logic [N-1:0]       fill_candidate;
  logic               fill_go;
  logic [N-1:0]       fill_taken;
  logic [N-1:0]       fill_accepted;
  logic [TAG_W-1:0]   fill_tag_mux;
  logic [1:0]         fill_answer_mux;
  logic [3:0]         fill_opcode_q;
  logic [TAG_W-1:0]   fill_tag_q;
  logic [ENTRY_W-1:0] fill_entry_q;

  logic [N-1:0]       fill_ready_entries;

  dcoh_turn #(.ENTRIES(N)) u_fill_turn (
    .clk        (clk),
    .rst_n      (rst_n),
    .waiting    (is_fill & forwards_ok_q),
    .busy_valid (1'b0),
    .busy_index ('0),
    .taken      (fill_go ? fill_candidate : '0),
    .eligible   (fill_ready_entries)
  );

  assign fill_load = !fill_valid_q || fill_ready;
  assign fill_candidate = first_one(fill_ready_entries);
  assign fill_go = |fill_candidate && fill_load;
  assign fill_taken = fill_done ? decode(fill_done_entry) : '0;
  assign fill_accepted = (fill_valid_q && fill_ready) ? decode(fill_entry_q) : '0;

  always_comb begin
    fill_tag_mux = '0;
    fill_answer_mux = '0;
    for (int k = 0; k < N; k++) begin
      fill_tag_mux = fill_tag_mux | ({TAG_W{fill_candidate[k]}} & entry_tag[k]);
      fill_answer_mux = fill_answer_mux | ({2{fill_candidate[k]}} & answer_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else if (fill_go) begin
      fill_valid_q <= 1'b1;
    end else if (fill_ready) begin
      fill_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      unique case (fill_answer_mux)
        ANSWER_FILL_S: fill_opcode_q <= F_FILL_S;
        ANSWER_GRANT_E: fill_opcode_q <= F_GRANT_E;
        default: fill_opcode_q <= F_FILL_E;
      endcase
      fill_tag_q <= fill_tag_mux;
      fill_entry_q <= encode(fill_candidate);
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_opcode = fill_opcode_q;
  assign fill_tag = fill_tag_q;
  assign fill_entry = fill_entry_q;

  // Credits. An entry whose fill or grant the fabric egress has accepted
  // only waits for the L2 to take it, installs and replays before it
  // retires, so it may return its credit then, while at
  // most EARLY_CREDITS entries hold such a credit; the request queue in
  // fabric ingress is sized for the requests that this lets wait. A clean
  // EVICT returns its credit as it takes an EVICT slot, because a slot is
  // not an entry that a waiting request could need.
  logic [1:0] early_count;
  logic       early_grant;
  logic       retire_early;

  assign early_grant = |fill_accepted && early_count != 2'(EARLY_CREDITS);
  assign retire_early = retire_now && |(seq_onehot & early_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_count <= '0;
    end else begin
      early_count <= early_count + 2'(early_grant) - 2'(retire_early);
    end
  end

  // events on each entry
  logic [N-1:0] hrsp_onehot;
  logic [N-1:0] lres_onehot;
  logic [N-1:0] wb_sent_onehot;
  logic [N-1:0] ack_match;
  logic [N-1:0] answer_ok;
  logic [N-1:0] pred_retiring;
  logic         owner_retiring;

  assign hrsp_onehot = hrsp_valid ? decode(hrsp_entry) : '0;
  assign lres_onehot = lres_mine ? decode(lres_entry) : '0;
  assign wb_sent_onehot = wb_sent_valid ? decode(wback_entry[wb_sent_slot]) : '0;
  assign owner_retiring = retire_now && lres_owner == seq_entry;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      ack_match[k] = binv_ack_valid && state_q[k] == ST_BINV_WAIT && line_q[k] == binv_ack_line;
      answer_ok[k] = hrsp_onehot[k] && state_q[k] == ST_SENT
                     && ((hrsp_opcode == H_GO_E && host_op_q[k] == KIND_UPGRADE)
                         || (hrsp_opcode == H_DATA_S && host_op_q[k] == KIND_READ_SHARED)
                         || (hrsp_opcode == H_DATA_E && host_op_q[k] != KIND_UPGRADE));
      pred_retiring[k] = retire_now && pred_q[k] == seq_entry;
    end
  end

  // a clean BINV_ACK returns its entry's write-back slot
  logic [WRITEBACK_SLOT_W-1:0] clean_slot;

  always_comb begin
    clean_slot = '0;
    for (int k = 0; k < N; k++) begin
      clean_slot = clean_slot | ({WRITEBACK_SLOT_W{ack_match[k]}} & entry_slot[k]);
    end
  end

  assign wback_clean = (|ack_match && !binv_ack_dirty) ? WRITEBACK_SLOTS'(1) << clean_slot : '0;

  // entry state machines
  entry_state_e          state_d [N];
  logic [N-1:0]          valid_d;
  logic [N-1:0]          blocks_d;
  logic [N-1:0]          tail_d;
  logic [N-1:0]          order_ok_d;
  logic [N-1:0]          upgrade_ok_d;
  logic [N-1:0]          early_d;
  logic [N-1:0]          forwards_ok_d;
  logic [FORWARD_W-1:0]  forward_stamp_d [N];
  logic [N-1:0]          answers_ok_d;
  logic [FORWARD_W-1:0]  answer_stamp_d [N];
  logic [ENTRY_W-1:0]    pred_d [N];
  logic [2:0]            way_d [N];
  logic [RSP_LINE_W-1:0] line_d [N];
  logic [1:0]            host_op_d [N];
  logic [1:0]            answer_d [N];

  always_comb begin
    for (int k = 0; k < N; k++) begin
      state_d[k] = state_q[k];
      valid_d[k] = valid_q[k];
      blocks_d[k] = blocks_q[k];
      tail_d[k] = tail_q[k] && !(r1_take && request_match[k]);
      order_ok_d[k] = order_ok_q[k] || departed_count == entry_stamp[k];
      upgrade_ok_d[k] = upgrade_ok_q[k];
      early_d[k] = early_q[k] || (early_grant && fill_accepted[k]);
      forwards_ok_d[k] = forwards_ok_q[k] || forwards_taken == forward_stamp_q[k];
      forward_stamp_d[k] = forward_stamp_q[k];
      answers_ok_d[k] = answers_ok_q[k] || answers_sent == answer_stamp_q[k];
      answer_stamp_d[k] = answer_stamp_q[k];
      pred_d[k] = pred_q[k];
      way_d[k] = way_q[k];
      line_d[k] = line_q[k];
      host_op_d[k] = host_op_q[k];
      answer_d[k] = answer_q[k];

      unique case (state_q[k])
        ST_FREE: begin
          if (alloc[k]) begin
            state_d[k] = r1_waits ? ST_WAIT_ENTRY : ST_LOOKUP;
            valid_d[k] = 1'b1;
            blocks_d[k] = 1'b0;
            tail_d[k] = 1'b1;
            order_ok_d[k] = 1'b0;
            upgrade_ok_d[k] = 1'b0;
            early_d[k] = 1'b0;
            pred_d[k] = r1_pred;
          end
        end

        ST_WAIT_ENTRY: begin
          if (pred_retiring[k]) begin
            state_d[k] = ST_RELOOKUP;
          end
        end

        ST_WAIT_ANY: begin
          if (retire_now || wback_freed_q || forward_answered_q) begin
            state_d[k] = ST_RELOOKUP;
          end
        end

        ST_LOOKUP, ST_RELOOKUP: begin
          if (lookup_pick[k]) begin
            state_d[k] = ST_LOOKING;
          end
          if (restamp[k]) begin
            order_ok_d[k] = 1'b0;
          end
        end

        ST_LOOKING: begin
          if (lres_onehot[k]) begin
            forwards_ok_d[k] = 1'b0;
            forward_stamp_d[k] = forward_stamp_now;
            answers_ok_d[k] = 1'b0;
            answer_stamp_d[k] = answers_counted;
            if (lookup_hold) begin
              state_d[k] = (wback_freed_q || forward_answered_q) ? ST_RELOOKUP : ST_WAIT_ANY;
            end else if (lres_reserve) begin
              state_d[k] = ST_READY;
              way_d[k] = lres_way;
              upgrade_ok_d[k] = lres_shared;
            end else if (lres_conflict) begin
              state_d[k] = ST_BINV;
              way_d[k] = lres_way;
            end else if (lres_full) begin
              state_d[k] = retire_now ? ST_RELOOKUP : ST_WAIT_ANY;
            end else if (lres_wait) begin
              state_d[k] = owner_retiring ? ST_RELOOKUP : ST_WAIT_ENTRY;
              pred_d[k] = lres_owner;
            end else if (entry_dirty[k]) begin
              state_d[k] = ST_BINV;
              blocks_d[k] = 1'b1;
            end else begin
              state_d[k] = ST_COMPLETE;
              blocks_d[k] = 1'b0;
            end
          end
        end

        ST_BINV: begin
          if (binv_pick[k]) begin
            state_d[k] = ST_BINV_WAIT;
            line_d[k] = spare_line;
          end
        end

        ST_BINV_WAIT: begin
          if (ack_match[k]) begin
            if (binv_ack_dirty) begin
              state_d[k] = ST_WB;
            end else if (is_evict[k]) begin
              state_d[k] = ST_COMPLETE;
              blocks_d[k] = 1'b0;
            end else begin
              state_d[k] = ST_CLAIM;
            end
          end
        end

        ST_WB: begin
          if (wb_pick[k]) begin
            state_d[k] = ST_WB_WAIT;
          end
        end

        ST_WB_WAIT: begin
          if (wb_sent_onehot[k]) begin
            if (is_evict[k]) begin
              state_d[k] = ST_COMPLETE;
              blocks_d[k] = 1'b0;
            end else begin
              state_d[k] = ST_CLAIM;
            end
          end
        end

        ST_CLAIM: begin
          if (seq_finish && seq_onehot[k]) begin
            state_d[k] = ST_READY;
          end
        end

        ST_READY: begin
          if (own_pick[k]) begin
            state_d[k] = ST_SENT;
            blocks_d[k] = 1'b1;
            forwards_ok_d[k] = 1'b0;
            forward_stamp_d[k] = forward_stamp_now;
            if (entry_kind[k] == KIND_UPGRADE && upgrade_ok_q[k]) begin
              host_op_d[k] = KIND_UPGRADE;
            end else if (entry_kind[k] == KIND_READ_SHARED) begin
              host_op_d[k] = KIND_READ_SHARED;
            end else begin
              host_op_d[k] = KIND_READ_OWN;
            end
          end
        end

        ST_SENT: begin
          if (answer_ok[k]) begin
            state_d[k] = ST_FILL;
            if (hrsp_opcode == H_GO_E) begin
              answer_d[k] = ANSWER_GRANT_E;
            end else if (hrsp_opcode == H_DATA_S) begin
              answer_d[k] = ANSWER_FILL_S;
            end else begin
              answer_d[k] = ANSWER_FILL_E;
            end
          end
        end

        ST_FILL: begin
          if (fill_go && fill_candidate[k]) begin
            state_d[k] = ST_FILL_WAIT;
          end
        end

        ST_FILL_WAIT: begin
          if (fill_taken[k]) begin
            state_d[k] = ST_COMPLETE;
          end
        end

        ST_COMPLETE: begin
          if (seq_finish && seq_onehot[k]) begin
            state_d[k] = ST_FREE;
          end
        end

        default: begin
          state_d[k] = ST_FREE;
        end
      endcase

      // Any forwarded snoop may have taken the L2's shared copy, even one
      // forwarded only for a bad way in the set, so every unsent entry that
      // it held goes as RD_OWN.
      if (forward_queued && hold_f4[k]) begin
        upgrade_ok_d[k] = 1'b0;
      end

      if (retire_onehot[k]) begin
        valid_d[k] = 1'b0;
        blocks_d[k] = 1'b0;
        tail_d[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < N; k++) begin
        state_q[k] <= ST_FREE;
      end
      valid_q <= '0;
      blocks_q <= '0;
      tail_q <= '0;
    end else begin
      for (int k = 0; k < N; k++) begin
        state_q[k] <= state_d[k];
      end
      valid_q <= valid_d;
      blocks_q <= blocks_d;
      tail_q <= tail_d;
    end
  end

  // fields that only matter while their state says so need no reset
  always_ff @(posedge clk) begin
    order_ok_q <= order_ok_d;
    upgrade_ok_q <= upgrade_ok_d;
    early_q <= early_d;
    forwards_ok_q <= forwards_ok_d;
    answers_ok_q <= answers_ok_d;
    for (int k = 0; k < N; k++) begin
      forward_stamp_q[k] <= forward_stamp_d[k];
      answer_stamp_q[k] <= answer_stamp_d[k];
      pred_q[k] <= pred_d[k];
      way_q[k] <= way_d[k];
      line_q[k] <= line_d[k];
      host_op_q[k] <= host_op_d[k];
      answer_q[k] <= answer_d[k];
    end
  end

  // Address, tag, kind and stamp load once per allocation, and the victim
  // tag and write-back slot once per lookup, so each group sits behind its
  // own clock gate. The
  // snoop stamp loads again when an entry looks up after a wait, because a
  // snoop to its line that arrived meanwhile may still sit in the snoop
  // queue, and the host ordered that snoop ahead of the request.
  for (genvar k = 0; k < N; k++) begin : g_entry
    logic                    request_clk;
    logic                    stamp_clk;
    logic                    stamp_load;
    logic                    victim_clk;
    logic                    victim_load;
    logic [ADDR_W-1:0]       addr_q;
    logic [TAG_W-1:0]        tag_q;
    logic [1:0]              kind_q;
    logic                    dirty_q;
    logic [ORDER_W-1:0]      stamp_q;
    logic [FILTER_TAG_W-1:0] victim_q;
    logic [WRITEBACK_SLOT_W-1:0] slot_q;

    assign victim_load = lres_onehot[k] && (lres_conflict || is_evict[k]);
    assign stamp_load = alloc[k] || restamp[k];

    dcoh_clock_gate u_request_gate (
      .clk     (clk),
      .en      (alloc[k]),
      .test_en (scan_en),
      .gclk    (request_clk)
    );

    dcoh_clock_gate u_stamp_gate (
      .clk     (clk),
      .en      (stamp_load),
      .test_en (scan_en),
      .gclk    (stamp_clk)
    );

    dcoh_clock_gate u_victim_gate (
      .clk     (clk),
      .en      (victim_load),
      .test_en (scan_en),
      .gclk    (victim_clk)
    );

    always_ff @(posedge request_clk) begin
      addr_q <= r1_addr[k / COPY_SHARE];
      tag_q <= r1_tag;
      kind_q <= r1_kind;
      dirty_q <= r1_dirty;
    end

    always_ff @(posedge stamp_clk) begin
      stamp_q <= stamp_now;
    end

    always_ff @(posedge victim_clk) begin
      victim_q <= lres_tag;
      slot_q <= wback_free_slot;
    end

    assign entry_addr[k] = addr_q;
    assign entry_tag[k] = tag_q;
    assign entry_kind[k] = kind_q;
    assign entry_dirty[k] = dirty_q;
    assign entry_stamp[k] = stamp_q;
    assign entry_victim[k] = victim_q;
    assign entry_slot[k] = slot_q;
  end

  // retire and line release
  logic free_line_q;
  logic [RSP_LINE_W-1:0] free_line_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      free_line_q <= 1'b0;
    end else begin
      credit_return <= 2'(retire_now && !retire_early) + 2'(early_grant) + 2'(|slot_alloc);
      free_line_q <= |ack_match && !binv_ack_dirty;
    end
  end

  always_ff @(posedge clk) begin
    free_line_index_q <= binv_ack_line;
  end

  assign trk_line_free = free_line_q;
  assign trk_line_free_index = free_line_index_q;

  // event strobes
  logic [EVENTS-1:0] events_d;

  always_comb begin
    events_d = '0;
    events_d[EV_L2_REQUEST] = r1_take;
    events_d[EV_READ_SENT] = own_go && own_opcode != G_UPGRADE;
    events_d[EV_UPGRADE_SENT] = own_go && own_opcode == G_UPGRADE;
    events_d[EV_UPGRADE_AS_READ] = own_go && own_kind == KIND_UPGRADE && own_opcode == G_RD_OWN;
    events_d[EV_FILL] = |fill_taken;
    events_d[EV_WRITEBACK] = wb_go;
    events_d[EV_BINV] = binv_valid_q && binv_ready;
    events_d[EV_SET_CONFLICT] = lres_mine && lres_conflict && !lookup_hold;
    events_d[EV_PROTO_ERROR] = (hrsp_valid && !(|answer_ok)) || (wback_ack_valid && !wback_ack_known);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events_d;
    end
  end

endmodule
