// Staging FIFO reset check

module fhr_staging_reset_check
  import fhr_pkg::*;
#(
  parameter int DEPTH = STAGING_DEPTH,
  parameter int CORE_PERIOD_MIN = 1,
  parameter int CORE_PERIOD_MAX = 1,
  parameter int MAC_PERIOD_MIN = 2,
  parameter int MAC_PERIOD_MAX = 3,
  parameter int RESET_EDGES = 8,
  parameter bit SLOTS = 0,
  parameter bit LEMMAS_GIVEN = 0
) ();

  localparam int COUNT_LIMIT = 15;

  (* gclk *) wire step;

  (* anyseq *) wire core_choice;
  (* anyseq *) wire mac_choice;
  (* anyseq *) wire core_reset_choice;
  (* anyseq *) wire mac_reset_choice;
  (* anyseq *) wire rx_tvalid;
  (* anyseq *) wire rx_tlast;
  (* anyseq *) wire tables_ready;
  (* anyseq *) wire head_read;

  // Clocks

  logic       core_clk;
  logic       mac_clk;
  logic [3:0] core_held;
  logic [3:0] mac_held;
  logic       core_rise;
  logic       mac_rise;
  logic       core_enable;
  logic       mac_enable;

  initial core_held = '0;
  initial mac_held = '0;

  // A clock period lasts MIN to MAX steps, or MIN steps and more when MAX is zero
  assign core_rise = (int'(core_held) + 1 >= CORE_PERIOD_MIN)
                     && (core_choice || (CORE_PERIOD_MAX != 0 && int'(core_held) + 1 >= CORE_PERIOD_MAX));
  assign mac_rise = (int'(mac_held) + 1 >= MAC_PERIOD_MIN)
                    && (mac_choice || (MAC_PERIOD_MAX != 0 && int'(mac_held) + 1 >= MAC_PERIOD_MAX));

  always_ff @(posedge step) begin
    if (core_rise) begin
      core_held <= '0;
    end else if (core_held != '1) begin
      core_held <= core_held + 1'b1;
    end

    if (mac_rise) begin
      mac_held <= '0;
    end else if (mac_held != '1) begin
      mac_held <= mac_held + 1'b1;
    end
  end

  // Gate the step into each clock, so that each domain moves in the steps of its edges
  always_latch begin
    if (!step) begin
      core_enable = core_rise;
      mac_enable = mac_rise;
    end
  end

  assign core_clk = step & core_enable;
  assign mac_clk = step & mac_enable;

  // Reset pins

  logic       core_reset;
  logic       mac_reset;
  logic [3:0] core_reset_core_edges;
  logic [3:0] core_reset_mac_edges;
  logic [3:0] mac_reset_core_edges;
  logic [3:0] mac_reset_mac_edges;
  logic       core_reset_held;
  logic       mac_reset_held;
  logic       started;

  initial core_reset = 1'b1;
  initial mac_reset = 1'b1;
  initial started = 1'b0;
  initial core_reset_core_edges = '0;
  initial core_reset_mac_edges = '0;
  initial mac_reset_core_edges = '0;
  initial mac_reset_mac_edges = '0;

  // Hold each reset for RESET_EDGES edges of both clocks, and so of the slower one
  assign core_reset_held = int'(core_reset_core_edges) >= RESET_EDGES && int'(core_reset_mac_edges) >= RESET_EDGES;
  assign mac_reset_held = int'(mac_reset_core_edges) >= RESET_EDGES && int'(mac_reset_mac_edges) >= RESET_EDGES;

  always_ff @(posedge step) begin
    core_reset <= (core_reset && !core_reset_held) || core_reset_choice;
    mac_reset <= (mac_reset && !mac_reset_held) || mac_reset_choice;
    if (!started) begin
      started <= !core_reset && !mac_reset;
    end
  end

  // Count the edges in each reset, up to the edge of this step
  always_ff @(posedge step) begin
    if (!core_reset) begin
      core_reset_core_edges <= '0;
      core_reset_mac_edges <= '0;
    end else begin
      if (core_rise && core_reset_core_edges != 4'(COUNT_LIMIT)) begin
        core_reset_core_edges <= core_reset_core_edges + 1'b1;
      end
      if (mac_rise && core_reset_mac_edges != 4'(COUNT_LIMIT)) begin
        core_reset_mac_edges <= core_reset_mac_edges + 1'b1;
      end
    end

    if (!mac_reset) begin
      mac_reset_core_edges <= '0;
      mac_reset_mac_edges <= '0;
    end else begin
      if (core_rise && mac_reset_core_edges != 4'(COUNT_LIMIT)) begin
        mac_reset_core_edges <= mac_reset_core_edges + 1'b1;
      end
      if (mac_rise && mac_reset_mac_edges != 4'(COUNT_LIMIT)) begin
        mac_reset_mac_edges <= mac_reset_mac_edges + 1'b1;
      end
    end
  end

  // Design

  logic        core_rst_n;
  logic        mac_rst_n;
  logic        rx_tready;
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic        mac_cut;

  fhr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (!core_reset),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  fhr_reset_sync u_mac_reset_sync (
    .clk       (mac_clk),
    .rst_n_in  (!mac_reset),
    .test_mode (1'b0),
    .rst_n_out (mac_rst_n)
  );

  fhr_staging_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo (
    .mac_clk      (mac_clk),
    .mac_rst_n    (mac_rst_n),
    .rx_tdata     (64'd0),
    .rx_tkeep     (8'hff),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tables_ready (tables_ready),
    .head_read    (head_read),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_keep    (head_keep),
    .head_last    (head_last),
    .mac_cut      (mac_cut),
    .scan_en      (1'b0)
  );

  // Sessions and slots

  logic             write_clear;
  logic             read_clear;
  logic             write_event;
  logic             read_event;
  logic             write_clearing;
  logic             read_clearing;
  logic [1:0]       write_session;
  logic [1:0]       write_session_next;
  logic [1:0]       read_session;
  logic [1:0]       read_session_next;
  logic             write_cleared;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0][1:0] slot_session;
  logic [DEPTH-1:0] readable;

  // Take the pointer clears and moves of the next step from the design
  assign write_clear = mac_rise && !u_fifo.open_delay[0];
  assign read_clear = core_rise && !u_fifo.close_delay[5];
  assign write_event = mac_rise && u_fifo.write;
  assign read_event = core_rise && u_fifo.read;

  // Begin a write session with each period in which the write pointer is held clear,
  // and mark every beat with its session. A read session takes the write session that
  // began since the last read session, or else the next one, and it must read only its
  // beats in write order while the writer must not overwrite one that is not taken.
  assign write_session_next = write_session + 2'(write_clear && !write_clearing);
  assign read_session_next = !read_clear ? read_session
                             : (write_cleared || write_clear) ? write_session_next
                             : write_session + 1'b1;

  // Mark both pointers held clear through the first reset, which begins the
  // first session of each side
  always_ff @(posedge step) begin
    if (!started) begin
      write_clearing <= 1'b1;
      read_clearing <= 1'b1;
      write_session <= '0;
      read_session <= '0;
      write_cleared <= 1'b1;
    end else begin
      if (mac_rise) begin
        write_clearing <= !u_fifo.open_delay[0];
      end
      if (core_rise) begin
        read_clearing <= !u_fifo.close_delay[5];
      end

      write_session <= write_session_next;
      read_session <= read_session_next;

      if (write_clear) begin
        write_cleared <= 1'b1;
      end else if (core_rise && u_fifo.close_delay[5] && read_clearing) begin
        write_cleared <= 1'b0;
      end
    end

    // Drop the beats that no read session can take any more
    for (int i = 0; i < DEPTH; i++) begin
      if (!started) begin
        filled[i] <= 1'b0;
      end else if (write_event && u_fifo.write_slot[i]) begin
        filled[i] <= 1'b1;
        slot_session[i] <= write_session;
      end else if (read_event && u_fifo.read_slot[i]) begin
        filled[i] <= 1'b0;
      end else if (write_session_next != write_session || read_clear) begin
        filled[i] <= filled[i] && slot_session[i] == read_session_next;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      readable[i] = filled[i] && slot_session[i] == read_session;
    end
  end

  // Lemmas

  localparam int CODE_WIDTH = $clog2(2 * DEPTH);
  localparam int CODE_FIRST = 2 ** (CODE_WIDTH - 1) - DEPTH;
  localparam int LEMMAS = 10;

  logic [CODE_WIDTH-1:0] write_offset;
  logic [CODE_WIDTH-1:0] read_offset;
  logic [DEPTH-1:0]      write_slot_expected;
  logic [DEPTH-1:0]      read_slot_expected;
  logic [LEMMAS-1:0]     lemma;

  assign write_offset = u_fifo.write_count - CODE_WIDTH'(CODE_FIRST);
  assign read_offset = u_fifo.read_count - CODE_WIDTH'(CODE_FIRST);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_slot_expected[i] = int'(write_offset) == i || int'(write_offset) == i + DEPTH;
      read_slot_expected[i] = int'(read_offset) == i || int'(read_offset) == i + DEPTH;
    end
  end

  // Keep the three encodings of each pointer in step
  assign lemma[0] = int'(write_offset) < 2 * DEPTH;
  assign lemma[1] = int'(read_offset) < 2 * DEPTH;
  assign lemma[2] = u_fifo.write_code == (u_fifo.write_count ^ (u_fifo.write_count >> 1));
  assign lemma[3] = u_fifo.read_code == (u_fifo.read_count ^ (u_fifo.read_count >> 1));
  assign lemma[4] = u_fifo.write_slot == write_slot_expected;
  assign lemma[5] = u_fifo.read_slot == read_slot_expected;

  // Move a pointer only while it is not held clear
  assign lemma[6] = !(u_fifo.write && !u_fifo.open_delay[0]);
  assign lemma[7] = !(u_fifo.read && !u_fifo.close_delay[5]);

  // Keep the sides less than two sessions apart
  assign lemma[8] = write_session - read_session != 2'd2;

  // Drop ready in a MAC reset
  assign lemma[9] = !(mac_reset && mac_reset_mac_edges >= 4'd2 && rx_tready);

  // Take the lemmas as given only where the lemma task has proven them at the same depth
  always_comb begin
    if (started) begin
      for (int i = 0; i < LEMMAS; i++) begin
        if (LEMMAS_GIVEN) begin
          assume (lemma[i]);
        end else begin
          assert (lemma[i]);
        end
      end
    end
  end

  // Read only beats of the read session, and overwrite none of them from the same write
  // session. Both pointers restart at slot 0 and move one slot at a time, so this also keeps
  // the order, and a beat overwritten from a later write session is caught if it is read.
  always_comb begin
    if (SLOTS && started && u_fifo.read) begin
      assert ((u_fifo.read_slot & readable) != '0);
    end
    if (SLOTS && started && u_fifo.write && write_session == read_session) begin
      assert ((u_fifo.write_slot & readable) == '0);
    end
  end

  // Beats read after each kind of reset in mid-traffic

  logic core_reset_past;
  logic mac_reset_past;
  logic core_reset_in_traffic;
  logic mac_reset_in_traffic;

  initial core_reset_past = 1'b1;
  initial mac_reset_past = 1'b1;
  initial core_reset_in_traffic = 1'b0;
  initial mac_reset_in_traffic = 1'b0;

  always_ff @(posedge step) begin
    core_reset_past <= core_reset;
    mac_reset_past <= mac_reset;
    if (started && core_reset && !core_reset_past && !mac_reset && head_valid && readable != '0) begin
      core_reset_in_traffic <= 1'b1;
    end
    if (started && mac_reset && !mac_reset_past && !core_reset && head_valid && readable != '0) begin
      mac_reset_in_traffic <= 1'b1;
    end
  end

  always_comb begin
    cover (started && read_event);
    cover (core_reset_in_traffic && !core_reset && read_event);
    cover (mac_reset_in_traffic && !mac_reset && read_event);
  end

endmodule
