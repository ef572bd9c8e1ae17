// Port partition

module fhr_port
  import fhr_pkg::*;
(
  // MAC side
  input  logic                        mac_clk,
  input  logic                        mac_rst_n,
  input  logic [63:0]                 rx_tdata,
  input  logic [7:0]                  rx_tkeep,
  input  logic                        rx_tlast,
  input  logic                        rx_tvalid,
  output logic                        rx_tready,

  // Core clock and reset
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Baseband lane
  output logic [63:0]                 lane_tdata,
  output logic [7:0]                  lane_tkeep,
  output logic                        lane_tlast,
  output logic [3:0]                  lane_tdest,
  output logic                        lane_tvalid,
  input  logic                        lane_tready,

  // Crossbar input link
  output logic [BEAT_WIDTH-1:0]       xbi_data,
  output logic [3:0]                  xbi_dest,
  output logic                        xbi_valid,
  input  logic                        xbi_credit,

  // Crossbar output link and credit return
  input  logic [BEAT_WIDTH-1:0]       xbo_data,
  input  logic                        xbo_valid,
  output logic                        qcr_valid,
  output logic [3:0]                  qcr_carrier,

  // Configuration bus
  input  logic                        cfg_req_valid,
  input  logic                        cfg_req_write,
  input  logic [9:0]                  cfg_req_addr,
  input  logic [31:0]                 cfg_req_wdata,
  output logic                        cfg_rsp_valid,
  output logic [31:0]                 cfg_rsp_rdata,

  // Test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

endmodule
