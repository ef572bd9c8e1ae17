// Synchronizer model

module fhr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  (* gclk *) wire step;
  (* anyseq *) wire late;

  logic data_past;
  logic sampled;
  logic stage1;
  logic stage2;

  // Keep the input of the previous step
  always_ff @(posedge step) begin
    data_past <= data_in;
  end

  // Let an input that changed in the step before the edge be caught one edge late,
  // which gives a latency of two or three edges. A Gray pointer is still seen at its
  // old or new value, because only one bit can be that close to an edge.
  assign sampled = (late && data_in != data_past) ? data_past : data_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= sampled;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
