// Snoop filter: two banks of four 256x128 SRAMs, each word holding two
// 64-bit way entries with (64,57) SEC-DED, so a set has eight ways per bank.
// Each bank grants its single port in F1 to a pending write-back first, and
// otherwise alternates between the snoop class and request lookups. F2 reads
// the set, F3 corrects the eight ways, compares tags and decides, and F4
// builds the read-modify-write word that the next cycle writes back. After
// every reset a sweep writes zero, a valid codeword in state I, to every word.
module dcoh_filter
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64,
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    sweep_done,

  // snoop class from S1
  input  logic                    s1_valid,
  input  logic                    s1_update,
  input  logic [ADDR_W-1:0]       s1_addr,
  input  logic                    s1_snp_inv,
  input  logic [ENTRY_W-1:0]      s1_entry,
  input  logic [2:0]              s1_way,
  input  logic                    s1_claim,
  input  logic                    s1_exclusive,
  input  logic                    s1_blocked,
  input  logic                    s1_victim,
  input  logic [ENTRY_W-1:0]      s1_victim_entry,
  output logic                    s1_advance,

  // request lookups from the tracker
  input  logic                    lookup_valid,
  input  logic [ENTRY_W-1:0]      lookup_entry,
  input  logic [ADDR_W-1:0]       lookup_addr,
  input  logic                    lookup_upgrade,
  input  logic                    lookup_evict,
  output logic                    lookup_take,

  // snoop result at F4
  output logic                    sres_blocked,
  output logic                    sres_answer,
  output logic                    sres_shared,
  output logic                    sres_forward,
  output logic                    sres_join,
  output logic [ENTRY_W-1:0]      sres_owner,

  // lookup result at F4
  output logic                    lres_valid,
  output logic [ENTRY_W-1:0]      lres_entry,
  output logic                    lres_reserve,
  output logic                    lres_shared,
  output logic                    lres_conflict,
  output logic                    lres_full,
  output logic                    lres_wait,
  output logic [2:0]              lres_way,
  output logic [FILTER_TAG_W-1:0] lres_tag,
  output logic [ENTRY_W-1:0]      lres_owner,
  output logic                    lres_bad,
  input  logic                    lookup_hold,

  // error log and injection
  output logic                    ecc_log_valid,
  output logic                    ecc_log_uncorrectable,
  output logic                    ecc_log_bank,
  output logic [7:0]              ecc_log_set,
  output logic [2:0]              ecc_log_way,
  input  logic                    ecc_inject_armed,
  input  logic                    ecc_inject_double,
  input  logic                    ecc_inject_bank,
  output logic                    ecc_inject_done,

  output logic [EVENTS-1:0]       events
);

  localparam int BANKS = 2;
  localparam int SRAMS = 4;
  localparam int WAYS = FILTER_WAYS;
  localparam int WORD_W = 128;
  localparam int CODE_W = 64;
  localparam int DATA_W = 57;
  localparam int CHECK_W = 7;
  localparam int SET_W = $clog2(FILTER_SETS);

  // way entry fields inside the 57 data bits
  localparam int STATE_LSB = FILTER_TAG_W;
  localparam int ENTRY_LSB = FILTER_TAG_W + 3;
  localparam int ENTRY_FIELD_W = 7;
  localparam int FIELD_W = FILTER_TAG_W + 3 + ENTRY_FIELD_W;

  // Way states. PEND_S is a pending upgrade of a line that the L2 still holds
  // shared. S_FORWARDED is a shared line whose copy a forwarded SNP_DATA may
  // have taken, so an upgrade that finds it goes to the host as RD_OWN.
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_E = 3'd2;
  localparam logic [2:0] ST_PEND = 3'd3;
  localparam logic [2:0] ST_PEND_S = 3'd4;
  localparam logic [2:0] ST_EVICT = 3'd5;
  localparam logic [2:0] ST_S_FORWARDED = 3'd6;

  // SEC-DED (64,57), Hsiao code: every data column has odd weight of three or
  // more, so each odd syndrome names one bit and each even one is a double error
  function automatic logic [CHECK_W-1:0] data_column(input int bit_index);
    int count;
    int ones;
    logic [CHECK_W-1:0] column;
    count = 0;
    column = '0;
    for (int weight = 3; weight <= CHECK_W; weight = weight + 2) begin
      for (int value = 0; value < (1 << CHECK_W); value++) begin
        ones = 0;
        for (int position = 0; position < CHECK_W; position++) begin
          ones = ones + ((value >> position) & 1);
        end
        if (ones == weight) begin
          if (count == bit_index) begin
            column = CHECK_W'(value);
          end
          count = count + 1;
        end
      end
    end
    return column;
  endfunction

  function automatic logic [CHECK_W-1:0][DATA_W-1:0] check_masks();
    logic [CHECK_W-1:0][DATA_W-1:0] masks;
    logic [CHECK_W-1:0] column;
    masks = '0;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      column = data_column(bit_index);
      for (int check = 0; check < CHECK_W; check++) begin
        masks[check][bit_index] = column[check];
      end
    end
    return masks;
  endfunction

  function automatic logic [DATA_W-1:0][CHECK_W-1:0] column_table();
    logic [DATA_W-1:0][CHECK_W-1:0] columns;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      columns[bit_index] = data_column(bit_index);
    end
    return columns;
  endfunction

  localparam logic [CHECK_W-1:0][DATA_W-1:0] CHECK_MASK = check_masks();
  localparam logic [DATA_W-1:0][CHECK_W-1:0] COLUMN = column_table();

  function automatic logic [CODE_W-1:0] encode(input logic [FIELD_W-1:0] fields);
    logic [DATA_W-1:0] data;
    logic [CHECK_W-1:0] check;
    data = DATA_W'(fields);
    for (int c = 0; c < CHECK_W; c++) begin
      check[c] = ^(data & CHECK_MASK[c]);
    end
    return {check, data};
  endfunction

  function automatic logic [FIELD_W-1:0] make_fields(input logic [FILTER_TAG_W-1:0] tag, input logic [2:0] state,
                                                     input logic [ENTRY_W-1:0] entry);
    return {ENTRY_FIELD_W'(entry), state, tag};
  endfunction

  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] vector);
    logic [WAYS-1:0] below;
    below = {vector[WAYS-2:0], 1'b0};
    for (int step = 1; step < WAYS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [2:0] way_index(input logic [WAYS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | ({3{onehot[w]}} & 3'(w));
    end
    return index;
  endfunction

  // reset sweep
  logic [SET_W-1:0] sweep_set;
  logic             sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweep_done <= 1'b1;
      end
    end
  end

  assign sweeping = !sweep_done;

  // injection is applied once per arming, and the armed bit clears a cycle later
  logic inject_used;
  logic [BANKS-1:0] inject_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else if (!ecc_inject_armed) begin
      inject_used <= 1'b0;
    end else if (|inject_apply) begin
      inject_used <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_done <= 1'b0;
    end else begin
      ecc_inject_done <= |inject_apply;
    end
  end

  // per-bank outputs gathered below
  logic [BANKS-1:0]       grant_snoop;
  logic [BANKS-1:0]       grant_lookup;
  logic [BANKS-1:0]       stalled;
  logic [BANKS-1:0]       f4_snoop_valid;
  logic [BANKS-1:0]       f4_lookup_valid;
  logic [BANKS-1:0]       f4_blocked;
  logic [BANKS-1:0]       f4_answer;
  logic [BANKS-1:0]       f4_shared;
  logic [BANKS-1:0]       f4_forward;
  logic [BANKS-1:0]       f4_join;
  logic [BANKS-1:0]       f4_reserve;
  logic [BANKS-1:0]       f4_conflict;
  logic [BANKS-1:0]       f4_full;
  logic [BANKS-1:0]       f4_wait;
  logic [ENTRY_W-1:0]     f4_entry [BANKS];
  logic [ENTRY_W-1:0]     f4_owner [BANKS];
  logic [2:0]             f4_way [BANKS];
  logic [FILTER_TAG_W-1:0]     f4_victim_tag [BANKS];
  logic [BANKS-1:0]       f4_single;
  logic [BANKS-1:0]       f4_double;
  logic [2:0]             f4_error_way [BANKS];
  logic [SET_W-1:0]       f4_set [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // F1: port grant
    logic             snoop_here;
    logic             lookup_here;
    logic [SET_W-1:0] snoop_set;
    logic [SET_W-1:0] lookup_set;
    logic             snoop_conflict;
    logic             lookup_conflict;
    logic             lookup_behind_forward;
    logic             snoop_ok;
    logic             lookup_ok;
    logic             lookup_ready;
    logic             port_free;
    logic             snoop_turn;

    // pipeline registers
    logic             f2_valid;
    logic             f2_snoop;
    logic             f2_update;
    logic             f2_blocked;
    logic             f2_inv;
    logic             f2_holds;
    logic             f2_forwards;
    logic             f2_victim;
    logic [FILTER_TAG_W-1:0] f2_tag;
    logic [SET_W-1:0] f2_set;
    logic [ENTRY_W-1:0] f2_entry;
    logic [2:0]       f2_way;
    logic             f2_claim;
    logic             f2_exclusive;
    logic             f2_upgrade;
    logic             f2_evict;

    logic             f3_valid;
    logic             f3_snoop;
    logic             f3_update;
    logic             f3_blocked;
    logic             f3_inv;
    logic             f3_holds;
    logic             f3_victim;
    logic [FILTER_TAG_W-1:0] f3_tag;
    logic [SET_W-1:0] f3_set;
    logic [ENTRY_W-1:0] f3_entry;
    logic [2:0]       f3_way;
    logic             f3_claim;
    logic             f3_exclusive;
    logic             f3_upgrade;
    logic             f3_evict;
    logic [WORD_W-1:0] f3_word [SRAMS];

    logic             f4_valid;
    logic             f4_write;
    logic             f4_holds;
    logic [FIELD_W-1:0] f4_new_fields;
    logic [FIELD_W-1:0] f4_partner_fields;
    logic [CODE_W-1:0] f4_partner_raw;
    logic             f4_partner_bad;
    logic             f4_partner_injected;

    logic             wb_valid;
    logic [1:0]       wb_sram;
    logic             wb_half;
    logic             wb_inject;
    logic             wb_inject_double;
    logic [SET_W-1:0] wb_set;
    logic [WORD_W-1:0] wb_word;

    assign snoop_here = s1_valid && s1_addr[0] == 1'(b);
    assign lookup_here = lookup_valid && lookup_addr[0] == 1'(b);
    assign snoop_set = s1_addr[SET_W:1];
    assign lookup_set = lookup_addr[SET_W:1];

    // An access waits in F1 while a request lookup, install or claim of its
    // set is in F2 to F4, or while the op in F4 will write its set. A snoop's
    // write in F2 or F3 holds nothing back, because F3 takes it through the
    // bypass below. Holding for a lookup in F4 whatever it decides also keeps
    // a snoop from passing the tracker in the cycle that the lookup's entry
    // starts to block snoops.
    assign f4_holds = f4_write || f4_lookup_valid[b];
    assign snoop_conflict = (f2_valid && f2_holds && f2_set == snoop_set)
                            || (f3_valid && f3_holds && f3_set == snoop_set)
                            || (f4_holds && f4_set[b] == snoop_set);
    assign lookup_conflict = (f2_valid && f2_holds && f2_set == lookup_set)
                             || (f3_valid && f3_holds && f3_set == lookup_set)
                             || (f4_holds && f4_set[b] == lookup_set);

    // A lookup also waits while a snoop to its set that may forward is in
    // F2. Its F3 compare against unanswered forwards would otherwise run in
    // the snoop's F4 cycle and miss that forward. On the lookup's turn the
    // snoop class waits for that cycle as well, so that a stream of snoops
    // to one set cannot keep the lookup out.
    assign lookup_behind_forward = f2_valid && f2_forwards && f2_set == lookup_set;

    assign snoop_ok = snoop_here && !snoop_conflict;
    assign lookup_ready = lookup_here && !lookup_conflict;
    assign lookup_ok = lookup_ready && !lookup_behind_forward;
    assign port_free = !sweeping && !wb_valid;
    assign grant_snoop[b] = port_free && snoop_ok && (!lookup_ready || snoop_turn);
    assign grant_lookup[b] = port_free && lookup_ok && (!snoop_ok || !snoop_turn);
    assign stalled[b] = (snoop_here && snoop_conflict) || (lookup_here && (lookup_conflict || lookup_behind_forward));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snoop_turn <= 1'b1;
      end else if (grant_snoop[b]) begin
        snoop_turn <= 1'b0;
      end else if (grant_lookup[b]) begin
        snoop_turn <= 1'b1;
      end
    end

    // SRAM ports
    logic             read;
    logic [SET_W-1:0] sram_addr;
    logic [WORD_W-1:0] sram_wdata;
    logic [WORD_W-1:0] sram_rdata [SRAMS];

    assign read = grant_snoop[b] || grant_lookup[b];

    always_comb begin
      if (sweeping) begin
        sram_addr = sweep_set;
      end else if (wb_valid) begin
        sram_addr = wb_set;
      end else if (grant_snoop[b]) begin
        sram_addr = snoop_set;
      end else begin
        sram_addr = lookup_set;
      end
    end

    assign sram_wdata = sweeping ? '0 : wb_word;

    for (genvar m = 0; m < SRAMS; m++) begin : g_sram
      logic write;

      assign write = sweeping || (wb_valid && wb_sram == 2'(m));

      dcoh_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (write || read),
        .we    (write),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata[m])
      );
    end

    // F2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        f2_valid <= 1'b0;
      end else begin
        f2_valid <= read;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_snoop[b]) begin
        f2_snoop <= 1'b1;
        f2_update <= s1_update;
        f2_blocked <= s1_blocked;
        f2_inv <= s1_snp_inv;
        f2_holds <= s1_update;
        f2_forwards <= !s1_update && !s1_blocked;
        f2_victim <= s1_victim;
        f2_tag <= s1_addr[ADDR_W-1:SET_W+1];
        f2_set <= snoop_set;
        f2_entry <= s1_update ? s1_entry : s1_victim_entry;
        f2_way <= s1_way;
        f2_claim <= s1_claim;
        f2_exclusive <= s1_exclusive;
        f2_upgrade <= 1'b0;
        f2_evict <= 1'b0;
      end else if (grant_lookup[b]) begin
        f2_snoop <= 1'b0;
        f2_update <= 1'b0;
        f2_blocked <= 1'b0;
        f2_inv <= 1'b0;
        f2_holds <= 1'b1;
        f2_forwards <= 1'b0;
        f2_victim <= 1'b0;
        f2_tag <= lookup_addr[ADDR_W-1:SET_W+1];
        f2_set <= lookup_set;
        f2_entry <= lookup_entry;
        f2_way <= '0;
        f2_claim <= 1'b0;
        f2_exclusive <= 1'b0;
        f2_upgrade <= lookup_upgrade;
        f2_evict <= lookup_evict;
      end
    end

    // F3: the read word is registered at the end of F2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        f3_valid <= 1'b0;
      end else begin
        f3_valid <= f2_valid;
      end
    end

    always_ff @(posedge clk) begin
      f3_snoop <= f2_snoop;
      f3_update <= f2_update;
      f3_blocked <= f2_blocked;
      f3_inv <= f2_inv;
      f3_holds <= f2_holds;
      f3_victim <= f2_victim;
      f3_tag <= f2_tag;
      f3_set <= f2_set;
      f3_entry <= f2_entry;
      f3_way <= f2_way;
      f3_claim <= f2_claim;
      f3_exclusive <= f2_exclusive;
      f3_upgrade <= f2_upgrade;
      f3_evict <= f2_evict;
    end

    // The syndromes are taken from the macro output in F2 and registered with
    // the word, which leaves F3 the correction, compare and decision. The
    // macro holds its output until the next read, so neither needs an enable.
    logic [CODE_W-1:0]  read_code [WAYS];
    logic [CHECK_W-1:0] read_syndrome [WAYS];
    logic [CHECK_W-1:0] f3_syndrome [WAYS];

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        read_code[w] = sram_rdata[w / 2][(w % 2) * CODE_W +: CODE_W];
        for (int c = 0; c < CHECK_W; c++) begin
          read_syndrome[w][c] = ^(read_code[w][DATA_W-1:0] & CHECK_MASK[c]) ^ read_code[w][DATA_W + c];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < SRAMS; m++) begin
        f3_word[m] <= sram_rdata[m];
      end
      for (int w = 0; w < WAYS; w++) begin
        f3_syndrome[w] <= read_syndrome[w];
      end
    end

    // F3 bypass sources: the snoop write in F4 (newer) and the one in the
    // write-back cycle (older). Lookups, installs and claims of the set hold
    // F1 instead, so a bypassed write never changes a tag and always hits a
    // way that read clean or corrected.
    logic               newer_valid;
    logic [2:0]         newer_way;
    logic [2:0]         newer_state;
    logic [ENTRY_W-1:0] newer_entry;
    logic               newer_inject;
    logic               older_valid;
    logic [2:0]         older_way;
    logic [CODE_W-1:0]  older_code;
    logic [2:0]         older_state;
    logic [ENTRY_W-1:0] older_entry;

    assign newer_valid = f4_write && f4_set[b] == f3_set;
    assign newer_way = f4_way[b];
    assign newer_state = f4_new_fields[STATE_LSB +: 3];
    assign newer_entry = f4_new_fields[ENTRY_LSB +: ENTRY_W];
    assign newer_inject = f4_write && ecc_inject_armed && !inject_used && ecc_inject_bank == 1'(b);

    assign older_valid = wb_valid && wb_set == f3_set;
    assign older_way = {wb_sram, wb_half};
    assign older_code = wb_half ? wb_word[WORD_W-1:CODE_W] : wb_word[CODE_W-1:0];
    assign older_state = older_code[STATE_LSB +: 3];
    assign older_entry = older_code[ENTRY_LSB +: ENTRY_W];

    // F3: correct and check the eight ways, then apply the bypass
    logic [CODE_W-1:0]  raw [WAYS];
    logic [CHECK_W-1:0] syndrome [WAYS];
    logic [FIELD_W-1:0] fields [WAYS];
    logic [WAYS-1:0]    single;
    logic [WAYS-1:0]    bad;
    logic [WAYS-1:0]    injected;
    logic [WAYS-1:0]    older_here;
    logic [WAYS-1:0]    newer_here;
    logic [2:0]         way_state [WAYS];
    logic [FILTER_TAG_W-1:0] way_tag [WAYS];
    logic [ENTRY_W-1:0] way_entry [WAYS];

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        raw[w] = f3_word[w / 2][(w % 2) * CODE_W +: CODE_W];
        syndrome[w] = f3_syndrome[w];
        single[w] = ^syndrome[w];
        bad[w] = syndrome[w] != '0 && !(^syndrome[w]);
        injected[w] = 1'b0;
        older_here[w] = older_valid && older_way == 3'(w);
        newer_here[w] = newer_valid && newer_way == 3'(w);
        for (int i = 0; i < FIELD_W; i++) begin
          fields[w][i] = raw[w][i] ^ (syndrome[w] == COLUMN[i]);
        end

        // A write re-encodes its partner half, so a corrected error there is
        // gone. The entry field is bypassed only where it is selected, below.
        if (older_valid && older_way == 3'(w ^ 1)) begin
          single[w] = 1'b0;
        end
        if (older_here[w]) begin
          fields[w][STATE_LSB +: 3] = older_state;
          single[w] = wb_inject && !wb_inject_double;
          bad[w] = wb_inject && wb_inject_double;
          injected[w] = wb_inject && wb_inject_double;
        end
        if (newer_valid && newer_way == 3'(w ^ 1)) begin
          single[w] = 1'b0;
        end
        if (newer_here[w]) begin
          fields[w][STATE_LSB +: 3] = newer_state;
          single[w] = newer_inject && !ecc_inject_double;
          bad[w] = newer_inject && ecc_inject_double;
          injected[w] = newer_inject && ecc_inject_double;
        end

        way_tag[w] = fields[w][FILTER_TAG_W-1:0];
        way_state[w] = fields[w][STATE_LSB +: 3];
        way_entry[w] = fields[w][ENTRY_LSB +: ENTRY_W];
      end
    end

    // way classes; a way with a double error takes part in nothing
    logic [WAYS-1:0] hit;
    logic [WAYS-1:0] invalid;
    logic [WAYS-1:0] victim_ok;
    logic            any_bad;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        hit[w] = !bad[w] && way_state[w] != ST_I && way_tag[w] == f3_tag;
        invalid[w] = !bad[w] && way_state[w] == ST_I;
        victim_ok[w] = !bad[w] && (way_state[w] == ST_S || way_state[w] == ST_S_FORWARDED || way_state[w] == ST_E);
      end
    end

    assign any_bad = |bad;

    logic [WAYS-1:0]    hit_onehot;
    logic               hit_any;
    logic [2:0]         hit_state;
    logic [ENTRY_W-1:0] hit_entry;
    logic [WAYS-1:0]    invalid_onehot;
    logic               invalid_any;
    logic [WAYS-1:0]    update_onehot;

    assign hit_onehot = first_way(hit);
    assign hit_any = |hit;
    assign invalid_onehot = first_way(invalid);
    assign invalid_any = |invalid;
    assign update_onehot = WAYS'(1) << f3_way;

    always_comb begin
      hit_state = '0;
      hit_entry = '0;
      for (int w = 0; w < WAYS; w++) begin
        hit_state = hit_state | ({3{hit_onehot[w]}} & way_state[w]);
        hit_entry = hit_entry | ({ENTRY_W{hit_onehot[w]}} & way_entry[w]);
      end
      if (|(hit_onehot & older_here)) begin
        hit_entry = older_entry;
      end
      if (|(hit_onehot & newer_here)) begin
        hit_entry = newer_entry;
      end
    end

    // per-bank round-robin victim among shared and exclusive ways
    logic [2:0]      victim_pointer;
    logic [WAYS-1:0] victim_rotated;
    logic [WAYS-1:0] victim_first;
    logic [WAYS-1:0] victim_onehot;
    logic            victim_any;

    assign victim_rotated = (victim_ok >> victim_pointer) | (victim_ok << (4'(WAYS) - {1'b0, victim_pointer}));
    assign victim_first = first_way(victim_rotated);
    assign victim_onehot = (victim_first << victim_pointer) | (victim_first >> (4'(WAYS) - {1'b0, victim_pointer}));
    assign victim_any = |victim_ok;

    logic [FILTER_TAG_W-1:0] victim_tag;

    always_comb begin
      victim_tag = '0;
      for (int w = 0; w < WAYS; w++) begin
        victim_tag = victim_tag | ({FILTER_TAG_W{victim_onehot[w]}} & way_tag[w]);
      end
    end

    // decision
    logic             hit_pending;
    logic             hit_shared;
    logic             d_blocked;
    logic             d_answer;
    logic             d_shared;
    logic             d_forward;
    logic             d_join;
    logic [ENTRY_W-1:0] d_owner;
    logic             d_reserve;
    logic             d_conflict;
    logic             d_full;
    logic             d_wait;
    logic             d_write;
    logic [WAYS-1:0]  d_target;
    logic [2:0]       d_state;
    logic [ENTRY_W-1:0] d_field_entry;
    logic [FILTER_TAG_W-1:0] d_field_tag;

    assign hit_pending = hit_state == ST_PEND || hit_state == ST_PEND_S || hit_state == ST_EVICT;
    assign hit_shared = hit_state == ST_S || hit_state == ST_S_FORWARDED || hit_state == ST_PEND_S;

    always_comb begin
      d_blocked = 1'b0;
      d_answer = 1'b0;
      d_shared = 1'b0;
      d_forward = 1'b0;
      d_join = 1'b0;
      d_owner = hit_entry;
      d_reserve = 1'b0;
      d_conflict = 1'b0;
      d_full = 1'b0;
      d_wait = 1'b0;
      d_write = 1'b0;
      d_target = hit_onehot;
      d_state = ST_I;
      d_field_entry = '0;
      d_field_tag = f3_tag;

      if (f3_snoop && f3_update) begin
        // Install or claim of the entry's own way. A way that has gone bad is
        // left as it is: every snoop to its set stays forwarded until the sweep,
        // which a request that found all eight ways bad relies on.
        d_write = !(|(bad & update_onehot));
        d_target = update_onehot;
        if (f3_claim) begin
          d_state = ST_PEND;
          d_field_entry = f3_entry;
        end else begin
          d_state = f3_exclusive ? ST_E : ST_S;
        end
      end else if (f3_snoop && f3_blocked) begin
        d_blocked = 1'b1;
      end else if (f3_snoop) begin
        if (hit_any && hit_state == ST_EVICT) begin
          d_join = 1'b1;
        end else if (hit_any && hit_state == ST_E) begin
          d_forward = 1'b1;
          d_write = 1'b1;
          d_state = f3_inv ? ST_I : ST_S;
        end else if (hit_any && hit_shared && f3_inv) begin
          d_forward = 1'b1;
          d_write = 1'b1;
          d_state = hit_state == ST_PEND_S ? ST_PEND : ST_I;
          d_field_entry = hit_entry;
        end else if (hit_any && hit_shared) begin
          // The L2 may give up its copy to a forwarded SNP_DATA, so the line
          // is marked for the next upgrade's lookup.
          d_forward = any_bad;
          d_answer = !any_bad;
          d_shared = 1'b1;
          d_write = any_bad && hit_state == ST_S;
          d_state = ST_S_FORWARDED;
        end else if (any_bad && f3_victim) begin
          // the bad way may be the EVICT way of a victim out in this set
          d_join = 1'b1;
          d_owner = f3_entry;
        end else begin
          d_forward = any_bad;
          d_answer = !any_bad;
        end
      end else if (f3_evict) begin
        // L2 eviction: the line's way goes invalid
        if (hit_any && hit_pending) begin
          d_wait = 1'b1;
        end else if (hit_any) begin
          d_write = 1'b1;
          d_state = ST_I;
        end
      end else begin
        // L2 read or upgrade: reserve a way for the line
        if (hit_any && hit_pending) begin
          d_wait = 1'b1;
        end else if (hit_any) begin
          d_reserve = 1'b1;
          d_write = 1'b1;
          d_shared = f3_upgrade && hit_state == ST_S;
          d_state = (f3_upgrade && hit_state == ST_S) ? ST_PEND_S : ST_PEND;
          d_field_entry = f3_entry;
        end else if (invalid_any) begin
          d_reserve = 1'b1;
          d_write = 1'b1;
          d_target = invalid_onehot;
          d_state = ST_PEND;
          d_field_entry = f3_entry;
        end else if (victim_any) begin
          d_conflict = 1'b1;
          d_write = 1'b1;
          d_target = victim_onehot;
          d_state = ST_EVICT;
          d_field_entry = f3_entry;
          d_field_tag = victim_tag;
        end else if (&bad) begin
          // Nothing in the set can free before the sweep, and every snoop to it
          // is forwarded, so the request goes to the host at once. It is given
          // way 0 unwritten, and its install finds that way bad and writes nothing.
          d_reserve = 1'b1;
          d_target = WAYS'(1);
        end else begin
          d_full = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        victim_pointer <= '0;
      end else if (f3_valid && d_conflict) begin
        victim_pointer <= way_index(victim_onehot) + 1'b1;
      end
    end

    // Partner half of the written word: corrected fields, or raw if
    // uncorrectable. A two-bit error that came through the bypass is not in
    // the raw word read, so it is encoded again from the bypassed fields.
    logic [WAYS-1:0]    partner_onehot;
    logic [FIELD_W-1:0] partner_fields;
    logic [CODE_W-1:0]  partner_raw;
    logic               partner_bad;
    logic               partner_injected;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        partner_onehot[w] = d_target[w ^ 1];
      end
    end

    always_comb begin
      partner_fields = '0;
      partner_raw = '0;
      partner_bad = 1'b0;
      partner_injected = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        partner_fields = partner_fields | ({FIELD_W{partner_onehot[w]}} & fields[w]);
        partner_raw = partner_raw | ({CODE_W{partner_onehot[w]}} & raw[w]);
        partner_bad = partner_bad | (partner_onehot[w] && bad[w]);
        partner_injected = partner_injected | (partner_onehot[w] && injected[w]);
      end
      if (|(partner_onehot & older_here)) begin
        partner_fields[ENTRY_LSB +: ENTRY_W] = older_entry;
      end
      if (|(partner_onehot & newer_here)) begin
        partner_fields[ENTRY_LSB +: ENTRY_W] = newer_entry;
      end
    end

    // first error in the set, for the log
    logic [2:0] error_way;

    assign error_way = way_index(first_way(single | bad));

    // F4 registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        f4_valid <= 1'b0;
      end else begin
        f4_valid <= f3_valid;
      end
    end

    always_ff @(posedge clk) begin
      f4_snoop_valid[b] <= f3_valid && f3_snoop && !f3_update;
      f4_lookup_valid[b] <= f3_valid && !f3_snoop;
      f4_write <= f3_valid && d_write;
      f4_blocked[b] <= d_blocked;
      f4_answer[b] <= d_answer;
      f4_shared[b] <= d_shared;
      f4_forward[b] <= d_forward;
      f4_join[b] <= d_join;
      f4_reserve[b] <= d_reserve;
      f4_conflict[b] <= d_conflict;
      f4_full[b] <= d_full;
      f4_wait[b] <= d_wait;
      f4_entry[b] <= f3_entry;
      f4_owner[b] <= d_owner;
      f4_way[b] <= way_index(d_target);
      f4_victim_tag[b] <= d_field_tag;
      f4_set[b] <= f3_set;
      f4_new_fields <= make_fields(d_field_tag, d_state, d_field_entry);
      f4_partner_fields <= partner_fields;
      f4_partner_raw <= partner_raw;
      f4_partner_bad <= partner_bad;
      f4_partner_injected <= partner_injected;
      f4_single[b] <= f3_valid && |single;
      f4_double[b] <= f3_valid && |bad;
      f4_error_way[b] <= error_way;
    end

    // F4: write-back word, dropped for a lookup that the tracker holds
    logic              write_back;
    logic [CODE_W-1:0] new_code;
    logic [CODE_W-1:0] partner_code;
    logic [CODE_W-1:0] inject_mask;

    assign write_back = f4_valid && f4_write && !(f4_lookup_valid[b] && lookup_hold);
    assign inject_apply[b] = write_back && ecc_inject_armed && !inject_used
                             && ecc_inject_bank == 1'(b);
    assign inject_mask = inject_apply[b] ? {62'd0, ecc_inject_double, 1'b1} : '0;
    assign new_code = encode(f4_new_fields) ^ inject_mask;
    assign partner_code = (f4_partner_bad && !f4_partner_injected) ? f4_partner_raw
                          : encode(f4_partner_fields) ^ {62'd0, f4_partner_injected, f4_partner_injected};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid <= 1'b0;
      end else begin
        wb_valid <= write_back;
      end
    end

    always_ff @(posedge clk) begin
      wb_sram <= f4_way[b][2:1];
      wb_half <= f4_way[b][0];
      wb_inject <= inject_apply[b];
      wb_inject_double <= ecc_inject_double;
      wb_set <= f4_set[b];
      wb_word <= f4_way[b][0] ? {new_code, partner_code} : {partner_code, new_code};
    end
  end

  assign s1_advance = |grant_snoop;
  assign lookup_take = |grant_lookup;

  // F4 results; at most one op of each class is in F4
  logic snoop_bank;
  logic lookup_bank;

  assign snoop_bank = f4_snoop_valid[1];
  assign lookup_bank = f4_lookup_valid[1];

  assign sres_blocked = f4_blocked[snoop_bank];
  assign sres_answer = f4_answer[snoop_bank];
  assign sres_shared = f4_shared[snoop_bank];
  assign sres_forward = f4_forward[snoop_bank];
  assign sres_join = f4_join[snoop_bank];
  assign sres_owner = f4_owner[snoop_bank];

  assign lres_valid = |f4_lookup_valid;
  assign lres_entry = f4_entry[lookup_bank];
  assign lres_reserve = f4_reserve[lookup_bank];
  assign lres_shared = f4_shared[lookup_bank];
  assign lres_conflict = f4_conflict[lookup_bank];
  assign lres_full = f4_full[lookup_bank];
  assign lres_wait = f4_wait[lookup_bank];
  assign lres_way = f4_way[lookup_bank];
  assign lres_tag = f4_victim_tag[lookup_bank];
  assign lres_owner = f4_owner[lookup_bank];
  assign lres_bad = f4_double[lookup_bank];

  // error log, bank 0 first when both see one
  logic log_bank;

  assign log_bank = !(f4_single[0] || f4_double[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_log_valid <= 1'b0;
    end else begin
      ecc_log_valid <= |f4_single || |f4_double;
    end
  end

  always_ff @(posedge clk) begin
    ecc_log_uncorrectable <= f4_double[log_bank];
    ecc_log_bank <= log_bank;
    ecc_log_set <= f4_set[log_bank];
    ecc_log_way <= f4_error_way[log_bank];
  end

  // event strobes
  logic [EVENTS-1:0] events_d;

  always_comb begin
    events_d = '0;
    events_d[EV_ECC_CORRECTED] = |f4_single;
    events_d[EV_ECC_UNCORRECTABLE] = |f4_double;
    events_d[EV_FILTER_STALL] = |stalled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events_d;
    end
  end

endmodule
