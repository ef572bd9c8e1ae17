// Sequence checker

module fhr_seq_checker (
  input  logic        clk,
  input  logic        rst_n,

  // Check request
  input  logic        request_valid,
  input  logic [7:0]  request_index,
  input  logic [7:0]  request_number,
  output logic        request_busy,

  // Configuration access
  input  logic        config_valid,
  input  logic        config_write,
  input  logic [7:0]  config_index,
  input  logic [31:0] config_write_data,
  output logic        config_grant,
  output logic [31:0] config_read_data,

  // Table clear
  input  logic        clear_valid,
  input  logic [7:0]  clear_index,

  // Counter event
  output logic        event_error
);

  // Request waiting for the table
  logic        pending_valid;
  logic [7:0]  pending_index;
  logic [7:0]  pending_number;

  // Read in flight
  logic        read_valid;
  logic [7:0]  read_index;
  logic [7:0]  read_number;

  // Write-back
  logic        update_valid;
  logic [7:0]  update_index;
  logic [7:0]  update_number;
  logic [15:0] update_errors;
  logic        update_mismatch;

  logic        in_flight;
  logic        start_read;
  logic [15:0] errors_next;
  logic [31:0] update_entry;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;

  // Hold off new reads while a configuration access waits
  assign in_flight = read_valid || update_valid;
  assign start_read = pending_valid && !config_valid && !in_flight && !clear_valid;
  assign config_grant = config_valid && !in_flight && !clear_valid;

  // Queue one request
  assign request_busy = pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (request_valid) begin
      pending_valid <= 1'b1;
    end else if (start_read) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pending_index <= request_index;
      pending_number <= request_number;
    end
  end

  // Run one read-modify-write at a time, so that two messages of one stream never
  // read the entry before the write-back of the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= start_read;
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_index <= pending_index;
      read_number <= pending_number;
    end
    if (read_valid) begin
      update_index <= read_index;
      update_number <= read_number;
      update_errors <= memory_read_data[23:8];
      update_mismatch <= memory_read_data[31] && memory_read_data[7:0] != read_number;
    end
  end

  // Build the entry to write back
  assign errors_next = update_mismatch && update_errors != 16'hFFFF ? update_errors + 16'd1 : update_errors;
  assign update_entry = {1'b1, 7'd0, errors_next, update_number + 8'd1};
  assign event_error = update_valid && update_mismatch;

  // Select the access
  assign memory_enable = clear_valid || update_valid || config_grant || start_read;
  assign memory_write = clear_valid || update_valid || (config_grant && config_write);

  always_comb begin
    if (clear_valid) begin
      memory_address = clear_index;
      memory_write_data = 32'd0;
    end else if (update_valid) begin
      memory_address = update_index;
      memory_write_data = update_entry;
    end else if (config_grant) begin
      memory_address = config_index;
      memory_write_data = config_write_data;
    end else begin
      memory_address = pending_index;
      memory_write_data = config_write_data;
    end
  end

  fhr_sram_256x32 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  assign config_read_data = memory_read_data;

endmodule
