// Crossbar input buffer

module fhr_xbar_input_buffer
  import fhr_pkg::*;
#(
  parameter int AGE_WIDTH = 8,
  parameter bit DROP_CONFIG = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Partition link
  input  logic [BEAT_WIDTH-1:0] xbi_data,
  input  logic [3:0]            xbi_dest,
  input  logic                  xbi_valid,
  output logic                  xbi_credit,

  // Head beat toward the allocator
  output logic                  head_valid,
  output logic [3:0]            head_dest,
  output logic [CARRIERS-1:0]   head_carrier,
  output logic [3:0]            head_carrier_code,
  output logic                  head_last,
  input  logic                  granted,

  // Head beat toward the crossbar
  output logic [BEAT_WIDTH-1:0] head_data,
  output logic [AGE_WIDTH-1:0]  head_age,

  // Dropped configuration beat
  output logic                  config_drop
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
  logic [CARRIERS-1:0]              next_carrier;
  logic [CARRIERS-1:0]              link_carrier;
  logic                             drop;
  logic                             pop;
  logic                             popped_valid;
  logic [3:0]                       popped_dest;
  logic [CARRIERS-1:0]              popped_carrier;
  logic [3:0]                       popped_carrier_code;
  logic                             popped_last;
  logic                             staying_valid;
  logic [3:0]                       staying_dest;
  logic [CARRIERS-1:0]              staying_carrier;
  logic [3:0]                       staying_carrier_code;
  logic                             staying_last;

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

  // Decode carriers for the allocator
  always_comb begin
    next_carrier = '0;
    link_carrier = '0;
    next_carrier[next_data[BEAT_CARRIER_LSB +: 4]] = 1'b1;
    link_carrier[xbi_data[BEAT_CARRIER_LSB +: 4]] = 1'b1;
  end

  // Drop configuration beats of ports other than 0
  assign drop = DROP_CONFIG && head_valid && head_dest == 4'(DEST_CONFIG);

  // Prepare the head after a pop, from the entry behind it or else straight
  // from the link, so that the allocator sees a beat one cycle after the
  // sender presents it
  assign queued_behind = count > 1;
  assign pop = granted | drop;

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

  // Load the head. The grant arrives late, so it only picks one of the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= granted ? popped_valid : staying_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      head_dest <= popped_dest;
      head_carrier <= popped_carrier;
      head_carrier_code <= popped_carrier_code;
      head_last <= popped_last;
    end else begin
      head_dest <= staying_dest;
      head_carrier <= staying_carrier;
      head_carrier_code <= staying_carrier_code;
      head_last <= staying_last;
    end
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (xbi_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= next_slot;
      end
      count <= count + xbi_valid - pop;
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
