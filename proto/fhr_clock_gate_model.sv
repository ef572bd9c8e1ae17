// Clock gate model

module fhr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable || scan_en;
    end
  end

  assign gated_clk = clk && enable_latch;

endmodule
