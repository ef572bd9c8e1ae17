// Partition registers

module fhr_port_regs
  import fhr_pkg::*;
#(
  parameter int COUNTERS = 10
) (
  input  logic                clk,
  input  logic                rst_n,

  // Configuration bus
  input  logic                cfg_req_valid,
  input  logic                cfg_req_write,
  input  logic [9:0]          cfg_req_addr,
  input  logic [31:0]         cfg_req_wdata,
  output logic                cfg_rsp_valid,
  output logic [31:0]         cfg_rsp_rdata,

  // Table accesses
  output logic                stream_valid,
  output logic                sequence_valid,
  output logic                table_write,
  output logic [7:0]          table_index,
  output logic [31:0]         table_write_data,
  input  logic                stream_grant,
  input  logic [31:0]         stream_read_data,
  input  logic                sequence_grant,
  input  logic [31:0]         sequence_read_data,

  // Counter events in address order
  input  logic [COUNTERS-1:0] events
);

  logic                request_valid;
  logic                request_write;
  logic [9:0]          request_address;
  logic [31:0]         request_data;
  logic                is_stream;
  logic                is_sequence;
  logic                is_counter;
  logic [3:0]          counter_select;
  logic                table_wait;
  logic                table_wait_sequence;
  logic [COUNTERS-1:0] events_seen;
  logic [31:0]         counters [COUNTERS];
  logic [31:0]         counter_value;

  // Register the request at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req_valid) begin
      request_write <= cfg_req_write;
      request_address <= cfg_req_addr;
      request_data <= cfg_req_wdata;
    end
  end

  // Decode the address
  assign counter_select = request_address[3:0];
  assign is_stream = request_address[9:8] == 2'd0;
  assign is_sequence = request_address[9:8] == 2'd1;
  assign is_counter = request_address[9:4] == 6'h20 && counter_select < 4'(COUNTERS);

  // Pass table accesses on until granted
  assign table_write = request_write;
  assign table_index = request_address[7:0];
  assign table_write_data = request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      sequence_valid <= 1'b0;
      table_wait <= 1'b0;
      table_wait_sequence <= 1'b0;
    end else begin
      if (request_valid && is_stream) begin
        stream_valid <= 1'b1;
      end else if (stream_grant) begin
        stream_valid <= 1'b0;
      end
      if (request_valid && is_sequence) begin
        sequence_valid <= 1'b1;
      end else if (sequence_grant) begin
        sequence_valid <= 1'b0;
      end
      table_wait <= (stream_valid && stream_grant) || (sequence_valid && sequence_grant);
      table_wait_sequence <= sequence_valid && sequence_grant;
    end
  end

  // Select the counter
  always_comb begin
    counter_value = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_select == 4'(i)) begin
        counter_value = counters[i];
      end
    end
  end

  // Answer each request once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= table_wait || (request_valid && !is_stream && !is_sequence);
    end
  end

  always_ff @(posedge clk) begin
    if (table_wait) begin
      if (request_write) begin
        cfg_rsp_rdata <= 32'd0;
      end else if (table_wait_sequence) begin
        cfg_rsp_rdata <= sequence_read_data;
      end else begin
        cfg_rsp_rdata <= stream_read_data;
      end
    end else if (request_valid) begin
      if (!is_counter) begin
        cfg_rsp_rdata <= REPLY_ERROR;
      end else if (request_write) begin
        cfg_rsp_rdata <= 32'd0;
      end else begin
        cfg_rsp_rdata <= counter_value;
      end
    end
  end

  // Count events and clear on write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[i] <= 32'd0;
      end else if (request_valid && request_write && is_counter && counter_select == 4'(i)) begin
        counters[i] <= 32'd0;
      end else if (events_seen[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

endmodule
