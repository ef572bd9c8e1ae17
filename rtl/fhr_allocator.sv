// Crossbar allocator

module fhr_allocator
  import fhr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Input buffer heads
  input  logic [PORTS-1:0]                    head_valid,
  input  logic [PORTS-1:0][3:0]               head_dest,
  input  logic [PORTS-1:0][LANES-1:0]         head_aim,
  input  logic [PORTS-1:0][1:0][CARRIERS-1:0] head_carrier,
  input  logic [PORTS-1:0][3:0]               head_carrier_code,
  input  logic [PORTS-1:0]                    head_last,
  output logic [PORTS-1:0]                    granted,
  output logic [PORTS-1:0]                    granted_head,

  // Grant register
  output logic [LANES-1:0][PORTS-1:0]         lane_grant,
  output logic                                config_grant,

  // Credit returns
  input  logic [LANES-1:0]                    return_valid,
  input  logic [LANES-1:0][3:0]               return_carrier,
  input  logic [1:0]                          config_return,

  // Queue state read
  input  logic [6:0]                          queue_index,
  output logic [6:0]                          queue_credit,
  output logic [3:0]                          queue_lock
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_CREDITS + 1);
  localparam int CONFIG_WIDTH = $clog2(CONFIG_CREDITS + 1);

  logic [LANES-1:0][CARRIERS-1:0][COUNT_WIDTH-1:0] credit_count;
  logic [LANES-1:0][CARRIERS-1:0]                  pending_take;
  logic [LANES-1:0]                                pending_last;
  logic [LANES-1:0][2:0]                           pending_winner;
  logic [LANES-1:0][CARRIERS-1:0]                  credit_ready;
  logic [LANES-1:0][CARRIERS-1:0]                  open_ready;
  logic [LANES-1:0][CARRIERS-1:0]                  lock_held;
  logic [LANES-1:0][CARRIERS-1:0][2:0]             lock_owner;
  wire  [LANES-1:0][PORTS-1:0]                     grant;
  logic [CONFIG_WIDTH-1:0]                         config_credit;
  logic [CONFIG_WIDTH-1:0]                         config_credit_next;
  logic                                            config_credit_nonzero;
  logic                                            config_request;
  logic [LANES-1:0][COUNT_WIDTH-1:0]               lane_read_credit;
  logic [LANES-1:0][3:0]                           lane_read_lock;
  logic [PORTS-1:0]                                head_first;
  logic [PORTS-1:0]                                first_next;
  logic [PORTS-1:0]                                head_kept;
  logic [PORTS-1:0]                                kept_next;
  wire  [LANES-1:0][PORTS-1:0]                     award;

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  logic [PAIRS-1:0]                                same_queue;
  logic [PORTS-1:0][PORTS-1:0]                     may_share;

  // Number the input pairs i < j
  function automatic int pair(int i, int j);
    return i * (2 * PORTS - i - 1) / 2 + j - i - 1;
  endfunction

  // Follow packet boundaries at the heads
  assign first_next = (granted & head_last) | (~granted & head_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_first <= '1;
    end else begin
      head_first <= first_next;
    end
  end

  // Mark the heads that stay for the next cycle. A configuration beat of a
  // port other than 0 is dropped without a grant.
  for (genvar i = 0; i < PORTS; i++) begin : g_kept
    if (i == 0) begin : g_config
      assign kept_next[i] = head_valid[i] && !granted[i];
    end else begin : g_lane_only
      assign kept_next[i] = head_valid[i] && !granted[i] && head_dest[i] != 4'(DEST_CONFIG);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_kept <= '0;
    end else begin
      head_kept <= kept_next;
    end
  end

  // Compare the queues of every two heads a cycle ahead, out of the
  // arbitration path. A head that has just moved counts as sharing a queue
  // with every head of its lane for one cycle, so that a free lock is never
  // taken past an older first beat.
  for (genvar i = 0; i < PORTS; i++) begin : g_pair_row
    for (genvar j = i + 1; j < PORTS; j++) begin : g_pair
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          same_queue[pair(i, j)] <= 1'b0;
        end else begin
          same_queue[pair(i, j)] <= head_valid[i] && head_valid[j] && head_dest[i] == head_dest[j]
                                    && head_carrier_code[i] == head_carrier_code[j];
        end
      end
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_share
    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (j < i) begin : g_below
        assign may_share[i][j] = same_queue[pair(j, i)] || !head_kept[i] || !head_kept[j];
      end else if (j > i) begin : g_above
        assign may_share[i][j] = same_queue[pair(i, j)] || !head_kept[i] || !head_kept[j];
      end else begin : g_self
        assign may_share[i][j] = 1'b0;
      end
    end
  end

  // Arbitrate each lane
  for (genvar d = 0; d < LANES; d++) begin : g_lane
    logic [PORTS-1:0]               aimed;
    logic [PORTS-1:0][CARRIERS-1:0] lane_carrier;
    logic [PORTS-1:0]               waiting_first;
    logic [PORTS-1:0]               queue_ready;
    logic [PORTS-1:0]               request;
    logic [PORTS-1:0]               blocked;
    logic [PAIRS-1:0]               recent;
    logic [PORTS-1:0][PORTS-1:0]    older;
    logic [PORTS-1:0]               behind;
    logic [PORTS-1:0][PORTS-1:0]    ahead;
    logic [PORTS-1:0]               priority_mask;
    logic [PORTS-1:0]               next_mask;
    logic [CARRIERS-1:0]            taken;
    logic [CARRIERS-1:0]            returned;
    logic                           winner_last;
    logic [2:0]                     winner;

    for (genvar i = 0; i < PORTS; i++) begin : g_input
      assign aimed[i] = head_aim[i][d];
      assign lane_carrier[i] = head_carrier[i][d / 4];
      assign waiting_first[i] = aimed[i] && head_first[i];

      // Check credit, and a free lock for a first beat
      assign queue_ready[i] = head_first[i] ? |(lane_carrier[i] & open_ready[d]) : |(lane_carrier[i] & credit_ready[d]);

      // Compare award ages on this lane, where older[i][j] means that j had its last award before i
      for (genvar j = 0; j < PORTS; j++) begin : g_age
        if (j < i) begin : g_below
          assign older[i][j] = !recent[pair(j, i)];
        end else if (j > i) begin : g_above
          assign older[i][j] = recent[pair(i, j)];
        end else begin : g_self
          assign older[i][j] = 1'b0;
        end
      end

      // Leave a free lock to an older rival
      assign behind[i] = head_first[i] && |(waiting_first & may_share[i] & older[i]);

      // Request from the registered heads
      assign request[i] = aimed[i] && queue_ready[i] && !behind[i];

      // Rank inputs for round robin, the pointer kept as a mask of the
      // inputs at or above it
      for (genvar j = 0; j < PORTS; j++) begin : g_rank
        if (j < i) begin : g_below
          assign ahead[i][j] = priority_mask[j] || !priority_mask[i];
        end else begin : g_above
          assign ahead[i][j] = priority_mask[j] && !priority_mask[i];
        end
      end

      // Grant the first requesting input
      assign blocked[i] = |(request & ahead[i]);
      assign grant[d][i] = request[i] && !blocked[i];
    end

    // Move the pointer past the granted input
    assign next_mask[0] = grant[d][PORTS-1];

    for (genvar k = 1; k < PORTS; k++) begin : g_mask
      assign next_mask[k] = grant[d][PORTS-1] || |grant[d][k-1:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_grant[d] <= '0;
        priority_mask <= '1;
      end else begin
        lane_grant[d] <= grant[d];
        if (|grant[d]) begin
          priority_mask <= next_mask;
        end
      end
    end

    // Make the input awarded a lock the most recent on this lane
    assign award[d] = grant[d] & head_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent <= '0;
      end else begin
        for (int i = 0; i < PORTS; i++) begin
          for (int j = i + 1; j < PORTS; j++) begin
            if (award[d][i]) begin
              recent[pair(i, j)] <= 1'b1;
            end else if (award[d][j]) begin
              recent[pair(i, j)] <= 1'b0;
            end
          end
        end
      end
    end

    // Decode the granted beat and the credit return, from the heads' one-hot
    // carriers to keep encoders off the grant path
    always_comb begin
      taken = '0;
      winner_last = 1'b0;
      winner = '0;
      for (int i = 0; i < PORTS; i++) begin
        taken = taken | (lane_carrier[i] & {CARRIERS{grant[d][i]}});
        winner_last = winner_last | (head_last[i] && grant[d][i]);
        winner = winner | (3'(i) & {3{grant[d][i]}});
      end
    end

    always_comb begin
      returned = '0;
      returned[return_carrier[d]] = return_valid[d];
    end

    // Register the grant's carrier, end and input for the counts and locks
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_take[d] <= '0;
      end else begin
        pending_take[d] <= taken;
      end
    end

    always_ff @(posedge clk) begin
      pending_last[d] <= winner_last;
      pending_winner[d] <= winner;
    end

    // Apply the registered grant and the return together, so that a meeting
    // keeps the count
    for (genvar c = 0; c < CARRIERS; c++) begin : g_queue
      logic [COUNT_WIDTH-1:0] count_next;
      logic                   held_next;
      logic                   credit_ready_next;
      logic                   open_ready_next;

      assign count_next = credit_count[d][c] - COUNT_WIDTH'(pending_take[d][c]) + COUNT_WIDTH'(returned[c]);
      assign held_next = pending_take[d][c] ? !pending_last[d] : lock_held[d][c];

      // Keep the count and lock
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_count[d][c] <= COUNT_WIDTH'(QUEUE_CREDITS);
          lock_held[d][c] <= 1'b0;
        end else begin
          credit_count[d][c] <= count_next;
          lock_held[d][c] <= held_next;
        end
      end

      // Register the queue's readiness a cycle ahead, counting this cycle's grant as the count and
      // lock will take it a cycle later, so that the round robin starts from registers. The grant's
      // carrier selects last, and the reset is applied ahead of the select.
      fhr_late_select #(
        .WIDTH (2)
      ) u_ready_select (
        .select   ({2{taken[c]}}),
        .selected ({!rst_n || count_next > 1, !rst_n || (count_next > 1 && winner_last)}),
        .other    ({!rst_n || count_next != '0, !rst_n || (count_next != '0 && !held_next)}),
        .result   ({credit_ready_next, open_ready_next})
      );

      always_ff @(posedge clk) begin
        credit_ready[d][c] <= credit_ready_next;
        open_ready[d][c] <= open_ready_next;
      end

      // Record the owner at every grant, which only the owner gets while the
      // lock is held
      always_ff @(posedge clk) begin
        if (pending_take[d][c]) begin
          lock_owner[d][c] <= pending_winner[d];
        end
      end
    end
  end

  // Grant destination 8 to input 0 on its own credit count
  assign config_request = head_valid[0] && head_dest[0] == 4'(DEST_CONFIG) && config_credit_nonzero;
  assign config_credit_next = config_credit - CONFIG_WIDTH'(config_request) + CONFIG_WIDTH'(config_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_credit <= CONFIG_WIDTH'(CONFIG_CREDITS);
      config_credit_nonzero <= 1'b1;
      config_grant <= 1'b0;
    end else begin
      config_credit <= config_credit_next;
      config_credit_nonzero <= config_credit_next != '0;
      config_grant <= config_request;
    end
  end

  // Pop the granted heads. The heads' select takes a copy of its own, since with one net for the
  // pop, the credit and the head the grant drove about 60 loads of each input buffer. Each copy is
  // a module of its own, so that synthesis keeps both.
  for (genvar i = 0; i < PORTS; i++) begin : g_granted
    logic [LANES:0] lanes;

    for (genvar d = 0; d < LANES; d++) begin : g_lane
      assign lanes[d] = grant[d][i];
    end
    assign lanes[LANES] = i == 0 && config_request;

    fhr_any #(
      .WIDTH (LANES + 1)
    ) u_pop (
      .bits (lanes),
      .any  (granted[i])
    );

    fhr_any #(
      .WIDTH (LANES + 1)
    ) u_head (
      .bits (lanes),
      .any  (granted_head[i])
    );
  end

  // Read a queue's credit and lock, carrier first and lane next, with the
  // registered grant applied
  for (genvar d = 0; d < LANES; d++) begin : g_read
    logic                   read_pending;
    logic                   read_held;
    logic [2:0]             read_owner;

    assign read_pending = pending_take[d][queue_index[3:0]];
    assign read_held = read_pending ? !pending_last[d] : lock_held[d][queue_index[3:0]];
    assign read_owner = read_pending ? pending_winner[d] : lock_owner[d][queue_index[3:0]];

    always_ff @(posedge clk) begin
      lane_read_credit[d] <= credit_count[d][queue_index[3:0]] - COUNT_WIDTH'(read_pending);
      lane_read_lock[d] <= {read_held, read_owner & {3{read_held}}};
    end
  end

  always_ff @(posedge clk) begin
    queue_credit <= lane_read_credit[queue_index[6:4]];
    queue_lock <= lane_read_lock[queue_index[6:4]];
  end

endmodule
