// Turn for a lowest-first pick. A pointer walks the entries one a cycle and
// stops at one that is waiting; from the next cycle the pick may take only
// that entry, and once the pick takes it the pointer walks on. The
// lowest-first pick keeps its shallow logic, and no waiting entry sees more
// than ENTRIES - 1 others picked before its turn comes. An entry that is busy
// (in the pick's own work) is not waiting.
module dcoh_turn #(
  parameter int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENTRIES-1:0] waiting,
  input  logic               busy_valid,
  input  logic [INDEX_W-1:0] busy_index,
  input  logic [ENTRIES-1:0] taken,
  output logic [ENTRIES-1:0] eligible
);

  logic [INDEX_W-1:0] turn;
  logic               held;
  logic [ENTRIES-1:0] turn_onehot;
  logic               turn_waits;
  logic               turn_taken;

  always_comb begin
    turn_onehot = '0;
    turn_onehot[turn] = 1'b1;
  end

  // Only a pick of the turn's own entry ends the turn, and a pick that takes
  // it as the pointer arrives leaves no hold behind. Every instance's entries
  // stop waiting only by being picked, so a hold never leaves the pick idle.
  assign turn_waits = |(waiting & turn_onehot) && !(busy_valid && busy_index == turn);
  assign turn_taken = |(taken & turn_onehot);
  assign eligible = held ? waiting & turn_onehot : waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      held <= 1'b0;
    end else begin
      held <= turn_waits && !turn_taken;
      if (!turn_waits || turn_taken) begin
        turn <= (turn == INDEX_W'(ENTRIES - 1)) ? '0 : turn + 1'b1;
      end
    end
  end

endmodule
