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

  // Scan test drives the reset straight from its pin. The bypass is built of kept cells, because
  // synthesis mapped the plain mux to one cell with a redundant (rst_n or held_n) term, through which
  // the raw pin still reached every synchronous reset with scan_mode at 0.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (held_n),
    .Y  (rst_out_n)
  );

endmodule
