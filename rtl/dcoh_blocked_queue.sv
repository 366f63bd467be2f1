// Blocked-snoop queue: N/2 slots, each holding one snoop, linked into a list
// per tracker entry in arrival order. A slot is reserved for every new snoop
// before S1 and filled with the snoop then; it is linked to a list when the
// snoop blocks in S1 or finds its line being evicted at F4, and freed at F4
// otherwise. When the tracker names an entry, its list is popped into a
// one-snoop replay register that feeds the S1 slot.
module dcoh_blocked_queue
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64,
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES),
  localparam int SLOT_W = $clog2(TRACKER_ENTRIES / 2)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // slot reservation, filled with the snoop that takes it
  output logic                 slot_valid,
  output logic [SLOT_W-1:0]    slot_index,
  input  logic                 slot_take,
  input  logic [3:0]           snp_opcode,
  input  logic [TAG_W-1:0]     snp_tag,
  input  logic [ADDR_W-1:0]    snp_addr,

  // append in S1
  input  logic                 s1_advance,
  input  logic                 s1_blocked,
  input  logic [ENTRY_W-1:0]   s1_block_entry,
  input  logic [SLOT_W-1:0]    s1_slot,

  // append at F4, for a snoop that found its line being evicted
  input  logic                 join_valid,
  input  logic [ENTRY_W-1:0]   join_entry,
  input  logic [SLOT_W-1:0]    join_slot,

  // slot release at F4
  input  logic                 slot_free,
  input  logic [SLOT_W-1:0]    slot_free_index,

  // replay
  input  logic                 replay_enable,
  input  logic [ENTRY_W-1:0]   replay_list,
  output logic                 replay_pending,
  output logic                 replay_valid,
  output logic [SLOT_W-1:0]    replay_slot,
  output logic [ENTRY_W-1:0]   replay_entry,
  output logic                 replay_snp_inv,
  output logic [TAG_W-1:0]     replay_tag,
  output logic [ADDR_W-1:0]    replay_addr,
  input  logic                 replay_take,

  // lists that hold a snoop or take one at the next edge
  output logic [TRACKER_ENTRIES-1:0] list_waiting
);

  localparam int N = TRACKER_ENTRIES;
  localparam int SLOTS = TRACKER_ENTRIES / 2;

  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = {vector[SLOTS-2:0], 1'b0};
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_number(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      index = index | ({SLOT_W{onehot[s]}} & SLOT_W'(s));
    end
    return index;
  endfunction

  // free slots and the spare one offered for the next snoop
  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] spare_pick;
  logic             spare_load;

  assign spare_pick = first_slot(free_q);
  assign spare_load = (!slot_valid || slot_take) && |free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      slot_valid <= 1'b0;
    end else begin
      free_q <= (free_q & ~(spare_load ? spare_pick : '0))
                | (slot_free ? SLOTS'(1) << slot_free_index : '0);
      if (spare_load) begin
        slot_valid <= 1'b1;
      end else if (slot_take) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      slot_index <= slot_number(spare_pick);
    end
  end

  // slot contents, written once when the slot is taken
  logic             slot_inv [SLOTS];
  logic [TAG_W-1:0] slot_tag [SLOTS];
  logic [ADDR_W-1:0] slot_addr [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              slot_clk;
    logic              inv_q;
    logic [TAG_W-1:0]  tag_q;
    logic [ADDR_W-1:0] addr_q;

    dcoh_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_take && slot_index == SLOT_W'(s)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      inv_q <= snp_opcode == H_SNP_INV;
      tag_q <= snp_tag;
      addr_q <= snp_addr;
    end

    assign slot_inv[s] = inv_q;
    assign slot_tag[s] = tag_q;
    assign slot_addr[s] = addr_q;
  end

  // The S1 append is registered and lands a cycle later, which keeps the
  // match off the list logic. replay_pending covers it meanwhile.
  logic               append_valid;
  logic [ENTRY_W-1:0] append_entry;
  logic [SLOT_W-1:0]  append_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= s1_advance && s1_blocked;
    end
  end

  always_ff @(posedge clk) begin
    append_entry <= s1_block_entry;
    append_slot <= s1_slot;
  end

  // lists
  logic [SLOT_W-1:0] head_q [N];
  logic [SLOT_W-1:0] tail_q [N];
  logic [N-1:0]      nonempty_q;
  logic [SLOT_W-1:0] next_q [SLOTS];

  // replay register
  logic               replay_valid_q;
  logic               pop;
  logic [SLOT_W-1:0]  pop_slot;
  logic               pop_last;
  logic               list_nonempty;

  assign list_nonempty = nonempty_q[replay_list];
  assign pop = replay_enable && list_nonempty && (!replay_valid_q || replay_take);
  assign pop_slot = head_q[replay_list];
  assign pop_last = pop_slot == tail_q[replay_list];

  // The join at F4 is older than the append from S1, so it links first.
  logic              join_after_tail;
  logic              append_after_tail;
  logic [SLOT_W-1:0] join_tail;
  logic [SLOT_W-1:0] append_tail;
  logic              join_pop_empties;
  logic              append_pop_empties;

  assign join_pop_empties = pop && pop_last && join_entry == replay_list;
  assign append_pop_empties = pop && pop_last && append_entry == replay_list;
  assign join_tail = tail_q[join_entry];
  assign join_after_tail = join_valid && nonempty_q[join_entry] && !join_pop_empties;
  assign append_tail = (join_valid && join_entry == append_entry) ? join_slot : tail_q[append_entry];
  assign append_after_tail = append_valid
                             && ((join_valid && join_entry == append_entry)
                                 || (nonempty_q[append_entry] && !append_pop_empties));

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (join_after_tail && join_tail == SLOT_W'(s)) begin
        next_q[s] <= join_slot;
      end
      if (append_after_tail && append_tail == SLOT_W'(s)) begin
        next_q[s] <= append_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_q <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if ((join_valid && join_entry == ENTRY_W'(e)) || (append_valid && append_entry == ENTRY_W'(e))) begin
          nonempty_q[e] <= 1'b1;
        end else if (pop && pop_last && replay_list == ENTRY_W'(e)) begin
          nonempty_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (pop && replay_list == ENTRY_W'(e)) begin
        head_q[e] <= next_q[pop_slot];
      end
      if (join_valid && join_entry == ENTRY_W'(e)) begin
        if (!join_after_tail) begin
          head_q[e] <= join_slot;
        end
        tail_q[e] <= join_slot;
      end
      if (append_valid && append_entry == ENTRY_W'(e)) begin
        if (!append_after_tail) begin
          head_q[e] <= append_slot;
        end
        tail_q[e] <= append_slot;
      end
    end
  end

  // replay register
  logic [SLOT_W-1:0]  replay_slot_q;
  logic [ENTRY_W-1:0] replay_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
    end else if (pop) begin
      replay_valid_q <= 1'b1;
    end else if (replay_take) begin
      replay_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      replay_slot_q <= pop_slot;
      replay_entry_q <= replay_list;
    end
  end

  assign replay_valid = replay_valid_q;
  assign replay_slot = replay_slot_q;
  assign replay_entry = replay_entry_q;
  assign replay_snp_inv = slot_inv[replay_slot_q];
  assign replay_tag = slot_tag[replay_slot_q];
  assign replay_addr = slot_addr[replay_slot_q];

  always_comb begin
    for (int e = 0; e < N; e++) begin
      list_waiting[e] = nonempty_q[e] || (append_valid && append_entry == ENTRY_W'(e));
    end
  end

  assign replay_pending = (replay_enable && list_nonempty) || replay_valid_q
                          || (append_valid && append_entry == replay_list)
                          || (join_valid && join_entry == replay_list);

endmodule
