// Queue manager

module fhr_queue_manager
  import fhr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [BEAT_WIDTH-1:0] xbo_data,
  input  logic                  xbo_valid,
  output logic                  qcr_valid,
  output logic [3:0]            qcr_carrier,
  output logic [63:0]           lane_tdata,
  output logic [7:0]            lane_tkeep,
  output logic                  lane_tlast,
  output logic [3:0]            lane_tdest,
  output logic                  lane_tvalid,
  input  logic                  lane_tready
);

  localparam int BANKS = 4;
  localparam int LANE_BEAT_WIDTH = 4 + 1 + 8 + 64;

  // Four lane buffer entries cover the four cycles from a grant to the
  // buffer's first read, so the lane keeps one beat per cycle
  localparam int LANE_INDEX_WIDTH = 2;
  localparam int LANE_ENTRIES = 1 << LANE_INDEX_WIDTH;

  // Receive register
  logic                      receive_valid;
  logic [BEAT_WIDTH-1:0]     receive_beat;
  logic [3:0]                receive_carrier;
  logic [CARRIERS-1:0]       receive_queue;

  // Queue tails and counts
  logic [CARRIERS-1:0][5:0]  tail;
  logic [CARRIERS-1:0][BANKS-1:0] tail_bank;
  logic [CARRIERS-1:0][6:0]  count;

  // Bank write
  logic [5:0]                receive_tail;
  logic [BANKS-1:0]          receive_bank;
  logic [BANKS-1:0]          write_bank;
  logic [7:0]                write_row;
  logic [63:0]               write_data;
  logic                      write_last;

  // Read arbitration
  logic [CARRIERS-1:0][6:0]  next_count;
  logic [CARRIERS-1:0]       waiting;
  logic [CARRIERS-1:0][1:0]  head_bank;
  logic [BANKS:0][CARRIERS-1:0] request;
  logic [BANKS:0][CARRIERS-1:0] choice;
  logic [BANKS:0]            chosen;
  logic [BANKS:0][CARRIERS-1:0] bank_choice;
  logic [BANKS:0]            bank_chosen;
  logic [CARRIERS-1:0]       clear_grant;
  logic                      clear_granted;
  logic [CARRIERS-1:0]       bank_grant;
  logic                      bank_granted;
  logic                      receive_empty;
  logic [6:0]                receive_count;
  logic                      bypass;
  logic [CARRIERS-1:0]       grant;
  logic [CARRIERS-1:0]       previous_grant;
  logic [2:0]                lane_reserved;
  logic                      lane_space;
  logic                      lane_pop;

  // Bank read
  logic [CARRIERS-1:0]       read_grant;
  logic                      read_bypass;
  logic [5:0]                read_tail;
  logic [6:0]                read_count;
  logic [5:0]                read_slot;
  logic [3:0]                read_queue;
  logic [BANKS-1:0]          read_bank;
  logic [7:0]                read_row;
  logic [BANKS-1:0][63:0]    bank_data;

  // Message end bit of every slot
  logic [CARRIERS-1:0][63:0] slot_last;
  logic [CARRIERS-1:0]       write_queue;
  logic [15:0]               write_group;
  logic [63:0]               read_queue_last;
  logic [5:0][63:0]          read_level;
  logic                      read_last;

  // Read data
  logic                      data_valid;
  logic                      data_bypass;
  logic [BANKS-1:0]          data_bank;
  logic [3:0]                data_queue;
  logic [63:0]               bypass_data;
  logic [63:0]               bank_select;
  logic                      data_last;
  logic                      bypass_last;

  // Message end rebuild
  logic                      beat_valid;
  logic [3:0]                beat_queue;
  logic [63:0]               beat_data;
  logic [7:0]                beat_keep;
  logic                      beat_last;

  // Lane output
  logic                      buffer_valid;
  logic [LANE_BEAT_WIDTH-1:0] buffer_beat;
  logic [4:0]                null_count;
  logic                      null_pending;
  logic                      skid_valid;
  logic                      skid_ready;
  logic [63:0]               skid_data;
  logic [7:0]                skid_keep;
  logic                      skid_last;
  logic [3:0]                skid_dest;

  // Capture the crossbar beat behind the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= xbo_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_beat <= xbo_data;
  end

  assign receive_carrier = receive_beat[BEAT_CARRIER_LSB +: 4];
  assign receive_queue = receive_valid ? CARRIERS'(1) << receive_carrier : '0;

  // Look up the receiving queue through the one-hot carrier, which keeps the
  // next write's bank early enough for the read choice
  for (genvar q = 0; q < CARRIERS; q++) begin : g_tail_bank
    assign tail_bank[q] = BANKS'(1) << tail[q][1:0];
  end

  always_comb begin
    receive_tail = '0;
    receive_count = '0;
    receive_bank = '0;
    receive_empty = 1'b1;
    for (int q = 0; q < CARRIERS; q++) begin
      receive_tail |= receive_queue[q] ? tail[q] : '0;
      receive_count |= receive_queue[q] ? count[q] : '0;
      receive_bank |= receive_queue[q] ? tail_bank[q] : '0;
      receive_empty &= !(receive_queue[q] && waiting[q]);
    end
  end

  // Register the bank write, which never waits for a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else begin
      write_bank <= receive_bank;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= {receive_carrier, receive_tail[5:2]};
    write_data <= receive_beat[63:0];
    write_last <= receive_beat[BEAT_LAST_BIT];
  end

  // Advance the tail
  for (genvar q = 0; q < CARRIERS; q++) begin : g_tail
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[q] <= '0;
      end else if (receive_queue[q]) begin
        tail[q] <= receive_tail + 6'd1;
      end
    end
  end

  // Arbitrate once for each bank that the next write may take, and once for
  // no write, because the written bank is known only late in the cycle
  for (genvar q = 0; q < CARRIERS; q++) begin : g_request
    assign request[BANKS][q] = waiting[q];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[b][q] = waiting[q] && head_bank[q] != 2'(b);
    end
  end

  for (genvar b = 0; b <= BANKS; b++) begin : g_arbiter
    fhr_qm_arbiter #(
      .WIDTH (CARRIERS)
    ) u_arbiter (
      .request  (request[b]),
      .previous (previous_grant),
      .grant    (choice[b]),
      .granted  (chosen[b])
    );
  end

  // Take the choice whose queues are clear of the bank written next cycle,
  // while the lane buffer has room
  for (genvar b = 0; b < BANKS; b++) begin : g_choice
    assign bank_choice[b] = receive_bank[b] ? choice[b] : '0;
    assign bank_chosen[b] = receive_bank[b] && chosen[b];
  end

  assign bank_choice[BANKS] = receive_valid ? '0 : choice[BANKS];
  assign bank_chosen[BANKS] = !receive_valid && chosen[BANKS];

  always_comb begin
    clear_grant = '0;
    for (int b = 0; b <= BANKS; b++) begin
      clear_grant |= bank_choice[b];
    end
  end

  assign clear_granted = |bank_chosen;
  assign bank_grant = lane_space ? clear_grant : '0;
  assign bank_granted = lane_space && clear_granted;

  // Bypass the banks when the beat's queue is empty and no bank read is
  // possible. With lane_tready high and the queues empty, each beat leaves
  // in its own cycle, so the lane keeps one beat per cycle.
  assign bypass = lane_space && receive_valid && receive_empty && !bank_granted;
  assign grant = bank_grant | (bypass ? receive_queue : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_grant <= '0;
      read_bypass <= 1'b0;
      previous_grant <= CARRIERS'(1) << (CARRIERS - 1);
    end else begin
      read_grant <= grant;
      read_bypass <= bypass;
      if (bank_granted || bypass) begin
        previous_grant <= grant;
      end
    end
  end

  // Count every beat until its bank read, bypassed ones included
  for (genvar q = 0; q < CARRIERS; q++) begin : g_count
    assign next_count[q] = read_grant[q] && !receive_queue[q] ? read_count - 7'd1
                         : receive_queue[q] && !read_grant[q] ? receive_count + 7'd1
                         : count[q];

    // Register the waiting queues and their head banks, so that the arbiters
    // start from flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[q] <= '0;
        waiting[q] <= 1'b0;
        head_bank[q] <= '0;
      end else begin
        count[q] <= next_count[q];
        waiting[q] <= next_count[q] != '0 && !(grant[q] && next_count[q] == 7'd1);
        head_bank[q] <= head_bank[q] + 2'(grant[q]);
      end
    end
  end

  // Reserve a lane buffer entry for every granted beat. The read pipeline
  // can't stall, because a bank holds its read data for one cycle only.
  assign lane_space = lane_reserved != 3'(LANE_ENTRIES) || lane_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_reserved <= '0;
    end else if ((bank_granted || bypass) && !lane_pop) begin
      lane_reserved <= lane_reserved + 3'd1;
    end else if (lane_pop && !(bank_granted || bypass)) begin
      lane_reserved <= lane_reserved - 3'd1;
    end
  end

  // Select the tail and count of the granted queue
  always_comb begin
    read_tail = '0;
    read_count = '0;
    read_queue = '0;
    for (int q = 0; q < CARRIERS; q++) begin
      read_tail |= read_grant[q] ? tail[q] : '0;
      read_count |= read_grant[q] ? count[q] : '0;
      read_queue |= read_grant[q] ? 4'(q) : '0;
    end
  end

  // Find the head slot as the tail less the count. The count still holds the
  // granted beat, since it drops only after this read.
  assign read_slot = read_tail - read_count[5:0];

  assign read_bank = |read_grant && !read_bypass ? BANKS'(1) << read_slot[1:0] : '0;

  assign read_row = {read_queue, read_slot[5:2]};

  // Queue banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fhr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write_bank[b] || read_bank[b]),
      .write      (write_bank[b]),
      .address    (write_bank[b] ? write_row : read_row),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // Store each beat's last bit beside its slot, as the banks have no spare
  // bit. The write decodes queue, row and bank from registers only.
  for (genvar q = 0; q < CARRIERS; q++) begin : g_write_queue
    assign write_queue[q] = write_row[7:4] == 4'(q);
  end

  for (genvar r = 0; r < 16; r++) begin : g_write_group
    assign write_group[r] = write_row[3:0] == 4'(r);
  end

  // Clock the 16 slots of one queue in one bank together, so that each bit
  // needs only the row select
  for (genvar q = 0; q < CARRIERS; q++) begin : g_slot_queue
    for (genvar b = 0; b < BANKS; b++) begin : g_slot_bank
      logic        slot_clock;
      logic [15:0] stored_last;

      fhr_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_queue[q] && write_bank[b]),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        for (int r = 0; r < 16; r++) begin
          if (write_group[r]) begin
            stored_last[r] <= write_last;
          end
        end
      end

      for (genvar r = 0; r < 16; r++) begin : g_row
        assign slot_last[q][BANKS * r + b] = stored_last[r];
      end
    end
  end

  // Read the head's last bit with its bank read. Select from the low slot
  // bit up, so that the late upper bits pass one multiplexer only.
  always_comb begin
    read_queue_last = '0;
    for (int q = 0; q < CARRIERS; q++) begin
      read_queue_last |= read_grant[q] ? slot_last[q] : '0;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_read_first
    assign read_level[0][i] = read_slot[0] ? read_queue_last[2 * i + 1] : read_queue_last[2 * i];
  end
  for (genvar level = 1; level < 6; level++) begin : g_read_level
    for (genvar i = 0; i < (32 >> level); i++) begin : g_read_bit
      assign read_level[level][i] = read_slot[level] ? read_level[level - 1][2 * i + 1] : read_level[level - 1][2 * i];
    end
    assign read_level[level][63:(32 >> level)] = '0;
  end
  assign read_level[0][63:32] = '0;

  assign read_last = read_level[5][0];

  // Return a credit for every beat taken out of a queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qcr_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      qcr_valid <= |read_grant;
      data_valid <= |read_grant;
    end
  end

  always_ff @(posedge clk) begin
    qcr_carrier <= read_queue;
    data_queue <= read_queue;
    data_bypass <= read_bypass;
    data_bank <= read_bank;
    data_last <= read_last;
    bypass_data <= write_data;
    bypass_last <= write_last;
  end

  // Take the read data from its bank, or the bypassed beat
  always_comb begin
    bank_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_select |= data_bank[b] ? bank_data[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_queue <= data_queue;
    beat_data <= data_bypass ? bypass_data : bank_select;
    beat_last <= data_bypass ? bypass_last : data_last;
  end

  // Rebuild keep from the message length
  fhr_qm_rebuild u_rebuild (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .next_queue (data_queue),
    .beat_valid (beat_valid),
    .beat_queue (beat_queue),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_keep  (beat_keep)
  );

  // Hold read beats until the skid buffer takes them
  fhr_qm_lane_buffer #(
    .WIDTH       (LANE_BEAT_WIDTH),
    .INDEX_WIDTH (LANE_INDEX_WIDTH)
  ) u_lane_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (beat_valid),
    .write_data  ({beat_queue, beat_last, beat_keep, beat_data}),
    .read_ready  (skid_ready && !null_pending),
    .read_valid  (buffer_valid),
    .read_data   (buffer_beat)
  );

  assign lane_pop = buffer_valid && skid_ready && !null_pending;

  // Close every carrier with a null transfer after reset
  assign null_pending = !null_count[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      null_count <= '0;
    end else if (null_pending && skid_ready) begin
      null_count <= null_count + 5'd1;
    end
  end

  assign skid_valid = null_pending || buffer_valid;
  assign skid_data = null_pending ? '0 : buffer_beat[63:0];
  assign skid_keep = null_pending ? '0 : buffer_beat[71:64];
  assign skid_last = null_pending || buffer_beat[72];
  assign skid_dest = null_pending ? null_count[3:0] : buffer_beat[76:73];

  fhr_lane_skid u_lane_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_data     (skid_data),
    .in_keep     (skid_keep),
    .in_last     (skid_last),
    .in_dest     (skid_dest),
    .in_valid    (skid_valid),
    .in_ready    (skid_ready),
    .lane_tdata  (lane_tdata),
    .lane_tkeep  (lane_tkeep),
    .lane_tlast  (lane_tlast),
    .lane_tdest  (lane_tdest),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready)
  );

endmodule
