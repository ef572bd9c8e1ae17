// Frame parser

module fhr_parser
  import fhr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Staging FIFO head
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        mac_cut,
  output logic        in_read,

  // Pipeline control
  input  logic        advance,
  input  logic        lookup_hold,

  // Stream table lookup
  output logic        lookup_valid,
  output logic [7:0]  lookup_index,

  // Message beat
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic [2:0]  beat_bytes,
  output logic        beat_config,
  output logic        beat_short,
  output logic        beat_cut,

  // Counter events
  output logic        event_rx_frame,
  output logic        event_drop_ethertype,
  output logic        event_drop_header,
  output logic        event_drop_type,
  output logic        event_drop_runt
);

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    TAIL,
    SKIP
  } state_t;

  function automatic logic [3:0] keep_count(input logic [7:0] keep);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, keep[i]};
    end
    return count;
  endfunction

  function automatic logic header_valid(input logic [7:0] first_byte);
    return first_byte[7:4] == ECPRI_REVISION && !first_byte[0];
  endfunction

  // Frame state
  state_t      state;
  state_t      state_next;
  logic [1:0]  header_beat;
  logic        vlan;
  logic        ethertype_ok;
  logic        header_ok;
  logic        type_lookup;
  logic        type_config;
  logic [15:0] vlan_payload_size;
  logic [63:0] previous_data;
  logic [12:0] beats_left;
  logic [2:0]  last_bytes;
  logic [2:0]  tail_bytes;
  logic        tail_cut;

  // Beat decode
  logic [15:0] outer_ethertype;
  logic [15:0] inner_ethertype;
  logic [15:0] plain_payload_size;
  logic [15:0] payload_size;
  logic        active;
  logic        take;
  logic        decision_beat;
  logic        header_runt;
  logic        size_ok;
  logic        pass;
  logic        forward_first;
  logic        drop_now;
  logic        cut_now;
  logic        first_final;
  logic        first_one_more;
  logic [2:0]  first_last_bytes;
  logic [12:0] first_beats_left;
  logic        final_now;
  logic        one_more_now;
  logic [2:0]  bytes_now;
  logic [3:0]  bytes_needed;
  logic [4:0]  bytes_present;
  logic [3:0]  bytes_kept;
  logic        fits;
  logic        short_now;
  logic        last_now;
  logic        tail_short;
  logic        emit_taken;
  logic        emit;
  logic [63:0] current_part;
  logic [63:0] combined;

  // Decode the header fields
  assign outer_ethertype = {in_data[39:32], in_data[47:40]};
  assign inner_ethertype = {in_data[7:0], in_data[15:8]};
  assign plain_payload_size = {in_data[7:0], in_data[15:8]};
  assign payload_size = vlan ? vlan_payload_size : plain_payload_size;

  // Hold a header beat that may need a lookup while a table access waits
  assign active = advance && !(lookup_hold && state == HEADER && header_beat[1]);
  assign take = active && in_valid && !mac_cut && (state == HEADER || state == BODY || state == SKIP);
  assign in_read = take;

  // Decide at the beat that holds byte 7 of the message
  assign decision_beat = state == HEADER && header_beat == (vlan ? 2'd3 : 2'd2);

  // Find a runt from the bytes present
  always_comb begin
    case (header_beat)
      2'd0, 2'd1: header_runt = in_last;
      2'd2: header_runt = in_last && (vlan || !in_keep[5]);
      default: header_runt = in_last && !in_keep[1];
    endcase
  end

  // Drop a payload shorter than the stream and sequence IDs as a bad header
  assign size_ok = payload_size >= 16'd4;
  assign pass = ethertype_ok && header_ok && size_ok && (type_lookup || type_config);
  assign forward_first = take && decision_beat && !header_runt && pass;
  assign drop_now = take && decision_beat && !header_runt && !pass;

  // Size the message from its payload size
  assign first_final = payload_size <= 16'd4;
  assign first_one_more = payload_size >= 16'd5 && payload_size <= 16'd12;
  assign first_last_bytes = payload_size[2:0] + 3'd4;
  assign first_beats_left = 13'((payload_size - 16'd5) >> 3);

  assign final_now = forward_first ? first_final : beats_left == 13'd0;
  assign one_more_now = forward_first ? first_one_more : beats_left == 13'd1;
  assign bytes_now = forward_first ? first_last_bytes : last_bytes;

  // Find a short frame from the bytes left in this beat and the next
  assign bytes_needed = {bytes_now == 3'd0, bytes_now};
  assign bytes_kept = keep_count(in_keep);
  assign bytes_present = {1'b0, bytes_kept} + (vlan ? 5'd6 : 5'd2);

  always_comb begin
    if (final_now) begin
      short_now = in_last && bytes_present < {1'b0, bytes_needed};
    end else if (one_more_now) begin
      short_now = in_last && bytes_present < ({1'b0, bytes_needed} + 5'd8);
    end else begin
      short_now = in_last;
    end
  end

  // End a short message in this beat when the frame's last bytes all fit in
  // it, otherwise in one tail beat. The tail beat carries the rest of the
  // frame's last beat, or the rest of the previous beat after a MAC reset.
  assign fits = vlan ? bytes_kept <= 4'd2 : bytes_kept <= 4'd6;
  assign last_now = state == TAIL || final_now || (in_last && fits);
  assign tail_short = !final_now || {1'b0, tail_bytes} < bytes_needed;

  // Realign the message to the beat
  assign emit_taken = forward_first || (take && state == BODY);
  assign emit = emit_taken || (active && state == TAIL);
  assign current_part = state == TAIL ? 64'd0 : in_data;
  assign combined = vlan ? {current_part[15:0], previous_data[63:16]} : {current_part[47:0], previous_data[63:48]};

  // Look up streams of types 0 and 2
  assign lookup_valid = forward_first && type_lookup;
  assign lookup_index = combined[47:40];

  // Close a message that a MAC reset cuts
  assign cut_now = mac_cut && (state == BODY || state == SKIP || (state == HEADER && header_beat != 2'd0));

  // Choose the next frame state
  always_comb begin
    state_next = state;
    if (cut_now) begin
      if (state == BODY) begin
        state_next = TAIL;
      end else begin
        state_next = HEADER;
      end
    end else if (take && state == HEADER && (header_runt || drop_now)) begin
      if (!in_last) begin
        state_next = SKIP;
      end
    end else if (emit_taken) begin
      if (last_now && in_last) begin
        state_next = HEADER;
      end else if (final_now) begin
        state_next = SKIP;
      end else if (in_last) begin
        state_next = TAIL;
      end else begin
        state_next = BODY;
      end
    end else if (active && state == TAIL) begin
      state_next = HEADER;
    end else if (take && state == SKIP && in_last) begin
      state_next = HEADER;
    end
  end

  // Step the frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      header_beat <= 2'd0;
    end else begin
      state <= state_next;
      if (cut_now) begin
        header_beat <= 2'd0;
      end else if (take && state == HEADER) begin
        if (header_runt || drop_now || forward_first) begin
          header_beat <= 2'd0;
        end else begin
          header_beat <= header_beat + 2'd1;
        end
      end
    end
  end

  // Count the bytes that the tail beat carries
  always_ff @(posedge clk) begin
    if (cut_now && state == BODY) begin
      tail_bytes <= vlan ? 3'd6 : 3'd2;
      tail_cut <= 1'b1;
    end else if (emit_taken) begin
      tail_bytes <= 3'(bytes_kept) - (vlan ? 3'd2 : 3'd6);
      tail_cut <= 1'b0;
    end
  end

  // Keep the header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vlan <= 1'b0;
      ethertype_ok <= 1'b0;
      header_ok <= 1'b0;
      type_lookup <= 1'b0;
      type_config <= 1'b0;
    end else if (take && state == HEADER) begin
      if (header_beat == 2'd0) begin
        vlan <= 1'b0;
      end else if (header_beat == 2'd1) begin
        vlan <= outer_ethertype == ETHERTYPE_VLAN;
        ethertype_ok <= outer_ethertype == ETHERTYPE_ECPRI;
        header_ok <= header_valid(in_data[55:48]);
        type_lookup <= in_data[63:56] == MSG_IQ_DATA || in_data[63:56] == MSG_RT_CONTROL;
        type_config <= in_data[63:56] == MSG_CONFIG;
      end else if (header_beat == 2'd2 && vlan) begin
        ethertype_ok <= inner_ethertype == ETHERTYPE_ECPRI;
        header_ok <= header_valid(in_data[23:16]);
        type_lookup <= in_data[31:24] == MSG_IQ_DATA || in_data[31:24] == MSG_RT_CONTROL;
        type_config <= in_data[31:24] == MSG_CONFIG;
      end
    end
  end

  // Keep the previous beat and the message size
  always_ff @(posedge clk) begin
    if (take) begin
      previous_data <= in_data;
    end
    if (take && state == HEADER && header_beat == 2'd2) begin
      vlan_payload_size <= {in_data[39:32], in_data[47:40]};
    end
    if (forward_first) begin
      beats_left <= first_beats_left;
      last_bytes <= first_last_bytes;
    end else if (emit) begin
      beats_left <= beats_left - 13'd1;
    end
  end

  // Load the message beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit) begin
      beat_data <= combined;
      beat_first <= forward_first;
      beat_last <= last_now;
      beat_bytes <= final_now ? bytes_now : 3'd0;
      beat_config <= forward_first && type_config;
      beat_short <= emit_taken ? last_now && short_now : tail_short && !tail_cut;
      beat_cut <= !emit_taken && tail_short && tail_cut;
    end
  end

  // Report the frame outcomes
  assign event_rx_frame = (take && in_last) || cut_now;
  assign event_drop_runt = (take && state == HEADER && header_runt) || (cut_now && state == HEADER);
  assign event_drop_ethertype = drop_now && !ethertype_ok;
  assign event_drop_header = drop_now && ethertype_ok && !(header_ok && size_ok);
  assign event_drop_type = drop_now && ethertype_ok && header_ok && size_ok && !type_lookup && !type_config;

endmodule
