// Two-way select by a late signal, kept as its own module.
module acc_late_mux #(
  parameter int WIDTH = 1
) (
  input  logic select,                         // late
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] out
);

  // Synthesis optimizes each module on its own, so the select stays one gate from the outputs.
  assign out = select ? when_set : when_clear;

endmodule
