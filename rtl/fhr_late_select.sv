// Late select

module fhr_late_select #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0] selected,
  input  logic [WIDTH-1:0] other,
  output logic [WIDTH-1:0] result
);

  assign result = (select & selected) | (~select & other);

endmodule
