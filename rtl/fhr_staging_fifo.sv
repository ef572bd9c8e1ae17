// Staging FIFO

module fhr_staging_fifo
  import fhr_pkg::*;
#(
  parameter int DEPTH = STAGING_DEPTH
) (
  // MAC side
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tables_ready,
  input  logic        head_read,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_keep,
  output logic        head_last,
  output logic        mac_cut,

  // Test
  input  logic        scan_en
);

  // The pointers count over 2*DEPTH states, taken from the middle of a reflected
  // Gray code, so that every step and the wrap change exactly one bit for any depth.
  localparam int CODE_WIDTH = $clog2(2 * DEPTH);
  localparam int CODE_FIRST = 2 ** (CODE_WIDTH - 1) - DEPTH;
  localparam int CODE_LAST = CODE_FIRST + 2 * DEPTH - 1;
  localparam int ENTRY_WIDTH = 73;
  localparam int CLOSE_DELAY = 7;

  localparam logic [CODE_WIDTH-1:0] COUNT_RESET = CODE_WIDTH'(CODE_FIRST);
  localparam logic [CODE_WIDTH-1:0] CODE_RESET = COUNT_RESET ^ (COUNT_RESET >> 1);

  function automatic logic [CODE_WIDTH-1:0] next_count(input logic [CODE_WIDTH-1:0] count);
    if (count == CODE_WIDTH'(CODE_LAST)) begin
      return COUNT_RESET;
    end
    return count + 1'b1;
  endfunction

  function automatic logic [CODE_WIDTH-1:0] to_code(input logic [CODE_WIDTH-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [CODE_WIDTH-1:0] to_count(input logic [CODE_WIDTH-1:0] code);
    logic [CODE_WIDTH-1:0] count;
    count[CODE_WIDTH-1] = code[CODE_WIDTH-1];
    for (int i = CODE_WIDTH - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ code[i];
    end
    return count;
  endfunction

  // Storage
  logic [ENTRY_WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]       entry_clk;

  // MAC side state
  logic                   write_open;
  logic                   write_open_next;
  logic [1:0]             open_delay;
  logic                   closing;
  logic                   read_open_seen;
  logic [63:0]            pin_data;
  logic [7:0]             pin_keep;
  logic                   pin_last;
  logic                   pin_valid;
  logic                   pin_ready;
  logic                   accepted;
  logic                   frame_open;
  logic                   frame_open_next;
  logic                   discard;
  logic                   write;
  logic [63:0]            keep_mask;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [CODE_WIDTH-1:0]  write_count;
  logic [CODE_WIDTH-1:0]  write_count_next;
  logic [CODE_WIDTH-1:0]  write_code;
  logic [DEPTH-1:0]       write_slot;
  logic [CODE_WIDTH-1:0]  read_code_sync;
  logic [CODE_WIDTH-1:0]  read_count_sync;
  logic [CODE_WIDTH:0]    fill_difference;
  logic [CODE_WIDTH:0]    fill;
  logic                   room;

  // Core side state
  logic                   read_open;
  logic                   read_active;
  logic [CLOSE_DELAY-1:0] close_delay;
  logic                   write_open_seen;
  logic                   read_live;
  logic [CODE_WIDTH-1:0]  write_code_sync;
  logic [CODE_WIDTH-1:0]  read_count;
  logic [CODE_WIDTH-1:0]  read_code;
  logic [DEPTH-1:0]       read_slot;
  logic                   empty;
  logic                   read;
  logic [ENTRY_WIDTH-1:0] read_entry;

  // Each side is open or closed and shows it to the other through a synchronizer.
  // A side closes on its own reset or on seeing the other side closed, and clears
  // its pointer a few cycles later, so that the other side has stopped before the
  // pointer jumps. The core opens once the tables are clear and the MAC side is
  // seen closed, and the MAC side opens once it sees the core open.

  // Open and close the MAC side
  always_comb begin
    if (write_open) begin
      write_open_next = read_open_seen;
    end else begin
      write_open_next = !open_delay[1] && read_open_seen;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= write_open_next;
    end
  end

  // Delay the close. The delay line has no reset, because a reset must not shorten it.
  always_ff @(posedge mac_clk) begin
    open_delay <= {open_delay[0], write_open};
  end

  assign closing = !write_open && open_delay[1];

  // Hold the core state at closed for two cycles after a close, while it may be stale
  fhr_sync u_read_open_sync (
    .clk      (mac_clk),
    .rst_n    (mac_rst_n && !closing),
    .data_in  (read_open),
    .data_out (read_open_seen)
  );

  // Register the pins
  always_ff @(posedge mac_clk) begin
    pin_data <= rx_tdata;
    pin_keep <= rx_tkeep;
    pin_last <= rx_tlast;
  end

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= rx_tvalid;
      pin_ready <= rx_tready;
    end
  end

  assign accepted = pin_valid && pin_ready;

  // Track frame boundaries at the pins
  assign frame_open_next = accepted ? !pin_last : frame_open;

  // A close loses the beats of the open frame, so drop its rest up to tlast
  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      if (!write_open) begin
        discard <= frame_open_next;
      end else if (accepted && pin_last) begin
        discard <= 1'b0;
      end
    end
  end

  assign write = accepted && !discard && write_open;

  // Zero the bytes past tkeep
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keep_mask[8*i +: 8] = {8{pin_keep[i]}};
    end
  end

  assign write_entry = {pin_last, pin_keep, pin_data & keep_mask};

  // Write the storage through one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fhr_clock_gate u_clock_gate (
      .clk       (mac_clk),
      .enable    (write && write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_entry;
    end

    assign entry_data[i] = entry;
  end

  // Advance the write pointer
  assign write_count_next = write ? next_count(write_count) : write_count;

  always_ff @(posedge mac_clk) begin
    if (!open_delay[0]) begin
      write_count <= COUNT_RESET;
      write_code <= CODE_RESET;
      write_slot <= DEPTH'(1);
    end else if (write) begin
      write_count <= write_count_next;
      write_code <= to_code(write_count_next);
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // Bring the read pointer in
  for (genvar i = 0; i < CODE_WIDTH; i++) begin : g_read_sync
    fhr_sync #(
      .RESET_VALUE (CODE_RESET[i])
    ) u_sync (
      .clk      (mac_clk),
      .rst_n    (write_open),
      .data_in  (read_code[i]),
      .data_out (read_code_sync[i])
    );
  end

  assign read_count_sync = to_count(read_code_sync);

  // Count the beats written or in the pin register
  assign fill_difference = {1'b0, write_count_next} - {1'b0, read_count_sync};
  assign fill = fill_difference[CODE_WIDTH] ? fill_difference + (CODE_WIDTH + 1)'(2 * DEPTH) : fill_difference;

  // Leave room for a beat taken in the cycle that tready is high
  assign room = (fill + (CODE_WIDTH + 1)'(rx_tready)) < (CODE_WIDTH + 1)'(DEPTH);

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= write_open_next && room;
    end
  end

  // Bring the MAC state in. It reads as open during a core reset, so that the
  // core waits for a real close.
  fhr_sync #(
    .RESET_VALUE (1'b1)
  ) u_write_open_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (write_open),
    .data_out (write_open_seen)
  );

  // Open and close the core side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_open <= 1'b0;
      read_active <= 1'b0;
    end else if (!read_open) begin
      read_open <= !close_delay[CLOSE_DELAY-1] && tables_ready && !write_open_seen;
    end else if (!read_active) begin
      read_active <= write_open_seen;
    end else if (!write_open_seen) begin
      read_open <= 1'b0;
      read_active <= 1'b0;
    end
  end

  // Delay the close by more than a MAC cycle and a synchronizer. The delay line has
  // no reset, like the one on the MAC side.
  always_ff @(posedge core_clk) begin
    close_delay <= {close_delay[CLOSE_DELAY-2:0], read_open};
  end

  assign read_live = read_active && write_open_seen;
  assign mac_cut = !read_live;

  // Bring the write pointer in
  for (genvar i = 0; i < CODE_WIDTH; i++) begin : g_write_sync
    fhr_sync #(
      .RESET_VALUE (CODE_RESET[i])
    ) u_sync (
      .clk      (core_clk),
      .rst_n    (read_open),
      .data_in  (write_code[i]),
      .data_out (write_code_sync[i])
    );
  end

  assign empty = read_code == write_code_sync;
  assign read = read_live && !empty && (!head_valid || head_read);

  // Select the entry at the read pointer
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_entry = read_entry | (entry_data[i] & {ENTRY_WIDTH{read_slot[i]}});
    end
  end

  // Advance the read pointer
  always_ff @(posedge core_clk) begin
    if (!close_delay[CLOSE_DELAY-2]) begin
      read_count <= COUNT_RESET;
      read_code <= CODE_RESET;
      read_slot <= DEPTH'(1);
    end else if (read) begin
      read_count <= next_count(read_count);
      read_code <= to_code(next_count(read_count));
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  // Hold the head beat for the parser
  always_ff @(posedge core_clk) begin
    if (!read_live) begin
      head_valid <= 1'b0;
    end else if (read) begin
      head_valid <= 1'b1;
    end else if (head_read) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      head_last <= read_entry[72];
      head_keep <= read_entry[71:64];
      head_data <= read_entry[63:0];
    end
  end

endmodule
