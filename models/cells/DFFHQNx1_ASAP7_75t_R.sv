//------------------------------------------------------------------------------
// DFFHQNx1_ASAP7_75t_R.sv
// Behavioural flip-flop for gate-level simulation
//------------------------------------------------------------------------------

// The output is updated with a nonblocking assignment, as in the scan flop's
// model, so that every flop on one edge samples the values from before it.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
