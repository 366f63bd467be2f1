`timescale 1ns/1ps
// Waits at the tracker's picks against the bounds in the table of picks among waiting entries
module dcoh_pick_monitor #(
  parameter int ENTRIES = 64,
  parameter int LOOKUPS = 72
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] request_waiting,
  input logic [ENTRIES-1:0] request_pick,
  input logic [ENTRIES-1:0] sequence_waiting,
  input logic               sequence_running,
  input logic [$clog2(ENTRIES)-1:0] sequence_entry,
  input logic               sequence_start,
  input logic [ENTRIES-1:0] sequence_pick,
  input logic [ENTRIES-1:0] woken_waiting,
  input logic               lookup_go,
  input logic [LOOKUPS-1:0] lookup_candidate,
  input logic               first_waiting,
  input logic               first_pick,
  input logic [ENTRIES-1:0] fill_waiting,
  input logic [ENTRIES-1:0] fill_pick,
  input logic [ENTRIES-1:0] binv_waiting,
  input logic [ENTRIES-1:0] binv_pick,
  input logic [ENTRIES-1:0] wb_waiting,
  input logic [ENTRIES-1:0] wb_pick
);
  import dcoh_tb_pkg::*;

  localparam int PICKS = 6;
  localparam int P_REQUEST = 0;
  localparam int P_SEQUENCE = 1;
  localparam int P_WOKEN = 2;
  localparam int P_FILL = 3;
  localparam int P_BINV = 4;
  localparam int P_WB = 5;

  function automatic string pick_name(input int pick);
    case (pick)
      P_REQUEST: return "host request";
      P_SEQUENCE: return "completion sequencer";
      P_WOKEN: return "filter lookup (woken entry)";
      P_FILL: return "fill or grant";
      P_BINV: return "BINV";
      default: return "writeback";
    endcase
  endfunction

  function automatic int bound_of(input int pick);
    case (pick)
      P_REQUEST: return ENTRIES - 1;
      P_WOKEN: return 4 * ENTRIES;
      default: return 2 * ENTRIES;
    endcase
  endfunction

  int passed [PICKS][ENTRIES];
  int worst [PICKS];
  int reported [PICKS];
  int first_passed = 0;
  int first_worst = 0;
  int requests_ahead = 0;
  int requests_ahead_worst = 0;

  initial begin
    for (int p = 0; p < PICKS; p++) begin
      worst[p] = 0;
      reported[p] = 0;
      for (int k = 0; k < ENTRIES; k++)
        passed[p][k] = 0;
    end
  end

  // One pick kind: each waiting entry counts the other entries picked in the cycle, and its count
  // starts again when it is picked or stops waiting.
  function automatic void count(input int pick, input logic [ENTRIES-1:0] waiting, input logic [ENTRIES-1:0] taken,
                                input int others);
    for (int k = 0; k < ENTRIES; k++) begin
      if (!waiting[k] || taken[k]) begin
        passed[pick][k] = 0;
      end else begin
        passed[pick][k] += others;
        if (passed[pick][k] > worst[pick])
          worst[pick] = passed[pick][k];
        if (passed[pick][k] > bound_of(pick) && passed[pick][k] - others <= bound_of(pick) && reported[pick] < 4) begin
          reported[pick]++;
          bench_error($sformatf("pick monitor: entry %0d has waited at the %s pick while %0d others were picked, more than the bound of %0d",
                                k, pick_name(pick), passed[pick][k], bound_of(pick)));
        end
      end
    end
  endfunction

  logic [ENTRIES-1:0] running_onehot;
  logic [ENTRIES-1:0] lookup_entries;
  int lookups_taken;

  always_comb begin
    running_onehot = '0;
    if (sequence_running)
      running_onehot[sequence_entry] = 1'b1;
    lookup_entries = lookup_go ? lookup_candidate[ENTRIES-1:0] : '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PICKS; p++)
        for (int k = 0; k < ENTRIES; k++)
          passed[p][k] = 0;
      first_passed = 0;
      requests_ahead = 0;
    end else begin
      lookups_taken = lookup_go ? 1 : 0;
      count(P_REQUEST, request_waiting, request_pick, $countones(request_pick));
      count(P_SEQUENCE, sequence_waiting & ~running_onehot, sequence_start ? sequence_pick : '0,
            sequence_start ? 1 : 0);
      count(P_WOKEN, woken_waiting, lookup_entries, lookups_taken);
      count(P_FILL, fill_waiting, fill_pick, $countones(fill_pick));
      count(P_BINV, binv_waiting, binv_pick, $countones(binv_pick));
      count(P_WB, wb_waiting, wb_pick, $countones(wb_pick));

      // the first lookup at the head lets at most one woken entry go ahead
      if (!first_waiting || first_pick) begin
        first_passed = 0;
      end else if (lookup_go) begin
        first_passed++;
        if (first_passed > first_worst)
          first_worst = first_passed;
        if (first_passed == 2)
          bench_error("pick monitor: the first lookup at the head waited while 2 woken entries looked up, more than the bound of 1");
      end

      // a waiting writeback lets at most one host request go ahead of it
      if (wb_waiting == '0 || wb_pick != '0) begin
        requests_ahead = 0;
      end else if (request_pick != '0) begin
        requests_ahead++;
        if (requests_ahead > requests_ahead_worst)
          requests_ahead_worst = requests_ahead;
        if (requests_ahead == 2)
          bench_error("pick monitor: a waiting writeback let 2 host requests go ahead of it, more than the bound of 1");
      end
    end
  end

  final begin
    string line = $sformatf("pick monitor: most others picked while an entry waited (bound) at N = %0d:", ENTRIES);
    for (int p = 0; p < PICKS; p++)
      line = {line, $sformatf(" %s %0d (%0d),", pick_name(p), worst[p], bound_of(p))};
    $display("%s first lookup %0d (1), requests ahead of a writeback %0d (1)", line, first_worst,
             requests_ahead_worst);
  end

endmodule

bind dcoh_tracker dcoh_pick_monitor #(.ENTRIES(TRACKER_ENTRIES), .LOOKUPS(LOOKUPS)) u_pick_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .request_waiting  (own_eligible),
  .request_pick     (own_pick),
  .sequence_waiting (is_sequence),
  .sequence_running (seq_running),
  .sequence_entry   (seq_entry),
  .sequence_start   (seq_start),
  .sequence_pick    (seq_pick),
  .woken_waiting    (is_relookup),
  .lookup_go        (lookup_go),
  .lookup_candidate (lookup_candidate),
  .first_waiting    (!fifo_empty),
  .first_pick       (fifo_pop),
  .fill_waiting     (is_fill & forwards_ok_q),
  .fill_pick        (fill_go ? fill_candidate : '0),
  .binv_waiting     (is_binv & forwards_ok_q),
  .binv_pick        (binv_pick),
  .wb_waiting       (is_wb),
  .wb_pick          (wb_pick)
);
