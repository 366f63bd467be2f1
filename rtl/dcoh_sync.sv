// Two-flop synchronizer for a level signal
module dcoh_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // no reset, so the first stage sees only its data input
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
