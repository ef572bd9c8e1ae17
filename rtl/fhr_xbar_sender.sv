// Crossbar sender

module fhr_xbar_sender
  import fhr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Message beat from the parser
  input  logic                  beat_valid,
  input  logic [63:0]           beat_data,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [2:0]            beat_bytes,
  input  logic                  beat_config,
  input  logic                  beat_short,
  input  logic                  beat_cut,
  output logic                  advance,

  // Stream table entry of the last lookup
  input  logic [31:0]           lookup_entry,

  // Sequence check request
  input  logic                  sequence_busy,
  output logic                  sequence_valid,
  output logic [7:0]            sequence_index,
  output logic [7:0]            sequence_number,

  // Crossbar input link
  output logic [BEAT_WIDTH-1:0] xbi_data,
  output logic [3:0]            xbi_dest,
  output logic                  xbi_valid,
  input  logic                  xbi_credit,

  // Counter events
  output logic                  event_forward,
  output logic                  event_drop_unknown,
  output logic                  event_short,
  output logic                  event_cut
);

  localparam logic [2:0] CREDITS = 3'(INPUT_BUFFER_DEPTH);

  // Beat waiting for its lookup
  logic        waiting_valid;
  logic        waiting_stream;
  logic [63:0] waiting_data;
  logic        waiting_first;
  logic        waiting_last;
  logic [2:0]  waiting_bytes;
  logic        waiting_config;
  logic        waiting_short;
  logic        waiting_cut;

  // Beat with its destination
  logic        decided_valid;
  logic        decided_send;
  logic [63:0] decided_data;
  logic        decided_first;
  logic        decided_last;
  logic [2:0]  decided_bytes;
  logic        decided_forward;
  logic [3:0]  decided_dest;
  logic [3:0]  decided_carrier;
  logic        decided_short;
  logic        decided_cut;

  // Destination of the current message
  logic        message_forward;
  logic [3:0]  message_dest;
  logic [3:0]  message_carrier;

  // Credits
  logic [2:0]  credits;
  logic [2:0]  credits_next;
  logic        credits_left;
  logic        credit_return;

  logic        hit;
  logic        forward_next;
  logic [3:0]  dest_next;
  logic [3:0]  carrier_next;
  logic        sequence_wait;
  logic        send;
  logic [63:0] byte_mask;
  logic        cut_mark;
  logic [3:0]  carrier_field;

  // Compare the tag right after the entry register
  assign hit = lookup_entry[31] && lookup_entry[15:8] == waiting_data[39:32];

  // Route the first beat, and the rest like it
  always_comb begin
    if (!waiting_first) begin
      forward_next = message_forward;
      dest_next = message_dest;
      carrier_next = message_carrier;
    end else if (waiting_config) begin
      forward_next = 1'b1;
      dest_next = 4'(DEST_CONFIG);
      carrier_next = 4'd0;
    end else begin
      forward_next = hit;
      dest_next = {1'b0, lookup_entry[6:4]};
      carrier_next = lookup_entry[3:0];
    end
  end

  // Stall the pipeline without a credit or a free sequence request. Every term
  // comes straight from a register, because advance enables the whole pipeline.
  assign sequence_wait = waiting_stream && sequence_busy;
  assign advance = !(decided_send && !credits_left && !credit_return) && !sequence_wait;
  assign send = advance && decided_send;

  // Request a sequence check for a stream that hits
  assign sequence_valid = advance && waiting_stream && hit;
  assign sequence_index = waiting_data[47:40];
  assign sequence_number = waiting_data[55:48];

  // Load the waiting stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      waiting_stream <= 1'b0;
    end else if (advance) begin
      waiting_valid <= beat_valid;
      waiting_stream <= beat_valid && beat_first && !beat_config;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      waiting_data <= beat_data;
      waiting_first <= beat_first;
      waiting_last <= beat_last;
      waiting_bytes <= beat_bytes;
      waiting_config <= beat_config;
      waiting_short <= beat_short;
      waiting_cut <= beat_cut;
    end
  end

  // Load the decided stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
      decided_send <= 1'b0;
      message_forward <= 1'b0;
    end else if (advance) begin
      decided_valid <= waiting_valid;
      decided_send <= waiting_valid && forward_next;
      if (waiting_valid && waiting_first) begin
        message_forward <= forward_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && waiting_valid) begin
      decided_data <= waiting_data;
      decided_first <= waiting_first;
      decided_last <= waiting_last;
      decided_bytes <= waiting_bytes;
      decided_forward <= forward_next;
      decided_dest <= dest_next;
      decided_carrier <= carrier_next;
      decided_short <= waiting_short;
      decided_cut <= waiting_cut;
    end
    if (advance && waiting_valid && waiting_first) begin
      message_dest <= dest_next;
      message_carrier <= carrier_next;
    end
  end

  // Zero the bytes past the end of the message
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_mask[8*i +: 8] = {8{!decided_last || decided_bytes == 3'd0 || 3'(i) < decided_bytes}};
    end
  end

  // Mark the last beat of a short configuration message in its carrier field,
  // which destination 8 does not use, so that the decoder discards it
  assign cut_mark = decided_dest[3] && decided_last && (decided_short || decided_cut);
  assign carrier_field = {decided_carrier[3:1], decided_carrier[0] || cut_mark};

  // Present the beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbi_valid <= 1'b0;
      xbi_dest <= 4'd0;
    end else begin
      xbi_valid <= send;
      if (send) begin
        xbi_dest <= decided_dest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      xbi_data <= {decided_last ? decided_bytes : 3'd0, decided_last, carrier_field, decided_data & byte_mask};
    end
  end

  // Count credits, one back for each cycle with xbi_credit
  assign credits_next = credits + {2'd0, credit_return} - {2'd0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDITS;
      credits_left <= 1'b1;
    end else begin
      credit_return <= xbi_credit;
      credits <= credits_next;
      credits_left <= credits_next != 3'd0;
    end
  end

  // Report the message outcomes
  assign event_forward = advance && decided_valid && decided_first && decided_forward;
  assign event_drop_unknown = advance && decided_valid && decided_first && !decided_forward;
  assign event_short = advance && decided_valid && decided_last && decided_forward && decided_short;
  assign event_cut = advance && decided_valid && decided_last && decided_forward && decided_cut;

endmodule
