// Lane skid buffer

module fhr_lane_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic [3:0]  in_dest,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [63:0] lane_tdata,
  output logic [7:0]  lane_tkeep,
  output logic        lane_tlast,
  output logic [3:0]  lane_tdest,
  output logic        lane_tvalid,
  input  logic        lane_tready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [3:0]  skid_dest;
  logic        skid_clock;
  logic        in_transfer;
  logic        output_load;
  logic [76:0] next_beat;
  logic [76:0] idle_beat;

  // Accept while the skid entry is free, so the ready is a register output
  assign in_ready = !skid_valid;
  assign in_transfer = in_valid && !skid_valid;

  // Advance the output register on the raw ready
  assign output_load = lane_tready || !lane_tvalid;

  // Track both entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      lane_tvalid <= !output_load || skid_valid || in_transfer;
      skid_valid <= !output_load && (skid_valid || in_transfer);
    end
  end

  // Capture every accepted beat in the skid entry. It is read only after
  // the output register was held.
  fhr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (in_transfer),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
    skid_keep <= in_keep;
    skid_last <= in_last;
    skid_dest <= in_dest;
  end

  // Choose the next beat, skid entry first. Keep the register's beat when neither is valid, so
  // that tkeep, tlast and tdest never take the lane buffer's unwritten entries.
  always_comb begin
    if (skid_valid) begin
      next_beat = {skid_data, skid_keep, skid_last, skid_dest};
    end else if (in_valid) begin
      next_beat = {in_data, in_keep, in_last, in_dest};
    end else begin
      next_beat = {lane_tdata, lane_tkeep, lane_tlast, lane_tdest};
    end
  end

  // Refill an empty output register or hold a full one, from registers alone
  assign idle_beat = lane_tvalid ? {lane_tdata, lane_tkeep, lane_tlast, lane_tdest} : next_beat;

  // Select with the raw ready as the last step, because 900 ps of the period lie outside the pin
  always_ff @(posedge clk) begin
    {lane_tdata, lane_tkeep, lane_tlast, lane_tdest} <= lane_tready ? next_beat : idle_beat;
  end

endmodule
