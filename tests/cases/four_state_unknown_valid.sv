// Four-state case with a valid from unwritten SRAM contents

module four_state_case (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_ready,
  output logic        ack_valid,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic        reading;
  logic [31:0] read_data;

  // Read word 0 of a table that nothing ever writes
  fakeram7_256x32 u_table (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (32'd0),
    .rd_out  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      ack_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      reading <= 1'b1;
      ack_valid <= reading && !out_ready;
      out_valid <= reading && read_data[0];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

endmodule
