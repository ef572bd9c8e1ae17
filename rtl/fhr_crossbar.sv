// Crossbar datapath

module fhr_crossbar
  import fhr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Input buffer heads
  input  logic [PORTS-1:0]                 head_valid,
  input  logic [PORTS-1:0][BEAT_WIDTH-1:0] head_data,

  // Grant register
  input  logic [LANES-1:0][PORTS-1:0]      lane_grant,
  input  logic                             config_grant,

  // Lane outputs
  output wire  [LANES-1:0]                 lane_valid,
  output wire  [LANES-1:0][BEAT_WIDTH-1:0] lane_data,

  // Configuration decoder output
  output logic                             config_valid,
  output logic [BEAT_WIDTH-1:0]            config_data
);

  wire  [PORTS-1:0][BEAT_WIDTH-1:0] hold_data;
  logic                             config_clk;

  // Hold every valid head for the crossbar
  for (genvar i = 0; i < PORTS; i++) begin : g_hold
    logic                  hold_clk;
    logic [BEAT_WIDTH-1:0] stored_data;

    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (head_valid[i]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      stored_data <= head_data[i];
    end

    assign hold_data[i] = stored_data;
  end

  // Drive each lane from the granted hold register
  for (genvar d = 0; d < LANES; d++) begin : g_lane
    logic                  lane_clk;
    logic                  granted_any;
    logic [BEAT_WIDTH-1:0] selected_data;
    logic [BEAT_WIDTH-1:0] output_data;
    logic                  output_valid;

    assign granted_any = |lane_grant[d];

    always_comb begin
      selected_data = '0;
      for (int i = 0; i < PORTS; i++) begin
        selected_data = selected_data | (hold_data[i] & {BEAT_WIDTH{lane_grant[d][i]}});
      end
    end

    fhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (granted_any),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      output_data <= selected_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_valid <= 1'b0;
      end else begin
        output_valid <= granted_any;
      end
    end

    assign lane_data[d] = output_data;
    assign lane_valid[d] = output_valid;
  end

  // Feed the configuration decoder from input 0
  fhr_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_grant),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_data <= hold_data[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= config_grant;
    end
  end

endmodule
