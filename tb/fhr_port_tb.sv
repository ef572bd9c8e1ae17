// Partition reset testbench

`timescale 1ns/1ps

module fhr_port_tb;

  import fhr_pkg::*;

  // Partition ready edges, in mac_clk edges after each event
  localparam int MAC_ASSERT_FALL = 1;
  localparam int MAC_RELEASE_RISE = 5;
  localparam int CORE_ASSERT_FALL = 3;
  localparam int CLEAR_RISE = 3;
  localparam int TABLE_CLEAR_EDGES = 259;

  localparam int MAC_PERIOD_PS = 2560;
  localparam int PHASE_TOLERANCE_PS = 120;

  // Partition counters
  localparam int COUNTERS = 10;
  localparam int RX_FRAMES = 0;
  localparam int FWD_FRAMES = 1;
  localparam int MAC_RESET_CUTS = 9;
  localparam logic [9:0] REG_COUNTERS = 10'h200;

  // Phases of the events, in ps after a mac_clk edge, two of each per run
  localparam int MAC_START_PS [3] = '{83, 1017, 1930};
  localparam int MAC_ASSERT_PHASE [6] = '{310, 1270, 2150, 760, 1720, 2390};
  localparam int MAC_RELEASE_PHASE [6] = '{1900, 450, 1100, 2300, 200, 1500};
  localparam int CORE_ASSERT_PHASE [6] = '{250, 1400, 2200, 900, 1850, 600};
  localparam int CLEAR_PHASE [6] = '{2000, 700, 300, 1600, 1150, 2350};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  int   core_period_ps = 1111;
  int   mac_start_ps = 83;
  int   run = 0;

  // MAC side
  logic [63:0] rx_tdata = '0;
  logic [7:0]  rx_tkeep = '0;
  logic        rx_tlast = 1'b0;
  logic        rx_tvalid;
  logic        rx_tready;
  logic        mac_valid = 1'b0;

  // Lane
  logic [63:0] lane_tdata;
  logic [7:0]  lane_tkeep;
  logic        lane_tlast;
  logic [3:0]  lane_tdest;
  logic        lane_tvalid;
  logic        lane_tready = 1'b1;

  // Crossbar links
  logic [BEAT_WIDTH-1:0] xbi_data;
  logic [3:0]            xbi_dest;
  logic                  xbi_valid;
  logic                  xbi_credit;
  logic [1:0]            credit_delay = '0;
  logic [BEAT_WIDTH-1:0] xbo_data = '0;
  logic                  xbo_valid = 1'b0;
  logic                  qcr_valid;
  logic [3:0]            qcr_carrier;

  // Configuration bus
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_write = 1'b0;
  logic [9:0]  cfg_req_addr = '0;
  logic [31:0] cfg_req_wdata = '0;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_rdata;

  // Test
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [PORT_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  fhr_port dut (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (lane_tdata),
    .lane_tkeep    (lane_tkeep),
    .lane_tlast    (lane_tlast),
    .lane_tdest    (lane_tdest),
    .lane_tvalid   (lane_tvalid),
    .lane_tready   (lane_tready),
    .xbi_data      (xbi_data),
    .xbi_dest      (xbi_dest),
    .xbi_valid     (xbi_valid),
    .xbi_credit    (xbi_credit),
    .xbo_data      (xbo_data),
    .xbo_valid     (xbo_valid),
    .qcr_valid     (qcr_valid),
    .qcr_carrier   (qcr_carrier),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  bit          failed = 0;
  longint      mac_edges = 0;
  longint      core_edges = 0;
  longint      rise_edge = -1;
  longint      take_edges [$];
  bit          take_first [$];
  longint      counter_model [COUNTERS];
  int          null_count = 0;
  int          messages = 0;
  int          checks = 0;

  // Frames waiting for the MAC driver, back to back
  byte unsigned tx_queue [$];
  int           tx_sizes [$];
  byte unsigned frame [$];
  bit           frame_busy = 0;
  int           frame_beat = 0;
  int           frame_serial = 0;

  // Expected crossbar message and its assembly
  byte unsigned expect_data [$];
  bit           expect_valid = 0;
  bit           expect_cut = 0;
  int           expect_reached = 0;
  byte unsigned assembly [$];

  // ---------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------

  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      $display("[%0.3f ns] BENCH FAIL run %0d: %s", $realtime, run, text);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    if (!failed) $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Time since the last mac_clk edge, for a time now or later
  function automatic int mac_phase(longint time_ps);
    longint offset = (time_ps - longint'(mac_start_ps)) % MAC_PERIOD_PS;
    return int'(offset < 0 ? offset + MAC_PERIOD_PS : offset);
  endfunction

  function automatic bit near_phase(int phase, int target);
    int distance = phase > target ? phase - target : target - phase;
    if (MAC_PERIOD_PS - distance < distance) distance = MAC_PERIOD_PS - distance;
    return distance <= PHASE_TOLERANCE_PS;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  initial begin
    real period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("phases=%d", run)) run = 0;
    if (run < 0 || run > 2) run = 0;
    mac_start_ps = MAC_START_PS[run];
    #(real'(mac_start_ps) / 1000.0);
    forever begin
      mac_clk = 1'b1;
      #1.28;
      mac_clk = 1'b0;
      #1.28;
    end
  end

  // Stop a run that hangs
  initial begin
    #20000;
    fail("watchdog: run still busy after 20 us");
  end

  // ---------------------------------------------------------------------
  // MAC driver
  // ---------------------------------------------------------------------

  // A MAC clears its tvalid as soon as its own reset is asserted
  assign rx_tvalid = mac_valid & mac_rst_n;

  always @(posedge mac_clk) begin
    int index;
    mac_edges++;
    if (!mac_rst_n) begin
      frame_busy = 0;
      mac_valid <= 1'b0;
    end else begin
      // Count the transfer of this edge
      if (rx_tvalid && rx_tready === 1'b1) begin
        take_edges.push_back(mac_edges);
        take_first.push_back(frame_beat == 0);
        frame_beat++;
        if (8 * frame_beat >= frame.size()) frame_busy = 0;
      end

      // Present the next beat unless one is still waiting
      if (!(rx_tvalid && rx_tready !== 1'b1)) begin
        if (!frame_busy && tx_sizes.size() > 0) begin
          frame.delete();
          repeat (tx_sizes.pop_front()) frame.push_back(tx_queue.pop_front());
          frame_busy = 1;
          frame_beat = 0;
        end
        if (frame_busy) begin
          for (int i = 0; i < 8; i++) begin
            index = 8 * frame_beat + i;
            rx_tdata[8*i +: 8] <= index < frame.size() ? frame[index] : 8'h00;
            rx_tkeep[i] <= index < frame.size();
          end
          rx_tlast <= 8 * (frame_beat + 1) >= frame.size();
          mac_valid <= 1'b1;
        end else begin
          mac_valid <= 1'b0;
        end
      end
    end
  end

  // Build a configuration message in an untagged frame, with every payload byte nonzero.
  // It goes to destination 8 without a table entry.
  function automatic void send_frame(int payload, output byte unsigned message [$]);
    byte unsigned data [$];
    frame_serial++;
    data = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'h02, 8'h00, 8'h5E, 8'h20, 8'h00, 8'h00, 8'hAE, 8'hFE};
    message = '{8'h10, 8'h80, 8'(payload >> 8), 8'(payload)};
    for (int i = 0; i < payload; i++) message.push_back(8'(1 + (frame_serial * 37 + i * 11) % 255));
    foreach (message[i]) data.push_back(message[i]);
    while (data.size() < 60) data.push_back(8'h5A);
    foreach (data[i]) tx_queue.push_back(data[i]);
    tx_sizes.push_back(data.size());
  endfunction

  // ---------------------------------------------------------------------
  // Crossbar, lane and counter monitors
  // ---------------------------------------------------------------------

  // Return each credit two cycles after its beat, as the input buffer does when it grants at once
  assign xbi_credit = credit_delay[1];

  function automatic void check_message(bit last_cut, logic [2:0] last_bytes);
    int size = expect_data.size();
    int reached = size;
    if (!expect_valid) fail($sformatf("unexpected message of %0d bytes on xbi", assembly.size()));

    // A cut message ends in the beat of its last byte received, zero after it
    if (expect_cut) begin
      reached = 0;
      foreach (assembly[i]) if (assembly[i] != 8'h00) reached = i + 1;
      if (reached < 8 || reached > expect_reached) begin
        fail($sformatf("cut message ends after %0d bytes, expected 8 to %0d", reached, expect_reached));
      end
      if (!last_cut || last_bytes != 3'd0) begin
        fail($sformatf("cut message's last beat has cut mark %b and byte count %0d, expected 1 and 0", last_cut, last_bytes));
      end
    end else if (last_cut || last_bytes != 3'(size % 8)) begin
      fail($sformatf("message of %0d bytes ends with cut mark %b and byte count %0d", size, last_cut, last_bytes));
    end
    if (assembly.size() != (reached + 7) / 8 * 8) begin
      fail($sformatf("message has %0d beats, expected %0d", assembly.size() / 8, (reached + 7) / 8));
    end
    foreach (assembly[i]) begin
      byte unsigned wanted = i < reached ? expect_data[i] : 8'h00;
      if (assembly[i] != wanted) fail($sformatf("message byte %0d is %02x, expected %02x", i, assembly[i], wanted));
    end
    note($sformatf("xbi: %s message of %0d bytes received, %0d beats", expect_cut ? string'("cut") : string'("whole"),
                   reached, assembly.size() / 8));
    expect_valid = 0;
    messages++;
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      assembly.delete();
      null_count = 0;
      credit_delay <= '0;
    end else begin
      credit_delay <= {credit_delay[0], xbi_valid === 1'b1};

      // Crossbar beats, all of them to the configuration decoder
      if ($isunknown(xbi_valid)) fail("xbi_valid is unknown");
      if (xbi_valid) begin
        if (xbi_dest != 4'(DEST_CONFIG)) fail($sformatf("xbi_dest is %0d, expected %0d", xbi_dest, DEST_CONFIG));
        for (int i = 0; i < 8; i++) assembly.push_back(xbi_data[8*i +: 8]);
        if (xbi_data[BEAT_LAST_BIT]) begin
          check_message(xbi_data[BEAT_CARRIER_LSB], xbi_data[BEAT_BYTES_LSB +: 3]);
          assembly.delete();
        end else if (xbi_data[BEAT_WIDTH-1:BEAT_CARRIER_LSB] != '0) begin
          fail($sformatf("beat before the last has fields %02x", xbi_data[BEAT_WIDTH-1:BEAT_CARRIER_LSB]));
        end
      end

      // Lane, with only the null transfers after a core reset
      if ($isunknown(lane_tvalid)) fail("lane_tvalid is unknown");
      if (lane_tvalid && lane_tready) begin
        if (null_count >= 16) fail("lane transfer after the 16 null transfers");
        if (lane_tdata != '0 || lane_tkeep != '0 || lane_tlast !== 1'b1 || lane_tdest != 4'(null_count)) begin
          fail($sformatf("null transfer %0d: tdest %0d tkeep %02x tlast %b", null_count, lane_tdest, lane_tkeep, lane_tlast));
        end
        null_count++;
      end
    end
  end

  // Drive and sample the bus at the falling edge, clear of the registers at both ends
  task automatic read_counter(int index, output logic [31:0] value);
    @(negedge core_clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = 1'b0;
    cfg_req_addr = REG_COUNTERS + 10'(index);
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
    for (int waited = 0; cfg_rsp_valid !== 1'b1; waited++) begin
      if (waited > 8) fail($sformatf("no reply to the read of counter %0d", index));
      @(negedge core_clk);
    end
    value = cfg_rsp_rdata;
  endtask

  task automatic check_counters(string name);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, value);
      if (value !== 32'(counter_model[i])) begin
        fail($sformatf("%s: counter 0x%03x reads %0d, expected %0d", name, REG_COUNTERS + 10'(i), value, counter_model[i]));
      end
    end
    note($sformatf("%s: counters RX_FRAMES %0d, FWD_FRAMES %0d, MAC_RESET_CUTS %0d, the others 0", name,
                   counter_model[RX_FRAMES], counter_model[FWD_FRAMES], counter_model[MAC_RESET_CUTS]));
  endtask

  // ---------------------------------------------------------------------
  // Ready checks
  // ---------------------------------------------------------------------

  // Check that rx_tready turns to level at MAC edge `due` after base and stays there.
  // Sample at the falling edge, because rx_tready is registered and then holds the value
  // loaded at the rising edge before.
  task automatic watch_ready(string name, longint base, int due, logic level);
    longint seen = -1;
    longint count;
    do begin
      @(negedge mac_clk);
      count = mac_edges - base;
      if ($isunknown(rx_tready)) fail($sformatf("%s: rx_tready is unknown after MAC edge %0d", name, count));
      if (rx_tready === level && seen < 0) begin
        seen = count;
      end else if (rx_tready !== level && seen >= 0) begin
        fail($sformatf("%s: rx_tready went back to %b after MAC edge %0d", name, rx_tready, count));
      end
    end while (count < due + 2);
    if (seen != due) begin
      fail($sformatf("%s: rx_tready %s at MAC edge %0d, expected edge %0d", name,
                     level ? string'("rose") : string'("fell"), seen, due));
    end
    if (level) rise_edge = base + due;
    checks++;
    note($sformatf("%s: rx_tready %s at MAC edge %0d, as specified", name, level ? string'("rose") : string'("fell"), seen));
  endtask

  // Refuse a reference instant that is too close to a mac_clk edge to be counted
  function automatic void check_clear_of_edge(string name);
    int phase = mac_phase(now_ps());
    if (phase < 40 || phase > MAC_PERIOD_PS - 40) fail($sformatf("%s falls %0d ps from a mac_clk edge", name, phase));
    note($sformatf("%s, %0d ps after a mac_clk edge", name, phase));
  endfunction

  task automatic wait_mac_phase(int phase);
    @(posedge mac_clk);
    #(real'(phase) / 1000.0);
  endtask

  // Wait for a core edge such that the core edge `ahead` cycles later falls near the phase
  task automatic wait_core_phase(int ahead, int phase);
    for (int waited = 0; ; waited++) begin
      @(posedge core_clk);
      if (near_phase(mac_phase(now_ps() + longint'(ahead) * core_period_ps), phase)) break;
      if (waited > 300) fail($sformatf("no core edge found at phase %0d ps", phase));
    end
  endtask

  task automatic wait_delivered(string name);
    for (int waited = 0; expect_valid; waited++) begin
      if (waited > 2000) fail($sformatf("%s: message not received on xbi", name));
      @(posedge core_clk);
    end
  endtask

  task automatic expect_message(byte unsigned message [$]);
    wait_delivered("previous message");
    expect_data = message;
    expect_cut = 0;
    expect_valid = 1;
  endtask

  // Check that the first transfer after the rise falls in the first ready cycle and starts a
  // frame, or carries on the frame that a core reset left open
  task automatic check_first_cycle(string name, bit frame_start);
    longint taken = -1;
    bit first = 0;
    foreach (take_edges[i]) begin
      if (taken < 0 && take_edges[i] > rise_edge) begin
        taken = take_edges[i];
        first = take_first[i];
      end
    end
    take_edges.delete();
    take_first.delete();
    if (taken != rise_edge + 1) begin
      fail($sformatf("%s: first transfer at MAC edge %0d after the rise, expected edge 1, the end of the first ready cycle",
                     name, taken < 0 ? -1 : taken - rise_edge));
    end
    if (first != frame_start) begin
      fail($sformatf("%s: transfer in the first ready cycle is %s", name,
                     first ? string'("a frame start") : string'("not a frame start")));
    end
    note($sformatf("%s: %s taken in the first ready cycle", name,
                   first ? string'("first beat of a new frame") : string'("next beat of the open frame")));
  endtask

  // Check the counters once the message of the frame offered first has arrived
  task automatic check_frame(string name);
    wait_delivered(name);
    counter_model[RX_FRAMES]++;
    counter_model[FWD_FRAMES]++;
    repeat (8) @(posedge core_clk);
    check_counters(name);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  function automatic void clear_counters();
    for (int i = 0; i < COUNTERS; i++) counter_model[i] = 0;
  endfunction

  task automatic wait_nulls(string name);
    for (int waited = 0; null_count < 16; waited++) begin
      if (waited > 400) fail($sformatf("%s: %0d of the 16 null transfers sent", name, null_count));
      @(posedge core_clk);
    end
  endtask

  // Offer a frame, then release the power-up resets in the order of the run, with the MAC
  // reset released before the core reset, during the table clear or after it.
  task automatic power_on();
    byte unsigned message [$];
    longint mac_base;
    longint clear_end;

    clear_counters();
    repeat (12) @(posedge mac_clk);
    send_frame(60, message);
    expect_message(message);
    if (run == 0) begin
      note("power-on: MAC reset released first, then the core reset");
      wait_mac_phase(MAC_RELEASE_PHASE[1]);
      mac_rst_n = 1'b1;
      repeat (20) @(posedge core_clk);
    end
    wait_core_phase(TABLE_CLEAR_EDGES, CLEAR_PHASE[2 * run + 1]);
    #0.2;
    core_rst_n = 1'b1;
    clear_end = core_edges + TABLE_CLEAR_EDGES;
    if (run == 2) begin
      note("power-on: core reset released first, then the MAC reset during the table clear");
      repeat (100) @(posedge core_clk);
      wait_mac_phase(MAC_RELEASE_PHASE[5]);
      mac_rst_n = 1'b1;
    end
    wait (core_edges >= clear_end);
    check_clear_of_edge("power-on: end of the table clear");
    if (run == 1) begin
      note("power-on: core reset released first, then the MAC reset after the table clear");
      repeat (20) @(posedge core_clk);
      wait_mac_phase(MAC_RELEASE_PHASE[3]);
      check_clear_of_edge("power-on: MAC reset release");
      mac_rst_n = 1'b1;
      mac_base = mac_edges;
      watch_ready("power-on, MAC reset released last", mac_base, MAC_RELEASE_RISE, 1'b1);
    end else begin
      watch_ready("power-on, table clear ended last", mac_edges, CLEAR_RISE, 1'b1);
    end
    wait_nulls("power-on");
    check_first_cycle("power-on", 1'b1);
    check_frame("power-on");
  endtask

  // MAC reset alone, while idle or in the middle of a long frame
  task automatic mac_reset(int index, bit mid_frame);
    string name = $sformatf("MAC reset %0d%s", index, mid_frame ? string'(" in mid-frame") : string'(""));
    byte unsigned message [$];
    longint base;

    if (mid_frame) begin
      send_frame(400, message);
      expect_message(message);
      wait (frame_busy && frame_beat >= 6);
    end
    wait_mac_phase(MAC_ASSERT_PHASE[index]);
    check_clear_of_edge({name, ": assertion"});
    if (mid_frame) begin
      expect_cut = 1;
      expect_reached = 8 * frame_beat - 14;
    end
    mac_rst_n = 1'b0;
    base = mac_edges;
    watch_ready({name, ", assertion"}, base, MAC_ASSERT_FALL, 1'b0);

    // The cut message closes while the MAC is still in reset
    if (mid_frame) begin
      wait_delivered(name);
      counter_model[RX_FRAMES]++;
      counter_model[FWD_FRAMES]++;
      counter_model[MAC_RESET_CUTS]++;
    end

    // Release, with the next frame already offered
    send_frame(20 + 9 * index, message);
    repeat (10) @(posedge mac_clk);
    wait_mac_phase(MAC_RELEASE_PHASE[index]);
    check_clear_of_edge({name, ": release"});
    mac_rst_n = 1'b1;
    base = mac_edges;
    expect_message(message);
    watch_ready({name, ", release"}, base, MAC_RELEASE_RISE, 1'b1);
    check_first_cycle(name, 1'b1);
    check_frame(name);
  endtask

  // Core reset alone, while idle or in the middle of a long frame, whose rest is then discarded
  task automatic core_reset(int index, bit mid_frame);
    string name = $sformatf("core reset %0d%s", index, mid_frame ? string'(" in mid-frame") : string'(""));
    byte unsigned message [$];
    longint base;

    if (mid_frame) begin
      send_frame(400, message);
      expect_message(message);
      wait (frame_busy && frame_beat >= 4);
    end

    // Assert, and count from the first core edge that sees it
    wait_core_phase(1, CORE_ASSERT_PHASE[index]);
    if (mid_frame && !(frame_busy && frame_beat < 40)) fail($sformatf("%s: long frame no longer open", name));
    #0.2;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    check_clear_of_edge({name, ": first core edge in reset"});
    base = mac_edges;
    expect_valid = 0;
    clear_counters();
    watch_ready({name, ", assertion"}, base, CORE_ASSERT_FALL, 1'b0);

    // Release, with the next frame queued behind the open one or offered alone
    send_frame(30 + 7 * index, message);
    expect_data = message;
    expect_cut = 0;
    expect_valid = 1;
    repeat (10) @(posedge mac_clk);
    wait_core_phase(TABLE_CLEAR_EDGES, CLEAR_PHASE[index]);
    #0.2;
    core_rst_n = 1'b1;
    repeat (TABLE_CLEAR_EDGES) @(posedge core_clk);
    check_clear_of_edge({name, ": end of the table clear"});
    base = mac_edges;
    watch_ready({name, ", table clear"}, base, CLEAR_RISE, 1'b1);
    wait_nulls(name);
    check_first_cycle(name, !mid_frame);
    check_frame(name);
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  initial begin
    clear_counters();
    #1;
    note($sformatf("run %0d: core_clk %0d ps, mac_clk %0d ps from %0d ps", run, core_period_ps, MAC_PERIOD_PS, mac_start_ps));
    power_on();
    mac_reset(2 * run, 0);
    mac_reset(2 * run + 1, 1);
    core_reset(2 * run, 0);
    core_reset(2 * run + 1, 1);
    wait_delivered("end");
    repeat (20) @(posedge core_clk);
    if (expect_valid || assembly.size() != 0) fail("message left over at the end");
    note($sformatf("%0d ready edges checked, %0d messages received", checks, messages));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
