// Crossbar allocator

module fhr_allocator
  import fhr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Input buffer heads
  input  logic [PORTS-1:0]               head_valid,
  input  logic [PORTS-1:0][3:0]          head_dest,
  input  logic [PORTS-1:0][CARRIERS-1:0] head_carrier,
  input  logic [PORTS-1:0][3:0]          head_carrier_code,
  input  logic [PORTS-1:0]               head_last,
  output logic [PORTS-1:0]               granted,

  // Grant register
  output logic [LANES-1:0][PORTS-1:0]    lane_grant,
  output logic                           config_grant,

  // Credit returns
  input  logic [LANES-1:0]               return_valid,
  input  logic [LANES-1:0][3:0]          return_carrier,
  input  logic [1:0]                     config_return,

  // Queue state read
  input  logic [6:0]                     queue_index,
  output logic [6:0]                     queue_credit,
  output logic [3:0]                     queue_lock
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_CREDITS + 1);
  localparam int CONFIG_WIDTH = $clog2(CONFIG_CREDITS + 1);

  logic [LANES-1:0][CARRIERS-1:0][COUNT_WIDTH-1:0] credit_count;
  logic [LANES-1:0][CARRIERS-1:0]                  credit_nonzero;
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
  logic [PORTS-1:0][PORTS-1:0]                     rival;
  wire  [LANES-1:0][PORTS-1:0]                     award;

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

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

  // Find the other first beats waiting for the same queue
  for (genvar i = 0; i < PORTS; i++) begin : g_rival
    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (j == i) begin : g_self
        assign rival[i][j] = 1'b0;
      end else begin : g_pair
        assign rival[i][j] = head_first[j] && head_valid[j] && head_dest[j] == head_dest[i] && head_carrier_code[j] == head_carrier_code[i];
      end
    end
  end

  for (genvar d = 0; d < LANES; d++) begin : g_lane
    logic [PORTS-1:0][CARRIERS-1:0] allowed;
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
      // Open each queue to inputs with credit and a free or own lock
      for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
        assign allowed[i][c] = credit_nonzero[d][c] && (!lock_held[d][c] || lock_owner[d][c] == 3'(i));
      end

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

      // Leave a free lock to an older rival. A lock holder's head is never a
      // first beat, so it is never held back.
      assign behind[i] = head_first[i] && |(rival[i] & older[i]);

      // Request from the registered heads
      assign request[i] = head_valid[i] && head_dest[i] == 4'(d) && |(head_carrier[i] & allowed[i]) && !behind[i];

      // Rank inputs for round robin. The pointer is kept as a mask of the
      // inputs at or above it, which come first in index order, and the
      // inputs below it follow.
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

    // Decode the granted beat and the credit return. The taken carrier comes
    // from the heads' one-hot carriers, which saves an encoder and a decoder
    // on the path from the grant to the credit counts.
    always_comb begin
      taken = '0;
      winner_last = 1'b0;
      winner = '0;
      for (int i = 0; i < PORTS; i++) begin
        taken = taken | (head_carrier[i] & {CARRIERS{grant[d][i]}});
        winner_last = winner_last | (head_last[i] && grant[d][i]);
        winner = winner | (3'(i) & {3{grant[d][i]}});
      end
    end

    always_comb begin
      returned = '0;
      returned[return_carrier[d]] = return_valid[d];
    end

    // Apply grant and return together, so that a meeting keeps the count
    for (genvar c = 0; c < CARRIERS; c++) begin : g_queue
      logic [COUNT_WIDTH-1:0] count_if_taken;
      logic [COUNT_WIDTH-1:0] count_if_kept;
      logic                   nonzero_if_taken;
      logic                   nonzero_if_kept;

      assign count_if_taken = returned[c] ? credit_count[d][c] : credit_count[d][c] - 1'b1;
      assign count_if_kept = returned[c] ? credit_count[d][c] + 1'b1 : credit_count[d][c];
      assign nonzero_if_taken = returned[c] || credit_count[d][c] > 1;
      assign nonzero_if_kept = returned[c] || credit_nonzero[d][c];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_count[d][c] <= COUNT_WIDTH'(QUEUE_CREDITS);
          credit_nonzero[d][c] <= 1'b1;
          lock_held[d][c] <= 1'b0;
        end else if (taken[c]) begin
          credit_count[d][c] <= count_if_taken;
          credit_nonzero[d][c] <= nonzero_if_taken;
          lock_held[d][c] <= !winner_last;
        end else begin
          credit_count[d][c] <= count_if_kept;
          credit_nonzero[d][c] <= nonzero_if_kept;
        end
      end

      // Record the owner at every grant, which equals taking the lock at a
      // first beat, because only the owner is granted while the lock is held.
      always_ff @(posedge clk) begin
        if (taken[c]) begin
          lock_owner[d][c] <= winner;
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

  // Pop the granted heads
  always_comb begin
    granted = '0;
    for (int d = 0; d < LANES; d++) begin
      granted = granted | grant[d];
    end
    granted[0] = granted[0] | config_request;
  end

  // Read a queue's credit and lock, carrier first and lane next
  for (genvar d = 0; d < LANES; d++) begin : g_read
    always_ff @(posedge clk) begin
      lane_read_credit[d] <= credit_count[d][queue_index[3:0]];
      lane_read_lock[d] <= {lock_held[d][queue_index[3:0]], lock_owner[d][queue_index[3:0]] & {3{lock_held[d][queue_index[3:0]]}}};
    end
  end

  always_ff @(posedge clk) begin
    queue_credit <= lane_read_credit[queue_index[6:4]];
    queue_lock <= lane_read_lock[queue_index[6:4]];
  end

endmodule
