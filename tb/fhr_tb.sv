// Router testbench

`timescale 1ns/1ps

// Bench types, model and checks
package fhr_tb_pkg;

  // Partition registers
  localparam int REG_STREAM = 'h000;
  localparam int REG_SEQUENCE = 'h100;
  localparam int REG_COUNTERS = 'h200;
  localparam int COUNTERS = 10;

  // Partition counters, in address order
  localparam int RX_FRAMES = 0;
  localparam int FWD_FRAMES = 1;
  localparam int DROP_ETHERTYPE = 2;
  localparam int DROP_HEADER = 3;
  localparam int DROP_TYPE = 4;
  localparam int DROP_RUNT = 5;
  localparam int DROP_UNKNOWN = 6;
  localparam int SHORT_FRAMES = 7;
  localparam int SEQ_ERRORS = 8;
  localparam int MAC_RESET_CUTS = 9;

  // Top registers
  localparam int TARGET_TOP = 8;
  localparam int REG_ID = 'h000;
  localparam int REG_LAT_MAX = 'h001;
  localparam int REG_VENDOR_DROPS = 'h002;
  localparam int REG_CMD_ERRORS = 'h003;
  localparam int REG_MSG_DISCARDS = 'h004;
  localparam int REG_CREDIT = 'h100;
  localparam int REG_LOCK = 'h200;
  localparam logic [31:0] ID_VALUE = 32'h4648_5201;
  localparam logic [31:0] ERROR_REPLY = 32'hFFFF_FFFF;

  // Command opcodes
  localparam byte unsigned OP_READ = 8'h01;
  localparam byte unsigned OP_WRITE = 8'h02;

  // Queue size in beats
  localparam int QUEUE_CREDITS = 64;

  // Ready timing at rx around the resets, in mac{p}_clk edges. The bench sees a
  // register's new value at the edge after the one that loads it.
  localparam int TABLE_CLEAR_EDGES = 259;
  localparam int RESET_FALL_EDGES = 4;
  localparam int CLEAR_RISE_EDGES = 4;
  localparam int MAC_RISE_EDGES = 6;

  // Longest configuration message that the decoder holds whole
  localparam int CONFIG_MESSAGE_LIMIT = 72;

  // Reply checks
  typedef enum int {
    CHECK_MODEL,
    CHECK_NONE
  } check_e;

  // Frame outcomes
  typedef enum int {
    OUTCOME_FORWARD,
    OUTCOME_CONFIG,
    OUTCOME_VENDOR,
    OUTCOME_RUNT,
    OUTCOME_ETHERTYPE,
    OUTCOME_HEADER,
    OUTCOME_TYPE,
    OUTCOME_UNKNOWN
  } outcome_e;

  function automatic string counter_name(int index);
    case (index)
      RX_FRAMES:      return "RX_FRAMES";
      FWD_FRAMES:     return "FWD_FRAMES";
      DROP_ETHERTYPE: return "DROP_ETHERTYPE";
      DROP_HEADER:    return "DROP_HEADER";
      DROP_TYPE:      return "DROP_TYPE";
      DROP_RUNT:      return "DROP_RUNT";
      DROP_UNKNOWN:   return "DROP_UNKNOWN";
      SHORT_FRAMES:   return "SHORT_FRAMES";
      SEQ_ERRORS:     return "SEQ_ERRORS";
      default:        return "MAC_RESET_CUTS";
    endcase
  endfunction

  // Xorshift generator, so that runs repeat on RTL and netlists alike
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function byte unsigned nonzero_byte();
      return byte'(1 + next() % 255);
    endfunction
  endclass

  // Message expected on a lane
  class Expect;
    byte unsigned data[$];
    int port;
    int lane;
    int carrier;
    int serial;
    bit cut;
    int cut_min;
    int cut_max;
    longint start_cycle;

    function int beats();
      return (data.size() + 7) / 8;
    endfunction

    // Compare a received message. A cut message ends in the beat of its last
    // byte received, or at the stated end, and is zero after that byte.
    function bit accepts(input byte unsigned got[$]);
      int first_difference;
      int last_nonzero;
      if (!cut && got.size() != data.size()) return 0;
      if (got.size() > data.size()) return 0;
      first_difference = got.size();
      for (int i = 0; i < got.size(); i++) begin
        if (got[i] != data[i]) begin
          first_difference = i;
          break;
        end
      end
      if (!cut) return first_difference == data.size();
      last_nonzero = -1;
      for (int i = 0; i < got.size(); i++) begin
        if (got[i] != 0) last_nonzero = i;
      end
      for (int reached = cut_min; reached <= cut_max; reached++) begin
        int size = (reached + 7) / 8 * 8;
        if (size > data.size()) size = data.size();
        if (got.size() == size && reached <= first_difference && reached > last_nonzero) return 1;
      end
      return 0;
    endfunction

    function string describe();
      return $sformatf("port %0d message %0d (%0d bytes%s) to lane %0d carrier %0d",
                       port, serial, data.size(), cut ? string'(", cut") : string'(""), lane, carrier);
    endfunction
  endclass

  // Fields of a frame to build
  class Fields;
    bit vlan = 0;
    bit double_vlan = 0;
    logic [15:0] ethertype = 16'hAEFE;
    logic [3:0] revision = 4'd1;
    logic [2:0] reserved = 3'd0;
    bit concatenation = 0;
    byte unsigned message_type = 8'h00;
    int payload_size = 100;
    logic [15:0] stream_id = 16'h0000;
    byte unsigned sequence_number = 8'h00;
    int frame_length = -1;
    int trailer = 0;
    byte unsigned body[$];
  endclass

  // Frame on an ingress port
  class Frame;
    byte unsigned data[$];
    int gap;
    int beat_gap;
    int port;
    int serial;
    outcome_e outcome;
    bit short_frame;
    bit sequence_race;
    int message_start;
    int message_length;
    int sent_beats;
    int passed_beats;
    bit started;
    bit lost;
    bit generated;
    bit header_cut;
    Expect message;

    function int beats();
      return (data.size() + 7) / 8;
    endfunction

    function int beats_of_message();
      return (message_length + 7) / 8;
    endfunction
  endclass

  // Configuration command and its reply
  class Command;
    byte unsigned opcode;
    byte unsigned target;
    int address;
    logic [31:0] data;
    check_e check;
    logic [31:0] result;
  endclass

  // Keep mask of the last beat
  function automatic logic [7:0] keep_for(int bytes);
    return 8'((32'd1 << bytes) - 1);
  endfunction

  function automatic bit keep_is_last_form(logic [7:0] keep);
    for (int k = 1; k <= 8; k++) begin
      if (keep == keep_for(k)) return 1;
    end
    return 0;
  endfunction

  // Build a frame, numbering its payload with the port and serial
  function automatic Frame build_frame(Fields fields, int port, int serial, Random random);
    Frame frame = new;
    byte unsigned message[$];

    frame.port = port;
    frame.serial = serial;

    // Ethernet header
    frame.data = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01,
                   8'h02, 8'h00, 8'h5E, 8'h20, 8'h00, 8'(port)};
    if (fields.vlan || fields.double_vlan) begin
      frame.data.push_back(8'h81);
      frame.data.push_back(8'h00);
      frame.data.push_back(8'h20 | 8'(port));
      frame.data.push_back(8'h07);
    end
    if (fields.double_vlan) begin
      frame.data.push_back(8'h81);
      frame.data.push_back(8'h00);
      frame.data.push_back(8'h00);
      frame.data.push_back(8'h09);
    end
    frame.data.push_back(fields.ethertype[15:8]);
    frame.data.push_back(fields.ethertype[7:0]);

    // eCPRI common header
    message.push_back({fields.revision, fields.reserved, fields.concatenation});
    message.push_back(fields.message_type);
    message.push_back(8'(fields.payload_size >> 8));
    message.push_back(8'(fields.payload_size));

    // Payload
    if (fields.body.size() > 0) begin
      foreach (fields.body[i]) message.push_back(fields.body[i]);
    end else begin
      message.push_back(fields.stream_id[15:8]);
      message.push_back(fields.stream_id[7:0]);
      message.push_back(fields.sequence_number);
      message.push_back(random.nonzero_byte());
      message.push_back(8'hA0 | 8'(port));
      message.push_back(8'(1 + (serial >> 16) % 255));
      message.push_back(8'(1 + (serial >> 8) % 255));
      message.push_back(8'(1 + serial % 255));
    end
    while (message.size() < 4 + fields.payload_size) message.push_back(random.nonzero_byte());
    while (message.size() > 4 + fields.payload_size) void'(message.pop_back());
    foreach (message[i]) frame.data.push_back(message[i]);

    // Ethernet padding to the minimum frame, and a trailer
    while (frame.data.size() < 60) frame.data.push_back(random.nonzero_byte());
    repeat (fields.trailer) frame.data.push_back(random.nonzero_byte());

    // Truncation for short frames and runts
    if (fields.frame_length >= 0) begin
      while (frame.data.size() > fields.frame_length) void'(frame.data.pop_back());
      while (frame.data.size() < fields.frame_length) frame.data.push_back(random.nonzero_byte());
    end
    return frame;
  endfunction

  // Bench state, model and checks
  // Keep them in a class, because Verilator never inlines class methods.
  class Bench;

    // Run state
    string test_name;
    string phase_name = "start";
    Random random;
    bit failed = 0;
    longint cycle = 0;
    longint watchdog_cycles = 60000;
    bit judge_outputs = 0;

    // Model of the tables and counters
    logic [31:0] stream_model [8][256];
    logic [31:0] sequence_model [8][256];
    longint unsigned counter_model [8][COUNTERS];
    longint unsigned vendor_drops_model = 0;
    longint unsigned cmd_errors_model = 0;
    longint unsigned msg_discards_model = 0;
    byte unsigned next_sequence [8][256];
    int serial_count [8];
    bit used_queue [8][16];

    // Scoreboard
    Expect expected [8][16][8][$];
    byte unsigned assembly [8][16][$];
    int null_count [8];
    longint expected_beats = 0;
    longint delivered_beats = 0;
    longint delivered_messages = 0;
    longint delivery_max [8];

    // Carriers of every lane's beats, in the order sent
    bit turn_log_on = 0;
    int turn_log [8][$];

    // Lane logs for the burst test
    bit lane_log_on = 0;
    longint lane_log_cycle [8][$];
    int lane_log_carrier [8][$];
    int carrier0_ports [$];

    // MAC drivers
    Frame tx_queue [8][$];
    Frame current [8];
    int idle_left [8];
    bit port_live [8];
    bit ready_fell [8];
    bit first_ready_valid [8];
    int mac_reset_edges [8];
    int mac_release_edges [8];
    int mac_reset_held [8];
    int core_reset_mac_edges [8];
    int table_clear_mac_edges [8];
    bit rise_checked [8];
    longint stall_cycles [8];
    int stall_run [8];
    bit count_stalls = 0;
    logic [63:0] drive_data [8];
    logic [7:0] drive_keep [8];
    logic drive_last [8];
    logic drive_valid [8];

    // Ingress slice of each port, beats in the order taken at rx
    Frame slice_frame [8][$];
    int slice_beat [8][$];
    int slice_arrived [8];
    Frame partition_frame [8];

    // Beats that an ingress slice kept through a core reset
    int kept_beats = 0;
    int kept_starts = 0;
    int kept_discards = 0;

    // Rate windows
    bit rate_window = 0;
    longint window_rx_beats [8];
    longint window_lane_beats [8];

    // Lane and status readiness, in percent of cycles
    int lane_ready_percent [8];
    int status_ready_percent = 100;
    bit status_hold_low = 0;

    // Lanes stopped and released in bursts
    bit lane_bursts = 0;
    bit lane_going [8];
    int lane_phase_left [8];

    // Lanes ready in every second cycle
    bit lane_alternate [8];

    // Ready cycles given to a stopped lane
    int lane_pulse [8];

    // Messages delivered in a window, by lane, carrier and port
    bit count_messages = 0;
    int window_messages [8][16][8];

    // Ports in the order their messages complete on every queue and lane
    int queue_ports [8][16][$];
    int lane_ports [8][$];

    // Output hold checks
    logic [63:0] held_data [8];
    logic [7:0] held_keep [8];
    logic held_last [8];
    logic [3:0] held_dest [8];
    bit held [8];
    logic [31:0] status_held_data;
    bit status_held = 0;

    // Core reset
    int core_reset_edges = 0;
    longint core_release_cycle = -1000;
    realtime core_reset_time = 0;
    realtime table_clear_time = -1;

    // Configuration
    Command pending [$];
    Command batch [$];
    logic [31:0] replies [$];
    int replies_outstanding = 0;
    int replies_checked = 0;
    bit config_busy = 0;
    bit config_vlan = 0;
    int config_trailer = 0;
    byte unsigned config_tail [$];
    int latency_expect = -1;

    // Traffic generators
    bit traffic_on [8];
    int traffic_streams [8][$];
    int traffic_payload_min [8];
    int traffic_payload_max [8];
    int traffic_gap_max [8];
    int traffic_vlan_percent [8];
    int traffic_drop_percent [8];

    // Start from known values, as netlist runs fill what is left unset
    function new();
      random = new(1);
      for (int p = 0; p < 8; p++) begin
        lane_ready_percent[p] = 100;
        lane_going[p] = 1;
        lane_phase_left[p] = 0;
        lane_alternate[p] = 0;
        lane_pulse[p] = 0;
        drive_valid[p] = 1'b0;
        drive_data[p] = '0;
        drive_keep[p] = '0;
        drive_last[p] = 1'b0;
        serial_count[p] = 0;
        null_count[p] = 0;
        current[p] = null;
        idle_left[p] = 0;
        first_ready_valid[p] = 0;
        mac_reset_edges[p] = 0;
        mac_release_edges[p] = 1000;
        mac_reset_held[p] = 0;
        slice_arrived[p] = 0;
        partition_frame[p] = null;
        stall_cycles[p] = 0;
        stall_run[p] = 0;
        window_rx_beats[p] = 0;
        window_lane_beats[p] = 0;
        delivery_max[p] = 0;
        held[p] = 0;
        traffic_on[p] = 0;
        traffic_payload_min[p] = 4;
        traffic_payload_max[p] = 100;
        traffic_gap_max[p] = 0;
        traffic_vlan_percent[p] = 0;
        traffic_drop_percent[p] = 0;
        for (int i = 0; i < 256; i++) next_sequence[p][i] = 8'd0;
        for (int c = 0; c < 16; c++) used_queue[p][c] = 0;
      end
      core_reset_model();
    endfunction

    // -------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------

    function void fail(string text);
      if (!failed) begin
        failed = 1;
        $display("[%0d] %s: %s", cycle, test_name, phase_name);
        $display("BENCH FAIL %s", text);
      end
      $finish;
    endfunction

    function void phase(string name);
      phase_name = name;
      if (!failed) $display("[%0d] %s: %s", cycle, test_name, name);
    endfunction

    function void note(string text);
      if (!failed) $display("[%0d] %s", cycle, text);
    endfunction

    function void figure(string name, string value);
      if (!failed) $display("FIGURE %s %s", name, value);
    endfunction

    function void core_edge(logic core_reset_n);
      cycle++;
      if (core_reset_n) core_reset_edges = 0;
      else core_reset_edges++;
      if (core_reset_edges == 1) core_reset_time = $realtime;
      if (core_reset_n && cycle == core_release_cycle + TABLE_CLEAR_EDGES) table_clear_time = $realtime;
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still busy after %0d core cycles", cycle));
    endfunction

    // -------------------------------------------------------------------
    // Frame classification and the expected message
    // -------------------------------------------------------------------

    function void count(int port, int index);
      counter_model[port][index] = counter_model[port][index] + 1;
    endfunction

    function logic [31:0] sequence_update(logic [31:0] entry, byte unsigned number, output bit error);
      logic [15:0] errors = entry[23:8];
      error = entry[31] && number != entry[7:0];
      if (error && errors != 16'hFFFF) errors = errors + 1;
      return {1'b1, 7'd0, errors, 8'(number + 1)};
    endfunction

    function void check_sequence(int port, int index, byte unsigned number);
      bit error;
      sequence_model[port][index] = sequence_update(sequence_model[port][index], number, error);
      if (error) count(port, SEQ_ERRORS);
    endfunction

    function void classify(Frame frame);
      int port = frame.port;
      int length = frame.data.size();
      int start = 14;
      logic [15:0] ethertype;
      byte unsigned header;
      byte unsigned message_type;
      logic [15:0] stream_id;
      logic [31:0] entry;
      int forwarded;
      Expect message;

      count(port, RX_FRAMES);

      // A MAC reset ends this frame before byte 8 of its message
      if (frame.header_cut) begin
        frame.outcome = OUTCOME_RUNT;
        count(port, DROP_RUNT);
        return;
      end

      // Runt check on the bytes present
      if (length >= 14 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00) start = 18;
      frame.message_start = start;
      if (length < start + 8) begin
        frame.outcome = OUTCOME_RUNT;
        count(port, DROP_RUNT);
        return;
      end

      // Ethertype, header and type
      ethertype = {frame.data[start - 2], frame.data[start - 1]};
      if (ethertype != 16'hAEFE) begin
        frame.outcome = OUTCOME_ETHERTYPE;
        count(port, DROP_ETHERTYPE);
        return;
      end
      header = frame.data[start];
      if (header[7:4] != 4'd1 || header[0] || {frame.data[start + 2], frame.data[start + 3]} < 16'd4) begin
        frame.outcome = OUTCOME_HEADER;
        count(port, DROP_HEADER);
        return;
      end
      message_type = frame.data[start + 1];
      if (message_type != 8'h00 && message_type != 8'h02 && message_type != 8'h80) begin
        frame.outcome = OUTCOME_TYPE;
        count(port, DROP_TYPE);
        return;
      end
      frame.message_length = 4 + int'({frame.data[start + 2], frame.data[start + 3]});
      frame.short_frame = length < start + frame.message_length;

      // A short message ends in the beat of its last byte, or at the stated end
      forwarded = frame.message_length;
      if (frame.short_frame) begin
        forwarded = (length - start + 7) / 8 * 8;
        if (forwarded > frame.message_length) forwarded = frame.message_length;
      end

      // Configuration and vendor messages. The decoder discards a short message
      // and one longer than it can hold, without a reply.
      if (message_type == 8'h80) begin
        count(port, FWD_FRAMES);
        if (frame.short_frame) count(port, SHORT_FRAMES);
        if (port == 0) begin
          frame.outcome = OUTCOME_CONFIG;
          if (frame.short_frame || frame.message_length > CONFIG_MESSAGE_LIMIT) msg_discards_model++;
        end else begin
          frame.outcome = OUTCOME_VENDOR;
          vendor_drops_model = vendor_drops_model + longint'((forwarded + 7) / 8);
        end
        return;
      end

      // Stream lookup
      stream_id = {frame.data[start + 4], frame.data[start + 5]};
      entry = stream_model[port][stream_id[7:0]];
      if (!entry[31] || entry[15:8] != stream_id[15:8]) begin
        frame.outcome = OUTCOME_UNKNOWN;
        count(port, DROP_UNKNOWN);
        return;
      end
      frame.outcome = OUTCOME_FORWARD;
      count(port, FWD_FRAMES);
      if (frame.short_frame) count(port, SHORT_FRAMES);
      if (!frame.sequence_race) check_sequence(port, int'(stream_id[7:0]), frame.data[start + 6]);

      // Expected message, with zeros after the last byte of a short frame
      message = new;
      message.port = port;
      message.serial = frame.serial;
      message.lane = int'(entry[6:4]);
      message.carrier = int'(entry[3:0]);
      message.start_cycle = cycle;
      for (int i = 0; i < forwarded; i++) begin
        message.data.push_back(start + i < length ? frame.data[start + i] : 8'h00);
      end
      frame.message = message;
      expected[message.lane][message.carrier][port].push_back(message);
      expected_beats = expected_beats + longint'(message.beats());
      used_queue[message.lane][message.carrier] = 1;
    endfunction

    // -------------------------------------------------------------------
    // MAC drivers
    // -------------------------------------------------------------------

    function void drive_beat(int p);
      Frame frame = current[p];
      int beat = frame.sent_beats;
      for (int j = 0; j < 8; j++) begin
        int index = 8 * beat + j;
        if (index < frame.data.size()) begin
          drive_data[p][8 * j +: 8] = frame.data[index];
          drive_keep[p][j] = 1'b1;
        end else begin
          drive_data[p][8 * j +: 8] = 8'hC3 ^ 8'(37 * j);
          drive_keep[p][j] = 1'b0;
        end
      end
      drive_last[p] = beat == frame.beats() - 1;
      drive_valid[p] = 1'b1;
    endfunction

    function void beat_accepted(int p);
      Frame frame = current[p];
      frame.started = 1;
      slice_frame[p].push_back(frame);
      slice_beat[p].push_back(frame.sent_beats);
      slice_arrived[p] = 1;
      frame.sent_beats++;
      if (rate_window) window_rx_beats[p]++;
      if (frame.sent_beats == frame.beats()) begin
        current[p] = null;
      end
    endfunction

    // Pass a beat from the slice into the partition. A frame whose first beat arrives before
    // the partition reopens after a core reset is lost whole.
    function void beat_passed(int p);
      Frame frame = slice_frame[p].pop_front();
      int beat = slice_beat[p].pop_front();
      if (beat == 0) begin
        if (port_live[p] && !frame.lost) classify(frame);
        else frame.lost = 1;
        partition_frame[p] = frame;
      end
      frame.passed_beats++;
      if (beat == frame.beats() - 1) partition_frame[p] = null;
    endfunction

    // Track the slice's output, whose ready is the partition's ready one MAC cycle late
    function void slice_edge(int p, logic partition_ready);
      if (partition_ready === 1'b1 && slice_frame[p].size() > slice_arrived[p]) beat_passed(p);
      slice_arrived[p] = 0;
    endfunction

    // Beats that the slice holds when the partition reopens after a core reset
    function void count_kept(int p);
      foreach (slice_frame[p][i]) begin
        kept_beats++;
        if (slice_beat[p][i] == 0) kept_starts++;
        else if (slice_frame[p][i].lost) kept_discards++;
      end
    endfunction

    // Step one MAC clock edge of port p
    function void mac_edge(int p, logic mac_reset_n, logic core_reset_n, logic tready, logic tvalid);
      bit accepted;

      // Clear the slice in a MAC reset and hold the next frame
      if (!mac_reset_n) begin
        mac_reset_edges[p]++;
        mac_release_edges[p] = 0;
        mac_reset_held[p] = mac_reset_edges[p];
        rise_checked[p] = 0;
        if (judge_outputs && mac_reset_edges[p] >= 2 && tready !== 1'b0) begin
          fail($sformatf("rx%0d_tready is %b while mac%0d_rst_n is asserted", p, tready, p));
        end
        if (tready === 1'b0) ready_fell[p] = 1;
        slice_frame[p].delete();
        slice_beat[p].delete();
        slice_arrived[p] = 0;
        partition_frame[p] = null;
        if (current[p] == null && tx_queue[p].size() > 0) begin
          current[p] = tx_queue[p].pop_front();
          idle_left[p] = 0;
          drive_beat(p);
        end
        return;
      end
      mac_reset_edges[p] = 0;
      if (mac_release_edges[p] < 1000) mac_release_edges[p]++;

      // Fall in a core reset, counted from the first core_clk edge that saw it
      if (!core_reset_n) begin
        if (core_reset_edges > 0 && $realtime > core_reset_time) core_reset_mac_edges[p]++;
        if (judge_outputs && core_reset_mac_edges[p] > RESET_FALL_EDGES && tready !== 1'b0) begin
          fail($sformatf("rx%0d_tready is %b after MAC edge %0d of the core reset, expected low from edge %0d",
                         p, tready, core_reset_mac_edges[p] - 1, RESET_FALL_EDGES));
        end
      end else if (tready === 1'b1 && cycle - core_release_cycle < 256) begin
        fail($sformatf("rx%0d_tready rose %0d cycles after the core reset ended, before the 256-cycle table clear",
                       p, cycle - core_release_cycle));
      end
      if (judge_outputs && $isunknown(tready)) fail($sformatf("rx%0d_tready is unknown", p));

      // Rise after the resets, from the end of the table clear and from the MAC reset's release
      if (core_reset_n && table_clear_time >= 0 && $realtime > table_clear_time && table_clear_mac_edges[p] < 1000) begin
        table_clear_mac_edges[p]++;
      end
      if (judge_outputs && core_reset_n && !rise_checked[p]) begin
        bit due = table_clear_mac_edges[p] > CLEAR_RISE_EDGES && mac_release_edges[p] > MAC_RISE_EDGES;
        if (tready === 1'b1) begin
          rise_checked[p] = 1;
          if (!due) begin
            fail($sformatf("rx%0d_tready rose at MAC edge %0d after the table clear and %0d after mac%0d_rst_n's release, expected at edges %0d and %0d or later",
                           p, table_clear_mac_edges[p] - 1, mac_release_edges[p] - 1, p, CLEAR_RISE_EDGES, MAC_RISE_EDGES));
          end
        end else if (due && mac_reset_held[p] >= 8) begin
          rise_checked[p] = 1;
          fail($sformatf("rx%0d_tready is still low at MAC edge %0d after the table clear and %0d after mac%0d_rst_n's release, expected high from edges %0d and %0d",
                         p, table_clear_mac_edges[p] - 1, mac_release_edges[p] - 1, p, CLEAR_RISE_EDGES, MAC_RISE_EDGES));
        end
      end

      // First ready cycle after a reset
      if (tready !== 1'b1) begin
        ready_fell[p] = 1;
      end else if (ready_fell[p] && !port_live[p]) begin
        port_live[p] = 1;
        first_ready_valid[p] = tvalid;
        count_kept(p);
      end

      // Beat from the slice into the partition
      slice_edge(p, tready);

      // Handshake
      accepted = tvalid && tready;
      if (tvalid && !tready) begin
        if (count_stalls) stall_cycles[p]++;
        stall_run[p]++;
      end else begin
        stall_run[p] = 0;
      end
      if (accepted) begin
        beat_accepted(p);
        if (current[p] != null) idle_left[p] = current[p].beat_gap;
      end

      // Next beat
      if (tvalid && !accepted) return;
      if (current[p] == null && tx_queue[p].size() > 0) begin
        current[p] = tx_queue[p].pop_front();
        idle_left[p] = idle_left[p] + current[p].gap;
      end
      if (current[p] == null || idle_left[p] > 0) begin
        if (idle_left[p] > 0) idle_left[p]--;
        drive_valid[p] = 1'b0;
        return;
      end
      drive_beat(p);
    endfunction

    function bit ports_idle();
      for (int p = 0; p < 8; p++) begin
        if (tx_queue[p].size() > 0 || current[p] != null) return 0;
      end
      return 1;
    endfunction

    function bit port_idle(int p);
      return tx_queue[p].size() == 0 && current[p] == null;
    endfunction

    function bit port_mid_frame(int p, int done, int remaining);
      return current[p] != null && current[p].started && current[p].sent_beats >= done &&
             current[p].beats() - current[p].sent_beats >= remaining;
    endfunction

    // -------------------------------------------------------------------
    // Lanes and scoreboard
    // -------------------------------------------------------------------

    function string message_text(byte unsigned data[$]);
      string text = "";
      for (int i = 0; i < data.size() && i < 12; i++) text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

    function string mismatch_text(int l, int c);
      string text = $sformatf("lane %0d carrier %0d: message of %0d bytes (%s...) matches no expected message",
                              l, c, assembly[l][c].size(), message_text(assembly[l][c]));
      bit any = 0;
      for (int p = 0; p < 8; p++) begin
        if (expected[l][c][p].size() > 0) begin
          Expect head = expected[l][c][p][0];
          int difference = -1;
          for (int i = 0; i < head.data.size() && i < assembly[l][c].size(); i++) begin
            if (assembly[l][c][i] != head.data[i]) begin
              difference = i;
              break;
            end
          end
          any = 1;
          text = {text, $sformatf("; next from port %0d is message %0d of %0d bytes (%s...)",
                                  p, head.serial, head.data.size(), message_text(head.data))};
          if (difference >= 0) begin
            text = {text, $sformatf(", first difference at byte %0d: got %02x, expected %02x",
                                    difference, assembly[l][c][difference], head.data[difference])};
          end
        end
      end
      if (!any) text = {text, "; nothing was expected on this carrier"};
      return text;
    endfunction

    function void match_message(int l, int c);
      for (int p = 0; p < 8; p++) begin
        if (expected[l][c][p].size() > 0 && expected[l][c][p][0].accepts(assembly[l][c])) begin
          Expect head = expected[l][c][p].pop_front();
          delivered_beats = delivered_beats + longint'(head.beats());
          delivered_messages++;
          if (cycle - head.start_cycle > delivery_max[p]) delivery_max[p] = cycle - head.start_cycle;
          if (lane_log_on && l == 0 && c == 0) carrier0_ports.push_back(p);
          if (count_messages) window_messages[l][c][p]++;
          queue_ports[l][c].push_back(p);
          lane_ports[l].push_back(p);
          return;
        end
      end
      for (int p = 0; p < 8; p++) begin
        for (int i = 1; i < expected[l][c][p].size(); i++) begin
          if (expected[l][c][p][i].accepts(assembly[l][c])) begin
            fail($sformatf("lane %0d carrier %0d: %s arrived before %0d earlier message(s) of the same port and carrier",
                           l, c, expected[l][c][p][i].describe(), i));
          end
        end
      end
      fail(mismatch_text(l, c));
    endfunction

    function void lane_transfer(int l, logic [63:0] data, logic [7:0] keep, logic last, logic [3:0] dest);
      int c = int'(dest);

      if (rate_window) window_lane_beats[l]++;
      if (turn_log_on) turn_log[l].push_back(c);
      if (lane_log_on) begin
        lane_log_cycle[l].push_back(cycle);
        lane_log_carrier[l].push_back(c);
      end

      // Null transfers after a core reset
      if (null_count[l] < 16) begin
        if (keep != 8'h00 || last !== 1'b1 || data != 64'd0 || c != null_count[l]) begin
          fail($sformatf("lane %0d: expected null transfer %0d of 16 after core reset (tdest %0d, tkeep 00, tlast 1, tdata 0), got tdest %0d tkeep %02x tlast %b tdata %016x",
                         l, null_count[l], null_count[l], c, keep, last, data));
        end
        null_count[l]++;
        return;
      end

      // Beat form
      if (keep == 8'h00) begin
        fail($sformatf("lane %0d carrier %0d: transfer with tkeep 00 outside the null transfers after reset", l, c));
      end
      if (!last && keep != 8'hFF) fail($sformatf("lane %0d carrier %0d: tkeep %02x on a beat without tlast", l, c, keep));
      if (last && !keep_is_last_form(keep)) begin
        fail($sformatf("lane %0d carrier %0d: tkeep %02x on a last beat is not contiguous from bit 0", l, c, keep));
      end

      // Message assembly
      for (int j = 0; j < 8; j++) begin
        if (keep[j]) assembly[l][c].push_back(data[8 * j +: 8]);
      end
      if (assembly[l][c].size() > 70000) begin
        fail($sformatf("lane %0d carrier %0d: message longer than 70000 bytes without tlast", l, c));
      end
      if (last) begin
        match_message(l, c);
        assembly[l][c].delete();
      end
    endfunction

    // Step one core clock edge of lane l
    function bit lane_edge(int l, logic core_reset_n, logic valid, logic ready, logic [63:0] data, logic [7:0] keep,
                           logic last, logic [3:0] dest);
      if (!core_reset_n) begin
        if (judge_outputs && core_reset_edges >= 2 && valid !== 1'b0) begin
          fail($sformatf("lane%0d_tvalid is %b during core reset", l, valid));
        end
        held[l] = 0;
      end else if (judge_outputs) begin
        if ($isunknown(valid)) fail($sformatf("lane%0d_tvalid is unknown", l));

        // Hold rule
        if (held[l]) begin
          if (valid !== 1'b1) fail($sformatf("lane%0d_tvalid fell before the transfer", l));
          if (data !== held_data[l] || keep !== held_keep[l] || last !== held_last[l] || dest !== held_dest[l]) begin
            fail($sformatf("lane %0d: beat changed while tvalid high and tready low (tdest %0d->%0d tkeep %02x->%02x tlast %b->%b tdata %016x->%016x)",
                           l, held_dest[l], dest, held_keep[l], keep, held_last[l], last, held_data[l], data));
          end
        end

        if (valid === 1'b1) begin
          if ($isunknown({keep, last, dest})) fail($sformatf("lane %0d: tkeep, tlast or tdest unknown while tvalid high", l));
          if (ready) lane_transfer(l, data, keep, last, dest);
        end
        held[l] = valid === 1'b1 && !ready;
        held_data[l] = data;
        held_keep[l] = keep;
        held_last[l] = last;
        held_dest[l] = dest;
      end

      // Ready for the next cycle
      if (lane_pulse[l] > 0) begin
        lane_pulse[l]--;
        return 1;
      end
      if (lane_bursts) begin
        if (lane_phase_left[l] == 0) begin
          lane_going[l] = !lane_going[l];
          lane_phase_left[l] = lane_going[l] ? random.range(10, 150) : random.range(10, 120);
        end
        lane_phase_left[l]--;
        if (!lane_going[l]) return 0;
      end
      if (lane_alternate[l]) return cycle % 2 == 0;
      if (lane_ready_percent[l] >= 100) return 1;
      if (lane_ready_percent[l] <= 0) return 0;
      return random.chance(lane_ready_percent[l]);
    endfunction

    function bit all_delivered();
      for (int l = 0; l < 8; l++) begin
        for (int c = 0; c < 16; c++) begin
          if (assembly[l][c].size() > 0) return 0;
          for (int p = 0; p < 8; p++) begin
            if (expected[l][c][p].size() > 0) return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit queue_idle(int l, int c);
      if (assembly[l][c].size() > 0) return 0;
      for (int p = 0; p < 8; p++) begin
        if (expected[l][c][p].size() > 0) return 0;
      end
      return 1;
    endfunction

    // Longest time from a port's first beat to its message's end on a lane, messages still waiting included
    function longint port_delay(int p);
      longint delay = delivery_max[p];
      for (int l = 0; l < 8; l++) begin
        for (int c = 0; c < 16; c++) begin
          foreach (expected[l][c][p][i]) begin
            if (cycle - expected[l][c][p][i].start_cycle > delay) delay = cycle - expected[l][c][p][i].start_cycle;
          end
        end
      end
      return delay;
    endfunction

    function bit lane_open(int l);
      for (int c = 0; c < 16; c++) if (assembly[l][c].size() > 0) return 1;
      return 0;
    endfunction

    function string outstanding_text();
      string text = "";
      int shown = 0;
      for (int p = 0; p < 8; p++) begin
        if (!port_idle(p)) text = {text, $sformatf(" port %0d still sending (%0d frames queued);", p, tx_queue[p].size())};
      end
      for (int l = 0; l < 8; l++) begin
        for (int c = 0; c < 16; c++) begin
          for (int p = 0; p < 8; p++) begin
            if (expected[l][c][p].size() > 0 && shown < 6) begin
              text = {text, $sformatf(" %0d message(s) missing, next %s;",
                                      expected[l][c][p].size(), expected[l][c][p][0].describe())};
              shown++;
            end
          end
          if (assembly[l][c].size() > 0 && shown < 6) begin
            text = {text, $sformatf(" lane %0d carrier %0d holds an open message of %0d bytes;",
                                    l, c, assembly[l][c].size())};
            shown++;
          end
        end
      end
      return text;
    endfunction

    // Empty the logs of every lane
    function void lane_log_clear();
      for (int l = 0; l < 8; l++) begin
        lane_log_cycle[l].delete();
        lane_log_carrier[l].delete();
      end
    endfunction

    // Count the transfers of lane l in consecutive cycles from the first one at or after a cycle
    function int first_run(int l, longint first_cycle, int carrier);
      int run = 0;
      longint previous = 0;
      foreach (lane_log_cycle[l][i]) begin
        if (lane_log_cycle[l][i] >= first_cycle && (carrier < 0 || lane_log_carrier[l][i] == carrier)) begin
          if (run > 0 && lane_log_cycle[l][i] != previous + 1) return run;
          run++;
          previous = lane_log_cycle[l][i];
        end
      end
      return run;
    endfunction

    function string cycles_text(int l, int first, int carrier, int count);
      string text = "";
      foreach (lane_log_cycle[l][i]) begin
        if (i >= first && count > 0 && (carrier < 0 || lane_log_carrier[l][i] == carrier)) begin
          text = {text, $sformatf("%s+%0d", text == "" ? string'("") : string'(" "), lane_log_cycle[l][i] - lane_log_cycle[l][first])};
          count--;
        end
      end
      return text;
    endfunction

    // Longest run in consecutive cycles among a carrier's next count beats from index first
    function int longest_run(int l, int first, int carrier, int count);
      int longest = 0;
      int run = 0;
      longint previous = 0;
      foreach (lane_log_cycle[l][i]) begin
        if (i >= first && count > 0 && (carrier < 0 || lane_log_carrier[l][i] == carrier)) begin
          if (run > 0 && lane_log_cycle[l][i] == previous + 1) run++;
          else run = 1;
          if (run > longest) longest = run;
          previous = lane_log_cycle[l][i];
          count--;
        end
      end
      return longest;
    endfunction

    // Index in the log of lane l of the beat after a carrier's first n beats
    function int log_index_after(int l, int carrier, int beats);
      int seen = 0;
      foreach (lane_log_cycle[l][i]) begin
        if (lane_log_carrier[l][i] == carrier) begin
          if (seen == beats) return i;
          seen++;
        end
      end
      return -1;
    endfunction

    // Check that lane l sent its carriers in turn from beat `first` on. Each beat must come
    // from the first carrier after the one before it, in the order c+1 to 15 and 0 to c,
    // that still has beats not yet sent.
    function void check_turns(int l, int first);
      int left [16];
      string text = "";
      for (int c = 0; c < 16; c++) left[c] = 0;
      foreach (turn_log[l][i]) left[turn_log[l][i]]++;
      foreach (turn_log[l][i]) begin
        if (i >= first) begin
          int previous = turn_log[l][i - 1];
          int next = -1;
          for (int step = 1; step <= 16 && next < 0; step++) begin
            if (left[(previous + step) % 16] > 0) next = (previous + step) % 16;
          end
          if (turn_log[l][i] != next) begin
            for (int k = first > 4 ? first - 4 : 0; k < turn_log[l].size() && k <= i + 4; k++) text = {text, $sformatf(" %0d", turn_log[l][k])};
            fail($sformatf("lane %0d: beat %0d since the lane was stopped came from carrier %0d, expected carrier %0d, the next one after carrier %0d with beats waiting (carriers around it:%s)",
                           l, i, turn_log[l][i], next, previous, text));
          end
        end
        left[turn_log[l][i]]--;
      end
    endfunction

    // -------------------------------------------------------------------
    // Status port
    // -------------------------------------------------------------------

    function bit status_edge(logic core_reset_n, logic valid, logic ready, logic [31:0] data);
      if (!core_reset_n) begin
        if (judge_outputs && core_reset_edges >= 2 && valid !== 1'b0) fail($sformatf("status_valid is %b during core reset", valid));
        status_held = 0;
      end else if (judge_outputs) begin
        if ($isunknown(valid)) fail("status_valid is unknown");
        if (status_held) begin
          if (valid !== 1'b1) fail("status_valid fell before the transfer");
          if (data !== status_held_data) begin
            fail($sformatf("status_data changed from %08x to %08x while status_valid high and status_ready low",
                           status_held_data, data));
          end
        end
        if (valid === 1'b1 && ready) begin
          if (replies_outstanding == 0) fail($sformatf("unexpected reply %08x on the status port", data));
          if ($isunknown(data)) fail("status_data unknown in a transfer");
          replies.push_back(data);
          replies_outstanding--;
        end
        status_held = valid === 1'b1 && !ready;
        status_held_data = data;
      end

      // Ready for the next cycle
      if (status_hold_low) return 0;
      if (status_ready_percent >= 100) return 1;
      return random.chance(status_ready_percent);
    endfunction

    // -------------------------------------------------------------------
    // Configuration commands and replies
    // -------------------------------------------------------------------

    function Command cfg_command(byte unsigned opcode, int target, int address, logic [31:0] data,
                                 check_e check = CHECK_MODEL);
      Command command = new;
      command.opcode = opcode;
      command.target = byte'(target);
      command.address = address;
      command.data = data;
      command.check = check;
      pending.push_back(command);
      return command;
    endfunction

    function void cfg_read(int target, int address);
      void'(cfg_command(OP_READ, target, address, 32'd0));
    endfunction

    function void cfg_write(int target, int address, logic [31:0] data);
      void'(cfg_command(OP_WRITE, target, address, data));
    endfunction

    function Command cfg_capture(int target, int address);
      return cfg_command(OP_READ, target, address, 32'd0, CHECK_NONE);
    endfunction

    function logic [31:0] stream_entry(bit valid, byte unsigned tag, int lane, int carrier);
      return {valid, 15'd0, tag, 1'b0, 3'(lane), 4'(carrier)};
    endfunction

    function void set_stream(int port, int index, byte unsigned tag, int lane, int carrier);
      cfg_write(port, REG_STREAM + index, stream_entry(1'b1, tag, lane, carrier));
    endfunction

    function bit address_known(int target, int address);
      if (target < 8) return address >= 0 && address <= REG_COUNTERS + COUNTERS - 1;
      if (address >= REG_ID && address <= REG_MSG_DISCARDS) return 1;
      if (address >= REG_CREDIT && address < REG_CREDIT + 128) return 1;
      if (address >= REG_LOCK && address < REG_LOCK + 128) return 1;
      return 0;
    endfunction

    function bit command_valid(Command command);
      if (command.opcode != OP_READ && command.opcode != OP_WRITE) return 0;
      if (command.target > 8) return 0;
      return address_known(int'(command.target), command.address & 'hFFFF);
    endfunction

    function void apply_write(Command command);
      int target = int'(command.target);
      int address = command.address;
      if (target < 8) begin
        if (address < REG_SEQUENCE) begin
          stream_model[target][address] = command.data;
        end else if (address < REG_COUNTERS) begin
          sequence_model[target][address - REG_SEQUENCE] = command.data;
        end else begin
          counter_model[target][address - REG_COUNTERS] = 0;
        end
      end else if (address == REG_VENDOR_DROPS) begin
        vendor_drops_model = 0;
      end else if (address == REG_CMD_ERRORS) begin
        cmd_errors_model = 0;
      end else if (address == REG_MSG_DISCARDS) begin
        msg_discards_model = 0;
      end
    endfunction

    function void check_counter(string label, int port, int index, logic [31:0] got);
      longint model = longint'(counter_model[port][index]);
      if (longint'(got) != model) begin
        fail($sformatf("%s: port %0d %s reads %0d, expected %0d", label, port, counter_name(index), got, model));
      end
    endfunction

    // Check one reply against the model, then apply the command to the model
    function void check_reply(Command command);
      logic [31:0] got = command.result;
      logic [31:0] want;
      int target = int'(command.target);
      int address = command.address;
      string operation;
      string label;

      if (command.opcode == OP_READ) operation = "read";
      else if (command.opcode == OP_WRITE) operation = "write";
      else operation = $sformatf("opcode 0x%02x", command.opcode);
      label = $sformatf("%s target %0d address 0x%03x", operation, target, address);

      if (!command_valid(command)) begin
        if (got !== ERROR_REPLY) fail($sformatf("%s: reply %08x, expected the error reply ffffffff", label, got));
        cmd_errors_model = cmd_errors_model + 1;
        return;
      end
      if (command.opcode == OP_WRITE) begin
        if (got !== 32'd0) fail($sformatf("%s: reply %08x, expected 00000000", label, got));
        apply_write(command);
        return;
      end
      if (command.check == CHECK_NONE) return;

      if (target < 8) begin
        if (address >= REG_COUNTERS) begin
          check_counter(label, target, address - REG_COUNTERS, got);
          return;
        end
        want = address < REG_SEQUENCE ? stream_model[target][address] : sequence_model[target][address - REG_SEQUENCE];
      end else if (address == REG_ID) begin
        want = ID_VALUE;
      end else if (address == REG_LAT_MAX) begin
        if (latency_expect >= 0 && got !== 32'(latency_expect)) begin
          fail($sformatf("%s: LAT_MAX reads %0d, expected %0d", label, got, latency_expect));
        end
        return;
      end else if (address == REG_VENDOR_DROPS) begin
        want = 32'(vendor_drops_model);
      end else if (address == REG_CMD_ERRORS) begin
        want = 32'(cmd_errors_model);
      end else if (address == REG_MSG_DISCARDS) begin
        want = 32'(msg_discards_model);
      end else if (address < REG_LOCK) begin
        want = QUEUE_CREDITS;
      end else begin
        if ((got & 32'hFFFF_FFF8) !== 32'd0) begin
          fail($sformatf("%s: LOCK of lane %0d carrier %0d reads %08x, expected free (bit 3 and bits 31:4 clear)",
                         label, (address - REG_LOCK) / 16, (address - REG_LOCK) % 16, got));
        end
        return;
      end
      if (got !== want) fail($sformatf("%s: reply %08x, expected %08x", label, got, want));
    endfunction

    function Frame config_frame();
      Fields fields = new;
      fields.message_type = 8'h80;
      fields.payload_size = 4 + 8 * batch.size() + config_tail.size();
      fields.vlan = config_vlan;
      fields.trailer = config_trailer;
      repeat (4) fields.body.push_back(random.nonzero_byte());
      foreach (batch[i]) begin
        fields.body.push_back(batch[i].opcode);
        fields.body.push_back(batch[i].target);
        fields.body.push_back(8'(batch[i].address >> 8));
        fields.body.push_back(8'(batch[i].address));
        fields.body.push_back(batch[i].data[31:24]);
        fields.body.push_back(batch[i].data[23:16]);
        fields.body.push_back(batch[i].data[15:8]);
        fields.body.push_back(batch[i].data[7:0]);
      end
      foreach (config_tail[i]) fields.body.push_back(config_tail[i]);
      return make_frame(0, fields);
    endfunction

    // Port 0 counts its own configuration frame, so read those counters only from a message's last beat
    function bit ends_message(Command command);
      return command.target == 0 &&
             (command.address == REG_COUNTERS + RX_FRAMES || command.address == REG_COUNTERS + FWD_FRAMES);
    endfunction

    // Take up to 8 pending commands and send them as one message on port 0
    function void send_batch(int limit = 8);
      batch.delete();
      while (pending.size() > 0 && batch.size() < limit) begin
        batch.push_back(pending.pop_front());
        if (ends_message(batch[batch.size() - 1])) break;
      end
      if (replies.size() > 0) fail($sformatf("unexpected reply %08x on the status port", replies[0]));
      replies_outstanding = replies_outstanding + batch.size();
      tx_queue[0].push_back(config_frame());
    endfunction

    // Configuration message without a whole command, which gets no reply
    function void send_commandless();
      batch.delete();
      tx_queue[0].push_back(config_frame());
    endfunction

    // Message of pending commands that the decoder must discard whole, without a reply
    function Frame discarded_message(int commands, int vlan = 0);
      Frame frame;
      batch.delete();
      repeat (commands) batch.push_back(pending.pop_front());
      config_vlan = vlan;
      frame = config_frame();
      config_vlan = 0;
      batch.delete();
      return frame;
    endfunction

    function void check_batch();
      foreach (batch[i]) begin
        batch[i].result = replies.pop_front();
        check_reply(batch[i]);
        replies_checked++;
      end
    endfunction

    function string batch_text();
      return $sformatf("%0d of %0d replies (first command: opcode %0d target %0d address 0x%03x)",
                       replies.size(), batch.size(), batch[0].opcode, batch[0].target, batch[0].address);
    endfunction

    function void check_counters();
      for (int p = 1; p < 8; p++) begin
        for (int k = 0; k < COUNTERS; k++) cfg_read(p, REG_COUNTERS + k);
      end
      for (int k = DROP_ETHERTYPE; k < COUNTERS; k++) cfg_read(0, REG_COUNTERS + k);
      cfg_read(0, REG_COUNTERS + RX_FRAMES);
      cfg_read(TARGET_TOP, REG_VENDOR_DROPS);
      cfg_read(TARGET_TOP, REG_CMD_ERRORS);
      cfg_read(TARGET_TOP, REG_MSG_DISCARDS);
      cfg_read(0, REG_COUNTERS + FWD_FRAMES);
    endfunction

    function void check_queues_idle();
      for (int l = 0; l < 8; l++) begin
        for (int c = 0; c < 16; c++) begin
          if (used_queue[l][c] || (l == 7 && c == 15)) begin
            cfg_read(TARGET_TOP, REG_CREDIT + 16 * l + c);
            cfg_read(TARGET_TOP, REG_LOCK + 16 * l + c);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------
    // Frames and traffic
    // -------------------------------------------------------------------

    function Frame make_frame(int port, Fields fields);
      serial_count[port]++;
      return build_frame(fields, port, serial_count[port], random);
    endfunction

    function Fields stream_fields(int port, int index, int payload_size);
      Fields fields = new;
      fields.payload_size = payload_size;
      fields.stream_id = {stream_model[port][index][15:8], 8'(index)};
      fields.sequence_number = next_sequence[port][index];
      next_sequence[port][index] = next_sequence[port][index] + 1;
      return fields;
    endfunction

    function Frame iq_frame(int port, int index, int payload_size, bit vlan = 0);
      Fields fields = stream_fields(port, index, payload_size);
      fields.vlan = vlan;
      return make_frame(port, fields);
    endfunction

    function void send(int port, Frame frame, int gap = 0);
      frame.gap = gap;
      tx_queue[port].push_back(frame);
    endfunction

    function void send_fields(int port, Fields fields, int gap = 0);
      send(port, make_frame(port, fields), gap);
    endfunction

    // Dropped frame of a random kind, or a short, vendor or control frame
    function Frame odd_frame(int port);
      Fields fields;
      int index = traffic_streams[port][random.range(0, traffic_streams[port].size() - 1)];
      int kind = random.range(0, 7);
      fields = stream_fields(port, index, random.range(20, 300));
      fields.vlan = random.chance(30);
      case (kind)
        0: fields.ethertype = random.chance(50) ? 16'h0800 : 16'h86DD;
        1: fields.revision = random.chance(50) ? 4'd2 : 4'd0;
        2: fields.concatenation = 1;
        3: fields.message_type = random.chance(50) ? 8'h05 : 8'h81;
        4: fields.stream_id[15:8] = fields.stream_id[15:8] ^ 8'h5A;
        5: fields.frame_length = random.range(1, 21);
        6: fields.frame_length = (fields.vlan ? 18 : 14) + random.range(9, fields.payload_size + 3);
        default: begin
          if (port != 0) begin
            fields.message_type = 8'h80;
            fields.payload_size = 4 + 8 * random.range(1, 8);
            repeat (fields.payload_size) fields.body.push_back(random.nonzero_byte());
          end else begin
            fields.message_type = 8'h02;
          end
        end
      endcase
      return make_frame(port, fields);
    endfunction

    function Frame traffic_frame(int port);
      int index = traffic_streams[port][random.range(0, traffic_streams[port].size() - 1)];
      int size = random.range(traffic_payload_min[port], traffic_payload_max[port]);
      Frame frame;
      if (traffic_drop_percent[port] > 0 && random.chance(traffic_drop_percent[port])) frame = odd_frame(port);
      else frame = iq_frame(port, index, size, random.chance(traffic_vlan_percent[port]));
      frame.gap = traffic_gap_max[port] > 0 ? random.range(0, traffic_gap_max[port]) : 0;
      frame.generated = 1;
      return frame;
    endfunction

    function void refill(int port);
      if (traffic_on[port] && tx_queue[port].size() < 2) tx_queue[port].push_back(traffic_frame(port));
    endfunction

    // Stop the generators and drop the frames not yet started
    function void stop_traffic();
      for (int p = 0; p < 8; p++) begin
        traffic_on[p] = 0;
        while (tx_queue[p].size() > 0 && tx_queue[p][tx_queue[p].size() - 1].generated) void'(tx_queue[p].pop_back());
      end
    endfunction

    function void random_streams(int per_port, int lanes_used);
      for (int p = 0; p < 8; p++) begin
        traffic_streams[p].delete();
        for (int k = 0; k < per_port; k++) begin
          int index = 'h90 + 8 * p + k;
          set_stream(p, index, 8'(random.range(0, 255)), random.range(0, lanes_used - 1), random.range(0, 5));
          traffic_streams[p].push_back(index);
        end
      end
    endfunction

    // -------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------

    // Clear the model as a core reset clears the design
    function void core_reset_model();
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 256; i++) begin
          stream_model[p][i] = 32'd0;
          sequence_model[p][i] = 32'd0;
        end
        for (int k = 0; k < COUNTERS; k++) counter_model[p][k] = 0;
        port_live[p] = 0;
        ready_fell[p] = 0;
        core_reset_mac_edges[p] = 0;
        table_clear_mac_edges[p] = 0;
        rise_checked[p] = 0;

        // The partition discards the rest of a frame that it has started and counts it nowhere
        if (partition_frame[p] != null) partition_frame[p].lost = 1;
      end
      table_clear_time = -1;
      vendor_drops_model = 0;
      cmd_errors_model = 0;
      msg_discards_model = 0;
      for (int l = 0; l < 8; l++) begin
        null_count[l] = 0;
        for (int c = 0; c < 16; c++) begin
          assembly[l][c].delete();
          for (int p = 0; p < 8; p++) expected[l][c][p].delete();
        end
      end
      replies.delete();
      replies_outstanding = 0;
    endfunction

    // Cut the frame in progress at the last byte that reached the parser. It stays counted in
    // RX_FRAMES and FWD_FRAMES and is counted again in MAC_RESET_CUTS.
    function void mac_reset_asserted(int p, logic tready);
      Frame frame;
      int present;

      // The partition's take at the last edge, then the beats in the slice are lost
      slice_edge(p, tready);
      frame = partition_frame[p];
      slice_frame[p].delete();
      slice_beat[p].delete();
      partition_frame[p] = null;
      port_live[p] = 0;
      ready_fell[p] = 0;
      current[p] = null;
      drive_valid[p] = 1'b0;
      if (frame == null || frame.lost || frame.header_cut) return;
      present = frame.passed_beats * 8 - frame.message_start;
      if (present >= frame.message_length) fail($sformatf("bench: MAC reset of port %0d came after the message ended", p));
      if (frame.outcome == OUTCOME_CONFIG) begin
        count(p, MAC_RESET_CUTS);
        if (frame.message_length <= CONFIG_MESSAGE_LIMIT) msg_discards_model++;
        return;
      end
      if (frame.outcome != OUTCOME_FORWARD) fail($sformatf("bench: MAC reset of port %0d cut a frame that was not being forwarded", p));
      frame.message.cut = 1;
      frame.message.cut_max = present < 0 ? 0 : present;
      frame.message.cut_min = present - 256 < 0 ? 0 : present - 256;
      count(p, MAC_RESET_CUTS);
    endfunction

    // -------------------------------------------------------------------
    // Frame and command lists of the tests
    // -------------------------------------------------------------------

    function void parser_drop(int port, Fields fields);
      send_fields(port, fields, random.range(0, 2));
      send(port, iq_frame(port, 'h70, 66));
    endfunction

    // Lengths, padding, short frames, drops and sequence numbers on one port
    function void parser_frames(int p);
      Fields fields;
      int short_lengths[$] = '{9, 15, 16, 17, 23, 100, 203};
      int ethertypes[$] = '{'h0800, 'h88F7, 'hAEFF, 'h88A8};
      int revisions[$] = '{0, 2, 15};
      int message_types[$] = '{'h01, 'h03, 'h04, 'h05, 'h06, 'h07, 'h40, 'h7F, 'h81, 'hFF};
      int runt_lengths[$] = '{1, 6, 8, 12, 13, 14, 16, 21};
      int vlan_runt_lengths[$] = '{15, 17, 25};
      int numbers[$] = '{77, 78, 79, 81, 82, 82, 83, 40, 41, 254, 255, 0, 1};
      int saturating_numbers[$] = '{11, 13, 20, 21};

      // Every message length modulo 8, with and without a VLAN tag
      for (int size = 4; size < 20; size++) begin
        send(p, iq_frame(p, 'h70, size), random.range(0, 2));
        fields = stream_fields(p, 'h70, size);
        fields.vlan = 1;
        fields.trailer = random.range(0, 9);
        send_fields(p, fields);
      end
      for (int k = 0; k < 8; k++) begin
        fields = stream_fields(p, 'h70, 60 + k);
        fields.vlan = k % 2 == 1;
        fields.trailer = 4 * k;
        send_fields(p, fields);
      end
      send(p, iq_frame(p, 'h70, 1000, 1));
      send(p, iq_frame(p, 'h70, 1499));

      // Real-time control messages and reserved header bits
      fields = stream_fields(p, 'h74, 40);
      fields.message_type = 8'h02;
      send_fields(p, fields);
      fields = stream_fields(p, 'h74, 21);
      fields.message_type = 8'h02;
      fields.vlan = 1;
      send_fields(p, fields);
      fields = stream_fields(p, 'h70, 33);
      fields.reserved = 3'b101;
      send_fields(p, fields);

      // Short frames
      foreach (short_lengths[i]) begin
        fields = stream_fields(p, 'h70, 200);
        fields.vlan = i % 2 == 1;
        fields.frame_length = (fields.vlan ? 18 : 14) + short_lengths[i];
        send_fields(p, fields, 1);
      end
      fields = stream_fields(p, 'h74, 120);
      fields.message_type = 8'h02;
      fields.frame_length = 14 + 30;
      send_fields(p, fields);

      // Unknown streams
      parser_drop(p, stream_fields(p, 'h72, 50));
      fields = stream_fields(p, 'h73, 50);
      fields.stream_id[15:8] = 8'h79;
      parser_drop(p, fields);
      parser_drop(p, stream_fields(p, 'h99, 50));

      // Other Ethertypes
      foreach (ethertypes[i]) begin
        fields = stream_fields(p, 'h70, 50);
        fields.ethertype = 16'(ethertypes[i]);
        fields.vlan = i % 2 == 1;
        parser_drop(p, fields);
      end
      fields = stream_fields(p, 'h70, 50);
      fields.double_vlan = 1;
      parser_drop(p, fields);

      // Bad revision and C bit
      foreach (revisions[i]) begin
        fields = stream_fields(p, 'h70, 50);
        fields.revision = 4'(revisions[i]);
        parser_drop(p, fields);
      end
      fields = stream_fields(p, 'h70, 50);
      fields.concatenation = 1;
      fields.vlan = 1;
      parser_drop(p, fields);

      // Other message types
      foreach (message_types[i]) begin
        fields = stream_fields(p, 'h70, 50);
        fields.message_type = 8'(message_types[i]);
        parser_drop(p, fields);
      end

      // Runts, before and after the Ethertype
      foreach (runt_lengths[i]) begin
        fields = stream_fields(p, 'h70, 50);
        fields.frame_length = runt_lengths[i];
        parser_drop(p, fields);
      end
      foreach (runt_lengths[i]) begin
        fields = stream_fields(p, 'h70, 50);
        fields.vlan = 1;
        fields.frame_length = runt_lengths[i];
        parser_drop(p, fields);
      end
      fields = stream_fields(p, 'h70, 50);
      fields.ethertype = 16'h0800;
      fields.frame_length = 20;
      parser_drop(p, fields);

      // Sequence numbers, with gaps, repeats and the wrap
      foreach (numbers[i]) begin
        fields = stream_fields(p, 'h71, 30 + i);
        fields.sequence_number = 8'(numbers[i]);
        send_fields(p, fields, random.range(0, 1));
      end

      // Saturating error count and bits the checker clears
      foreach (saturating_numbers[i]) begin
        fields = stream_fields(p, 'h75, 24);
        fields.sequence_number = 8'(saturating_numbers[i]);
        send_fields(p, fields);
      end
      fields = stream_fields(p, 'h76, 24);
      fields.sequence_number = 8'd99;
      send_fields(p, fields);
    endfunction

    function void parser_tables(int p);
      set_stream(p, 'h70, 8'h12, p, 2);
      set_stream(p, 'h71, 8'h34, p, 9);
      cfg_write(p, REG_STREAM + 'h72, stream_entry(1'b0, 8'h56, p, 4));
      set_stream(p, 'h73, 8'h78, p, 5);
      set_stream(p, 'h74, 8'h9A, p, 3);
      set_stream(p, 'h75, 8'hBC, p, 4);
      set_stream(p, 'h76, 8'hDE, p, 4);
      cfg_write(p, REG_SEQUENCE + 'h71, 32'd0);
      cfg_write(p, REG_SEQUENCE + 'h75, {1'b1, 7'd0, 16'hFFFE, 8'd10});
      cfg_write(p, REG_SEQUENCE + 'h76, {1'b0, 7'h7F, 16'h1234, 8'd5});
    endfunction

    function void parser_readback(int p);
      int values[$] = '{'h70, 'h71, 'h74, 'h75, 'h76, 'h72, 'h73};
      foreach (values[k]) cfg_read(p, REG_SEQUENCE + values[k]);
    endfunction

    // Every partition's tables at their first, last and middle entries
    function void table_commands();
      int values[$] = '{'h00, 'hFF, 'h80, 'h5A};
      for (int p = 0; p < 8; p++) begin
        foreach (values[k]) begin
          cfg_write(p, REG_STREAM + values[k], random.next());
          cfg_write(p, REG_SEQUENCE + values[k], random.next());
        end
        foreach (values[k]) begin
          cfg_read(p, REG_STREAM + values[k]);
          cfg_read(p, REG_SEQUENCE + values[k]);
        end
        cfg_read(p, REG_STREAM + 'h01);
        cfg_read(p, REG_SEQUENCE + 'h01);
      end
    endfunction

    function void clear_counters();
      for (int p = 1; p < 8; p++) begin
        for (int k = 0; k < COUNTERS; k++) cfg_write(p, REG_COUNTERS + k, random.next());
      end
      for (int k = DROP_ETHERTYPE; k < COUNTERS; k++) cfg_write(0, REG_COUNTERS + k, random.next());
      cfg_write(0, REG_COUNTERS + RX_FRAMES, 32'd1);
      cfg_write(TARGET_TOP, REG_VENDOR_DROPS, 32'd5);
      cfg_write(0, REG_COUNTERS + FWD_FRAMES, 32'd2);
    endfunction

    // Unknown opcodes, targets and addresses, then the entries they must not have changed
    function void unknown_commands();
      int opcodes[$] = '{'h00, 'h03, 'h7F, 'hFF};
      int targets[$] = '{9, 15, 255};
      int port_addresses[$] = '{'h20A, 'h2FF, 'h300, 'h35A, 'h3FF, 'h400, 'h1000, 'h805A, 'hFFFF};
      int top_addresses[$] = '{'h005, 'h0FF, 'h180, 'h1FF, 'h280, 'h2FF, 'h300, 'h8001, 'hFFFF};
      int entries[$] = '{'h0A, 'h5A, 'hFF, 'h00};
      foreach (opcodes[k]) void'(cfg_command(8'(opcodes[k]), 0, REG_STREAM + 'h5A, 32'hDEAD_BEEF));
      foreach (targets[k]) begin
        void'(cfg_command(OP_WRITE, targets[k], REG_STREAM + 'h5A, 32'hDEAD_BEEF));
        void'(cfg_command(OP_READ, targets[k], REG_ID, 32'd0));
      end
      foreach (port_addresses[k]) begin
        cfg_write(3, port_addresses[k], 32'hDEAD_BEEF);
        cfg_read(0, port_addresses[k]);
      end
      foreach (top_addresses[k]) begin
        cfg_write(TARGET_TOP, top_addresses[k], 32'hDEAD_BEEF);
        cfg_read(TARGET_TOP, top_addresses[k]);
      end
      cfg_read(TARGET_TOP, REG_CMD_ERRORS);
      for (int p = 0; p < 8; p++) begin
        foreach (entries[k]) begin
          cfg_read(p, REG_STREAM + entries[k]);
          cfg_read(p, REG_SEQUENCE + entries[k]);
        end
      end
      cfg_read(TARGET_TOP, REG_ID);
      cfg_read(TARGET_TOP, REG_CMD_ERRORS);
      cfg_write(TARGET_TOP, REG_CMD_ERRORS, 32'h55);
      cfg_read(TARGET_TOP, REG_CMD_ERRORS);
    endfunction

    // Vendor message that would clear the port's stream entry 0x80 if it were executed
    function void send_vendor(int p, int round);
      Fields fields = new;
      int commands = random.range(1, 8);
      fields.message_type = 8'h80;
      fields.payload_size = 4 + 8 * commands;
      fields.vlan = (p + round) % 2 == 1;
      repeat (4) fields.body.push_back(8'h00);
      repeat (commands) begin
        fields.body.push_back(OP_WRITE);
        fields.body.push_back(8'(p));
        fields.body.push_back(8'h00);
        fields.body.push_back(8'h80);
        repeat (4) fields.body.push_back(8'h00);
      end
      send_fields(p, fields);
    endfunction

    function void random_commands();
      repeat (random.range(1, 6)) begin
        int target = random.range(0, 8);
        if (target == TARGET_TOP) cfg_read(TARGET_TOP, random.chance(50) ? REG_ID : REG_CMD_ERRORS);
        else if (random.chance(50)) cfg_write(target, REG_STREAM + 'hE0 + random.range(0, 15), random.next() & 32'h7FFF_FFFF);
        else if (random.chance(50)) cfg_read(target, REG_STREAM + 'hE0 + random.range(0, 15));
        else cfg_write(target, REG_SEQUENCE + 'hE0 + random.range(0, 15), random.next());
        if (random.chance(10)) void'(cfg_command(OP_READ, 9, REG_ID, 32'd0));
      end
    endfunction

    // Sequence write raced against a message's read-modify-write of the same entry
    logic [31:0] race_written;
    logic [31:0] race_updated;
    logic [31:0] race_old;
    byte unsigned race_number;
    int race_write_last;
    int race_lookup_last;

    function Frame race_prepare(int port, int trial);
      Fields fields;
      Frame frame;
      bit error;
      race_old = sequence_model[port]['h31];
      race_number = race_old[7:0];
      race_written = {1'b1, 7'd0, 16'(16'h0100 * (trial + 1) + 16'h23), race_number};
      race_updated = sequence_update(race_written, race_number, error);
      fields = stream_fields(port, 'h31, 40 + trial);
      fields.sequence_number = race_number;
      frame = make_frame(port, fields);
      frame.sequence_race = 1;
      cfg_write(port, REG_SEQUENCE + 'h31, race_written);
      return frame;
    endfunction

    function void race_resolve(int port, logic [31:0] value);
      if (value === race_written) begin
        race_write_last++;
      end else if (value === race_updated) begin
        race_lookup_last++;
      end else begin
        fail($sformatf("port %0d sequence entry 0x31 reads %08x after a write of %08x raced a message with sequence number %0d; expected %08x or %08x (old entry %08x)",
                       port, value, race_written, race_number, race_written, race_updated, race_old));
      end
      sequence_model[port]['h31] = value;
    endfunction

    // Stream entry k of every port leads to queue k, which is lane k mod 8 and carrier k div 8
    function void queue_streams();
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 128; k++) set_stream(p, k, 8'(3 * k + 17 * p + 1), k % 8, k / 8);
      end
    endfunction

    // Port that fills queue k. Port 0 carries the register reads, so it fills none.
    function int filler(int k);
      return 1 + k % 7;
    endfunction

    // Payload sizes 0 to 16, in frames that end at the message, after it without padding, or before it
    function void size_frames(int p);
      Fields fields;
      int deltas[$] = '{0, 1, 3, 7, -1, -3};
      for (int size = 0; size <= 16; size++) begin
        for (int vlan = 0; vlan < 2; vlan++) begin
          fields = stream_fields(p, 'h70, size);
          fields.vlan = vlan == 1;
          send_fields(p, fields);
          foreach (deltas[i]) begin
            fields = stream_fields(p, 'h70, size);
            fields.vlan = vlan == 1;
            fields.frame_length = (vlan == 1 ? 18 : 14) + 4 + size + deltas[i];
            send_fields(p, fields);
          end
        end
      end
    endfunction

    // Message types with and without a VLAN tag, and a vendor message from ports 1 to 7
    function void type_frames(int p);
      int types [$] = '{8'h00, 8'h02, 8'h05, 8'h81};
      Fields fields;
      for (int vlan = 0; vlan < 2; vlan++) begin
        foreach (types[i]) begin
          fields = stream_fields(p, 'h70, 40 + 8 * i);
          fields.message_type = 8'(types[i]);
          fields.vlan = vlan;
          send_fields(p, fields);
        end
        if (p != 0) begin
          fields = stream_fields(p, 'h70, 20);
          fields.message_type = 8'h80;
          fields.vlan = vlan;
          repeat (fields.payload_size) fields.body.push_back(random.nonzero_byte());
          send_fields(p, fields);
        end
      end
    endfunction

    // Frame that raises one counter of a port
    function Frame counter_frame(int p, int index);
      Fields fields = stream_fields(p, 'h70, 40);
      case (index)
        DROP_ETHERTYPE: fields.ethertype = 16'h88B5;
        DROP_HEADER:    fields.revision = 4'd3;
        DROP_TYPE:      fields.message_type = 8'h06;
        DROP_RUNT:      fields.frame_length = 17;
        DROP_UNKNOWN:   fields.stream_id[15:8] = ~fields.stream_id[15:8];
        SHORT_FRAMES:   fields.frame_length = 14 + 30;
        SEQ_ERRORS:     fields.sequence_number = fields.sequence_number + 8'd9;
        default:        fields.vlan = p % 2 == 1;
      endcase
      return make_frame(p, fields);
    endfunction

  endclass

endpackage

module fhr_tb;

  import fhr_tb_pkg::*;

  // Clocks and resets
  real period_ns;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_clk [8];
  logic mac_rst_n [8];

  // Ingress
  logic [63:0] rx_tdata [8];
  logic [7:0]  rx_tkeep [8];
  logic        rx_tlast [8];
  logic        rx_tvalid [8];
  logic        rx_tready [8];

  // Lanes
  logic [63:0] lane_tdata [8];
  logic [7:0]  lane_tkeep [8];
  logic        lane_tlast [8];
  logic [3:0]  lane_tdest [8];
  logic        lane_tvalid [8];
  logic        lane_tready [8];

  // Status port
  logic [31:0] status_data;
  logic        status_valid;
  logic        status_ready = 1'b1;

  // Test inputs
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [fhr_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [fhr_pkg::SCAN_CHAINS-1:0] scan_out;

  fhr_top dut (
    .mac0_clk     (mac_clk[0]),
    .mac0_rst_n   (mac_rst_n[0]),
    .rx0_tdata    (rx_tdata[0]),
    .rx0_tkeep    (rx_tkeep[0]),
    .rx0_tlast    (rx_tlast[0]),
    .rx0_tvalid   (rx_tvalid[0]),
    .rx0_tready   (rx_tready[0]),
    .mac1_clk     (mac_clk[1]),
    .mac1_rst_n   (mac_rst_n[1]),
    .rx1_tdata    (rx_tdata[1]),
    .rx1_tkeep    (rx_tkeep[1]),
    .rx1_tlast    (rx_tlast[1]),
    .rx1_tvalid   (rx_tvalid[1]),
    .rx1_tready   (rx_tready[1]),
    .mac2_clk     (mac_clk[2]),
    .mac2_rst_n   (mac_rst_n[2]),
    .rx2_tdata    (rx_tdata[2]),
    .rx2_tkeep    (rx_tkeep[2]),
    .rx2_tlast    (rx_tlast[2]),
    .rx2_tvalid   (rx_tvalid[2]),
    .rx2_tready   (rx_tready[2]),
    .mac3_clk     (mac_clk[3]),
    .mac3_rst_n   (mac_rst_n[3]),
    .rx3_tdata    (rx_tdata[3]),
    .rx3_tkeep    (rx_tkeep[3]),
    .rx3_tlast    (rx_tlast[3]),
    .rx3_tvalid   (rx_tvalid[3]),
    .rx3_tready   (rx_tready[3]),
    .mac4_clk     (mac_clk[4]),
    .mac4_rst_n   (mac_rst_n[4]),
    .rx4_tdata    (rx_tdata[4]),
    .rx4_tkeep    (rx_tkeep[4]),
    .rx4_tlast    (rx_tlast[4]),
    .rx4_tvalid   (rx_tvalid[4]),
    .rx4_tready   (rx_tready[4]),
    .mac5_clk     (mac_clk[5]),
    .mac5_rst_n   (mac_rst_n[5]),
    .rx5_tdata    (rx_tdata[5]),
    .rx5_tkeep    (rx_tkeep[5]),
    .rx5_tlast    (rx_tlast[5]),
    .rx5_tvalid   (rx_tvalid[5]),
    .rx5_tready   (rx_tready[5]),
    .mac6_clk     (mac_clk[6]),
    .mac6_rst_n   (mac_rst_n[6]),
    .rx6_tdata    (rx_tdata[6]),
    .rx6_tkeep    (rx_tkeep[6]),
    .rx6_tlast    (rx_tlast[6]),
    .rx6_tvalid   (rx_tvalid[6]),
    .rx6_tready   (rx_tready[6]),
    .mac7_clk     (mac_clk[7]),
    .mac7_rst_n   (mac_rst_n[7]),
    .rx7_tdata    (rx_tdata[7]),
    .rx7_tkeep    (rx_tkeep[7]),
    .rx7_tlast    (rx_tlast[7]),
    .rx7_tvalid   (rx_tvalid[7]),
    .rx7_tready   (rx_tready[7]),
    .lane0_tdata  (lane_tdata[0]),
    .lane0_tkeep  (lane_tkeep[0]),
    .lane0_tlast  (lane_tlast[0]),
    .lane0_tdest  (lane_tdest[0]),
    .lane0_tvalid (lane_tvalid[0]),
    .lane0_tready (lane_tready[0]),
    .lane1_tdata  (lane_tdata[1]),
    .lane1_tkeep  (lane_tkeep[1]),
    .lane1_tlast  (lane_tlast[1]),
    .lane1_tdest  (lane_tdest[1]),
    .lane1_tvalid (lane_tvalid[1]),
    .lane1_tready (lane_tready[1]),
    .lane2_tdata  (lane_tdata[2]),
    .lane2_tkeep  (lane_tkeep[2]),
    .lane2_tlast  (lane_tlast[2]),
    .lane2_tdest  (lane_tdest[2]),
    .lane2_tvalid (lane_tvalid[2]),
    .lane2_tready (lane_tready[2]),
    .lane3_tdata  (lane_tdata[3]),
    .lane3_tkeep  (lane_tkeep[3]),
    .lane3_tlast  (lane_tlast[3]),
    .lane3_tdest  (lane_tdest[3]),
    .lane3_tvalid (lane_tvalid[3]),
    .lane3_tready (lane_tready[3]),
    .lane4_tdata  (lane_tdata[4]),
    .lane4_tkeep  (lane_tkeep[4]),
    .lane4_tlast  (lane_tlast[4]),
    .lane4_tdest  (lane_tdest[4]),
    .lane4_tvalid (lane_tvalid[4]),
    .lane4_tready (lane_tready[4]),
    .lane5_tdata  (lane_tdata[5]),
    .lane5_tkeep  (lane_tkeep[5]),
    .lane5_tlast  (lane_tlast[5]),
    .lane5_tdest  (lane_tdest[5]),
    .lane5_tvalid (lane_tvalid[5]),
    .lane5_tready (lane_tready[5]),
    .lane6_tdata  (lane_tdata[6]),
    .lane6_tkeep  (lane_tkeep[6]),
    .lane6_tlast  (lane_tlast[6]),
    .lane6_tdest  (lane_tdest[6]),
    .lane6_tvalid (lane_tvalid[6]),
    .lane6_tready (lane_tready[6]),
    .lane7_tdata  (lane_tdata[7]),
    .lane7_tkeep  (lane_tkeep[7]),
    .lane7_tlast  (lane_tlast[7]),
    .lane7_tdest  (lane_tdest[7]),
    .lane7_tvalid (lane_tvalid[7]),
    .lane7_tready (lane_tready[7]),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  Bench bench = new;
  int unsigned seed;

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  initial begin
    int total_ps;
    int high_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    high_ps = total_ps / 2;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Give each MAC clock its own phase
  for (genvar p = 0; p < 8; p++) begin : g_mac_clock
    initial begin
      mac_clk[p] = 1'b0;
      #(0.083 + 0.317 * p);
      forever #1.28 mac_clk[p] = ~mac_clk[p];
    end
  end

  // ---------------------------------------------------------------------
  // Drivers and monitors
  // ---------------------------------------------------------------------

  always @(posedge core_clk) bench.core_edge(core_rst_n);

  for (genvar p = 0; p < 8; p++) begin : g_mac
    logic [63:0] data = '0;
    logic [7:0] keep = '0;
    logic last = 1'b0;
    logic valid = 1'b0;

    always @(posedge mac_clk[p]) begin
      bench.mac_edge(p, mac_rst_n[p], core_rst_n, rx_tready[p], rx_tvalid[p]);
      data <= bench.drive_data[p];
      keep <= bench.drive_keep[p];
      last <= bench.drive_last[p];
      valid <= bench.drive_valid[p];
    end

    // A MAC clears its tvalid as soon as its own reset is asserted
    assign rx_tdata[p] = data;
    assign rx_tkeep[p] = keep;
    assign rx_tlast[p] = last;
    assign rx_tvalid[p] = valid & mac_rst_n[p];

    always @(posedge core_clk) bench.refill(p);
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    initial lane_tready[l] = 1'b1;

    always @(posedge core_clk) begin
      lane_tready[l] <= bench.lane_edge(l, core_rst_n, lane_tvalid[l], lane_tready[l], lane_tdata[l], lane_tkeep[l],
                                        lane_tlast[l], lane_tdest[l]);
    end
  end

  always @(posedge core_clk) status_ready <= bench.status_edge(core_rst_n, status_valid, status_ready, status_data);

  // ---------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_port_idle(int p, int timeout);
    int waited = 0;
    while (!bench.port_idle(p)) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) bench.fail($sformatf("port %0d not idle after %0d cycles", p, timeout));
    end
  endtask

  // Wait until every expected message has arrived, then watch for strays
  task automatic wait_delivered(int timeout, int quiet = 48);
    int waited = 0;
    while (!bench.ports_idle() || !bench.all_delivered()) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) bench.fail($sformatf("messages not delivered after %0d cycles:%s", timeout, bench.outstanding_text()));
    end
    wait_cycles(quiet);
  endtask

  task automatic wait_config_idle();
    while (bench.config_busy || bench.pending.size() > 0) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------

  task automatic wait_replies(int timeout = 6000);
    int waited = 0;
    while (bench.replies.size() < bench.batch.size()) begin
      @(posedge core_clk);
      if (!bench.status_hold_low) waited++;
      if (waited > timeout) bench.fail($sformatf("configuration: %s after %0d cycles", bench.batch_text(), timeout));
    end
  endtask

  // Send the pending commands in messages of at most 8, each after the replies to the one before
  task automatic cfg_flush();
    while (bench.config_busy) @(posedge core_clk);
    bench.config_busy = 1;
    while (bench.pending.size() > 0) begin
      bench.send_batch();
      wait_replies();
      bench.check_batch();
    end
    bench.config_busy = 0;
  endtask

  // ---------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------

  task automatic start_traffic(int port, int payload_min, int payload_max, int gap_max = 0);
    bench.traffic_payload_min[port] = payload_min;
    bench.traffic_payload_max[port] = payload_max;
    bench.traffic_gap_max[port] = gap_max;
    bench.traffic_on[port] = 1;
  endtask

  task automatic start_all(int payload_min, int payload_max, int gap_max = 0);
    for (int p = 0; p < 8; p++) start_traffic(p, payload_min, payload_max, gap_max);
  endtask

  task automatic measure_window(int cycles);
    for (int p = 0; p < 8; p++) begin
      bench.window_rx_beats[p] = 0;
      bench.window_lane_beats[p] = 0;
    end
    @(posedge core_clk);
    bench.rate_window = 1;
    wait_cycles(cycles);
    bench.rate_window = 0;
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic core_reset_assert();
    #(0.3);
    core_rst_n = 1'b0;
    bench.core_reset_model();
  endtask

  task automatic core_reset_release();
    #(0.2);
    core_rst_n = 1'b1;
    bench.core_release_cycle = bench.cycle;
  endtask

  task automatic mac_reset_pulse(int p, int mac_cycles);
    @(posedge mac_clk[p]);
    #(0.5);
    bench.mac_reset_asserted(p, rx_tready[p]);
    mac_rst_n[p] = 1'b0;
    repeat (mac_cycles) @(posedge mac_clk[p]);
    #(0.5);
    mac_rst_n[p] = 1'b1;
  endtask

  task automatic wait_ready(int timeout);
    int waited = 0;
    for (int p = 0; p < 8; p++) begin
      while (rx_tready[p] !== 1'b1) begin
        @(posedge core_clk);
        waited++;
        if (waited > timeout) bench.fail($sformatf("rx%0d_tready did not rise within %0d cycles of reset", p, timeout));
      end
    end
    bench.note($sformatf("all rx_tready high, %0d cycles after the core reset ended", bench.cycle - bench.core_release_cycle));
  endtask

  task automatic wait_nulls(int timeout);
    int waited = 0;
    for (int l = 0; l < 8; l++) begin
      while (bench.null_count[l] < 16) begin
        @(posedge core_clk);
        waited++;
        if (waited > timeout) bench.fail($sformatf("lane %0d sent %0d of its 16 null transfers", l, bench.null_count[l]));
      end
    end
  endtask

  task automatic power_on();
    bench.phase("power-on reset");
    for (int p = 0; p < 8; p++) mac_rst_n[p] = 1'b0;
    core_rst_n = 1'b0;
    bench.core_reset_model();
    wait_cycles(12);
    bench.judge_outputs = 1;

    // Release the MAC resets one by one, then the core
    for (int p = 0; p < 8; p++) begin
      wait_cycles(2);
      #(0.1);
      mac_rst_n[p] = 1'b1;
    end
    wait_cycles(4);
    core_reset_release();
    wait_ready(1200);
    wait_nulls(400);
  endtask

  // ---------------------------------------------------------------------
  // Final register check
  // ---------------------------------------------------------------------

  task automatic finish_run();
    bench.phase("final register check");
    bench.stop_traffic();
    wait_delivered(20000);
    bench.check_counters();
    cfg_flush();
    bench.check_queues_idle();
    cfg_flush();
    wait_delivered(2000);
    bench.note($sformatf("%0d messages delivered, %0d beats, %0d configuration replies checked",
                         bench.delivered_messages, bench.delivered_beats, bench.replies_checked));
    if (!bench.failed) $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------

  // Port 0 configuration traffic during the line-rate phase
  task automatic workload_config();
    for (int round = 0; round < 4; round++) begin
      wait_cycles(500);
      bench.cfg_read(TARGET_TOP, REG_ID);
      bench.cfg_read(bench.random.range(0, 7), REG_STREAM + 'h10);
      bench.cfg_write(0, REG_STREAM + 'hF0 + round, bench.stream_entry(1'b0, 8'(round), round, round));
      bench.cfg_read(0, REG_STREAM + 'hF0 + round);
      bench.cfg_read(bench.random.range(0, 7), REG_STREAM + 'h20);
      cfg_flush();
    end
  endtask

  task automatic test_workload();
    int window = 3000;
    real rate;
    real rate_min;
    longint stalls;
    Command latency;

    power_on();
    bench.phase("workload: stream table");
    for (int p = 0; p < 8; p++) begin
      bench.set_stream(p, 'h10, 8'h3A, p, p);
      bench.set_stream(p, 'h11, 8'h3B, p, p + 8);
      bench.set_stream(p, 'h20, 8'h4C, 0, p);
      bench.set_stream(p, 'h30, 8'h5D, 0, 0);
    end
    cfg_flush();

    // Line rate, each port to its own lane
    bench.phase("workload: line rate, each port to its own lane, configuration on port 0");
    for (int p = 0; p < 8; p++) begin
      bench.stall_cycles[p] = 0;
      bench.traffic_streams[p] = '{'h10, 'h11};
    end
    bench.expected_beats = 0;
    bench.delivered_beats = 0;
    bench.count_stalls = 1;
    start_all(42, 1400);
    fork
      workload_config();
    join_none
    wait_cycles(300);
    measure_window(window);
    rate_min = 1.0;
    for (int p = 0; p < 8; p++) begin
      rate = real'(bench.window_rx_beats[p]) / real'(window);
      bench.note($sformatf("port %0d accepted %0d beats in %0d cycles, %0.4f beats per cycle",
                           p, bench.window_rx_beats[p], window, rate));
      if (rate < rate_min) rate_min = rate;
    end
    wait_config_idle();
    bench.stop_traffic();
    wait_delivered(6000);
    bench.count_stalls = 0;
    stalls = 0;
    for (int p = 0; p < 8; p++) stalls = stalls + bench.stall_cycles[p];
    bench.figure("port_rate_min", $sformatf("%0.4f", rate_min));
    bench.figure("lost_beats", $sformatf("%0d", bench.expected_beats - bench.delivered_beats));
    bench.figure("mac_stall_cycles", $sformatf("%0d", stalls));

    // Hot spot, each port on its own carrier of lane 0
    bench.phase("workload: hot spot, all ports to lane 0 on eight carriers");
    for (int p = 0; p < 8; p++) bench.traffic_streams[p] = '{'h20};
    start_all(200, 600);
    wait_cycles(500);
    measure_window(2000);
    bench.stop_traffic();
    bench.note($sformatf("lane 0 moved %0d beats in 2000 cycles", bench.window_lane_beats[0]));

    // Round robin shares the lane between the ports
    for (int p = 0; p < 8; p++) begin
      bench.note($sformatf("port %0d accepted %0d beats", p, bench.window_rx_beats[p]));
      if (bench.window_rx_beats[p] < 180) begin
        bench.fail($sformatf("port %0d accepted %0d beats in 2000 cycles of the hot spot, expected about 260 as one of eight equal shares",
                             p, bench.window_rx_beats[p]));
      end
    end
    bench.figure("hotspot_lane_rate", $sformatf("%0.4f", real'(bench.window_lane_beats[0]) / 2000.0));
    wait_delivered(8000);

    // Single carrier
    bench.phase("workload: all ports to lane 0 carrier 0");
    for (int p = 0; p < 8; p++) bench.traffic_streams[p] = '{'h30};
    start_all(800, 1000);
    wait_cycles(500);
    measure_window(2500);
    bench.stop_traffic();
    bench.figure("single_carrier_lane_rate", $sformatf("%0.4f", real'(bench.window_lane_beats[0]) / 2500.0));
    wait_delivered(8000);

    // Latency without contention, every port to its own lane
    bench.phase("workload: latency without contention on every port");
    bench.latency_expect = 0;
    bench.cfg_write(TARGET_TOP, REG_LAT_MAX, 32'd0);
    bench.cfg_read(TARGET_TOP, REG_LAT_MAX);
    cfg_flush();
    bench.latency_expect = -1;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 8; p++) bench.send(p, bench.iq_frame(p, i % 2 == 0 ? 'h10 : 'h11, 4 + 37 * i + 7 * p));
      wait_delivered(2000);
    end
    latency = bench.cfg_capture(TARGET_TOP, REG_LAT_MAX);
    cfg_flush();
    bench.figure("xbar_latency_max", $sformatf("%0d", latency.result));

    // Expect 5 cycles exactly, because the route has no transit registers
    if (latency.result != 5) begin
      bench.fail($sformatf("LAT_MAX reads %0d after traffic from every port to its own lane, expected exactly 5", latency.result));
    end
    bench.figure("cycles", $sformatf("%0d", bench.cycle));
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------

  // Core reset at line rate, with short frames so that each slice holds two beats
  task automatic line_rate_core_reset(int round);
    bench.phase($sformatf("core reset %0d at line rate: stream table", round));
    for (int p = 0; p < 8; p++) begin
      bench.set_stream(p, 'h44, 8'h64, p, (p + round) % 16);
      bench.traffic_streams[p] = '{'h44};
    end
    cfg_flush();
    start_all(4, 48);
    wait_cycles(150 + 67 * round);

    bench.phase($sformatf("core reset %0d at line rate: asserted", round));
    bench.kept_beats = 0;
    bench.kept_starts = 0;
    bench.kept_discards = 0;
    core_reset_assert();
    wait_cycles(24);
    core_reset_release();
    wait_ready(1200);
    wait_nulls(400);
    wait_cycles(8);
    for (int p = 0; p < 8; p++) begin
      if (!bench.first_ready_valid[p]) bench.fail($sformatf("port %0d: no transfer offered in the first ready cycle", p));
    end
    bench.note($sformatf("the slices kept %0d beats: %0d frames start in them, %0d beats belong to frames that the partitions discard",
                         bench.kept_beats, bench.kept_starts, bench.kept_discards));
    bench.stop_traffic();
    wait_delivered(3000);

    // Frames after the reset meet an empty stream table
    for (int p = 1; p < 8; p++) bench.cfg_read(p, REG_COUNTERS + RX_FRAMES);
    for (int p = 0; p < 8; p++) begin
      bench.cfg_read(p, REG_COUNTERS + DROP_UNKNOWN);
      bench.cfg_read(p, REG_COUNTERS + DROP_RUNT);
    end
    bench.cfg_read(0, REG_COUNTERS + RX_FRAMES);
    cfg_flush();
  endtask

  task automatic test_core_reset();
    int mid_frame;

    power_on();
    line_rate_core_reset(0);
    line_rate_core_reset(1);
    bench.phase("core reset: stream table");
    for (int p = 0; p < 8; p++) begin
      bench.set_stream(p, 'h40, 8'h61, p, (p + 3) % 16);
      bench.set_stream(p, 'h41, 8'h62, (p + 1) % 8, 7);
      bench.traffic_streams[p] = '{'h40, 'h41};
    end
    cfg_flush();

    bench.phase("core reset: traffic on every port");
    start_all(100, 700);
    wait_cycles(600);

    // Hold lane 0 in mid-packet
    while (!bench.lane_open(0)) @(posedge core_clk);
    bench.lane_ready_percent[0] = 0;
    wait_cycles(100);

    // Ports 2 and 5 stop at a frame boundary, port 0 and the others are cut mid-frame
    bench.traffic_on[2] = 0;
    bench.traffic_on[5] = 0;
    wait_port_idle(2, 3000);
    wait_port_idle(5, 3000);
    while (!bench.port_mid_frame(0, 2, 3)) @(posedge core_clk);
    bench.stop_traffic();
    mid_frame = 0;
    for (int p = 0; p < 8; p++) if (bench.port_mid_frame(p, 1, 1)) mid_frame++;
    bench.note($sformatf("%0d ports are in mid-frame at the reset", mid_frame));

    bench.phase("core reset: asserted in mid-traffic");
    core_reset_assert();
    repeat (8) @(posedge mac_clk[0]);

    // Offer frames while in reset, to be taken in the first ready cycle
    bench.send(2, bench.iq_frame(2, 'h40, 90));
    bench.send(5, bench.iq_frame(5, 'h41, 150, 1));
    bench.cfg_read(TARGET_TOP, REG_ID);
    bench.cfg_read(0, REG_STREAM + 'h40);
    bench.cfg_read(0, REG_SEQUENCE + 'h40);
    bench.cfg_read(TARGET_TOP, REG_VENDOR_DROPS);
    bench.cfg_read(TARGET_TOP, REG_CMD_ERRORS);
    bench.cfg_read(0, REG_COUNTERS + DROP_UNKNOWN);
    bench.cfg_read(0, REG_COUNTERS + RX_FRAMES);
    bench.send_batch();
    wait_cycles(40);
    bench.lane_ready_percent[0] = 100;
    core_reset_release();

    bench.phase("core reset: released");
    wait_ready(1200);
    wait_nulls(400);
    wait_replies();
    bench.check_batch();
    if (!bench.first_ready_valid[0] || !bench.first_ready_valid[2] || !bench.first_ready_valid[5]) begin
      bench.fail($sformatf("no transfer offered in the first ready cycle (ports 0, 2, 5: %b %b %b)",
                           bench.first_ready_valid[0], bench.first_ready_valid[2], bench.first_ready_valid[5]));
    end
    bench.note("ports 0, 2 and 5 transferred in the first ready cycle, port 0 the rest of a cut frame");
    wait_delivered(3000);

    // Tables read zero, credits full and no lock held
    bench.phase("core reset: tables, credits and locks cleared");
    for (int p = 0; p < 8; p++) begin
      bench.cfg_read(p, REG_STREAM + 'h40);
      bench.cfg_read(p, REG_STREAM + 'h41);
      bench.cfg_read(p, REG_SEQUENCE + 'h40);
      bench.cfg_read(p, REG_SEQUENCE + 'h41);
    end
    for (int c = 0; c < 16; c++) begin
      bench.cfg_read(TARGET_TOP, REG_CREDIT + c);
      bench.cfg_read(TARGET_TOP, REG_LOCK + c);
    end
    cfg_flush();

    // Old streams are unknown now
    bench.phase("core reset: old streams dropped");
    for (int p = 0; p < 8; p++) bench.send(p, bench.iq_frame(p, 'h40, 64));
    wait_delivered(2000);
    first_beats_meet();
    last_credit_grant();

    bench.phase("core reset: new streams");
    for (int p = 0; p < 8; p++) begin
      bench.set_stream(p, 'h42, 8'h63, p, p);
      bench.traffic_streams[p] = '{'h42};
    end
    cfg_flush();
    start_all(46, 500);
    wait_cycles(1200);
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Queue state behind the grant register
  // ---------------------------------------------------------------------

  task automatic expect_queue(int lane, int carrier, int credit, int lock, string when);
    Command credit_read = bench.cfg_capture(TARGET_TOP, REG_CREDIT + 16 * lane + carrier);
    Command lock_read = bench.cfg_capture(TARGET_TOP, REG_LOCK + 16 * lane + carrier);
    cfg_flush();
    if (credit_read.result !== 32'(credit)) begin
      bench.fail($sformatf("CREDIT[%0d][%0d] reads %0d %s, expected %0d", lane, carrier, credit_read.result, when, credit));
    end
    if (lock_read.result !== 32'(lock)) begin
      bench.fail($sformatf("LOCK[%0d][%0d] reads %08x %s, expected %08x", lane, carrier, lock_read.result, when, lock));
    end
  endtask

  // Give a stopped lane one ready cycle, clear of the lane's own clock edge
  task automatic ready_cycle(int lane);
    #(0.1);
    bench.lane_pulse[lane] = 1;
  endtask

  // Ports 0 and 1 park the last beat of a 73-beat message at stopped lanes 6 and 7, with a
  // message to lane 4 carrier 3 right behind it. One ready cycle on each stopped lane brings
  // the two first beats for lane 4 to the heads, in the same cycle or one cycle apart.
  task automatic meet_round(int delay);
    bench.phase(delay == 0 ? "core reset: first beats of ports 0 and 1 reach lane 4 carrier 3 in the same cycle"
                           : "core reset: port 1's first beat for lane 4 carrier 3 comes a cycle after port 0's");

    // Leave port 0 with the older award on lane 4 and the round robin at port 1
    bench.send(0, bench.iq_frame(0, 'h49, 240));
    bench.send(1, bench.iq_frame(1, 'h49, 4), 10);
    wait_delivered(2000, 0);

    // Park the last beats with the pair behind them
    bench.lane_ready_percent[6] = 0;
    bench.lane_ready_percent[7] = 0;
    bench.queue_ports[4][3].delete();
    bench.send(0, bench.iq_frame(0, 'h4C, 580));
    bench.send(0, bench.iq_frame(0, 'h4A, 60));
    bench.send(1, bench.iq_frame(1, 'h4C, 580));
    bench.send(1, bench.iq_frame(1, 'h4A, 12));
    wait_port_idle(0, 3000);
    wait_port_idle(1, 3000);
    wait_cycles(60);
    if (bench.queue_ports[4][3].size() != 0) bench.fail("bench: lane 4 carrier 3 took a message before the parked beats moved");

    // Release the parked beats, then read the queues behind them
    @(posedge core_clk);
    ready_cycle(6);
    repeat (delay) @(posedge core_clk);
    ready_cycle(7);
    wait_cycles(40);
    expect_queue(6, 5, 0, 0, "after lane 6 took one beat");
    expect_queue(7, 5, 0, 0, "after lane 7 took one beat");

    // Check that port 0's message went first
    wait_queue(4, 3, 1000, "messages of ports 0 and 1");
    if (bench.queue_ports[4][3].size() != 2 || bench.queue_ports[4][3][0] != 0) begin
      bench.fail($sformatf("lane 4 carrier 3 took the messages of ports %0d and %0d, expected port 0 first",
                           bench.queue_ports[4][3][0], bench.queue_ports[4][3][1]));
    end
    bench.note("lane 4 carrier 3 took port 0's message whole, then port 1's");
    bench.lane_ready_percent[6] = 100;
    bench.lane_ready_percent[7] = 100;
    wait_delivered(3000, 0);
  endtask

  task automatic first_beats_meet();
    bench.phase("core reset: stream table for ports 0 and 1 on lanes 4, 6 and 7");
    bench.set_stream(0, 'h49, 8'h49, 4, 1);
    bench.set_stream(1, 'h49, 8'h49, 4, 2);
    bench.set_stream(0, 'h4A, 8'h4A, 4, 3);
    bench.set_stream(1, 'h4A, 8'h4A, 4, 3);
    bench.set_stream(0, 'h4C, 8'h4C, 6, 5);
    bench.set_stream(1, 'h4C, 8'h4C, 7, 5);
    cfg_flush();
    meet_round(0);
    meet_round(1);
  endtask

  // Hold port 2 off behind stopped lane 1 carrier 0, then return one credit, so that the next
  // beat of the message reaches the head while the count is zero again
  task automatic last_credit_grant();
    int waited = 0;

    bench.phase("core reset: port 2 held off behind stopped lane 1 carrier 0, then lane 1 takes one beat");
    bench.set_stream(2, 'h4B, 8'h4B, 1, 0);
    cfg_flush();
    bench.lane_ready_percent[1] = 0;
    bench.send(2, bench.iq_frame(2, 'h4B, 900));
    while (bench.stall_run[2] < 16) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) bench.fail("bench: port 2 was not held off while sending 113 beats to stopped lane 1");
    end
    expect_queue(1, 0, 0, 10, "while port 2 is held off");

    @(posedge core_clk);
    ready_cycle(1);
    wait_cycles(40);
    if (bench.assembly[1][0].size() != 8) begin
      bench.fail($sformatf("lane 1 carrier 0 delivered %0d bytes in one ready cycle, expected one beat", bench.assembly[1][0].size()));
    end
    expect_queue(1, 0, 0, 10, "after lane 1 took one beat");
    bench.note("lane 1 took one beat, and its credit went to port 2's next beat alone");
    bench.lane_ready_percent[1] = 100;
    wait_delivered(3000);
  endtask

  // ---------------------------------------------------------------------
  // MAC resets
  // ---------------------------------------------------------------------

  task automatic test_mac_reset();
    int q;
    int waited;
    int carrier [8];

    power_on();
    bench.phase("MAC reset: stream table");
    for (int p = 0; p < 8; p++) carrier[p] = (2 * p + 1) % 16;
    for (int p = 0; p < 8; p++) begin
      bench.set_stream(p, 'h50, 8'h71, p, carrier[p]);
      bench.set_stream(p, 'h51, 8'h72, (p + 7) % 8, carrier[(p + 7) % 8]);
      bench.traffic_streams[p] = '{'h50};
    end
    for (int p = 0; p < 8; p++) bench.cfg_write(p, REG_COUNTERS + MAC_RESET_CUTS, 32'hFFFF_FFFF);
    cfg_flush();

    bench.phase("MAC reset: line-rate traffic on every port");
    start_all(500, 900);
    wait_cycles(400);

    for (int p = 0; p < 8; p++) begin
      bench.phase($sformatf("MAC reset: port %0d in mid-frame", p));

      // Pick a point well inside a message
      waited = 0;
      while (!bench.port_mid_frame(p, 24, 40)) begin
        @(posedge mac_clk[p]);
        waited++;
        if (waited > 3000) bench.fail($sformatf("bench: port %0d never reached mid-frame", p));
      end
      q = (p + 1) % 8;
      fork
        mac_reset_pulse(p, 8);
      join_none
      while (mac_rst_n[p] !== 1'b0) @(posedge core_clk);

      // Another port's message on the carrier that the cut message locked
      bench.tx_queue[q].push_front(bench.iq_frame(q, 'h51, 52));
      while (mac_rst_n[p] !== 1'b1) @(posedge core_clk);
      waited = 0;
      while (!bench.port_live[p]) begin
        @(posedge core_clk);
        waited++;
        if (waited > 200) bench.fail($sformatf("rx%0d_tready did not rise within 200 cycles of the MAC reset", p));
      end
      if (!bench.first_ready_valid[p]) bench.fail($sformatf("port %0d: no transfer offered in the first ready cycle", p));
      wait_cycles(250);
    end

    bench.phase("MAC reset: drain and check the locks");
    bench.stop_traffic();
    wait_delivered(8000);
    for (int p = 0; p < 8; p++) bench.cfg_read(TARGET_TOP, REG_LOCK + 16 * p + carrier[p]);
    cfg_flush();

    // Every port still forwards after its reset
    for (int p = 0; p < 8; p++) bench.send(p, bench.iq_frame(p, 'h50, 77));
    wait_delivered(2000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // First frame after each reset
  // ---------------------------------------------------------------------

  localparam int FIRST_STREAM = 'h61;

  // Route the stream, then read it back with port 0's drop and cut counters.
  // RX_FRAMES goes last, because the message counts itself.
  task automatic queue_first_message(output Frame message);
    bench.set_stream(0, FIRST_STREAM, 8'hB7, 2, 9);
    bench.cfg_read(0, REG_STREAM + FIRST_STREAM);
    bench.cfg_read(0, REG_COUNTERS + DROP_ETHERTYPE);
    bench.cfg_read(0, REG_COUNTERS + DROP_HEADER);
    bench.cfg_read(0, REG_COUNTERS + DROP_RUNT);
    bench.cfg_read(0, REG_COUNTERS + MAC_RESET_CUTS);
    bench.cfg_read(0, REG_COUNTERS + RX_FRAMES);
    bench.send_batch();
    message = bench.tx_queue[0][bench.tx_queue[0].size() - 1];
  endtask

  // Check that the message's first beat is the one waiting on rx0
  task automatic expect_offered(Frame message);
    if (bench.current[0] != message || message.sent_beats != 0 || rx_tvalid[0] !== 1'b1) begin
      bench.fail("bench: the configuration message is not waiting on rx0 with tvalid high");
    end
  endtask

  // Wait for the first ready cycle of port 0 and check what it took
  task automatic first_ready(Frame message, int tail, string reset_name, output longint rise);
    int waited = 0;
    while (!bench.port_live[0]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1200) bench.fail($sformatf("rx0_tready did not rise within 1200 cycles of the %s", reset_name));
    end
    rise = bench.cycle;
    if (!bench.first_ready_valid[0]) begin
      bench.fail($sformatf("port 0: no transfer offered in the first ready cycle after the %s", reset_name));
    end
    if (tail == 0 && !message.started) begin
      bench.fail($sformatf("port 0: the first ready cycle after the %s did not take the message's first beat", reset_name));
    end
  endtask

  // Collect the replies and check them against the model
  task automatic first_replies(string reset_name, longint rise);
    wait_replies();
    bench.check_batch();
    bench.note($sformatf("port 0: %0d replies to the first message after the %s, the last %0d cycles after rx0_tready rose",
                         bench.batch.size(), reset_name, bench.cycle - rise));
  endtask

  // Send one message on the routed stream and see it on its lane
  task automatic expect_forwarded();
    bench.send(0, bench.iq_frame(0, FIRST_STREAM, 60));
    wait_delivered(3000);
  endtask

  // Power up with the message already offered on rx0
  task automatic first_frame_power_up();
    Frame message;
    longint rise;

    bench.phase("first frame: power-up with a configuration message waiting on rx0");
    for (int p = 0; p < 8; p++) mac_rst_n[p] = 1'b0;
    core_rst_n = 1'b0;
    bench.core_reset_model();
    queue_first_message(message);
    wait_cycles(12);
    bench.judge_outputs = 1;

    // Release the MAC resets as power_on does, then the core
    for (int p = 0; p < 8; p++) begin
      wait_cycles(2);
      #(0.1);
      mac_rst_n[p] = 1'b1;
    end
    wait_cycles(4);
    expect_offered(message);
    core_reset_release();
    first_ready(message, 0, "power-up", rise);
    wait_ready(1200);
    wait_nulls(400);
    first_replies("power-up", rise);
    expect_forwarded();
  endtask

  // Assert the core reset once rx0 has the given number of beats of a frame left, or with rx0 idle for -1
  task automatic first_frame_core_reset(int remaining);
    Frame cut;
    Frame message;
    int tail = 0;
    longint rise;

    if (remaining < 0) begin
      bench.phase("first frame: core reset with no frame open on rx0");
      wait_delivered(3000);
    end else begin
      bench.phase($sformatf("first frame: core reset with %0d beats of an rx0 frame left", remaining));
      cut = bench.iq_frame(0, FIRST_STREAM, 400);
      bench.send(0, cut);
      while (!cut.started || cut.beats() - cut.sent_beats > remaining) @(posedge mac_clk[0]);
    end
    core_reset_assert();

    // Offer the message once rx0_tready has fallen
    repeat (8) @(posedge mac_clk[0]);
    if (cut != null) tail = cut.beats() - cut.sent_beats;
    queue_first_message(message);
    wait_cycles(40);
    if (tail == 0) expect_offered(message);
    core_reset_release();
    first_ready(message, tail, "core reset", rise);
    wait_ready(1200);
    wait_nulls(400);
    first_replies("core reset", rise);
    if (cut != null) bench.note($sformatf("port 0: cut frame beats discarded after the reset: %0d", tail));
    expect_forwarded();
  endtask

  // Reset port 0's MAC alone, between frames or in mid-frame
  task automatic first_frame_mac_reset(bit mid_frame);
    Frame message;
    longint rise;

    wait_delivered(3000);
    if (mid_frame) begin
      bench.phase("first frame: MAC reset of port 0 in mid-frame");
      bench.send(0, bench.iq_frame(0, FIRST_STREAM, 400));
      while (!bench.port_mid_frame(0, 8, 12)) @(posedge mac_clk[0]);
    end else begin
      bench.phase("first frame: MAC reset of port 0 between frames");
    end
    fork
      mac_reset_pulse(0, 8);
    join_none

    // The MAC restarts at a frame boundary, with the message
    while (mac_rst_n[0] !== 1'b0) @(posedge core_clk);
    queue_first_message(message);
    while (mac_rst_n[0] !== 1'b1) @(posedge core_clk);
    expect_offered(message);
    first_ready(message, 0, "MAC reset", rise);
    first_replies("MAC reset", rise);
    expect_forwarded();
  endtask

  task automatic test_first_frame();
    first_frame_power_up();
    first_frame_core_reset(-1);
    for (int remaining = 4; remaining <= 6; remaining++) first_frame_core_reset(remaining);
    first_frame_core_reset(30);
    first_frame_mac_reset(0);
    first_frame_mac_reset(1);

    bench.phase("first frame: counters, credits and locks");
    bench.check_counters();
    cfg_flush();
    bench.check_queues_idle();
    cfg_flush();
    wait_delivered(2000);

    // Go on with this seed's random traffic, since sign-off allows twelve runs
    bench.random = new(seed);
    test_random();
  endtask

  // ---------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------

  task automatic test_parser();
    power_on();
    bench.phase("parser: stream and sequence tables");
    bench.parser_tables(0);
    bench.parser_tables(5);
    cfg_flush();

    bench.phase("parser: lengths, padding, short frames, drops and sequence numbers on ports 0 and 5");
    bench.parser_frames(0);
    bench.parser_frames(5);
    wait_delivered(20000);

    bench.phase("parser: sequence table contents");
    bench.parser_readback(0);
    bench.parser_readback(5);
    cfg_flush();

    bench.phase("parser: configuration messages with a VLAN tag and a trailer");
    bench.config_vlan = 1;
    bench.cfg_read(TARGET_TOP, REG_ID);
    bench.cfg_read(5, REG_STREAM + 'h70);
    cfg_flush();
    bench.config_vlan = 0;
    bench.config_trailer = 40;
    bench.cfg_read(TARGET_TOP, REG_ID);
    cfg_flush();
    bench.config_trailer = 0;
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------

  task automatic sequence_race_trial(int port, int trial, int delay);
    Frame frame = bench.race_prepare(port, trial);
    Command readback;

    bench.send_batch();
    if (port == 0) begin
      bench.send(0, frame, delay);
    end else begin
      repeat (delay) @(posedge mac_clk[port]);
      bench.send(port, frame);
    end
    wait_replies();
    bench.check_batch();
    wait_delivered(2000);
    readback = bench.cfg_capture(port, REG_SEQUENCE + 'h31);
    cfg_flush();
    bench.race_resolve(port, readback.result);
  endtask

  task automatic test_config();
    Frame slow;
    Command credit;
    Command lock;

    power_on();

    bench.phase("config: identity and top registers");
    bench.cfg_read(TARGET_TOP, REG_ID);
    bench.cfg_write(TARGET_TOP, REG_ID, 32'h1234_5678);
    bench.cfg_read(TARGET_TOP, REG_ID);
    bench.cfg_write(TARGET_TOP, REG_LAT_MAX, 32'hFFFF_FFFF);
    bench.cfg_read(TARGET_TOP, REG_CMD_ERRORS);
    bench.cfg_read(TARGET_TOP, REG_VENDOR_DROPS);
    cfg_flush();

    bench.phase("config: credits and locks when idle");
    for (int i = 0; i < 128; i++) begin
      bench.cfg_read(TARGET_TOP, REG_CREDIT + i);
      bench.cfg_read(TARGET_TOP, REG_LOCK + i);
    end
    bench.cfg_write(TARGET_TOP, REG_CREDIT + 16 * 3 + 5, 32'd7);
    bench.cfg_write(TARGET_TOP, REG_LOCK + 16 * 6 + 2, 32'h0000_000D);
    bench.cfg_read(TARGET_TOP, REG_CREDIT + 16 * 3 + 5);
    bench.cfg_read(TARGET_TOP, REG_LOCK + 16 * 6 + 2);
    cfg_flush();

    // A slow sender holds a lock while a stopped lane keeps a queue's beats
    bench.phase("config: credits and locks in use");
    bench.set_stream(2, 'h32, 8'h46, 4, 9);
    bench.set_stream(5, 'h32, 8'h47, 4, 12);
    cfg_flush();
    bench.lane_ready_percent[4] = 0;
    slow = bench.iq_frame(2, 'h32, 600);
    slow.beat_gap = 6;
    bench.send(2, slow);
    bench.send(5, bench.iq_frame(5, 'h32, 196));
    while (slow.sent_beats < 8 || !bench.port_idle(5)) @(posedge core_clk);
    wait_cycles(100);
    bench.cfg_read(TARGET_TOP, REG_LOCK + 16 * 4 + 12);
    credit = bench.cfg_capture(TARGET_TOP, REG_CREDIT + 16 * 4 + 12);
    lock = bench.cfg_capture(TARGET_TOP, REG_LOCK + 16 * 4 + 9);
    cfg_flush();
    bench.note($sformatf("with 25 beats waiting, CREDIT of lane 4 carrier 12 reads %0d", credit.result));
    if (credit.result < QUEUE_CREDITS - 25 || credit.result > QUEUE_CREDITS - 1) begin
      bench.fail($sformatf("CREDIT of lane 4 carrier 12 reads %0d with a 25-beat message held in its queue, expected 39 to 63", credit.result));
    end
    if (lock.result !== 32'h0000_000A) begin
      bench.fail($sformatf("LOCK of lane 4 carrier 9 reads %08x while port 2 sends to it, expected 0000000a", lock.result));
    end
    bench.lane_ready_percent[4] = 100;
    wait_delivered(4000);
    bench.cfg_read(TARGET_TOP, REG_CREDIT + 16 * 4 + 12);
    bench.cfg_read(TARGET_TOP, REG_CREDIT + 16 * 4 + 9);
    bench.cfg_read(TARGET_TOP, REG_LOCK + 16 * 4 + 9);
    cfg_flush();

    bench.phase("config: stream and sequence tables of every partition");
    bench.table_commands();
    cfg_flush();

    bench.phase("config: counters count and clear on write");
    for (int p = 0; p < 8; p++) begin
      bench.set_stream(p, 'h31, 8'h44, p, 11);
      bench.set_stream(p, 'h80, 8'h45, p, 6);
      bench.traffic_streams[p] = '{'h80};
    end
    cfg_flush();
    for (int p = 0; p < 8; p++) begin
      Fields fields;
      bench.send(p, bench.iq_frame(p, 'h31, 70));
      fields = bench.stream_fields(p, 'h31, 70);
      fields.sequence_number = fields.sequence_number + 3;
      bench.send_fields(p, fields);
      repeat (7) bench.send(p, bench.odd_frame(p));
    end
    wait_delivered(6000);
    bench.check_counters();
    cfg_flush();
    bench.clear_counters();
    cfg_flush();
    bench.check_counters();
    cfg_flush();

    bench.phase("config: unknown opcodes, targets and addresses");
    bench.unknown_commands();
    cfg_flush();

    bench.phase("config: vendor messages on ports 1 to 7 during traffic");
    start_all(60, 400, 2);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(300);
      for (int p = 1; p < 8; p++) bench.send_vendor(p, round);
    end
    wait_cycles(600);
    bench.stop_traffic();
    wait_delivered(6000);
    bench.cfg_read(TARGET_TOP, REG_VENDOR_DROPS);
    for (int p = 0; p < 8; p++) bench.cfg_read(p, REG_STREAM + 'h80);
    cfg_flush();

    bench.phase("config: sequence write timed into a read-modify-write");
    for (int trial = 0; trial < 12; trial++) sequence_race_trial(0, trial, trial);
    for (int trial = 0; trial < 12; trial++) sequence_race_trial(3, trial, 4 + trial);
    bench.note($sformatf("sequence races: %0d writes landed last, %0d messages read the written entry",
                         bench.race_write_last, bench.race_lookup_last));

    // A message longer than the decoder holds is discarded whole, and port 0's traffic behind it flows
    bench.phase("config: a message of 20 commands is discarded whole");
    for (int p = 0; p < 8; p++) bench.cfg_write(p, REG_STREAM + 'h80, 32'd0);
    repeat (12) bench.cfg_read(TARGET_TOP, REG_ID);
    bench.send(0, bench.discarded_message(20));
    bench.send(0, bench.iq_frame(0, 'h80, 300));
    wait_delivered(2000, 300);
    bench.cfg_read(TARGET_TOP, REG_MSG_DISCARDS);
    for (int p = 0; p < 8; p++) bench.cfg_read(p, REG_STREAM + 'h80);
    bench.cfg_write(TARGET_TOP, REG_MSG_DISCARDS, 32'd9);
    bench.cfg_read(TARGET_TOP, REG_MSG_DISCARDS);
    cfg_flush();

    // Replies held back while status_ready is low, with port 0's traffic behind the message
    bench.phase("config: status_ready held low for a message of 8 commands");
    for (int p = 0; p < 4; p++) begin
      bench.cfg_read(p, REG_STREAM + 'h80);
      bench.cfg_read(p, REG_STREAM + 'h31);
    end
    bench.status_hold_low = 1;
    bench.send_batch(8);
    bench.send(0, bench.iq_frame(0, 'h80, 300));
    wait_cycles(600);
    if (bench.replies.size() != 0) bench.fail("a reply was transferred while status_ready was low");
    if (status_valid !== 1'b1) bench.fail("status_valid is low after 600 cycles with replies waiting");
    bench.status_hold_low = 0;
    wait_replies();
    bench.check_batch();
    wait_delivered(2000);
    bench.status_ready_percent = 30;
    for (int p = 0; p < 8; p++) begin
      bench.cfg_read(p, REG_STREAM + 'h31);
      bench.cfg_read(p, REG_SEQUENCE + 'h31);
    end
    bench.cfg_read(TARGET_TOP, REG_ID);
    cfg_flush();
    bench.status_ready_percent = 100;
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Random lane readiness
  // ---------------------------------------------------------------------

  // Run this first in the carriers run, because the sign-off bench takes twelve runs at most
  task automatic lane_ready_phases();
    int percent[$] = '{50, 80, 30, 65, 90, 40, 20, 70};

    bench.phase("lane ready: streams shared between ports");
    bench.random_streams(4, 8);
    cfg_flush();

    bench.phase("lane ready: random lane_tready on every lane");
    foreach (percent[l]) bench.lane_ready_percent[l] = percent[l];
    for (int p = 0; p < 8; p++) bench.traffic_vlan_percent[p] = 30;
    start_all(4, 500, 3);
    wait_cycles(6000);
    bench.stop_traffic();
    wait_delivered(20000);
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 100;
    for (int p = 0; p < 8; p++) bench.traffic_vlan_percent[p] = 0;
  endtask

  // ---------------------------------------------------------------------
  // Burst from a full staging FIFO
  // ---------------------------------------------------------------------

  // Queue each port on carrier 0 of its own lane behind a slow sender four ports away. The ports
  // run in two groups of four, because a burst sent right after the port's own slow message would
  // reach its lane as the lock there is freed, and the port would never be held off.
  task automatic burst_own_lanes();
    Frame slow [8];
    bit waiting;
    int first;
    int run;

    for (int half = 0; half < 2; half++) begin
      int burst_base = 4 * half;
      int slow_base = 4 - 4 * half;

      bench.phase($sformatf("burst: ports %0d to %0d queued behind locks held by ports %0d to %0d",
                            burst_base, burst_base + 3, slow_base, slow_base + 3));
      bench.lane_log_clear();
      for (int l = 0; l < 8; l++) bench.queue_ports[l][0].delete();
      bench.lane_log_on = 1;

      // Start the slow senders
      for (int k = 0; k < 4; k++) begin
        slow[slow_base + k] = bench.iq_frame(slow_base + k, 'h80 + (slow_base + k + 4) % 8, 400);
        slow[slow_base + k].beat_gap = 3;
        bench.send(slow_base + k, slow[slow_base + k]);
      end
      do begin
        @(posedge core_clk);
        waiting = 0;
        for (int k = 0; k < 4; k++) if (slow[slow_base + k].sent_beats < 10) waiting = 1;
      end while (waiting);

      // Queue the bursts behind them
      bench.count_stalls = 1;
      for (int k = 0; k < 4; k++) begin
        bench.stall_cycles[burst_base + k] = 0;
        bench.send(burst_base + k, bench.iq_frame(burst_base + k, 'h80 + burst_base + k, 600));
      end
      wait_delivered(4000);
      bench.lane_log_on = 0;
      bench.count_stalls = 0;

      // Check each lane
      for (int k = 0; k < 4; k++) begin
        int port = burst_base + k;
        int sender = slow_base + k;

        if (bench.queue_ports[port][0].size() != 2 || bench.queue_ports[port][0][0] != sender ||
            bench.queue_ports[port][0][1] != port) begin
          bench.fail($sformatf("lane %0d carrier 0: port %0d's message did not follow the slow sender's message from port %0d",
                               port, port, sender));
        end
        if (bench.stall_cycles[port] == 0) begin
          bench.fail($sformatf("bench: port %0d was never held off, so its staging FIFO did not fill", port));
        end

        // Take the longest run, not the run from the second beat. A gap of the MAC rate that the
        // partition held through the stall can still reach the lane a few beats into the burst.
        first = bench.log_index_after(port, 0, slow[sender].message.beats());
        if (first < 0) bench.fail($sformatf("bench: port %0d's message not found in the lane %0d log", port, port));
        run = bench.longest_run(port, first + 1, 0, 24);
        bench.note($sformatf("port %0d was held off for %0d MAC cycles, and its message left lane %0d at cycles %s after the lock was freed",
                             port, bench.stall_cycles[port], port, bench.cycles_text(port, first, 0, 25)));
        if (run < 8) begin
          bench.fail($sformatf("burst from port %0d's full staging FIFO crossed at less than one beat per cycle: longest run %0d beats in consecutive cycles on lane %0d after the first, expected at least 8 (beats at cycles %s)",
                               port, run, port, bench.cycles_text(port, first, 0, 25)));
        end
      end
    end
  endtask

  // Queue the seven other ports on carrier 0 of one lane behind a slow message from the lane's own
  // port. The lock then passes from port to port, and each burst starts from a full staging FIFO.
  task automatic burst_chain(int lane);
    Frame slow;
    Frame burst [8];
    int first;
    int run;
    string text = "";

    bench.phase($sformatf("burst: seven ports queued on lane %0d behind a slow sender on port %0d", lane, lane));
    bench.lane_log_clear();
    bench.queue_ports[lane][0].delete();
    bench.lane_log_on = 1;
    slow = bench.iq_frame(lane, 'h80 + lane, 200);
    slow.beat_gap = 3;
    bench.send(lane, slow);
    while (slow.sent_beats < 10) @(posedge core_clk);

    // Queue the bursts behind it
    bench.count_stalls = 1;
    for (int p = 0; p < 8; p++) begin
      if (p != lane) begin
        bench.stall_cycles[p] = 0;
        burst[p] = bench.iq_frame(p, 'h80 + lane, 300);
        bench.send(p, burst[p]);
      end
    end
    wait_delivered(4000);
    bench.lane_log_on = 0;
    bench.count_stalls = 0;

    // Check each burst in the order the queue took them
    if (bench.queue_ports[lane][0].size() != 8 || bench.queue_ports[lane][0][0] != lane) begin
      bench.fail($sformatf("lane %0d carrier 0: took %0d messages, expected the slow sender's message from port %0d first and then the seven bursts",
                           lane, bench.queue_ports[lane][0].size(), lane));
    end
    first = slow.message.beats();
    for (int k = 1; k < 8; k++) begin
      int port = bench.queue_ports[lane][0][k];
      int index = bench.log_index_after(lane, 0, first);

      if (bench.stall_cycles[port] == 0) begin
        bench.fail($sformatf("bench: port %0d was never held off, so its staging FIFO did not fill", port));
      end
      if (index < 0) bench.fail($sformatf("bench: port %0d's message not found in the lane %0d log", port, lane));
      run = bench.longest_run(lane, index + 1, 0, 24);
      text = {text, $sformatf("%s%0d (%0d)", k == 1 ? string'("") : string'(", "), port, run)};
      if (run < 8) begin
        bench.fail($sformatf("burst from port %0d's full staging FIFO crossed at less than one beat per cycle: longest run %0d beats in consecutive cycles on lane %0d after the first, expected at least 8 (beats at cycles %s)",
                             port, run, lane, bench.cycles_text(lane, index, 0, 25)));
      end
      first += burst[port].message.beats();
    end
    bench.note($sformatf("lane %0d took the bursts of ports %s, with the longest run after the first beat in parentheses", lane, text));
  endtask

  task automatic test_burst();
    Frame slow;
    int first;
    int run;
    longint release_cycle;

    power_on();
    bench.phase("burst: stream table");
    bench.set_stream(1, 'h60, 8'h81, 0, 0);
    bench.set_stream(0, 'h60, 8'h82, 0, 0);
    bench.set_stream(0, 'h61, 8'h83, 0, 1);
    bench.set_stream(0, 'h62, 8'h84, 0, 2);
    bench.set_stream(0, 'h63, 8'h85, 0, 3);
    cfg_flush();

    // A slow sender holds the carrier lock while port 0 waits behind it
    bench.phase("burst: port 0 queued behind a lock held by a slow sender");
    slow = bench.iq_frame(1, 'h60, 400);
    slow.beat_gap = 3;
    bench.send(1, slow);
    while (slow.sent_beats < 10) @(posedge core_clk);
    bench.lane_log_clear();
    bench.carrier0_ports.delete();
    bench.lane_log_on = 1;
    bench.stall_cycles[0] = 0;
    bench.count_stalls = 1;
    bench.send(0, bench.iq_frame(0, 'h60, 600));
    wait_delivered(4000);
    bench.lane_log_on = 0;
    bench.count_stalls = 0;
    if (bench.carrier0_ports.size() != 2 || bench.carrier0_ports[0] != 1 || bench.carrier0_ports[1] != 0) begin
      bench.fail("lane 0 carrier 0: port 0's message did not follow the slow sender's message");
    end
    if (bench.stall_cycles[0] == 0) bench.fail("bench: port 0 was never held off, so its staging FIFO did not fill");
    bench.note($sformatf("port 0 was held off for %0d MAC cycles", bench.stall_cycles[0]));

    // Port 0's first beat follows the slow message on carrier 0. A lane fed from one carrier
    // may pause after a message's first beat, so the burst is counted from the second beat.
    first = bench.log_index_after(0, 0, slow.message.beats());
    if (first < 0) bench.fail("bench: port 0's message not found in the lane 0 log");
    run = bench.first_run(0, bench.lane_log_cycle[0][first + 1], 0);
    bench.note($sformatf("port 0's message left lane 0 at cycles %s after the lock was freed", bench.cycles_text(0, first, 0, 16)));
    if (run < 8) begin
      bench.fail($sformatf("burst from port 0's full staging FIFO crossed at less than one beat per cycle: %0d beats in consecutive cycles on lane 0 after the first, expected at least 8 (beats at cycles %s)",
                           run, bench.cycles_text(0, first, 0, 16)));
    end

    // One stream to carrier 0 of every lane on every port
    bench.phase("burst: streams to every lane on every port");
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++) bench.set_stream(p, 'h80 + l, 8'('hC0 + l), l, 0);
    end
    cfg_flush();

    burst_own_lanes();
    for (int l = 0; l < 8; l++) burst_chain(l);

    // Lane 0 held until the credits run out and port 0 is held off
    bench.phase("burst: lane 0 held until port 0 is held off, then released");
    bench.lane_ready_percent[0] = 0;
    for (int round = 0; round < 4; round++) begin
      for (int c = 1; c <= 3; c++) bench.send(0, bench.iq_frame(0, 'h60 + c, 296));
    end
    first = 0;
    while (bench.stall_run[0] < 60) begin
      @(posedge core_clk);
      first++;
      if (first > 3000) bench.fail("bench: port 0 was not held off with lane 0 stopped");
    end
    bench.lane_log_clear();
    bench.lane_log_on = 1;
    release_cycle = bench.cycle;
    bench.lane_ready_percent[0] = 100;
    wait_delivered(4000);
    bench.lane_log_on = 0;
    run = bench.first_run(0, release_cycle, -1);
    bench.note($sformatf("lane 0 sent %0d beats in consecutive cycles after release", run));
    if (run < 64) begin
      bench.fail($sformatf("lane 0 sent only %0d beats in consecutive cycles from three full carrier queues, expected at least 64 (beats at cycles %s)",
                           run, bench.cycles_text(0, 0, -1, 80)));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Random mixed traffic
  // ---------------------------------------------------------------------

  task automatic random_config();
    while (bench.traffic_on[0]) begin
      wait_cycles(bench.random.range(100, 400));
      bench.random_commands();
      cfg_flush();
    end
  endtask

  task automatic test_random();
    power_on();
    bench.phase($sformatf("random: seed %0d", seed));
    bench.random_streams(5, 8);
    cfg_flush();
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = bench.random.chance(40) ? 100 : bench.random.range(25, 95);
    bench.status_ready_percent = bench.random.range(40, 100);
    for (int p = 0; p < 8; p++) begin
      bench.traffic_vlan_percent[p] = bench.random.range(0, 50);
      bench.traffic_drop_percent[p] = bench.random.range(5, 25);
      start_traffic(p, 4, bench.random.range(64, 1200), bench.random.range(0, 4));
    end
    fork
      random_config();
    join_none
    wait_cycles(6000);
    bench.stop_traffic();
    wait_config_idle();
    wait_delivered(20000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Lock contention and credits on every queue
  // ---------------------------------------------------------------------

  // Send from all eight ports to queue k at once. The port that fills queue k later starts first
  // and takes the lock while the other seven wait, and it waits here for a credit in its fill round.
  task automatic contend(int k);
    int leader = bench.filler(k);
    for (int p = 0; p < 8; p++) begin
      if (p == leader) bench.send(p, bench.iq_frame(p, k, 60));
      else bench.send(p, bench.iq_frame(p, k, 12 + 8 * (p % 3)), 4);
    end
    wait_delivered(1500, 0);
  endtask

  // Fill queues 7r to 7r+6 with their lanes stopped until each sender is held off
  task automatic fill_round(int round);
    int first = 7 * round;
    int last = first + 6 > 127 ? 127 : first + 6;
    int waited;
    Command credit [$];
    Command lock [$];

    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 0;
    for (int k = first; k <= last; k++) bench.send(bench.filler(k), bench.iq_frame(bench.filler(k), k, 1020));

    // A sender held off behind a stopped lane has a beat waiting for a credit
    for (int k = first; k <= last; k++) begin
      waited = 0;
      while (bench.stall_run[bench.filler(k)] < 16) begin
        @(posedge core_clk);
        waited++;
        if (waited > 3000) begin
          bench.fail($sformatf("port %0d was not held off while sending 128 beats to stopped lane %0d carrier %0d, whose queue holds 64",
                               bench.filler(k), k % 8, k / 8));
        end
      end
    end

    // Out of credit and locked by the sender
    for (int k = first; k <= last; k++) begin
      credit.push_back(bench.cfg_capture(TARGET_TOP, REG_CREDIT + 16 * (k % 8) + k / 8));
      lock.push_back(bench.cfg_capture(TARGET_TOP, REG_LOCK + 16 * (k % 8) + k / 8));
    end
    cfg_flush();
    foreach (credit[i]) begin
      int k = first + i;
      if (credit[i].result !== 32'd0) begin
        bench.fail($sformatf("CREDIT of lane %0d carrier %0d reads %0d while port %0d waits behind the stopped lane, expected 0",
                             k % 8, k / 8, credit[i].result, bench.filler(k)));
      end
      if (lock[i].result !== 32'(8 + bench.filler(k))) begin
        bench.fail($sformatf("LOCK of lane %0d carrier %0d reads %08x in the middle of port %0d's message, expected %08x",
                             k % 8, k / 8, lock[i].result, bench.filler(k), 8 + bench.filler(k)));
      end
    end

    // Release, and check that the messages arrive whole
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 100;
    wait_delivered(3000, 0);
  endtask

  task automatic test_queues();
    bench.watchdog_cycles = 100000;
    power_on();
    bench.phase("queues: stream entries from every port to every queue");
    bench.queue_streams();
    cfg_flush();

    bench.phase("queues: eight ports send to one queue at once, every queue in turn");
    for (int k = 0; k < 128; k++) begin
      contend(k);
      if (k % 32 == 31) bench.note($sformatf("queues 0 to %0d took eight messages each", k));
    end

    bench.phase("queues: senders fill their queues behind stopped lanes, then the lanes are released");
    for (int round = 0; round < 19; round++) begin
      fill_round(round);
      if (round % 5 == 4) bench.note($sformatf("%0d queues filled and drained", 7 * (round + 1)));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Every carrier of every lane, lanes stopped in bursts
  // ---------------------------------------------------------------------

  task automatic test_carriers();
    power_on();
    lane_ready_phases();

    bench.phase("carriers: every port on two carriers of every lane");
    for (int p = 0; p < 8; p++) begin
      bench.traffic_streams[p].delete();
      for (int k = 0; k < 16; k++) begin
        bench.set_stream(p, 'hA0 + k, 8'(16 * p + k), (p + k) % 8, (k + 2 * p) % 16);
        bench.traffic_streams[p].push_back('hA0 + k);
      end
    end
    cfg_flush();

    bench.phase("carriers: lanes stopped and released in bursts");
    bench.lane_bursts = 1;
    for (int p = 0; p < 8; p++) bench.traffic_vlan_percent[p] = 20;
    start_all(4, 260, 2);
    wait_cycles(5000);
    bench.stop_traffic();
    wait_delivered(20000);
    bench.lane_bursts = 0;

    bench.phase("carriers: short messages with random lane ready");
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 35 + 8 * l;
    start_all(4, 40);
    wait_cycles(3000);
    bench.stop_traffic();
    wait_delivered(20000);
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 100;
    lock_fairness();
    carrier_turns();
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Carriers of a lane take turns
  // ---------------------------------------------------------------------

  // Lanes that were stopped send up to this many beats read before their release
  localparam int LANE_READ_AHEAD = 8;

  // Fill three carriers of every lane from three ports behind the stopped lanes, and release the
  // lanes once every beat is in its queue. Each lane must then send one beat of each waiting
  // carrier in carrier order.
  task automatic carrier_turns();
    string text;

    bench.phase("carrier turns: three carriers of every lane filled behind stopped lanes");
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 3; k++) bench.set_stream((l + 3 * k + 1) % 8, 'hE0 + k, 8'hE0 + 8'(l), l, (l + 5 * k + 1) % 16);
    end
    cfg_flush();
    for (int l = 0; l < 8; l++) begin
      bench.lane_ready_percent[l] = 0;
      bench.turn_log[l].delete();
    end
    bench.turn_log_on = 1;
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 3; k++) bench.send((l + 3 * k + 1) % 8, bench.iq_frame((l + 3 * k + 1) % 8, 'hE0 + k, 356 - 8 * k));
    end
    for (int p = 0; p < 8; p++) wait_port_idle(p, 2000);
    wait_cycles(150);

    bench.phase("carrier turns: lanes released");
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 100;
    wait_delivered(2000, 0);
    bench.turn_log_on = 0;
    for (int l = 0; l < 8; l++) bench.check_turns(l, LANE_READ_AHEAD);
    text = "";
    for (int i = 0; i < 12; i++) text = {text, $sformatf(" %0d", bench.turn_log[0][i])};
    bench.note($sformatf("every lane sent its waiting carriers in turn after the first %0d beats; lane 0's first carriers:%s",
                         LANE_READ_AHEAD, text));
  endtask

  // ---------------------------------------------------------------------
  // Free lock shared fairly on a backpressured lane
  // ---------------------------------------------------------------------

  task automatic clear_messages();
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 16; c++) begin
        for (int p = 0; p < 8; p++) bench.window_messages[l][c][p] = 0;
      end
    end
  endtask

  // Keep port 1 busy with long frames to lane 0 carrier 0, each followed by a short one to lane 1
  int port1_frames = 0;

  task automatic feed_port1(int cycles);
    repeat (cycles) begin
      if (bench.tx_queue[1].size() < 2) begin
        Frame frame;
        if (port1_frames % 2 == 0) frame = bench.iq_frame(1, 'hC0, bench.random.range(900, 1100));
        else frame = bench.iq_frame(1, 'hC1, bench.random.range(40, 80));
        frame.generated = 1;
        bench.tx_queue[1].push_back(frame);
        port1_frames++;
      end
      @(posedge core_clk);
    end
  endtask

  // Share lane 0 carrier 0 between ports 0 and 1, with port 7 on carrier 1 and lane 0 ready every
  // second cycle. Both queues fill and their credits come back one at a time, but the free lock of
  // carrier 0 must still pass between ports 0 and 1, and port 1's frames to lane 1 stop if its head
  // waits at carrier 0 for good.
  task automatic lock_fairness();
    int window = 12000;
    int carrier0;
    int shares [2];
    int port7;
    int lane1_first_half;
    int lane1;
    longint stalls [2];

    bench.phase("lock fairness: ports 0 and 1 on lane 0 carrier 0, port 7 on carrier 1, port 1 also on lane 1");
    bench.set_stream(0, 'hC0, 8'hC0, 0, 0);
    bench.set_stream(1, 'hC0, 8'hC1, 0, 0);
    bench.set_stream(1, 'hC1, 8'hC2, 1, 0);
    bench.set_stream(7, 'hC0, 8'hC7, 0, 1);
    cfg_flush();
    bench.traffic_streams[0] = '{'hC0};
    bench.traffic_streams[7] = '{'hC0};
    for (int p = 0; p < 8; p++) bench.traffic_vlan_percent[p] = 0;

    bench.phase("lock fairness: lane 0 ready in every second cycle, long frames");
    bench.lane_alternate[0] = 1;
    start_traffic(0, 900, 1100);
    start_traffic(7, 900, 1100);
    feed_port1(1500);
    bench.stall_cycles[0] = 0;
    bench.stall_cycles[7] = 0;
    bench.count_stalls = 1;
    clear_messages();
    bench.count_messages = 1;
    feed_port1(window / 2);
    lane1_first_half = bench.window_messages[1][0][1];
    feed_port1(window / 2);
    bench.count_messages = 0;
    bench.count_stalls = 0;

    // Report the counts
    carrier0 = 0;
    for (int p = 0; p < 2; p++) begin
      shares[p] = bench.window_messages[0][0][p];
      carrier0 = carrier0 + shares[p];
    end
    port7 = bench.window_messages[0][1][7];
    lane1 = bench.window_messages[1][0][1];
    stalls[0] = bench.stall_cycles[0];
    stalls[1] = bench.stall_cycles[7];
    bench.note($sformatf("in %0d cycles lane 0 carrier 0 took %0d messages from port 0 and %0d from port 1",
                         window, shares[0], shares[1]));
    bench.note($sformatf("in %0d cycles lane 0 carrier 1 took %0d messages from port 7", window, port7));
    bench.note($sformatf("in %0d cycles lane 1 carrier 0 took %0d messages from port 1, %0d of them in the second half",
                         window, lane1, lane1 - lane1_first_half));
    bench.note($sformatf("MAC held off for %0d cycles on port 0 and %0d on port 7", stalls[0], stalls[1]));

    // Check the set-up, then the shares
    if (stalls[0] == 0 || stalls[1] == 0) bench.fail("bench: ports 0 and 7 were never held off, so the carrier queues did not fill");
    if (port7 == 0) bench.fail("bench: lane 0 carrier 1 took no message, so carrier 0 had no competition for credits");
    if (carrier0 < 16) bench.fail($sformatf("bench: lane 0 carrier 0 took only %0d messages in %0d cycles, expected at least 16", carrier0, window));
    for (int p = 0; p < 2; p++) begin
      if (3 * shares[p] < carrier0) begin
        bench.fail($sformatf("port %0d got %0d of the %0d messages on lane 0 carrier 0, expected at least a third while both ports wait for its lock",
                             p, shares[p], carrier0));
      end
    end
    if (lane1 == lane1_first_half) begin
      bench.fail($sformatf("port 1 delivered no message to lane 1 in the last %0d cycles, so its head waits at lane 0 carrier 0", window / 2));
    end

    bench.stop_traffic();
    bench.lane_alternate[0] = 0;
    wait_delivered(20000);
    lock_order();
    lock_other_lanes();
  endtask

  task automatic wait_queue(int l, int c, int timeout, string text);
    int waited = 0;
    while (!bench.queue_idle(l, c)) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) bench.fail($sformatf("%s: lane %0d carrier %0d not done after %0d cycles:%s", text, l, c, timeout, bench.outstanding_text()));
    end
  endtask

  // Set lane 2's award order with one message from each port, then hold the lock of carrier 9
  // with a slow message while the others queue for it. The lock must go to the least recently
  // awarded port first, even where round robin would reach another port first.
  task automatic lock_order_round(int primer [$]);
    int holder = primer[7];
    int last_award [8];
    int expected [$];
    Frame slow;
    string text = "";
    string primer_text = "";
    string expected_text = "";

    foreach (primer[k]) primer_text = {primer_text, $sformatf(" %0d", primer[k])};
    bench.phase($sformatf("lock fairness: ports%s send to lane 2 carrier 9 one at a time", primer_text));
    foreach (primer[k]) begin
      bench.send(primer[k], bench.iq_frame(primer[k], 'hC8, 40));
      wait_delivered(2000);
    end

    // Rank the ports by their last award on lane 2. Messages went one at a time, so the
    // order in which they completed is the order of their awards.
    for (int p = 0; p < 8; p++) last_award[p] = -1;
    foreach (bench.lane_ports[2][k]) last_award[bench.lane_ports[2][k]] = k;
    last_award[holder] = bench.lane_ports[2].size();
    for (int p = 0; p < 8; p++) begin
      if (p != holder) expected.push_back(p);
    end
    expected.sort() with (last_award[item] * 8 + item);
    expected.push_front(holder);
    foreach (expected[k]) expected_text = {expected_text, $sformatf(" %0d", expected[k])};

    bench.phase($sformatf("lock fairness: seven ports wait for lane 2 carrier 9 while port %0d holds its lock", holder));
    bench.queue_ports[2][9].delete();
    slow = bench.iq_frame(holder, 'hC8, 400);
    slow.beat_gap = 3;
    bench.send(holder, slow);
    while (slow.sent_beats < 10) @(posedge core_clk);
    for (int p = 0; p < 8; p++) begin
      if (p != holder) bench.send(p, bench.iq_frame(p, 'hC8, 100));
    end
    wait_delivered(6000);

    foreach (bench.queue_ports[2][9][k]) text = {text, $sformatf(" %0d", bench.queue_ports[2][9][k])};
    bench.note($sformatf("lane 2 carrier 9 took the messages of ports%s, least recently awarded first:%s", text, expected_text));
    if (bench.queue_ports[2][9].size() != 8) begin
      bench.fail($sformatf("lane 2 carrier 9 took %0d messages, expected 8", bench.queue_ports[2][9].size()));
    end else begin
      foreach (expected[k]) begin
        if (bench.queue_ports[2][9][k] != expected[k]) begin
          bench.fail($sformatf("lane 2 carrier 9 took the messages of ports%s, expected%s (least recently awarded on lane 2 first)", text, expected_text));
          break;
        end
      end
    end
  endtask

  // Run eleven orders. Together they pass over every port that round robin would reach
  // before an older port, except a port directly above the older one.
  task automatic lock_order();
    int rounds [11][8] = '{
      '{1, 5, 3, 0, 6, 4, 7, 2},
      '{0, 7, 4, 3, 1, 6, 2, 5},
      '{0, 4, 2, 7, 6, 5, 1, 3},
      '{7, 3, 2, 0, 5, 4, 6, 1},
      '{5, 2, 6, 4, 1, 0, 3, 7},
      '{1, 0, 2, 6, 3, 7, 5, 4},
      '{0, 7, 2, 1, 4, 3, 5, 6},
      '{4, 3, 6, 5, 0, 7, 1, 2},
      '{5, 7, 4, 0, 2, 1, 3, 6},
      '{1, 7, 6, 0, 3, 2, 4, 5},
      '{3, 2, 5, 4, 0, 6, 1, 7}
    };

    for (int p = 0; p < 8; p++) bench.set_stream(p, 'hC8, 8'hC8 + 8'(p), 2, 9);
    cfg_flush();
    foreach (rounds[r]) begin
      int primer [$];
      foreach (rounds[r][k]) primer.push_back(rounds[r][k]);
      lock_order_round(primer);
    end
  endtask

  // With lane L stopped, a blocker's head waits on carrier 6 of lane L, and each sender in turn
  // sends two short messages to carrier 4 of lane L. After the first one the sender is more
  // recent on lane L than port 3, whose head waits for carrier 4 of lane 5.
  task automatic other_lane_round(int k, int lane, int blocker, int senders [$]);
    int waited = 0;

    bench.lane_ready_percent[lane] = 0;
    bench.send(blocker, bench.iq_frame(blocker, 'hD4 + k, 1000));
    while (bench.stall_run[blocker] < 16) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) bench.fail($sformatf("bench: port %0d was not held off while sending 126 beats to stopped lane %0d", blocker, lane));
    end
    foreach (senders[i]) begin
      bench.send(senders[i], bench.iq_frame(senders[i], 'hD0 + k, 12));
      bench.send(senders[i], bench.iq_frame(senders[i], 'hD0 + k, 12));
      wait_port_idle(senders[i], 1000);
      wait_cycles(20);
    end
    bench.lane_ready_percent[lane] = 100;
    wait_queue(lane, 4, 1000, $sformatf("messages to lane %0d carrier 4, while port 3 waits on lane 5 carrier 4", lane));
    wait_queue(lane, 6, 2000, $sformatf("port %0d's message to lane %0d carrier 6", blocker, lane));
  endtask

  // Hold port 3's head on stopped lane 5 carrier 4. Messages to carrier 4 of lanes 1, 4 and 7 must
  // pass, although port 3 would be older than each second sender if it waited for their queue.
  task automatic lock_other_lanes();
    int lanes [$] = '{1, 4, 7};
    int waited = 0;

    bench.phase("lock fairness: port 3 waits on stopped lane 5 carrier 4, the others send to carrier 4 of lanes 1, 4 and 7");
    foreach (lanes[k]) begin
      for (int p = 0; p < 8; p++) bench.set_stream(p, 'hD0 + k, 8'hD0 + 8'(p), lanes[k], 4);
      for (int p = 6; p < 8; p++) bench.set_stream(p, 'hD4 + k, 8'hE0 + 8'(p), lanes[k], 6);
    end
    bench.set_stream(3, 'hD8, 8'hD8, 5, 4);
    cfg_flush();
    bench.lane_ready_percent[5] = 0;
    bench.send(3, bench.iq_frame(3, 'hD8, 1000));
    while (bench.stall_run[3] < 16) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) bench.fail("bench: port 3 was not held off while sending 126 beats to stopped lane 5");
    end

    foreach (lanes[k]) begin
      other_lane_round(k, lanes[k], 7, '{4, 5, 6, 0, 1, 2});
      other_lane_round(k, lanes[k], 6, '{7});
    end
    bench.note("every message to carrier 4 of lanes 1, 4 and 7 passed while port 3 waited on lane 5");
    bench.lane_ready_percent[5] = 100;
    wait_delivered(4000);
  endtask

  task automatic test_lock_fairness();
    power_on();
    lock_fairness();
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Frame lengths, partial commands, counter clears, header cuts
  // ---------------------------------------------------------------------

  task automatic counter_round(int index);
    for (int p = 0; p < 8; p++) begin
      if (p > 0 || index > FWD_FRAMES) bench.cfg_write(p, REG_COUNTERS + index, bench.random.next());
    end
    cfg_flush();
    for (int p = 0; p < 8; p++) repeat (2) bench.send(p, bench.counter_frame(p, index));
    wait_delivered(3000);
    for (int p = 0; p < 8; p++) begin
      if (p > 0 || index > FWD_FRAMES) bench.cfg_read(p, REG_COUNTERS + index);
    end
    cfg_flush();
  endtask

  // Cut a slow frame after its first beats, before byte 8 of its message
  task automatic header_cut(int p, int beats, bit vlan);
    Frame frame = bench.iq_frame(p, 'h70, 90, vlan);
    int waited = 0;
    frame.beat_gap = 40;
    frame.header_cut = 1;
    bench.send(p, frame);
    while (frame.sent_beats < beats) begin
      @(posedge mac_clk[p]);
      waited++;
      if (waited > 400) bench.fail($sformatf("bench: port %0d did not send %0d beats", p, beats));
    end
    repeat (16) @(posedge mac_clk[p]);
    mac_reset_pulse(p, 8);
    bench.send(p, bench.iq_frame(p, 'h70, 50 + 8 * beats, !vlan));
    wait_port_idle(p, 2000);
  endtask

  // Untagged frames are cut after one or two beats, tagged ones after up to three
  task automatic header_cuts(int p);
    header_cut(p, 1, p % 2 == 1);
    header_cut(p, 2, p % 2 == 0);
    header_cut(p, 3, 1);
  endtask

  task automatic test_frames();
    byte unsigned partial[$] = '{OP_WRITE, 8'h00, 8'h00, 8'h70, 8'h00, 8'h00, 8'h00};

    power_on();
    bench.phase("frames: registers read zero after reset");
    bench.latency_expect = 0;
    bench.cfg_read(TARGET_TOP, REG_LAT_MAX);
    bench.check_counters();
    cfg_flush();
    bench.latency_expect = -1;

    bench.phase("frames: stream table");
    for (int p = 0; p < 8; p++) bench.set_stream(p, 'h70, 8'h21 + 8'(p), p, 3 + p);
    cfg_flush();

    bench.phase("frames: payload sizes 0 to 16, frames ending at, after and before the message, every port");
    for (int p = 0; p < 8; p++) bench.size_frames(p);

    // Other message types through every port's tagged and untagged header path
    bench.phase("frames: message types and vendor messages, tagged and untagged, every port");
    for (int p = 0; p < 8; p++) bench.type_frames(p);
    wait_delivered(20000);
    bench.check_counters();
    cfg_flush();

    // A reply to a partial command would arrive within the wait and fail as unexpected
    bench.phase("frames: configuration messages ending in part of a command");
    for (int extra = 1; extra < 8; extra++) begin
      bench.config_tail.delete();
      for (int i = 0; i < extra; i++) bench.config_tail.push_back(partial[i]);
      bench.cfg_read(TARGET_TOP, REG_ID);
      if (extra % 2 == 1) bench.cfg_read(extra, REG_STREAM + 'h70);
      cfg_flush();
      wait_cycles(150);
      bench.send_commandless();
      wait_cycles(150);
    end
    bench.config_tail.delete();
    bench.send_commandless();
    wait_cycles(150);
    bench.cfg_read(0, REG_STREAM + 'h70);
    bench.cfg_read(TARGET_TOP, REG_CMD_ERRORS);
    cfg_flush();

    bench.phase("frames: each counter cleared by a write and counted again, every port");
    for (int index = 0; index < MAC_RESET_CUTS; index++) counter_round(index);

    bench.phase("frames: MAC reset within the header, then a whole frame, every port");
    fork
      header_cuts(0);
      header_cuts(1);
      header_cuts(2);
      header_cuts(3);
      header_cuts(4);
      header_cuts(5);
      header_cuts(6);
      header_cuts(7);
    join
    wait_delivered(3000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Short frames and cut configuration messages
  // ---------------------------------------------------------------------

  // Longest wait of port 3's messages behind a message of port 0 on their shared queue
  localparam int HOLD_UP_LIMIT = 400;

  // Port 0 must never be held off, and every message must be on its lane within the window
  task automatic short_window(string what, int window);
    longint undelivered;
    longint hold_up;
    wait_cycles(window);
    undelivered = bench.expected_beats - bench.delivered_beats;
    hold_up = bench.port_delay(3);
    bench.note($sformatf("%s: port 0 held off for %0d MAC cycles, %0d beats not on their lanes after %0d cycles, port 3 held up to %0d cycles",
                         what, bench.stall_cycles[0], undelivered, window, hold_up));
    if (bench.stall_cycles[0] != 0 || undelivered != 0 || hold_up > HOLD_UP_LIMIT) begin
      bench.fail($sformatf("%s: port 0 held off for %0d MAC cycles, %0d beats not on their lanes after %0d cycles, port 3's messages held up to %0d cycles; expected 0, 0 and at most %0d",
                           what, bench.stall_cycles[0], undelivered, window, hold_up, HOLD_UP_LIMIT));
    end
  endtask

  // Port 0 sends three writes to port 2's stream table, the last one cut after its address by
  // tlast, or two bytes into its data by mac0_rst_n. No write may land and no reply may come.
  task automatic short_config_round(bit cut);
    Frame frame;
    int waited = 0;
    bench.cfg_write(2, REG_STREAM + 'h40, bench.stream_entry(1'b0, 8'hE0, 5, 9));
    bench.cfg_write(2, REG_STREAM + 'h41, bench.stream_entry(1'b1, 8'hE1, 5, 10));
    bench.cfg_write(2, REG_STREAM + 'h42, bench.stream_entry(1'b1, 8'hE2, 6, 11));
    frame = bench.discarded_message(3, cut);
    if (cut) begin
      frame.beat_gap = 40;
    end else begin
      while (frame.data.size() > 14 + 8 + 16 + 4) void'(frame.data.pop_back());
    end
    bench.send(0, frame);

    // Six tagged beats hold message bytes 0 to 29, so command 2 lacks its last two bytes
    if (cut) begin
      while (frame.sent_beats < 6) begin
        @(posedge mac_clk[0]);
        waited++;
        if (waited > 1000) bench.fail("bench: port 0 did not send 6 beats of the configuration message");
      end
      repeat (16) @(posedge mac_clk[0]);
      mac_reset_pulse(0, 8);
    end
    wait_port_idle(0, 2000);
    wait_cycles(300);
    bench.note($sformatf("no reply to the message %s", cut ? string'("cut by mac0_rst_n") : string'("ended by tlast")));

    // The next whole message is executed, and the rows are as they were
    bench.cfg_write(2, REG_STREAM + 'h43, bench.stream_entry(1'b1, 8'hE3, 4, 8));
    for (int i = 'h40; i <= 'h43; i++) bench.cfg_read(2, REG_STREAM + i);
    bench.cfg_read(0, REG_COUNTERS + (cut ? MAC_RESET_CUTS : SHORT_FRAMES));
    bench.cfg_read(TARGET_TOP, REG_MSG_DISCARDS);
    cfg_flush();

    // The live stream at row 0x42 is still forwarded
    bench.send(2, bench.iq_frame(2, 'h42, 90));
    wait_delivered(2000);
  endtask

  // Frame of a one-beat message, without Ethernet padding
  function automatic Frame one_beat_frame(int port, int index);
    Fields fields = bench.stream_fields(port, index, 4);
    fields.frame_length = 22;
    return bench.make_frame(port, fields);
  endfunction

  task automatic wait_senders();
    for (int p = 1; p < 8; p++) wait_port_idle(p, 8000);
    wait_cycles(40);
  endtask

  // Fill lane 0's queues while it is stopped, the last one after the others, so that its writes
  // leave the opposite end bits in every slot of the others
  task automatic end_bit_round(int last_queue, bit others_single);
    bench.lane_ready_percent[0] = 0;
    for (int c = 0; c < 16; c++) begin
      if (c != last_queue) begin
        if (others_single) begin
          for (int i = 0; i < 64; i++) bench.send(1 + (c + i) % 7, one_beat_frame(1 + (c + i) % 7, 'hB0 + c));
        end else begin
          bench.send(1 + c % 7, bench.iq_frame(1 + c % 7, 'hB0 + c, 508));
        end
      end
    end
    wait_senders();
    if (others_single) begin
      bench.send(1, bench.iq_frame(1, 'hB0 + last_queue, 508));
    end else begin
      for (int i = 0; i < 64; i++) bench.send(1 + i % 7, one_beat_frame(1 + i % 7, 'hB0 + last_queue));
    end
    wait_senders();
    bench.lane_ready_percent[0] = 100;
    wait_delivered(8000);
  endtask

  // Fill every queue of every lane, one port per queue, with a 61-beat message and three of one
  // beat, so that only the last write of each bank column ends a message. Queue c starts c slots
  // on, so that queues differ in the slots of their ends.
  task automatic end_bit_row_round();
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 16; c++) begin
        repeat (c) bench.send(1 + (c + l) % 7, one_beat_frame(1 + (c + l) % 7, 16 * l + c));
      end
    end
    wait_delivered(8000);
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 0;
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 16; c++) begin
        bench.send(1 + (c + l) % 7, bench.iq_frame(1 + (c + l) % 7, 16 * l + c, 484));
        repeat (3) bench.send(1 + (c + l) % 7, one_beat_frame(1 + (c + l) % 7, 16 * l + c));
      end
    end
    wait_senders();
    for (int l = 0; l < 8; l++) bench.lane_ready_percent[l] = 100;
    wait_delivered(8000);
  endtask

  // Port 0 and lane 0 carry the cases, as the partition's mutants are placed in u_port0
  task automatic test_short();
    Fields fields;
    Frame long_frame;
    int waited;

    power_on();
    bench.phase("short: stream table");
    bench.set_stream(0, 'h50, 8'h91, 0, 6);
    bench.set_stream(3, 'h50, 8'h93, 0, 6);
    bench.set_stream(0, 'h51, 8'h92, 1, 2);
    bench.set_stream(2, 'h42, 8'h5C, 4, 7);
    bench.set_stream(0, 'h42, 8'h5D, 4, 8);
    for (int p = 1; p < 8; p++) begin
      for (int c = 0; c < 16; c++) bench.set_stream(p, 'hB0 + c, 8'(16 * p + c), 0, c);
    end
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 16; c++) bench.set_stream(1 + (c + l) % 7, 16 * l + c, 8'(16 * l + c), l, c);
    end
    cfg_flush();

    // Port 0 runs at line rate to lane 1, except for one short frame on port 3's queue
    bench.phase("short: a 64-byte frame stating 65,535 bytes among line-rate frames on port 0, port 3 on the same queue");
    bench.stall_cycles[0] = 0;
    bench.delivery_max[3] = 0;
    bench.count_stalls = 1;
    repeat (3) bench.send(0, bench.iq_frame(0, 'h51, 200));
    fields = bench.stream_fields(0, 'h50, 65535);
    fields.frame_length = 64;
    bench.send_fields(0, fields);
    repeat (10) bench.send(0, bench.iq_frame(0, 'h51, 200));
    repeat (8) bench.send(3, bench.iq_frame(3, 'h50, 120), 20);
    short_window("short frame", 2000);
    bench.count_stalls = 0;
    wait_delivered(20000);

    bench.phase("short: mac0_rst_n cuts a message of 8,004 bytes, port 3 on the same queue");
    long_frame = bench.iq_frame(0, 'h50, 8000);
    bench.send(0, long_frame);
    repeat (8) bench.send(0, bench.iq_frame(0, 'h51, 200));
    while (long_frame.sent_beats < 40) @(posedge core_clk);
    fork
      mac_reset_pulse(0, 8);
    join_none
    while (mac_rst_n[0] !== 1'b0) @(posedge core_clk);
    repeat (6) bench.send(3, bench.iq_frame(3, 'h50, 120), 20);
    waited = 0;
    while (!bench.port_live[0]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) bench.fail("rx0_tready did not rise within 200 cycles of the MAC reset");
    end
    bench.stall_cycles[0] = 0;
    bench.delivery_max[3] = 0;
    bench.count_stalls = 1;
    short_window("MAC reset cut", 800);
    bench.count_stalls = 0;
    wait_delivered(20000);

    // The parser closes the cut message in a tail beat that waits for the sender
    bench.phase("short: mac0_rst_n cuts a message held behind stopped lane 0");
    bench.lane_ready_percent[0] = 0;
    long_frame = bench.iq_frame(0, 'h50, 2000);
    bench.send(0, long_frame);
    waited = 0;
    while (bench.stall_run[0] < 30) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) bench.fail("bench: port 0 was not held off behind stopped lane 0");
    end
    mac_reset_pulse(0, 8);
    wait_cycles(100);
    bench.lane_ready_percent[0] = 100;
    wait_delivered(4000);

    // A tail beat that holds the stated end but lacks its last byte, often waiting for the sender
    bench.phase("short: frames one byte short in their tail beat, behind a slow lane 0");
    bench.lane_ready_percent[0] = 15;
    repeat (40) begin
      fields = bench.stream_fields(0, 'h50, 38);
      fields.frame_length = 55;
      bench.send_fields(0, fields);
    end
    wait_delivered(8000);
    bench.lane_ready_percent[0] = 100;

    bench.phase("short: end bits of every slot, set and cleared on lane 0, ending every bank column on every lane");
    end_bit_round(15, 1);

    // Move every tail on by one slot, so that no long message ends in the same slot twice
    for (int c = 0; c < 16; c++) bench.send(1 + c % 7, one_beat_frame(1 + c % 7, 'hB0 + c));
    wait_delivered(2000);
    end_bit_round(0, 0);
    end_bit_row_round();

    bench.phase("short: configuration message ended by tlast after a command's address");
    short_config_round(0);

    bench.phase("short: configuration message cut by mac0_rst_n within a command's data");
    short_config_round(1);

    // One byte past 8 commands needs a ninth credit, so the message is discarded and its beats flow
    bench.phase("short: configuration message of 8 commands and one byte more");
    for (int i = 0; i < 8; i++) bench.cfg_write(2, REG_STREAM + 'h40 + i, 32'hFFFF_FFFF);
    bench.config_tail.push_back(OP_WRITE);
    bench.send(0, bench.discarded_message(8));
    bench.config_tail.delete();
    bench.send(0, bench.iq_frame(0, 'h42, 40));
    wait_delivered(2000, 300);
    for (int i = 0; i < 8; i++) bench.cfg_read(2, REG_STREAM + 'h40 + i);
    bench.cfg_read(TARGET_TOP, REG_MSG_DISCARDS);
    cfg_flush();
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench.test_name = test_name;
    bench.random = new(seed);
    $display("[0] %s: seed %0d", test_name, seed);
    case (test_name)
      "workload":   test_workload();
      "core_reset": test_core_reset();
      "mac_reset":  test_mac_reset();
      "first_frame": test_first_frame();
      "parser":     test_parser();
      "config":     test_config();
      "burst":      test_burst();
      "random":     test_random();
      "queues":     test_queues();
      "carriers":   test_carriers();
      "lock_fairness": test_lock_fairness();
      "frames":     test_frames();
      "short":      test_short();
      default:      bench.fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
