// Snoop control. It fills the snoop-class S1 slot, in priority order, with an
// entry's install or claim, the next replay and a new snoop from the link; a
// snoop enters only with its egress answer slot and snoop-response line (and,
// for a new snoop, its blocked-queue slot) reserved, so nothing after F1
// waits. At F4 it answers a miss at once, forwards a hit to the L2 through the
// forwarded-snoop table, or returns the reservations that a blocked snoop does
// not use.
module dcoh_snoop_ctrl
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64,
  parameter int MATCH_COPIES = 4,
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES),
  localparam int SLOT_W = $clog2(TRACKER_ENTRIES / 2)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sweep_done,

  // snoops from the link
  input  logic                  snp_valid,
  output logic                  snp_ready,
  input  logic [3:0]            snp_opcode,
  input  logic [TAG_W-1:0]      snp_tag,
  input  logic [ADDR_W-1:0]     snp_addr,

  // S1 slot, read by the filter and the tracker
  output logic                  s1_valid,
  output logic                  s1_update,
  output logic                  s1_snoop,
  output logic                  s1_replay,
  output logic [ADDR_W-1:0]     s1_addr,
  output logic [MATCH_COPIES-1:0][ADDR_W-1:0] s1_match_addr,
  output logic                  s1_snp_inv,
  output logic [ENTRY_W-1:0]    s1_entry,
  output logic [2:0]            s1_way,
  output logic                  s1_claim,
  output logic                  s1_exclusive,
  output logic [SLOT_W-1:0]     s1_slot,
  input  logic                  s1_advance,
  output logic                  s1_update_pending,

  // installs and claims from the tracker
  input  logic                  update_valid,
  input  logic [ENTRY_W-1:0]    update_entry,
  input  logic [ADDR_W-1:0]     update_addr,
  input  logic [2:0]            update_way,
  input  logic                  update_claim,
  input  logic                  update_exclusive,
  output logic                  update_take,

  // blocked-queue slots and replays
  input  logic                  slot_valid,
  input  logic [SLOT_W-1:0]     slot_index,
  output logic                  slot_take,
  input  logic                  replay_valid,
  input  logic [SLOT_W-1:0]     replay_slot,
  input  logic [ENTRY_W-1:0]    replay_entry,
  input  logic                  replay_snp_inv,
  input  logic [TAG_W-1:0]      replay_tag,
  input  logic [ADDR_W-1:0]     replay_addr,
  output logic                  replay_take,
  output logic                  slot_free,
  output logic [SLOT_W-1:0]     slot_free_index,
  output logic                  join_valid,
  output logic [ENTRY_W-1:0]    join_entry,
  output logic [SLOT_W-1:0]     join_slot,

  // snoop result at F4
  input  logic                  sres_blocked,
  input  logic                  sres_answer,
  input  logic                  sres_shared,
  input  logic                  sres_forward,
  input  logic                  sres_join,
  input  logic [ENTRY_W-1:0]    sres_owner,

  // to the tracker
  output logic                  snoop_departed,
  output logic                  replay_busy,
  output logic                  forward_queued,
  output logic                  forward_taken,
  output logic [1:0]            answer_counted,
  output logic [EGRESS_RSP_SLOTS-1:0] forward_open,
  output logic [EGRESS_RSP_SLOTS-1:0][BANK_SET_W-1:0] forward_open_set,
  output logic                  forward_answered,

  // snoop answers to the link
  output logic                  srsp_valid,
  output logic [3:0]            srsp_opcode,
  output logic [TAG_W-1:0]      srsp_tag,
  output logic [ADDR_W-1:0]     srsp_addr,
  output logic [RSP_LINE_W-1:0] srsp_line,
  input  logic                  rsp_slot_free,

  // forwarded snoops and their answers
  output logic                  fsnp_valid,
  input  logic                  fsnp_ready,
  output logic [3:0]            fsnp_opcode,
  output logic [RSP_LINE_W-1:0] fsnp_line,
  output logic [ADDR_W-1:0]     fsnp_addr,
  input  logic                  fsnp_rsp_valid,
  input  logic [RSP_LINE_W-1:0] fsnp_rsp_line,
  input  logic                  fsnp_rsp_dirty,
  input  logic                  fsnp_rsp_shared,

  // snoop-response lines
  output logic                  snp_line_req,
  input  logic                  snp_line_gnt,
  input  logic [RSP_LINE_W-1:0] snp_line,
  output logic                  snp_line_free,
  output logic [RSP_LINE_W-1:0] snp_line_free_index,

  output logic [EVENTS-1:0]     events
);

  localparam int LINES = RSP_LINES;
  localparam int TABLE_ENTRIES = FWD_ENTRIES;
  localparam int SLOT_COUNT_W = $clog2(EGRESS_RSP_SLOTS + 1);
  localparam int FORWARD_PTR_W = $clog2(EGRESS_RSP_SLOTS);

  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;

  function automatic logic [LINES-1:0] first_one(input logic [LINES-1:0] vector);
    logic [LINES-1:0] below;
    below = {vector[LINES-2:0], 1'b0};
    for (int step = 1; step < LINES; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [RSP_LINE_W-1:0] encode(input logic [LINES-1:0] onehot);
    logic [RSP_LINE_W-1:0] index;
    index = '0;
    for (int k = 0; k < LINES; k++) begin
      index = index | ({RSP_LINE_W{onehot[k]}} & RSP_LINE_W'(k));
    end
    return index;
  endfunction

  // two reserved snoop-response lines, so one can be taken every cycle
  logic [RSP_LINE_W-1:0] pool_line [2];
  logic                  pool_head;
  logic [1:0]            pool_count;
  logic                  line_available;
  logic                  line_taken;
  logic                  line_granted;

  assign snp_line_req = pool_count != 2'd2;
  assign line_granted = snp_line_req && snp_line_gnt;
  assign line_available = pool_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_head <= 1'b0;
      pool_count <= '0;
    end else begin
      if (line_taken) begin
        pool_head <= !pool_head;
      end
      pool_count <= pool_count + 2'(line_granted) - 2'(line_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (line_granted) begin
      pool_line[pool_head ^ (pool_count == 2'd1)] <= snp_line;
    end
  end

  // egress answer slots
  logic [SLOT_COUNT_W-1:0] egress_slots;
  logic                    egress_available;
  logic                    egress_return;

  assign egress_available = egress_slots != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_slots <= SLOT_COUNT_W'(EGRESS_RSP_SLOTS);
    end else begin
      egress_slots <= egress_slots - SLOT_COUNT_W'(line_taken) + SLOT_COUNT_W'(rsp_slot_free)
                      + SLOT_COUNT_W'(egress_return);
    end
  end

  // S1 slot fill: install or claim, then replay, then a new snoop
  logic       s1_valid_q;
  logic [1:0] s1_kind;
  logic       s1_free;
  logic       take_update;
  logic       take_replay;
  logic       take_new;

  assign s1_free = !s1_valid_q || s1_advance;
  assign take_update = s1_free && update_valid;
  assign take_replay = s1_free && !update_valid && replay_valid && egress_available && line_available;
  assign snp_ready = s1_free && !update_valid && !replay_valid && sweep_done && slot_valid
                     && egress_available && line_available;
  assign take_new = snp_ready && snp_valid;
  assign line_taken = take_replay || take_new;

  assign update_take = take_update;
  assign replay_take = take_replay;
  assign slot_take = take_new;

  logic [ADDR_W-1:0]     s1_addr_q;
  logic [MATCH_COPIES-1:0][ADDR_W-1:0] s1_match_addr_q;
  logic [ADDR_W-1:0]     s1_load_addr;
  logic                  s1_inv_q;
  logic [TAG_W-1:0]      s1_tag_q;
  logic [SLOT_W-1:0]     s1_slot_q;
  logic [RSP_LINE_W-1:0] s1_line_q;
  logic [ENTRY_W-1:0]    s1_entry_q;
  logic [2:0]            s1_way_q;
  logic                  s1_claim_q;
  logic                  s1_exclusive_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else if (s1_free) begin
      s1_valid_q <= take_update || take_replay || take_new;
    end
  end

  always_ff @(posedge clk) begin
    if (take_update) begin
      s1_kind <= OP_UPDATE;
      s1_inv_q <= 1'b0;
      s1_entry_q <= update_entry;
      s1_way_q <= update_way;
      s1_claim_q <= update_claim;
      s1_exclusive_q <= update_exclusive;
    end else if (take_replay) begin
      s1_kind <= OP_REPLAY;
      s1_inv_q <= replay_snp_inv;
      s1_tag_q <= replay_tag;
      s1_slot_q <= replay_slot;
      s1_line_q <= pool_line[pool_head];
      s1_entry_q <= replay_entry;
    end else if (take_new) begin
      s1_kind <= OP_NEW;
      s1_inv_q <= snp_opcode == H_SNP_INV;
      s1_tag_q <= snp_tag;
      s1_slot_q <= slot_index;
      s1_line_q <= pool_line[pool_head];
    end
  end

  // The tracker's comparators take the address from copies of the S1
  // register, each copy loading a share of the entries, which keeps the
  // fan-out off the match path.
  always_comb begin
    if (take_update) begin
      s1_load_addr = update_addr;
    end else if (take_replay) begin
      s1_load_addr = replay_addr;
    end else begin
      s1_load_addr = snp_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (take_update || take_replay || take_new) begin
      s1_addr_q <= s1_load_addr;
      for (int copy = 0; copy < MATCH_COPIES; copy++) begin
        s1_match_addr_q[copy] <= s1_load_addr;
      end
    end
  end

  assign s1_match_addr = s1_match_addr_q;
  assign s1_valid = s1_valid_q;
  assign s1_update = s1_valid_q && s1_kind == OP_UPDATE;
  assign s1_snoop = s1_valid_q && s1_kind != OP_UPDATE;
  assign s1_replay = s1_valid_q && s1_kind == OP_REPLAY;
  assign s1_addr = s1_addr_q;
  assign s1_snp_inv = s1_inv_q;
  assign s1_entry = s1_entry_q;
  assign s1_way = s1_way_q;
  assign s1_claim = s1_claim_q;
  assign s1_exclusive = s1_exclusive_q;
  assign s1_slot = s1_slot_q;
  assign s1_update_pending = s1_valid_q && s1_kind == OP_UPDATE;

  // F2 to F4 copies of the snoop class
  logic                  f_valid [3];
  logic [1:0]            f_kind [3];
  logic                  f_inv [3];
  logic [TAG_W-1:0]      f_tag [3];
  logic [ADDR_W-1:0]     f_addr [3];
  logic [SLOT_W-1:0]     f_slot [3];
  logic [RSP_LINE_W-1:0] f_line [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        f_valid[stage] <= 1'b0;
      end
    end else begin
      f_valid[0] <= s1_valid_q && s1_advance;
      f_valid[1] <= f_valid[0];
      f_valid[2] <= f_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    f_kind[0] <= s1_kind;
    f_inv[0] <= s1_inv_q;
    f_tag[0] <= s1_tag_q;
    f_addr[0] <= s1_addr_q;
    f_slot[0] <= s1_slot_q;
    f_line[0] <= s1_line_q;
    for (int stage = 1; stage < 3; stage++) begin
      f_kind[stage] <= f_kind[stage - 1];
      f_inv[stage] <= f_inv[stage - 1];
      f_tag[stage] <= f_tag[stage - 1];
      f_addr[stage] <= f_addr[stage - 1];
      f_slot[stage] <= f_slot[stage - 1];
      f_line[stage] <= f_line[stage - 1];
    end
  end

  logic f4_snoop;
  logic f4_returns;
  logic f4_answer;
  logic f4_forward;

  assign f4_snoop = f_valid[2] && f_kind[2] != OP_UPDATE;
  assign f4_returns = f4_snoop && (sres_blocked || sres_join);
  assign f4_answer = f4_snoop && sres_answer;
  assign f4_forward = f4_snoop && sres_forward;
  assign egress_return = f4_returns;

  assign snoop_departed = f_valid[2] && f_kind[2] == OP_NEW;
  assign replay_busy = (s1_valid_q && s1_kind == OP_REPLAY) || (f_valid[0] && f_kind[0] == OP_REPLAY)
                       || (f_valid[1] && f_kind[1] == OP_REPLAY) || (f_valid[2] && f_kind[2] == OP_REPLAY);

  assign join_valid = f4_snoop && sres_join;
  assign join_entry = sres_owner;
  assign join_slot = f_slot[2];
  assign slot_free = f4_answer || f4_forward;
  assign slot_free_index = f_slot[2];

  // forwarded-snoop table, indexed by snoop-response line
  logic [TABLE_ENTRIES-1:0] table_waiting;
  logic [TABLE_ENTRIES-1:0] table_inv;
  logic [TABLE_ENTRIES-1:0] table_data;
  logic [TABLE_ENTRIES-1:0] table_shared;
  logic [TAG_W-1:0] table_tag [TABLE_ENTRIES];
  logic [ADDR_W-1:0] table_addr [TABLE_ENTRIES];
  logic             answer_valid_q;
  logic             order_empty;
  logic             park;
  logic             bypass;
  logic             l2_answer;

  // A direct answer goes straight to the link only when no older answer is
  // waiting, and otherwise parks in the table behind them.
  assign bypass = f4_answer && !answer_valid_q && order_empty;
  assign park = f4_answer && !bypass;
  assign l2_answer = fsnp_rsp_valid && table_waiting[fsnp_rsp_line];

  // Answers reach the link in the order they were counted: an L2 answer when
  // it is taken from the fabric, a direct answer at F4. The tracker's answer
  // stamp relies on this order. Every queued answer holds an egress slot, so
  // the queue never holds more than EGRESS_RSP_SLOTS.
  logic [RSP_LINE_W-1:0]  order_line [EGRESS_RSP_SLOTS];
  logic [FORWARD_PTR_W:0] order_head;
  logic [FORWARD_PTR_W:0] order_tail;
  logic [FORWARD_PTR_W-1:0] order_second;
  logic [RSP_LINE_W-1:0]  answer_index;

  assign order_empty = order_head == order_tail;
  assign order_second = order_tail[FORWARD_PTR_W-1:0] + 1'b1;
  assign answer_index = order_line[order_head[FORWARD_PTR_W-1:0]];

  always_ff @(posedge clk) begin
    if (l2_answer) begin
      order_line[order_tail[FORWARD_PTR_W-1:0]] <= fsnp_rsp_line;
    end
    if (park && l2_answer) begin
      order_line[order_second] <= f_line[2];
    end else if (park) begin
      order_line[order_tail[FORWARD_PTR_W-1:0]] <= f_line[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (!order_empty) begin
        order_head <= order_head + 1'b1;
      end
      order_tail <= order_tail + (FORWARD_PTR_W + 1)'(l2_answer) + (FORWARD_PTR_W + 1)'(park);
    end
  end

  assign answer_counted = 2'(l2_answer) + 2'(f4_answer);

  logic [TAG_W-1:0]  picked_tag;
  logic [ADDR_W-1:0] picked_addr;
  logic              picked_data;
  logic              picked_shared;
  logic [LINES-1:0]  answer_pick;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      answer_pick[line] = !order_empty && answer_index == RSP_LINE_W'(line);
    end
  end

  always_comb begin
    picked_tag = '0;
    picked_addr = '0;
    for (int line = 0; line < LINES; line++) begin
      picked_tag = picked_tag | ({TAG_W{answer_pick[line]}} & table_tag[line]);
      picked_addr = picked_addr | ({ADDR_W{answer_pick[line]}} & table_addr[line]);
    end
  end

  assign picked_data = |(answer_pick & table_data);
  assign picked_shared = |(answer_pick & table_shared);

  // table flags
  logic [LINES-1:0] f4_line_onehot;
  logic [LINES-1:0] rsp_onehot;
  logic [LINES-1:0] table_write;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      f4_line_onehot[line] = f_line[2] == RSP_LINE_W'(line);
      rsp_onehot[line] = l2_answer && fsnp_rsp_line == RSP_LINE_W'(line);
    end
  end

  assign table_write = (park || f4_forward) ? f4_line_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_waiting <= '0;
    end else begin
      table_waiting <= (table_waiting & ~rsp_onehot) | (f4_forward ? f4_line_onehot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (table_write[line]) begin
        table_inv[line] <= f_inv[2];
        table_data[line] <= 1'b0;
        table_shared[line] <= sres_shared;
      end else if (rsp_onehot[line]) begin
        table_data[line] <= fsnp_rsp_dirty;
        table_shared[line] <= fsnp_rsp_shared && !table_inv[line];
      end
    end
  end

  // tag and address load once per forward or parked answer
  for (genvar line = 0; line < LINES; line++) begin : g_table
    logic              table_clk;
    logic [TAG_W-1:0]  tag_q;
    logic [ADDR_W-1:0] addr_q;

    dcoh_clock_gate u_gate (
      .clk     (clk),
      .en      (table_write[line]),
      .test_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
      tag_q <= f_tag[2];
      addr_q <= f_addr[2];
    end

    assign table_tag[line] = tag_q;
    assign table_addr[line] = addr_q;
  end

  // answer register, loaded from the table and sent in the next cycle
  logic [3:0]            answer_opcode_q;
  logic [TAG_W-1:0]      answer_tag_q;
  logic [ADDR_W-1:0]     answer_addr_q;
  logic [RSP_LINE_W-1:0] answer_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= !order_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!order_empty) begin
      if (picked_data) begin
        answer_opcode_q <= picked_shared ? G_RSP_S_DATA : G_RSP_I_DATA;
      end else begin
        answer_opcode_q <= picked_shared ? G_RSP_S : G_RSP_I;
      end
      answer_tag_q <= picked_tag;
      answer_addr_q <= picked_addr;
      answer_line_q <= answer_index;
    end
  end

  // answers to the link
  always_comb begin
    srsp_valid = answer_valid_q || bypass;
    if (answer_valid_q) begin
      srsp_opcode = answer_opcode_q;
      srsp_tag = answer_tag_q;
      srsp_addr = answer_addr_q;
      srsp_line = answer_line_q;
    end else begin
      srsp_opcode = sres_shared ? G_RSP_S : G_RSP_I;
      srsp_tag = f_tag[2];
      srsp_addr = f_addr[2];
      srsp_line = f_line[2];
    end
  end

  // Lines to release: one that F4 did not use, one whose answer left without
  // data, and at most one per cycle back to the free list.
  logic [LINES-1:0] release_pending;
  logic [LINES-1:0] release_pick;

  assign release_pick = first_one(release_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= '0;
    end else begin
      release_pending <= (release_pending & ~release_pick)
                         | ((f4_returns || bypass) ? f4_line_onehot : '0)
                         | (!picked_data ? answer_pick : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_line_free <= 1'b0;
    end else begin
      snp_line_free <= |release_pending;
    end
  end

  always_ff @(posedge clk) begin
    snp_line_free_index <= encode(release_pick);
  end

  // forwards wait here for the fabric; each holds an answer slot, so the
  // queue never overflows
  logic [RSP_LINE_W-1:0]  forward_line [EGRESS_RSP_SLOTS];
  logic [ADDR_W-1:0]      forward_addr [EGRESS_RSP_SLOTS];
  logic                   forward_inv [EGRESS_RSP_SLOTS];
  logic [FORWARD_PTR_W:0] forward_head;
  logic [FORWARD_PTR_W:0] forward_tail;
  logic                   forward_pop;

  assign fsnp_valid = forward_head != forward_tail;
  assign forward_pop = fsnp_valid && fsnp_ready;
  assign fsnp_line = forward_line[forward_head[FORWARD_PTR_W-1:0]];
  assign fsnp_addr = forward_addr[forward_head[FORWARD_PTR_W-1:0]];
  assign fsnp_opcode = forward_inv[forward_head[FORWARD_PTR_W-1:0]] ? F_SNP_INV : F_SNP_DATA;
  assign forward_queued = f4_forward;
  assign forward_taken = forward_pop;

  always_ff @(posedge clk) begin
    if (f4_forward) begin
      forward_line[forward_tail[FORWARD_PTR_W-1:0]] <= f_line[2];
      forward_addr[forward_tail[FORWARD_PTR_W-1:0]] <= f_addr[2];
      forward_inv[forward_tail[FORWARD_PTR_W-1:0]] <= f_inv[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_head <= '0;
      forward_tail <= '0;
    end else begin
      if (forward_pop) begin
        forward_head <= forward_head + 1'b1;
      end
      if (f4_forward) begin
        forward_tail <= forward_tail + 1'b1;
      end
    end
  end

  // Forwards that the L2 has not answered, with their bank and set. Each
  // holds an egress answer slot until its answer leaves, so there are never
  // more than EGRESS_RSP_SLOTS.
  logic [EGRESS_RSP_SLOTS-1:0] open_pick;
  logic [EGRESS_RSP_SLOTS-1:0] open_answered;
  logic [RSP_LINE_W-1:0]       open_line [EGRESS_RSP_SLOTS];

  always_comb begin
    open_pick = '0;
    for (int slot = EGRESS_RSP_SLOTS - 1; slot >= 0; slot--) begin
      if (!forward_open[slot]) begin
        open_pick = EGRESS_RSP_SLOTS'(1) << slot;
      end
    end
    for (int slot = 0; slot < EGRESS_RSP_SLOTS; slot++) begin
      open_answered[slot] = l2_answer && forward_open[slot] && open_line[slot] == fsnp_rsp_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_open <= '0;
    end else begin
      forward_open <= (forward_open & ~open_answered) | (f4_forward ? open_pick : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EGRESS_RSP_SLOTS; slot++) begin
      if (f4_forward && open_pick[slot]) begin
        open_line[slot] <= f_line[2];
        forward_open_set[slot] <= f_addr[2][BANK_SET_W-1:0];
      end
    end
  end

  assign forward_answered = l2_answer;

  // event strobes
  logic [EVENTS-1:0] events_d;

  always_comb begin
    events_d = '0;
    events_d[EV_SNP_RECEIVED] = take_new;
    events_d[EV_SNP_ANSWERED] = f4_answer;
    events_d[EV_SNP_FORWARDED] = f4_forward;
    events_d[EV_SNP_BLOCKED] = f4_returns;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events_d;
    end
  end

endmodule
