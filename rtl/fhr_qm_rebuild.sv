// Message end rebuild

module fhr_qm_rebuild
  import fhr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  next_queue,
  input  logic        beat_valid,
  input  logic [3:0]  beat_queue,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic [7:0]  beat_keep
);

  logic [CARRIERS-1:0]       message_start;
  logic [CARRIERS-1:0][16:0] remaining;
  logic [CARRIERS-1:0]       queue_clock;
  logic                      forward;
  logic                      beat_start;
  logic [16:0]               beat_remaining;
  logic [15:0]               payload_size;
  logic                      stated_end;
  logic [2:0]                last_bytes;
  logic [16:0]               next_remaining;

  // Fetch the state of the next beat's queue a cycle ahead. Take this beat's
  // update instead when both beats belong to one queue.
  assign forward = beat_valid && beat_queue == next_queue;

  always_ff @(posedge clk) begin
    beat_start <= forward ? beat_last : message_start[next_queue];
    beat_remaining <= forward ? next_remaining : remaining[next_queue];
  end

  // Read the payload size from bytes 2 and 3 of the common header
  assign payload_size = {beat_data[23:16], beat_data[31:24]};

  // Find the beat of the stated end and its byte count. The remaining count
  // is in bytes less one, so a header's count is the payload size plus 3.
  assign stated_end = beat_start ? payload_size <= 16'd4 : beat_remaining[16:3] == '0;
  assign last_bytes = beat_start ? payload_size[2:0] + 3'd3 : beat_remaining[2:0];

  // Keep every byte of a short message's last beat, which ends before the
  // stated end and carries zero bytes after the data received
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_keep[i] = !(beat_last && stated_end) || 3'(i) <= last_bytes;
    end
  end

  // Count down by one beat
  assign next_remaining = beat_start ? 17'(payload_size) - 17'd5
                        : {beat_remaining[16:3] - 14'd1, beat_remaining[2:0]};

  // Track the message start of each queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_start <= '1;
    end else if (beat_valid) begin
      message_start[beat_queue] <= beat_last;
    end
  end

  // Hold each queue's byte count behind its own clock gate
  for (genvar q = 0; q < CARRIERS; q++) begin : g_queue
    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && beat_queue == 4'(q)),
      .scan_en   (scan_en),
      .gated_clk (queue_clock[q])
    );

    always_ff @(posedge queue_clock[q]) begin
      remaining[q] <= next_remaining;
    end
  end

endmodule
