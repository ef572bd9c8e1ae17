// Round-robin arbiter

module fhr_qm_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] previous,
  output logic [WIDTH-1:0] grant,
  output logic             granted
);

  logic [WIDTH-1:0] after_previous;
  logic [WIDTH-1:0] request_after;
  logic [WIDTH-1:0] first_after;
  logic [WIDTH-1:0] first_any;
  logic             wrap;

  // Mark positions behind the previous grant
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_previous[i] = |(previous & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
  end

  assign request_after = request & after_previous;

  // Find the first request behind the previous grant and the first overall
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      first_after[i] = request_after[i] & ~|(request_after & ((WIDTH'(1) << i) - WIDTH'(1)));
      first_any[i] = request[i] & ~|(request & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
  end

  // Wrap to the lowest request when none is behind the previous grant
  assign wrap = ~|request_after;
  assign grant = wrap ? first_any : first_after;
  assign granted = |request;

endmodule
