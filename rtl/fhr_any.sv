// OR reduction

module fhr_any #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] bits,
  output logic             any
);

  assign any = |bits;

endmodule
