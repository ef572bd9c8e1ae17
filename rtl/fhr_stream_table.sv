// Stream table

module fhr_stream_table (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  output logic [31:0] lookup_entry,

  // Configuration access
  input  logic        config_valid,
  input  logic        config_write,
  input  logic [7:0]  config_index,
  input  logic [31:0] config_write_data,
  output logic        config_grant,
  output logic [31:0] config_read_data,

  // Table clear
  output logic        clear_valid,
  output logic [7:0]  clear_index,
  output logic        clear_done
);

  logic        lookup_pending;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;

  // Clear every row after reset
  assign clear_valid = rst_n && !clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 8'd0;
      clear_done <= 1'b0;
    end else if (clear_valid) begin
      clear_index <= clear_index + 8'd1;
      clear_done <= clear_index == 8'hFF;
    end
  end

  // Grant a configuration access at once. The parser holds off lookups while
  // config_valid is high, so the address select does not wait for lookup_valid.
  assign config_grant = config_valid && clear_done;

  // Select the access
  assign memory_enable = clear_valid || lookup_valid || config_grant;
  assign memory_write = clear_valid || (config_grant && config_write);

  always_comb begin
    if (clear_valid) begin
      memory_address = clear_index;
    end else if (config_valid) begin
      memory_address = config_index;
    end else begin
      memory_address = lookup_index;
    end
  end

  assign memory_write_data = clear_valid ? 32'd0 : config_write_data;

  fhr_sram_256x32 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Capture the entry of a lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending) begin
      lookup_entry <= memory_read_data;
    end
  end

  assign config_read_data = memory_read_data;

endmodule
