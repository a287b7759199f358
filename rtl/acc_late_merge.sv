// Grant formed from early terms and one late flag per bank, kept as its own module.
module acc_late_merge #(
  parameter int WIDTH = 8
) (
  input  logic sure,                           // grant whatever the flags
  input  logic enable,
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0] flag,               // late
  output logic grant
);

  // Synthesis optimizes each module on its own and sees no arrival times. Kept apart, the late
  // flags pass one AND-OR here and never enter the deeper logic of the caller.
  assign grant = sure | (enable & (|(select & flag)));

endmodule
