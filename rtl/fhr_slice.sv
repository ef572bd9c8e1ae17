// Boundary skid buffer

module fhr_slice #(
  parameter int WIDTH = 77,
  parameter bit READY_FOLLOWS_OUTPUT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             in_transfer;
  logic             output_load;
  logic             skid_next;
  logic [WIDTH-1:0] next_data;
  logic [WIDTH-1:0] idle_data;

  // The ready is a register, so a beat may arrive only while the skid entry is free
  assign in_transfer = in_valid && in_ready;
  assign output_load = out_ready || !out_valid;
  assign skid_next = !output_load && (skid_valid || in_transfer);

  // Track both entries and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= !output_load || skid_valid || in_transfer;
      skid_valid <= skid_next;
      in_ready <= !skid_next && (out_ready || !READY_FOLLOWS_OUTPUT);
    end
  end

  // Park every accepted beat. The skid entry is free whenever a beat is accepted, and it is read
  // only once the output register has held, so its write needs no ready.
  always_ff @(posedge clk) begin
    if (in_transfer) begin
      skid_data <= in_data;
    end
  end

  // Refill the output register, skid entry first, with the raw ready as the last select. The lane
  // ready arrives 450 ps into the period and must reach all of the register's bits.
  assign next_data = skid_valid ? skid_data : in_transfer ? in_data : out_data;
  assign idle_data = out_valid ? out_data : next_data;

  always_ff @(posedge clk) begin
    out_data <= out_ready ? next_data : idle_data;
  end

endmodule
