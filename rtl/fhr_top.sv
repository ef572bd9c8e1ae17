// Router top

module fhr_top
  import fhr_pkg::*;
(
  // Port 0 ingress
  input  logic                   mac0_clk,
  input  logic                   mac0_rst_n,
  input  logic [63:0]            rx0_tdata,
  input  logic [7:0]             rx0_tkeep,
  input  logic                   rx0_tlast,
  input  logic                   rx0_tvalid,
  output logic                   rx0_tready,

  // Port 1 ingress
  input  logic                   mac1_clk,
  input  logic                   mac1_rst_n,
  input  logic [63:0]            rx1_tdata,
  input  logic [7:0]             rx1_tkeep,
  input  logic                   rx1_tlast,
  input  logic                   rx1_tvalid,
  output logic                   rx1_tready,

  // Port 2 ingress
  input  logic                   mac2_clk,
  input  logic                   mac2_rst_n,
  input  logic [63:0]            rx2_tdata,
  input  logic [7:0]             rx2_tkeep,
  input  logic                   rx2_tlast,
  input  logic                   rx2_tvalid,
  output logic                   rx2_tready,

  // Port 3 ingress
  input  logic                   mac3_clk,
  input  logic                   mac3_rst_n,
  input  logic [63:0]            rx3_tdata,
  input  logic [7:0]             rx3_tkeep,
  input  logic                   rx3_tlast,
  input  logic                   rx3_tvalid,
  output logic                   rx3_tready,

  // Port 4 ingress
  input  logic                   mac4_clk,
  input  logic                   mac4_rst_n,
  input  logic [63:0]            rx4_tdata,
  input  logic [7:0]             rx4_tkeep,
  input  logic                   rx4_tlast,
  input  logic                   rx4_tvalid,
  output logic                   rx4_tready,

  // Port 5 ingress
  input  logic                   mac5_clk,
  input  logic                   mac5_rst_n,
  input  logic [63:0]            rx5_tdata,
  input  logic [7:0]             rx5_tkeep,
  input  logic                   rx5_tlast,
  input  logic                   rx5_tvalid,
  output logic                   rx5_tready,

  // Port 6 ingress
  input  logic                   mac6_clk,
  input  logic                   mac6_rst_n,
  input  logic [63:0]            rx6_tdata,
  input  logic [7:0]             rx6_tkeep,
  input  logic                   rx6_tlast,
  input  logic                   rx6_tvalid,
  output logic                   rx6_tready,

  // Port 7 ingress
  input  logic                   mac7_clk,
  input  logic                   mac7_rst_n,
  input  logic [63:0]            rx7_tdata,
  input  logic [7:0]             rx7_tkeep,
  input  logic                   rx7_tlast,
  input  logic                   rx7_tvalid,
  output logic                   rx7_tready,

  // Lane 0
  output logic [63:0]            lane0_tdata,
  output logic [7:0]             lane0_tkeep,
  output logic                   lane0_tlast,
  output logic [3:0]             lane0_tdest,
  output logic                   lane0_tvalid,
  input  logic                   lane0_tready,

  // Lane 1
  output logic [63:0]            lane1_tdata,
  output logic [7:0]             lane1_tkeep,
  output logic                   lane1_tlast,
  output logic [3:0]             lane1_tdest,
  output logic                   lane1_tvalid,
  input  logic                   lane1_tready,

  // Lane 2
  output logic [63:0]            lane2_tdata,
  output logic [7:0]             lane2_tkeep,
  output logic                   lane2_tlast,
  output logic [3:0]             lane2_tdest,
  output logic                   lane2_tvalid,
  input  logic                   lane2_tready,

  // Lane 3
  output logic [63:0]            lane3_tdata,
  output logic [7:0]             lane3_tkeep,
  output logic                   lane3_tlast,
  output logic [3:0]             lane3_tdest,
  output logic                   lane3_tvalid,
  input  logic                   lane3_tready,

  // Lane 4
  output logic [63:0]            lane4_tdata,
  output logic [7:0]             lane4_tkeep,
  output logic                   lane4_tlast,
  output logic [3:0]             lane4_tdest,
  output logic                   lane4_tvalid,
  input  logic                   lane4_tready,

  // Lane 5
  output logic [63:0]            lane5_tdata,
  output logic [7:0]             lane5_tkeep,
  output logic                   lane5_tlast,
  output logic [3:0]             lane5_tdest,
  output logic                   lane5_tvalid,
  input  logic                   lane5_tready,

  // Lane 6
  output logic [63:0]            lane6_tdata,
  output logic [7:0]             lane6_tkeep,
  output logic                   lane6_tlast,
  output logic [3:0]             lane6_tdest,
  output logic                   lane6_tvalid,
  input  logic                   lane6_tready,

  // Lane 7
  output logic [63:0]            lane7_tdata,
  output logic [7:0]             lane7_tkeep,
  output logic                   lane7_tlast,
  output logic [3:0]             lane7_tdest,
  output logic                   lane7_tvalid,
  input  logic                   lane7_tready,

  // Status port
  output logic [31:0]            status_data,
  output logic                   status_valid,
  input  logic                   status_ready,

  // Core clock, reset and test
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
