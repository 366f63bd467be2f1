// Simulation model of the ASAP7 inverter in the reset synchronizer's scan bypass
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
