// Configuration status port

module fhr_status_port #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Replies from the decoder
  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  output logic        reply_full,

  // Status port
  output logic [31:0] status_data,
  output logic        status_valid,
  input  logic        status_ready
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  wire  [DEPTH-1:0][31:0]   fifo_data;
  logic [INDEX_WIDTH-1:0]   write_index;
  logic [INDEX_WIDTH-1:0]   read_index;
  logic [INDEX_WIDTH:0]     count;
  logic [31:0]              fifo_head;
  logic                     pop;
  logic                     advance;
  logic [31:0]              skid_data;
  logic                     skid_valid;

  // Store replies
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored_data;

    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (reply_valid && write_index == INDEX_WIDTH'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= reply_data;
    end

    assign fifo_data[k] = stored_data;
  end

  // Pop into the port stage while its skid register is free. The pop uses
  // registered state only, and status_ready reaches just the port stage.
  assign fifo_head = fifo_data[read_index];
  assign pop = count != 0 && !skid_valid;
  assign advance = status_ready || !status_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (reply_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + reply_valid - pop;
    end
  end

  assign reply_full = count == (INDEX_WIDTH + 1)'(DEPTH);

  // Advance the port register on the raw ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      status_valid <= skid_valid || pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      status_data <= skid_valid ? skid_data : fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !advance) begin
      skid_data <= fifo_head;
    end
  end

endmodule
