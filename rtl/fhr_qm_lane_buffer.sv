// Lane read-ahead buffer

module fhr_qm_lane_buffer #(
  parameter int WIDTH = 77,
  parameter int INDEX_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << INDEX_WIDTH;

  logic [INDEX_WIDTH:0]         write_pointer;
  logic [INDEX_WIDTH:0]         read_pointer;
  logic [DEPTH-1:0]             entry_clock;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;

  // Move the pointers. A write never finds the buffer full, because the
  // manager reserves an entry before each bank read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_valid && read_ready) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign read_valid = write_pointer != read_pointer;
  assign read_data = entry[read_pointer[INDEX_WIDTH-1:0]];

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry[i] <= write_data;
    end
  end

endmodule
