`timescale 1ns/1ps
// Tracker entry lifetimes by phase, printed at the end of the workload run; it checks nothing
module dcoh_lifetime_monitor #(
  parameter int ENTRIES = 64
) (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] state [ENTRIES],
  input logic [1:0] kind [ENTRIES],
  input logic       lres_valid,
  input logic [$clog2(ENTRIES)-1:0] lres_entry,
  input logic       lres_full,
  input logic       lres_wait,
  input logic       lookup_hold
);

  // Phases, from the tracker's state codes. The codes follow the order of
  // the tracker's entry_state_e, so a new state there needs a line here.
  localparam int PHASES = 13;
  localparam int BINS = 10;
  localparam int KINDS = 2;

  localparam int PH_FREE = 0;
  localparam int PH_QUEUE = 1;
  localparam int PH_LOOKUP = 2;
  localparam int PH_WAIT = 3;
  localparam int PH_VICTIM = 4;
  localparam int PH_ISSUE = 5;
  localparam int PH_HOST = 6;
  localparam int PH_FILL = 7;
  localparam int PH_COMPLETE = 8;
  localparam int PH_RETIRE = 9;
  localparam int PH_VICTIM_SET = 10;
  localparam int PH_PENDING_WAY = 11;
  localparam int PH_FULL_SET = 12;

  localparam logic [1:0] KIND_EVICT = 2'd3;

  function automatic int phase_of(input logic [4:0] code);
    case (code)
      5'd0: return PH_FREE;
      5'd1, 5'd2: return PH_WAIT;
      5'd3, 5'd4: return PH_QUEUE;
      5'd5: return PH_LOOKUP;
      5'd6, 5'd7, 5'd8, 5'd9, 5'd10: return PH_VICTIM;
      5'd11: return PH_ISSUE;
      5'd12: return PH_HOST;
      5'd13, 5'd14: return PH_FILL;
      5'd15: return PH_COMPLETE;
      default: return PH_RETIRE;
    endcase
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      PH_FREE: return "free";
      PH_QUEUE: return "lookup wait";
      PH_LOOKUP: return "lookup";
      PH_WAIT: return "same line";
      PH_VICTIM_SET: return "victim set";
      PH_PENDING_WAY: return "pending way";
      PH_FULL_SET: return "full set";
      PH_VICTIM: return "victim";
      PH_ISSUE: return "issue wait";
      PH_HOST: return "host";
      PH_FILL: return "fill";
      PH_COMPLETE: return "completion";
      default: return "retire";
    endcase
  endfunction

  // bins of 0-1, 2-3, 4-7 ... 256-511 and 512 or more cycles
  function automatic int bin_of(input longint cycles);
    int bin = 0;
    longint top = 2;
    while (bin < BINS - 1 && cycles >= top) begin
      bin++;
      top = top * 2;
    end
    return bin;
  endfunction

  // window: from a warm-up after the first allocation, as the workload measures
  real warmup_ns = 3000.0;
  real window_ns = 12000.0;
  real first_ns = -1.0;
  real period_ns = 0.0;
  real last_edge_ns = 0.0;
  bit  in_window;
  string test_name = "workload";

  longint cycle = 0;
  int     phase_now [ENTRIES];
  longint phase_start [ENTRIES];
  int     kind_now [ENTRIES];
  int     wait_reason [ENTRIES];
  longint visits [KINDS][PHASES];
  longint visit_cycles [KINDS][PHASES];
  longint histogram [PHASES][BINS];
  longint occupancy [KINDS][PHASES];
  longint window_cycles = 0;
  longint fills = 0;
  longint evicts = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int k = 0; k < ENTRIES; k++) begin
      phase_now[k] = PH_FREE;
      phase_start[k] = 0;
      kind_now[k] = 0;
      wait_reason[k] = PH_WAIT;
    end
    for (int t = 0; t < KINDS; t++)
      for (int p = 0; p < PHASES; p++) begin
        visits[t][p] = 0;
        visit_cycles[t][p] = 0;
        occupancy[t][p] = 0;
      end
    for (int p = 0; p < PHASES; p++)
      for (int b = 0; b < BINS; b++)
        histogram[p][b] = 0;
  end

  always @(posedge clk) begin
    int phase;
    int entry_kind;
    longint length;
    cycle++;
    if (last_edge_ns > 0.0)
      period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        phase_now[k] = PH_FREE;
        phase_start[k] = cycle;
      end
    end else begin
      if (first_ns < 0.0)
        for (int k = 0; k < ENTRIES; k++)
          if (phase_of(state[k]) != PH_FREE)
            first_ns = $realtime;
      in_window = first_ns >= 0.0 && $realtime >= first_ns + warmup_ns
                  && $realtime < first_ns + warmup_ns + window_ns;
      if (in_window)
        window_cycles++;
      // A wait after a lookup takes the lookup's reason; one from allocation is a
      // request behind another to the same line.
      for (int k = 0; k < ENTRIES; k++) begin
        phase = phase_of(state[k]);
        if (phase == PH_WAIT)
          phase = wait_reason[k];
        if (phase_now[k] == PH_FREE)
          wait_reason[k] = PH_WAIT;
        entry_kind = (kind[k] == KIND_EVICT) ? 1 : 0;
        if (phase != phase_now[k]) begin
          length = cycle - phase_start[k];
          if (in_window && phase_now[k] != PH_FREE) begin
            visits[kind_now[k]][phase_now[k]]++;
            visit_cycles[kind_now[k]][phase_now[k]] += length;
            histogram[phase_now[k]][bin_of(length)]++;
          end
          if (in_window && phase_now[k] == PH_FILL && phase != PH_FILL)
            fills++;
          if (in_window && phase_now[k] == PH_LOOKUP && entry_kind == 1)
            evicts++;
          phase_now[k] = phase;
          phase_start[k] = cycle;
        end
        if (lres_valid && lres_entry == k)
          wait_reason[k] = lookup_hold ? PH_VICTIM_SET : lres_full ? PH_FULL_SET
                           : lres_wait ? PH_PENDING_WAY : PH_WAIT;
        if (phase != PH_FREE)
          kind_now[k] = entry_kind;
        if (in_window)
          occupancy[(phase == PH_FREE) ? 0 : entry_kind][phase]++;
      end
    end
  end

  final begin
    string line;
    real per_fill;
    if (test_name == "workload" && window_cycles != 0) begin
      $display("lifetime: %0d cycles of %.3f ns from %.0f ns, %0d entries, %0d fills and grants, %0d EVICT lookups",
               window_cycles, period_ns, first_ns + warmup_ns, ENTRIES, fills, evicts);
      $display("lifetime: %-12s %7s %9s %7s %9s %9s %10s", "phase", "reads", "mean cyc", "evicts", "mean cyc",
               "entries", "ns a fill");
      for (int p = 0; p < PHASES; p++) begin
        per_fill = (fills == 0) ? 0.0
                   : real'(occupancy[0][p] + occupancy[1][p]) * period_ns / real'(fills);
        $display("lifetime: %-12s %7d %9.1f %7d %9.1f %9.2f %10.2f", phase_name(p),
                 visits[0][p], (visits[0][p] == 0) ? 0.0 : real'(visit_cycles[0][p]) / real'(visits[0][p]),
                 visits[1][p], (visits[1][p] == 0) ? 0.0 : real'(visit_cycles[1][p]) / real'(visits[1][p]),
                 real'(occupancy[0][p] + occupancy[1][p]) / real'(window_cycles), per_fill);
      end
      $display("lifetime: histogram, visits by length in cycles");
      $display("lifetime: %-12s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s", "phase", "0-1", "2-3", "4-7", "8-15",
               "16-31", "32-63", "64-127", "128-255", "256-511", "512+");
      for (int p = 1; p < PHASES; p++) begin
        line = $sformatf("lifetime: %-12s", phase_name(p));
        for (int b = 0; b < BINS; b++)
          line = {line, $sformatf(" %6d", histogram[p][b])};
        $display("%s", line);
      end
    end
  end

endmodule

bind dcoh_tracker dcoh_lifetime_monitor #(.ENTRIES(TRACKER_ENTRIES)) u_lifetime_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       (state_q),
  .kind        (entry_kind),
  .lres_valid  (lres_valid),
  .lres_entry  (lres_entry),
  .lres_full   (lres_full),
  .lres_wait   (lres_wait),
  .lookup_hold (lookup_hold)
);
