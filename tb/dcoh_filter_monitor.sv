`timescale 1ns/1ps
// Filter F3 views against a copy of the SRAM words after every older write
module dcoh_filter_monitor #(
  parameter int BANK = 0,
  parameter int ENTRY_W = 6
) (
  input logic               clk,
  input logic               rst_n,
  input logic [3:0]         write,
  input logic [7:0]         address,
  input logic [127:0]       write_data,
  input logic               f3_valid,
  input logic [7:0]         f3_set,
  input logic [2:0]         way_state [8],
  input logic [36:0]        way_tag [8],
  input logic [7:0]         single,
  input logic [7:0]         bad,
  input logic [7:0]         hit_onehot,
  input logic [ENTRY_W-1:0] hit_entry,
  input logic               newer_valid,
  input logic [2:0]         newer_way,
  input logic               newer_inject,
  input logic               older_valid,
  input logic [2:0]         older_way,
  input logic               older_inject,
  input logic               write_planned,
  input logic [7:0]         write_target,
  input logic               lookup_granted,
  input logic [7:0]         lookup_set,
  input logic               f2_valid,
  input logic               f2_forwards,
  input logic [7:0]         f2_set
);

  typedef struct {
    longint unsigned due;
    logic [7:0] set;
    logic [2:0] state [8];
    logic [36:0] tag [8];
    logic [7:0] single;
    logic [7:0] bad;
    logic [7:0] hit;
    logic [6:0] entry;
  } view_t;

  // Check columns of the (64,57) code: the 7-bit values of odd weight three or more, in order
  logic [6:0] column [57];

  initial begin
    int count;
    count = 0;
    for (int weight = 3; weight <= 7; weight += 2)
      for (int value = 0; value < 128; value++)
        if ($countones(value) == weight && count < 57) begin
          column[count] = 7'(value);
          count++;
        end
  end

  logic [127:0] words [4][256];
  view_t pending[$];
  longint unsigned cycle = 0;
  int unsigned views = 0;
  int unsigned mismatches = 0;

  // how often each bypass source reaches an op in F3
  int unsigned from_newer = 0;
  int unsigned from_older = 0;
  int unsigned from_both = 0;
  int unsigned partner_of_newer = 0;
  int unsigned partner_of_older = 0;
  int unsigned injected_newer = 0;
  int unsigned injected_older = 0;

  always @(posedge clk) begin
    view_t view;
    cycle++;
    for (int m = 0; m < 4; m++)
      if (write[m])
        words[m][address] = write_data;
    if (!rst_n)
      pending.delete();
    else if (f3_valid) begin
      from_newer += newer_valid;
      from_older += older_valid;
      from_both += newer_valid && older_valid;
      partner_of_newer += newer_valid && write_planned && write_target[newer_way ^ 3'd1];
      partner_of_older += older_valid && write_planned && write_target[older_way ^ 3'd1];
      injected_newer += newer_valid && newer_inject;
      injected_older += older_valid && older_inject;
      view.due = cycle + 1;
      view.set = f3_set;
      view.state = way_state;
      view.tag = way_tag;
      view.single = single;
      view.bad = bad;
      view.hit = hit_onehot;
      view.entry = 7'(hit_entry);
      pending.push_back(view);
    end
  end

  // a lookup never enters F2 right behind a snoop to its set that may forward
  always @(posedge clk)
    if (rst_n && lookup_granted && f2_valid && f2_forwards && f2_set == lookup_set)
      $error("filter bank %0d set %0d: a lookup was granted while a snoop that may forward was in F2", BANK,
             lookup_set);

  // A view taken in F3 must equal the set once the writes then in F4 and in the write-back
  // cycle have landed, which is two edges later.
  always @(negedge clk) begin
    while (pending.size() != 0 && pending[0].due == cycle) begin
      view_t view;
      view = pending.pop_front();
      views++;
      for (int w = 0; w < 8; w++) begin
        logic [63:0] code;
        logic [6:0] syndrome;
        logic [56:0] data;
        bit is_single;
        bit is_bad;
        code = words[w / 2][view.set][(w % 2) * 64 +: 64];
        syndrome = code[63:57];
        data = code[56:0];
        for (int i = 0; i < 57; i++)
          if (data[i])
            syndrome ^= column[i];
        is_single = ^syndrome;
        is_bad = syndrome != 0 && !is_single;
        for (int i = 0; i < 57; i++)
          if (syndrome == column[i])
            data[i] = !data[i];
        if (is_single != view.single[w] || is_bad != view.bad[w]
            || (!is_bad && (data[39:37] != view.state[w] || data[36:0] != view.tag[w]
                            || (view.hit[w] && data[46:40] != view.entry)))) begin
          mismatches++;
          if (mismatches <= 10)
            $error("filter bank %0d set %0d way %0d: F3 saw state %0d tag %h errors %0d%0d, the SRAM after its writes holds state %0d tag %h errors %0d%0d",
                   BANK, view.set, w, view.state[w], view.tag[w], view.single[w], view.bad[w], data[39:37],
                   data[36:0], is_single, is_bad);
        end
      end
    end
  end

  final begin
    $display("filter monitor: bank %0d, %0d F3 views compared, %0d differ", BANK, views, mismatches);
    $display("filter monitor: bank %0d, bypassed from F4 %0d, from write-back %0d, from both %0d, to the partner way %0d and %0d, with an injected error %0d and %0d",
             BANK, from_newer, from_older, from_both, partner_of_newer, partner_of_older, injected_newer, injected_older);
  end

endmodule

bind dcoh_filter dcoh_filter_monitor #(.BANK(0), .ENTRY_W(ENTRY_W)) u_filter_monitor_0 (
  .clk           (clk),
  .rst_n         (rst_n),
  .write         ({g_bank[0].g_sram[3].write, g_bank[0].g_sram[2].write, g_bank[0].g_sram[1].write,
                     g_bank[0].g_sram[0].write}),
  .address       (g_bank[0].sram_addr),
  .write_data    (g_bank[0].sram_wdata),
  .f3_valid      (g_bank[0].f3_valid),
  .f3_set        (g_bank[0].f3_set),
  .way_state     (g_bank[0].way_state),
  .way_tag       (g_bank[0].way_tag),
  .single        (g_bank[0].single),
  .bad           (g_bank[0].bad),
  .hit_onehot    (g_bank[0].hit_onehot),
  .hit_entry     (g_bank[0].hit_entry),
  .newer_valid   (g_bank[0].newer_valid),
  .newer_way     (g_bank[0].newer_way),
  .newer_inject  (g_bank[0].newer_inject),
  .older_valid   (g_bank[0].older_valid),
  .older_way     (g_bank[0].older_way),
  .older_inject  (g_bank[0].wb_inject),
  .write_planned (g_bank[0].d_write),
  .write_target  (g_bank[0].d_target),
  .lookup_granted (grant_lookup[0]),
  .lookup_set    (g_bank[0].lookup_set),
  .f2_valid      (g_bank[0].f2_valid),
  .f2_forwards   (g_bank[0].f2_forwards),
  .f2_set        (g_bank[0].f2_set)
);

bind dcoh_filter dcoh_filter_monitor #(.BANK(1), .ENTRY_W(ENTRY_W)) u_filter_monitor_1 (
  .clk           (clk),
  .rst_n         (rst_n),
  .write         ({g_bank[1].g_sram[3].write, g_bank[1].g_sram[2].write, g_bank[1].g_sram[1].write,
                     g_bank[1].g_sram[0].write}),
  .address       (g_bank[1].sram_addr),
  .write_data    (g_bank[1].sram_wdata),
  .f3_valid      (g_bank[1].f3_valid),
  .f3_set        (g_bank[1].f3_set),
  .way_state     (g_bank[1].way_state),
  .way_tag       (g_bank[1].way_tag),
  .single        (g_bank[1].single),
  .bad           (g_bank[1].bad),
  .hit_onehot    (g_bank[1].hit_onehot),
  .hit_entry     (g_bank[1].hit_entry),
  .newer_valid   (g_bank[1].newer_valid),
  .newer_way     (g_bank[1].newer_way),
  .newer_inject  (g_bank[1].newer_inject),
  .older_valid   (g_bank[1].older_valid),
  .older_way     (g_bank[1].older_way),
  .older_inject  (g_bank[1].wb_inject),
  .write_planned (g_bank[1].d_write),
  .write_target  (g_bank[1].d_target),
  .lookup_granted (grant_lookup[1]),
  .lookup_set    (g_bank[1].lookup_set),
  .f2_valid      (g_bank[1].f2_valid),
  .f2_forwards   (g_bank[1].f2_forwards),
  .f2_set        (g_bank[1].f2_set)
);
