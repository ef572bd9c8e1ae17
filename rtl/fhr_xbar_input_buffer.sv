// Crossbar input buffer

module fhr_xbar_input_buffer
  import fhr_pkg::*;
#(
  parameter int AGE_WIDTH = 8,
  parameter bit DROP_CONFIG = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Partition link
  input  logic [BEAT_WIDTH-1:0]    xbi_data,
  input  logic [3:0]               xbi_dest,
  input  logic                     xbi_valid,
  output logic                     xbi_credit,

  // Head beat toward the allocator
  output logic                     head_valid,
  output logic [3:0]               head_dest,
  output logic [LANES-1:0]         head_aim,
  output logic [1:0][CARRIERS-1:0] head_carrier,
  output logic [3:0]               head_carrier_code,
  output logic                     head_last,
  input  logic                     granted,
  input  logic                     granted_head,

  // Head beat toward the crossbar
  output logic [BEAT_WIDTH-1:0]    head_data,
  output logic [AGE_WIDTH-1:0]     head_age,

  // Dropped configuration beat
  output logic                     config_drop
);

  localparam int DEPTH = INPUT_BUFFER_DEPTH;

  logic [DEPTH-1:0]                 write_slot;
  logic [DEPTH-1:0]                 read_slot;
  logic [DEPTH-1:0]                 next_slot;
  logic [$clog2(DEPTH+1)-1:0]       count;
  logic                             queued_behind;
  wire  [DEPTH-1:0][BEAT_WIDTH-1:0] entry_data;
  wire  [DEPTH-1:0][3:0]            entry_dest;
  logic [DEPTH-1:0][AGE_WIDTH-1:0]  entry_age;
  logic [DEPTH-1:0]                 entry_write;
  logic [BEAT_WIDTH-1:0]            next_data;
  logic [3:0]                       next_dest;
  logic [1:0][CARRIERS-1:0]         next_carrier;
  logic [1:0][CARRIERS-1:0]         link_carrier;
  logic                             drop;
  logic                             pop;
  logic                             popped_valid;
  logic [3:0]                       popped_dest;
  logic [1:0][CARRIERS-1:0]         popped_carrier;
  logic [3:0]                       popped_carrier_code;
  logic                             popped_last;
  logic                             staying_valid;
  logic [3:0]                       staying_dest;
  logic [1:0][CARRIERS-1:0]         staying_carrier;
  logic [3:0]                       staying_carrier_code;
  logic                             staying_last;
  logic                             next_valid_n;
  logic [3:0]                       next_head_dest_n;
  logic [LANES-1:0]                 next_head_aim_n;
  logic [LANES-1:0]                 popped_aim;
  logic [LANES-1:0]                 staying_aim;
  logic [1:0][CARRIERS-1:0]         next_head_carrier_n;
  logic [3:0]                       next_head_carrier_code_n;
  logic                             next_head_last_n;
  logic [DEPTH-1:0]                 read_kept;
  logic [DEPTH-1:0]                 read_popped;
  logic [DEPTH-1:0]                 read_next;
  logic [$clog2(DEPTH+1)-1:0]       count_kept;
  logic [$clog2(DEPTH+1)-1:0]       count_popped;
  logic [$clog2(DEPTH+1)-1:0]       count_next;

  // Write entries from the link
  assign entry_write = write_slot & {DEPTH{xbi_valid}};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] stored_data;
    logic [3:0]            stored_dest;

    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= xbi_data;
      stored_dest <= xbi_dest;
    end

    assign entry_data[k] = stored_data;
    assign entry_dest[k] = stored_dest;

    // Age every entry, saturating
    always_ff @(posedge clk) begin
      if (entry_write[k]) begin
        entry_age[k] <= '0;
      end else if (!(&entry_age[k])) begin
        entry_age[k] <= entry_age[k] + 1'b1;
      end
    end
  end

  // Select the head and the entry behind it
  assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    head_data = '0;
    head_age = '0;
    next_data = '0;
    next_dest = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | (entry_data[k] & {BEAT_WIDTH{read_slot[k]}});
      head_age = head_age | (entry_age[k] & {AGE_WIDTH{read_slot[k]}});
      next_data = next_data | (entry_data[k] & {BEAT_WIDTH{next_slot[k]}});
      next_dest = next_dest | (entry_dest[k] & {4{next_slot[k]}});
    end
  end

  // Decode carriers for the allocator, one copy for lanes 0 to 3 and one for lanes 4 to 7, each
  // zero unless the beat is aimed at its half, so that a carrier bit drives four lanes' checks
  for (genvar k = 0; k < 2; k++) begin : g_half
    logic [CARRIERS-1:0] next_half;
    logic [CARRIERS-1:0] link_half;

    always_comb begin
      next_half = '0;
      link_half = '0;
      next_half[next_data[BEAT_CARRIER_LSB +: 4]] = next_dest[3:2] == 2'(k);
      link_half[xbi_data[BEAT_CARRIER_LSB +: 4]] = xbi_dest[3:2] == 2'(k);
    end

    assign next_carrier[k] = next_half;
    assign link_carrier[k] = link_half;
  end

  // Drop configuration beats of ports other than 0
  assign drop = DROP_CONFIG && head_valid && head_dest == 4'(DEST_CONFIG);

  // Prepare the head after a pop, from the entry behind it or else straight
  // from the link, so that the allocator sees a beat one cycle after the
  // sender presents it
  assign queued_behind = count > 1;

  always_comb begin
    if (queued_behind) begin
      popped_valid = 1'b1;
      popped_dest = next_dest;
      popped_carrier = next_carrier;
      popped_carrier_code = next_data[BEAT_CARRIER_LSB +: 4];
      popped_last = next_data[BEAT_LAST_BIT];
    end else begin
      popped_valid = xbi_valid;
      popped_dest = xbi_dest;
      popped_carrier = link_carrier;
      popped_carrier_code = xbi_data[BEAT_CARRIER_LSB +: 4];
      popped_last = xbi_data[BEAT_LAST_BIT];
    end
  end

  // Prepare the head without a grant
  always_comb begin
    if (drop) begin
      staying_valid = popped_valid;
      staying_dest = popped_dest;
      staying_carrier = popped_carrier;
      staying_carrier_code = popped_carrier_code;
      staying_last = popped_last;
    end else if (head_valid) begin
      staying_valid = 1'b1;
      staying_dest = head_dest;
      staying_carrier = head_carrier;
      staying_carrier_code = head_carrier_code;
      staying_last = head_last;
    end else begin
      staying_valid = xbi_valid;
      staying_dest = xbi_dest;
      staying_carrier = link_carrier;
      staying_carrier_code = xbi_data[BEAT_CARRIER_LSB +: 4];
      staying_last = xbi_data[BEAT_LAST_BIT];
    end
  end

  // Decode the lane that each candidate head aims at, so that the allocator's lane checks start
  // from a register of their own and not from the valid flag and a compare of the destination
  for (genvar d = 0; d < LANES; d++) begin : g_aim
    assign popped_aim[d] = popped_valid && rst_n && popped_dest == 4'(d);
    assign staying_aim[d] = staying_valid && rst_n && staying_dest == 4'(d);
  end

  // Load the head. The grant arrives late, so it only picks one of the two, in a module of its own
  // so that synthesis does not fold it into a load enable. The reset clears the head ahead of the
  // select, off the grant's path.
  //
  // The head is stored inverted. The flops have only an inverted output, and an inverter at the
  // output of a module that synthesis keeps is not merged into the allocator's logic, so a head
  // stored true passed an inverter of its own on the way to the allocator. The select takes
  // inverted inputs, whose inverters merge into the logic ahead of it.
  localparam int HEAD_WIDTH = 1 + 4 + LANES + 2 * CARRIERS + 4 + 1;

  logic                     head_valid_n;
  logic [3:0]               head_dest_n;
  logic [LANES-1:0]         head_aim_n;
  logic [1:0][CARRIERS-1:0] head_carrier_n;
  logic [3:0]               head_carrier_code_n;
  logic                     head_last_n;

  fhr_late_select #(
    .WIDTH (HEAD_WIDTH)
  ) u_head_select (
    .select   ({HEAD_WIDTH{granted_head}}),
    .selected (~{popped_valid && rst_n, popped_dest, popped_aim, popped_carrier, popped_carrier_code, popped_last}),
    .other    (~{staying_valid && rst_n, staying_dest, staying_aim, staying_carrier, staying_carrier_code, staying_last}),
    .result   ({next_valid_n, next_head_dest_n, next_head_aim_n, next_head_carrier_n, next_head_carrier_code_n, next_head_last_n})
  );

  always_ff @(posedge clk) begin
    head_valid_n <= next_valid_n;
    head_dest_n <= next_head_dest_n;
    head_aim_n <= next_head_aim_n;
    head_carrier_n <= next_head_carrier_n;
    head_carrier_code_n <= next_head_carrier_code_n;
    head_last_n <= next_head_last_n;
  end

  assign head_valid = !head_valid_n;
  assign head_dest = ~head_dest_n;
  assign head_aim = ~head_aim_n;
  assign head_carrier = ~head_carrier_n;
  assign head_carrier_code = ~head_carrier_code_n;
  assign head_last = !head_last_n;

  // Move pointers and count. The pop picks the next values last, and the reset is applied ahead
  // of the select, as for the head.
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  assign pop = granted | drop;
  assign count_kept = rst_n ? count + xbi_valid : '0;
  assign count_popped = rst_n ? count + xbi_valid - 1'b1 : '0;
  assign read_kept = rst_n ? read_slot : DEPTH'(1);
  assign read_popped = rst_n ? next_slot : DEPTH'(1);

  fhr_late_select #(
    .WIDTH (DEPTH + COUNT_WIDTH)
  ) u_pop_select (
    .select   ({(DEPTH + COUNT_WIDTH){pop}}),
    .selected ({read_popped, count_popped}),
    .other    ({read_kept, count_kept}),
    .result   ({read_next, count_next})
  );

  always_ff @(posedge clk) begin
    read_slot <= read_next;
    count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else if (xbi_valid) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // Return credits and report drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbi_credit <= 1'b0;
      config_drop <= 1'b0;
    end else begin
      xbi_credit <= pop;
      config_drop <= drop;
    end
  end

endmodule
