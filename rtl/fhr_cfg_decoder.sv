// Configuration decoder

module fhr_cfg_decoder
  import fhr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Beats from crossbar output 8
  input  logic                       beat_valid,
  input  logic [BEAT_WIDTH-1:0]      beat_data,
  output logic [1:0]                 credit_return,

  // Configuration bus
  output logic [PORTS-1:0]           cfg_req_valid,
  output logic                       cfg_req_write,
  output logic [9:0]                 cfg_req_addr,
  output logic [31:0]                cfg_req_wdata,
  input  logic [PORTS-1:0]           cfg_rsp_valid,
  input  logic [PORTS-1:0][31:0]     cfg_rsp_rdata,

  // Top register sources
  input  logic [7:0]                 latency_max,
  output logic                       latency_clear,
  input  logic [PORTS-1:0]           config_drop,
  output logic [6:0]                 queue_index,
  input  logic [6:0]                 queue_credit,
  input  logic [3:0]                 queue_lock,

  // Replies
  output logic                       reply_valid,
  output logic [31:0]                reply_data,
  input  logic                       reply_full
);

  localparam int BUFFER_DEPTH = CONFIG_CREDITS;
  localparam int INDEX_WIDTH = $clog2(BUFFER_DEPTH);

  // The queue state read has two register stages behind queue_index, which
  // is stable from the check cycle on, so one more cycle is waited in TOP.
  localparam int QUEUE_READ_WAIT = 1;

  // Top register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_LAT_MAX = 16'h0001;
  localparam logic [15:0] ADDRESS_VENDOR_DROPS = 16'h0002;
  localparam logic [15:0] ADDRESS_CMD_ERRORS = 16'h0003;
  localparam logic [15:0] ADDRESS_MSG_DISCARDS = 16'h0004;
  localparam logic [8:0] PAGE_CREDIT = 9'h002;
  localparam logic [8:0] PAGE_LOCK = 9'h004;
  localparam logic [15:0] PORT_ADDRESS_LAST = 16'h0209;

  // Stored command: valid, write, target, address and write data
  localparam int COMMAND_WIDTH = 1 + 1 + 4 + 10 + 32;

  // Longest payload that the command buffer holds whole: the reserved word
  // and one command per credit of destination 8
  localparam logic [15:0] PAYLOAD_LIMIT = 16'(4 + 8 * BUFFER_DEPTH);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_ACCESS,
    STATE_TOP,
    STATE_REPLY
  } state_t;

  state_t                         state;
  wire  [BUFFER_DEPTH-1:0][COMMAND_WIDTH-1:0] command;
  logic [INDEX_WIDTH-1:0]         write_index;
  logic [INDEX_WIDTH-1:0]         commit_index;
  logic [INDEX_WIDTH-1:0]         read_index;
  logic [INDEX_WIDTH:0]           count;
  logic [INDEX_WIDTH:0]           held;
  logic                           expect_header;
  logic                           message_drop;
  logic                           beat_last;
  logic                           cut_mark;
  logic                           too_long;
  logic                           partial_beat;
  logic                           beat_drop;
  logic                           command_push;
  logic                           message_end;
  logic                           discard;
  logic                           commit;
  logic [INDEX_WIDTH:0]           held_next;
  logic [4:0]                     return_total;
  logic [1:0]                     return_now;
  logic [3:0]                     return_pending;
  logic                           start;
  logic [COMMAND_WIDTH-1:0]       head_command;
  logic [7:0]                     beat_opcode;
  logic [7:0]                     beat_target;
  logic [15:0]                    beat_address;
  logic [31:0]                    beat_write_data;
  logic                           opcode_valid;
  logic                           to_port;
  logic                           to_top;
  logic                           top_address_valid;
  logic                           beat_command_valid;
  logic [COMMAND_WIDTH-1:0]       beat_command;
  logic                           active_valid;
  logic                           active_write;
  logic [3:0]                     active_target;
  logic [9:0]                     active_address;
  logic                           top_wait;
  logic [31:0]                    top_read_data;
  logic                           top_done;
  logic [PORTS-1:0]               response_valid;
  logic [PORTS-1:0][31:0]         response_data;
  logic                           response_seen;
  logic [3:0]                     drop_total;
  logic [3:0]                     drop_count;
  logic [31:0]                    vendor_drops;
  logic [31:0]                    command_errors;
  logic [31:0]                    message_discards;
  logic                           clear_vendor_drops;
  logic                           clear_command_errors;
  logic                           clear_message_discards;

  // Split the beat's end, cut mark and payload size
  assign beat_last = beat_data[BEAT_LAST_BIT];
  assign cut_mark = beat_data[BEAT_CARRIER_LSB];
  assign too_long = {beat_data[23:16], beat_data[31:24]} > PAYLOAD_LIMIT;

  // Drop header beats, partial commands, cut ends and the beats of a message
  // too long to hold, and hold whole commands until the message ends
  assign partial_beat = beat_last && (beat_data[BEAT_BYTES_LSB +: 3] != '0 || cut_mark);
  assign beat_drop = beat_valid && (expect_header || message_drop || partial_beat);
  assign command_push = beat_valid && !expect_header && !message_drop && !partial_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      message_drop <= 1'b0;
    end else if (beat_valid) begin
      expect_header <= beat_last;
      if (beat_last) begin
        message_drop <= 1'b0;
      end else if (expect_header) begin
        message_drop <= too_long;
      end
    end
  end

  // Execute a message's commands after its unmarked last beat. Discard a cut
  // message or one too long to hold, since its last beat would need a credit
  // that only the execution of its own commands could return.
  assign message_end = beat_valid && beat_last;
  assign discard = message_end && (cut_mark || message_drop);
  assign commit = message_end && !discard;
  assign held_next = held + (INDEX_WIDTH + 1)'(command_push);

  // Split the command beat, big-endian
  assign beat_opcode = beat_data[7:0];
  assign beat_target = beat_data[15:8];
  assign beat_address = {beat_data[23:16], beat_data[31:24]};
  assign beat_write_data = {beat_data[39:32], beat_data[47:40], beat_data[55:48], beat_data[63:56]};

  // Check opcode, target and address
  assign opcode_valid = beat_opcode == CMD_READ || beat_opcode == CMD_WRITE;
  assign to_port = beat_target < 8'(PORTS);
  assign to_top = beat_target == 8'(DEST_CONFIG);
  assign top_address_valid = beat_address <= ADDRESS_MSG_DISCARDS
                          || beat_address[15:7] == PAGE_CREDIT
                          || beat_address[15:7] == PAGE_LOCK;
  assign beat_command_valid = opcode_valid
                           && ((to_port && beat_address <= PORT_ADDRESS_LAST) || (to_top && top_address_valid));
  assign beat_command = {beat_command_valid, beat_opcode == CMD_WRITE, beat_target[3:0], beat_address[9:0], beat_write_data};

  // Store the commands behind clock gates
  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_command
    logic                     command_clk;
    logic [COMMAND_WIDTH-1:0] stored_command;

    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (command_push && write_index == INDEX_WIDTH'(k)),
      .scan_en   (scan_en),
      .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
      stored_command <= beat_command;
    end

    assign command[k] = stored_command;
  end

  // Take the next command while a reply slot is free
  assign start = state == STATE_IDLE && count != 0 && !reply_full;
  assign head_command = command[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      commit_index <= '0;
      read_index <= '0;
      count <= '0;
      held <= '0;
    end else begin
      if (discard) begin
        write_index <= commit_index;
      end else if (command_push) begin
        write_index <= write_index + 1'b1;
      end
      if (commit) begin
        commit_index <= write_index + INDEX_WIDTH'(command_push);
      end
      if (start) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (commit ? held_next : '0) - (INDEX_WIDTH + 1)'(start);
      held <= message_end ? '0 : held_next;
    end
  end

  // Return credits, at most two a cycle. Dropped beats and started commands
  // return theirs at once, and the commands of a discarded message follow.
  assign return_total = 5'(return_pending) + 5'(beat_drop) + 5'(start);
  assign return_now = return_total > 5'd2 ? 2'd2 : 2'(return_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      return_pending <= '0;
    end else begin
      credit_return <= return_now;
      return_pending <= 4'(return_total - 5'(return_now) + (discard ? 5'(held) : 5'd0));
    end
  end

  // Load the next command
  always_ff @(posedge clk) begin
    if (start) begin
      {active_valid, active_write, active_target, active_address, cfg_req_wdata} <= head_command;
    end
  end

  assign cfg_req_write = active_write;
  assign cfg_req_addr = active_address;
  assign queue_index = active_address[6:0];

  // Register the partition responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= cfg_rsp_rdata;
  end

  assign response_seen = response_valid[active_target[2:0]];

  // Read top registers
  always_comb begin
    top_read_data = '0;
    if (active_address[9]) begin
      top_read_data[3:0] = queue_lock;
    end else if (active_address[8]) begin
      top_read_data[6:0] = queue_credit;
    end else begin
      case (active_address[2:0])
        ADDRESS_ID[2:0]: top_read_data = TOP_ID;
        ADDRESS_LAT_MAX[2:0]: top_read_data[7:0] = latency_max;
        ADDRESS_VENDOR_DROPS[2:0]: top_read_data = vendor_drops;
        ADDRESS_CMD_ERRORS[2:0]: top_read_data = command_errors;
        default: top_read_data = message_discards;
      endcase
    end
  end

  assign top_done = state == STATE_TOP && !top_wait;
  assign clear_vendor_drops = top_done && active_write && active_address == ADDRESS_VENDOR_DROPS[9:0];
  assign clear_command_errors = top_done && active_write && active_address == ADDRESS_CMD_ERRORS[9:0];
  assign clear_message_discards = top_done && active_write && active_address == ADDRESS_MSG_DISCARDS[9:0];

  // Execute one command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      cfg_req_valid <= '0;
      reply_valid <= 1'b0;
      latency_clear <= 1'b0;
      top_wait <= 1'b0;
    end else begin
      cfg_req_valid <= '0;
      reply_valid <= 1'b0;
      latency_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (!active_valid) begin
            reply_valid <= 1'b1;
            state <= STATE_REPLY;
          end else if (!active_target[3]) begin
            cfg_req_valid[active_target[2:0]] <= 1'b1;
            state <= STATE_ACCESS;
          end else begin
            top_wait <= 1'(QUEUE_READ_WAIT);
            state <= STATE_TOP;
          end
        end
        STATE_ACCESS: begin
          if (response_seen) begin
            reply_valid <= 1'b1;
            state <= STATE_REPLY;
          end
        end
        STATE_TOP: begin
          top_wait <= 1'b0;
          if (!top_wait) begin
            latency_clear <= active_write && active_address == ADDRESS_LAT_MAX[9:0];
            reply_valid <= 1'b1;
            state <= STATE_REPLY;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Form the reply word
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK && !active_valid) begin
      reply_data <= REPLY_ERROR;
    end else if (state == STATE_ACCESS) begin
      reply_data <= active_write ? '0 : response_data[active_target[2:0]];
    end else if (top_done) begin
      reply_data <= active_write ? '0 : top_read_data;
    end
  end

  // Count errors, discarded messages and dropped configuration beats
  always_ff @(posedge clk) begin
    if (!rst_n || clear_command_errors) begin
      command_errors <= '0;
    end else if (state == STATE_CHECK && !active_valid) begin
      command_errors <= command_errors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_message_discards) begin
      message_discards <= '0;
    end else if (discard) begin
      message_discards <= message_discards + 1'b1;
    end
  end

  always_comb begin
    drop_total = '0;
    for (int p = 0; p < PORTS; p++) begin
      drop_total = drop_total + config_drop[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_vendor_drops) begin
      vendor_drops <= '0;
    end else begin
      vendor_drops <= vendor_drops + 32'(drop_count);
    end
  end

endmodule
