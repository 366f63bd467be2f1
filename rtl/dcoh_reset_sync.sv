// Reset synchronizer: asynchronous assertion, release after two clk edges
module dcoh_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic held_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      held_n <= meta;
    end
  end

  // scan test drives the reset straight from its pin
  assign rst_out_n = scan_mode ? rst_n : held_n;

endmodule
