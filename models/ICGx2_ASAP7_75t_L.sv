// Simulation model of the ASAP7 integrated clock gate used by dcoh_clock_gate.
// The kit ships Verilog only for the regular-threshold cells, so simulators
// without a Liberty reader take this one. The enable is latched while CLK is
// low and gates the high phase.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
