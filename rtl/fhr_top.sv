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

  localparam int AGE_WIDTH = 8;
  localparam int REPLY_DEPTH = 8;

  logic                             rst_n;

  logic [PORTS-1:0][BEAT_WIDTH-1:0] xbi_data;
  logic [PORTS-1:0][3:0]            xbi_dest;
  logic [PORTS-1:0]                 xbi_valid;
  logic [PORTS-1:0]                 xbi_credit;
  logic [LANES-1:0][BEAT_WIDTH-1:0] xbo_data;
  logic [LANES-1:0]                 xbo_valid;
  logic [LANES-1:0]                 qcr_valid;
  logic [LANES-1:0][3:0]            qcr_carrier;
  logic [PORTS-1:0]                 cfg_req_valid;
  logic                             cfg_req_write;
  logic [9:0]                       cfg_req_addr;
  logic [31:0]                      cfg_req_wdata;
  logic [PORTS-1:0]                 cfg_rsp_valid;
  logic [PORTS-1:0][31:0]           cfg_rsp_rdata;

  // Each head's carrier, one copy for lanes 0 to 3 and one for lanes 4 to 7
  logic [PORTS-1:0][1:0][CARRIERS-1:0] head_carrier;

  logic [PORTS-1:0]                 head_valid;
  logic [PORTS-1:0][3:0]            head_dest;
  logic [PORTS-1:0][LANES-1:0]      head_aim;
  logic [PORTS-1:0][3:0]            head_carrier_code;
  logic [PORTS-1:0]                 head_last;
  logic [PORTS-1:0][BEAT_WIDTH-1:0] head_data;
  logic [PORTS-1:0][AGE_WIDTH-1:0]  head_age;
  logic [PORTS-1:0]                 granted;
  logic [PORTS-1:0]                 granted_head;
  logic [PORTS-1:0]                 config_drop;
  logic [LANES-1:0][PORTS-1:0]      lane_grant;
  logic                             config_grant;
  logic [LANES-1:0]                 return_valid;
  logic [LANES-1:0][3:0]            return_carrier;
  logic [1:0]                       config_return;
  logic                             config_valid;
  logic [BEAT_WIDTH-1:0]            config_data;
  logic [6:0]                       queue_index;
  logic [6:0]                       queue_credit;
  logic [3:0]                       queue_lock;
  logic [7:0]                       latency_max;
  logic                             latency_clear;
  logic                             reply_valid;
  logic [31:0]                      reply_data;
  logic                             reply_full;

  // Partition side of the boundary slices
  logic [63:0]                      port0_rx_tdata;
  logic [7:0]                       port0_rx_tkeep;
  logic                             port0_rx_tlast;
  logic                             port0_rx_tvalid;
  logic                             port0_rx_tready;
  logic [63:0]                      port0_lane_tdata;
  logic [7:0]                       port0_lane_tkeep;
  logic                             port0_lane_tlast;
  logic [3:0]                       port0_lane_tdest;
  logic                             port0_lane_tvalid;
  logic                             port0_lane_tready;
  logic [63:0]                      port1_rx_tdata;
  logic [7:0]                       port1_rx_tkeep;
  logic                             port1_rx_tlast;
  logic                             port1_rx_tvalid;
  logic                             port1_rx_tready;
  logic [63:0]                      port1_lane_tdata;
  logic [7:0]                       port1_lane_tkeep;
  logic                             port1_lane_tlast;
  logic [3:0]                       port1_lane_tdest;
  logic                             port1_lane_tvalid;
  logic                             port1_lane_tready;
  logic [63:0]                      port2_rx_tdata;
  logic [7:0]                       port2_rx_tkeep;
  logic                             port2_rx_tlast;
  logic                             port2_rx_tvalid;
  logic                             port2_rx_tready;
  logic [63:0]                      port2_lane_tdata;
  logic [7:0]                       port2_lane_tkeep;
  logic                             port2_lane_tlast;
  logic [3:0]                       port2_lane_tdest;
  logic                             port2_lane_tvalid;
  logic                             port2_lane_tready;
  logic [63:0]                      port3_rx_tdata;
  logic [7:0]                       port3_rx_tkeep;
  logic                             port3_rx_tlast;
  logic                             port3_rx_tvalid;
  logic                             port3_rx_tready;
  logic [63:0]                      port3_lane_tdata;
  logic [7:0]                       port3_lane_tkeep;
  logic                             port3_lane_tlast;
  logic [3:0]                       port3_lane_tdest;
  logic                             port3_lane_tvalid;
  logic                             port3_lane_tready;
  logic [63:0]                      port4_rx_tdata;
  logic [7:0]                       port4_rx_tkeep;
  logic                             port4_rx_tlast;
  logic                             port4_rx_tvalid;
  logic                             port4_rx_tready;
  logic [63:0]                      port4_lane_tdata;
  logic [7:0]                       port4_lane_tkeep;
  logic                             port4_lane_tlast;
  logic [3:0]                       port4_lane_tdest;
  logic                             port4_lane_tvalid;
  logic                             port4_lane_tready;
  logic [63:0]                      port5_rx_tdata;
  logic [7:0]                       port5_rx_tkeep;
  logic                             port5_rx_tlast;
  logic                             port5_rx_tvalid;
  logic                             port5_rx_tready;
  logic [63:0]                      port5_lane_tdata;
  logic [7:0]                       port5_lane_tkeep;
  logic                             port5_lane_tlast;
  logic [3:0]                       port5_lane_tdest;
  logic                             port5_lane_tvalid;
  logic                             port5_lane_tready;
  logic [63:0]                      port6_rx_tdata;
  logic [7:0]                       port6_rx_tkeep;
  logic                             port6_rx_tlast;
  logic                             port6_rx_tvalid;
  logic                             port6_rx_tready;
  logic [63:0]                      port6_lane_tdata;
  logic [7:0]                       port6_lane_tkeep;
  logic                             port6_lane_tlast;
  logic [3:0]                       port6_lane_tdest;
  logic                             port6_lane_tvalid;
  logic                             port6_lane_tready;
  logic [63:0]                      port7_rx_tdata;
  logic [7:0]                       port7_rx_tkeep;
  logic                             port7_rx_tlast;
  logic                             port7_rx_tvalid;
  logic                             port7_rx_tready;
  logic [63:0]                      port7_lane_tdata;
  logic [7:0]                       port7_lane_tkeep;
  logic                             port7_lane_tlast;
  logic [3:0]                       port7_lane_tdest;
  logic                             port7_lane_tvalid;
  logic                             port7_lane_tready;

  // Synchronize the core reset
  fhr_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Port 0 boundary slices
  fhr_ingress_slice u_ingress0 (
    .mac_clk     (mac0_clk),
    .mac_rst_n   (mac0_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx0_tdata),
    .rx_tkeep    (rx0_tkeep),
    .rx_tlast    (rx0_tlast),
    .rx_tvalid   (rx0_tvalid),
    .rx_tready   (rx0_tready),
    .port_tdata  (port0_rx_tdata),
    .port_tkeep  (port0_rx_tkeep),
    .port_tlast  (port0_rx_tlast),
    .port_tvalid (port0_rx_tvalid),
    .port_tready (port0_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port0_lane_tdata, port0_lane_tkeep, port0_lane_tlast, port0_lane_tdest}),
    .in_valid  (port0_lane_tvalid),
    .in_ready  (port0_lane_tready),
    .out_data  ({lane0_tdata, lane0_tkeep, lane0_tlast, lane0_tdest}),
    .out_valid (lane0_tvalid),
    .out_ready (lane0_tready)
  );

  // Port partition 0
  fhr_port u_port0 (
    .mac_clk       (mac0_clk),
    .mac_rst_n     (mac0_rst_n),
    .rx_tdata      (port0_rx_tdata),
    .rx_tkeep      (port0_rx_tkeep),
    .rx_tlast      (port0_rx_tlast),
    .rx_tvalid     (port0_rx_tvalid),
    .rx_tready     (port0_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port0_lane_tdata),
    .lane_tkeep    (port0_lane_tkeep),
    .lane_tlast    (port0_lane_tlast),
    .lane_tdest    (port0_lane_tdest),
    .lane_tvalid   (port0_lane_tvalid),
    .lane_tready   (port0_lane_tready),
    .xbi_data      (xbi_data[0]),
    .xbi_dest      (xbi_dest[0]),
    .xbi_valid     (xbi_valid[0]),
    .xbi_credit    (xbi_credit[0]),
    .xbo_data      (xbo_data[0]),
    .xbo_valid     (xbo_valid[0]),
    .qcr_valid     (qcr_valid[0]),
    .qcr_carrier   (qcr_carrier[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Port 1 boundary slices
  fhr_ingress_slice u_ingress1 (
    .mac_clk     (mac1_clk),
    .mac_rst_n   (mac1_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx1_tdata),
    .rx_tkeep    (rx1_tkeep),
    .rx_tlast    (rx1_tlast),
    .rx_tvalid   (rx1_tvalid),
    .rx_tready   (rx1_tready),
    .port_tdata  (port1_rx_tdata),
    .port_tkeep  (port1_rx_tkeep),
    .port_tlast  (port1_rx_tlast),
    .port_tvalid (port1_rx_tvalid),
    .port_tready (port1_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port1_lane_tdata, port1_lane_tkeep, port1_lane_tlast, port1_lane_tdest}),
    .in_valid  (port1_lane_tvalid),
    .in_ready  (port1_lane_tready),
    .out_data  ({lane1_tdata, lane1_tkeep, lane1_tlast, lane1_tdest}),
    .out_valid (lane1_tvalid),
    .out_ready (lane1_tready)
  );

  // Port partition 1
  fhr_port u_port1 (
    .mac_clk       (mac1_clk),
    .mac_rst_n     (mac1_rst_n),
    .rx_tdata      (port1_rx_tdata),
    .rx_tkeep      (port1_rx_tkeep),
    .rx_tlast      (port1_rx_tlast),
    .rx_tvalid     (port1_rx_tvalid),
    .rx_tready     (port1_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port1_lane_tdata),
    .lane_tkeep    (port1_lane_tkeep),
    .lane_tlast    (port1_lane_tlast),
    .lane_tdest    (port1_lane_tdest),
    .lane_tvalid   (port1_lane_tvalid),
    .lane_tready   (port1_lane_tready),
    .xbi_data      (xbi_data[1]),
    .xbi_dest      (xbi_dest[1]),
    .xbi_valid     (xbi_valid[1]),
    .xbi_credit    (xbi_credit[1]),
    .xbo_data      (xbo_data[1]),
    .xbo_valid     (xbo_valid[1]),
    .qcr_valid     (qcr_valid[1]),
    .qcr_carrier   (qcr_carrier[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Port 2 boundary slices
  fhr_ingress_slice u_ingress2 (
    .mac_clk     (mac2_clk),
    .mac_rst_n   (mac2_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx2_tdata),
    .rx_tkeep    (rx2_tkeep),
    .rx_tlast    (rx2_tlast),
    .rx_tvalid   (rx2_tvalid),
    .rx_tready   (rx2_tready),
    .port_tdata  (port2_rx_tdata),
    .port_tkeep  (port2_rx_tkeep),
    .port_tlast  (port2_rx_tlast),
    .port_tvalid (port2_rx_tvalid),
    .port_tready (port2_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane2 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port2_lane_tdata, port2_lane_tkeep, port2_lane_tlast, port2_lane_tdest}),
    .in_valid  (port2_lane_tvalid),
    .in_ready  (port2_lane_tready),
    .out_data  ({lane2_tdata, lane2_tkeep, lane2_tlast, lane2_tdest}),
    .out_valid (lane2_tvalid),
    .out_ready (lane2_tready)
  );

  // Port partition 2
  fhr_port u_port2 (
    .mac_clk       (mac2_clk),
    .mac_rst_n     (mac2_rst_n),
    .rx_tdata      (port2_rx_tdata),
    .rx_tkeep      (port2_rx_tkeep),
    .rx_tlast      (port2_rx_tlast),
    .rx_tvalid     (port2_rx_tvalid),
    .rx_tready     (port2_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port2_lane_tdata),
    .lane_tkeep    (port2_lane_tkeep),
    .lane_tlast    (port2_lane_tlast),
    .lane_tdest    (port2_lane_tdest),
    .lane_tvalid   (port2_lane_tvalid),
    .lane_tready   (port2_lane_tready),
    .xbi_data      (xbi_data[2]),
    .xbi_dest      (xbi_dest[2]),
    .xbi_valid     (xbi_valid[2]),
    .xbi_credit    (xbi_credit[2]),
    .xbo_data      (xbo_data[2]),
    .xbo_valid     (xbo_valid[2]),
    .qcr_valid     (qcr_valid[2]),
    .qcr_carrier   (qcr_carrier[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_rdata (cfg_rsp_rdata[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Port 3 boundary slices
  fhr_ingress_slice u_ingress3 (
    .mac_clk     (mac3_clk),
    .mac_rst_n   (mac3_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx3_tdata),
    .rx_tkeep    (rx3_tkeep),
    .rx_tlast    (rx3_tlast),
    .rx_tvalid   (rx3_tvalid),
    .rx_tready   (rx3_tready),
    .port_tdata  (port3_rx_tdata),
    .port_tkeep  (port3_rx_tkeep),
    .port_tlast  (port3_rx_tlast),
    .port_tvalid (port3_rx_tvalid),
    .port_tready (port3_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane3 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port3_lane_tdata, port3_lane_tkeep, port3_lane_tlast, port3_lane_tdest}),
    .in_valid  (port3_lane_tvalid),
    .in_ready  (port3_lane_tready),
    .out_data  ({lane3_tdata, lane3_tkeep, lane3_tlast, lane3_tdest}),
    .out_valid (lane3_tvalid),
    .out_ready (lane3_tready)
  );

  // Port partition 3
  fhr_port u_port3 (
    .mac_clk       (mac3_clk),
    .mac_rst_n     (mac3_rst_n),
    .rx_tdata      (port3_rx_tdata),
    .rx_tkeep      (port3_rx_tkeep),
    .rx_tlast      (port3_rx_tlast),
    .rx_tvalid     (port3_rx_tvalid),
    .rx_tready     (port3_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port3_lane_tdata),
    .lane_tkeep    (port3_lane_tkeep),
    .lane_tlast    (port3_lane_tlast),
    .lane_tdest    (port3_lane_tdest),
    .lane_tvalid   (port3_lane_tvalid),
    .lane_tready   (port3_lane_tready),
    .xbi_data      (xbi_data[3]),
    .xbi_dest      (xbi_dest[3]),
    .xbi_valid     (xbi_valid[3]),
    .xbi_credit    (xbi_credit[3]),
    .xbo_data      (xbo_data[3]),
    .xbo_valid     (xbo_valid[3]),
    .qcr_valid     (qcr_valid[3]),
    .qcr_carrier   (qcr_carrier[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_rdata (cfg_rsp_rdata[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Port 4 boundary slices
  fhr_ingress_slice u_ingress4 (
    .mac_clk     (mac4_clk),
    .mac_rst_n   (mac4_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx4_tdata),
    .rx_tkeep    (rx4_tkeep),
    .rx_tlast    (rx4_tlast),
    .rx_tvalid   (rx4_tvalid),
    .rx_tready   (rx4_tready),
    .port_tdata  (port4_rx_tdata),
    .port_tkeep  (port4_rx_tkeep),
    .port_tlast  (port4_rx_tlast),
    .port_tvalid (port4_rx_tvalid),
    .port_tready (port4_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane4 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port4_lane_tdata, port4_lane_tkeep, port4_lane_tlast, port4_lane_tdest}),
    .in_valid  (port4_lane_tvalid),
    .in_ready  (port4_lane_tready),
    .out_data  ({lane4_tdata, lane4_tkeep, lane4_tlast, lane4_tdest}),
    .out_valid (lane4_tvalid),
    .out_ready (lane4_tready)
  );

  // Port partition 4
  fhr_port u_port4 (
    .mac_clk       (mac4_clk),
    .mac_rst_n     (mac4_rst_n),
    .rx_tdata      (port4_rx_tdata),
    .rx_tkeep      (port4_rx_tkeep),
    .rx_tlast      (port4_rx_tlast),
    .rx_tvalid     (port4_rx_tvalid),
    .rx_tready     (port4_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port4_lane_tdata),
    .lane_tkeep    (port4_lane_tkeep),
    .lane_tlast    (port4_lane_tlast),
    .lane_tdest    (port4_lane_tdest),
    .lane_tvalid   (port4_lane_tvalid),
    .lane_tready   (port4_lane_tready),
    .xbi_data      (xbi_data[4]),
    .xbi_dest      (xbi_dest[4]),
    .xbi_valid     (xbi_valid[4]),
    .xbi_credit    (xbi_credit[4]),
    .xbo_data      (xbo_data[4]),
    .xbo_valid     (xbo_valid[4]),
    .qcr_valid     (qcr_valid[4]),
    .qcr_carrier   (qcr_carrier[4]),
    .cfg_req_valid (cfg_req_valid[4]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[4]),
    .cfg_rsp_rdata (cfg_rsp_rdata[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Port 5 boundary slices
  fhr_ingress_slice u_ingress5 (
    .mac_clk     (mac5_clk),
    .mac_rst_n   (mac5_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx5_tdata),
    .rx_tkeep    (rx5_tkeep),
    .rx_tlast    (rx5_tlast),
    .rx_tvalid   (rx5_tvalid),
    .rx_tready   (rx5_tready),
    .port_tdata  (port5_rx_tdata),
    .port_tkeep  (port5_rx_tkeep),
    .port_tlast  (port5_rx_tlast),
    .port_tvalid (port5_rx_tvalid),
    .port_tready (port5_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane5 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port5_lane_tdata, port5_lane_tkeep, port5_lane_tlast, port5_lane_tdest}),
    .in_valid  (port5_lane_tvalid),
    .in_ready  (port5_lane_tready),
    .out_data  ({lane5_tdata, lane5_tkeep, lane5_tlast, lane5_tdest}),
    .out_valid (lane5_tvalid),
    .out_ready (lane5_tready)
  );

  // Port partition 5
  fhr_port u_port5 (
    .mac_clk       (mac5_clk),
    .mac_rst_n     (mac5_rst_n),
    .rx_tdata      (port5_rx_tdata),
    .rx_tkeep      (port5_rx_tkeep),
    .rx_tlast      (port5_rx_tlast),
    .rx_tvalid     (port5_rx_tvalid),
    .rx_tready     (port5_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port5_lane_tdata),
    .lane_tkeep    (port5_lane_tkeep),
    .lane_tlast    (port5_lane_tlast),
    .lane_tdest    (port5_lane_tdest),
    .lane_tvalid   (port5_lane_tvalid),
    .lane_tready   (port5_lane_tready),
    .xbi_data      (xbi_data[5]),
    .xbi_dest      (xbi_dest[5]),
    .xbi_valid     (xbi_valid[5]),
    .xbi_credit    (xbi_credit[5]),
    .xbo_data      (xbo_data[5]),
    .xbo_valid     (xbo_valid[5]),
    .qcr_valid     (qcr_valid[5]),
    .qcr_carrier   (qcr_carrier[5]),
    .cfg_req_valid (cfg_req_valid[5]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .cfg_rsp_rdata (cfg_rsp_rdata[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  // Port 6 boundary slices
  fhr_ingress_slice u_ingress6 (
    .mac_clk     (mac6_clk),
    .mac_rst_n   (mac6_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx6_tdata),
    .rx_tkeep    (rx6_tkeep),
    .rx_tlast    (rx6_tlast),
    .rx_tvalid   (rx6_tvalid),
    .rx_tready   (rx6_tready),
    .port_tdata  (port6_rx_tdata),
    .port_tkeep  (port6_rx_tkeep),
    .port_tlast  (port6_rx_tlast),
    .port_tvalid (port6_rx_tvalid),
    .port_tready (port6_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane6 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port6_lane_tdata, port6_lane_tkeep, port6_lane_tlast, port6_lane_tdest}),
    .in_valid  (port6_lane_tvalid),
    .in_ready  (port6_lane_tready),
    .out_data  ({lane6_tdata, lane6_tkeep, lane6_tlast, lane6_tdest}),
    .out_valid (lane6_tvalid),
    .out_ready (lane6_tready)
  );

  // Port partition 6
  fhr_port u_port6 (
    .mac_clk       (mac6_clk),
    .mac_rst_n     (mac6_rst_n),
    .rx_tdata      (port6_rx_tdata),
    .rx_tkeep      (port6_rx_tkeep),
    .rx_tlast      (port6_rx_tlast),
    .rx_tvalid     (port6_rx_tvalid),
    .rx_tready     (port6_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port6_lane_tdata),
    .lane_tkeep    (port6_lane_tkeep),
    .lane_tlast    (port6_lane_tlast),
    .lane_tdest    (port6_lane_tdest),
    .lane_tvalid   (port6_lane_tvalid),
    .lane_tready   (port6_lane_tready),
    .xbi_data      (xbi_data[6]),
    .xbi_dest      (xbi_dest[6]),
    .xbi_valid     (xbi_valid[6]),
    .xbi_credit    (xbi_credit[6]),
    .xbo_data      (xbo_data[6]),
    .xbo_valid     (xbo_valid[6]),
    .qcr_valid     (qcr_valid[6]),
    .qcr_carrier   (qcr_carrier[6]),
    .cfg_req_valid (cfg_req_valid[6]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[6]),
    .cfg_rsp_rdata (cfg_rsp_rdata[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  // Port 7 boundary slices
  fhr_ingress_slice u_ingress7 (
    .mac_clk     (mac7_clk),
    .mac_rst_n   (mac7_rst_n),
    .test_mode   (test_mode),
    .rx_tdata    (rx7_tdata),
    .rx_tkeep    (rx7_tkeep),
    .rx_tlast    (rx7_tlast),
    .rx_tvalid   (rx7_tvalid),
    .rx_tready   (rx7_tready),
    .port_tdata  (port7_rx_tdata),
    .port_tkeep  (port7_rx_tkeep),
    .port_tlast  (port7_rx_tlast),
    .port_tvalid (port7_rx_tvalid),
    .port_tready (port7_rx_tready)
  );

  fhr_slice #(
    .WIDTH (77)
  ) u_lane7 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   ({port7_lane_tdata, port7_lane_tkeep, port7_lane_tlast, port7_lane_tdest}),
    .in_valid  (port7_lane_tvalid),
    .in_ready  (port7_lane_tready),
    .out_data  ({lane7_tdata, lane7_tkeep, lane7_tlast, lane7_tdest}),
    .out_valid (lane7_tvalid),
    .out_ready (lane7_tready)
  );

  // Port partition 7
  fhr_port u_port7 (
    .mac_clk       (mac7_clk),
    .mac_rst_n     (mac7_rst_n),
    .rx_tdata      (port7_rx_tdata),
    .rx_tkeep      (port7_rx_tkeep),
    .rx_tlast      (port7_rx_tlast),
    .rx_tvalid     (port7_rx_tvalid),
    .rx_tready     (port7_rx_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_tdata    (port7_lane_tdata),
    .lane_tkeep    (port7_lane_tkeep),
    .lane_tlast    (port7_lane_tlast),
    .lane_tdest    (port7_lane_tdest),
    .lane_tvalid   (port7_lane_tvalid),
    .lane_tready   (port7_lane_tready),
    .xbi_data      (xbi_data[7]),
    .xbi_dest      (xbi_dest[7]),
    .xbi_valid     (xbi_valid[7]),
    .xbi_credit    (xbi_credit[7]),
    .xbo_data      (xbo_data[7]),
    .xbo_valid     (xbo_valid[7]),
    .qcr_valid     (qcr_valid[7]),
    .qcr_carrier   (qcr_carrier[7]),
    .cfg_req_valid (cfg_req_valid[7]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[7]),
    .cfg_rsp_rdata (cfg_rsp_rdata[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Leave the top's chains to scan stitching
  assign scan_out[SCAN_CHAINS-1:PORTS*PORT_SCAN_CHAINS] = '0;

  // Crossbar input buffers
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    fhr_xbar_input_buffer #(
      .AGE_WIDTH   (AGE_WIDTH),
      .DROP_CONFIG (i != 0)
    ) u_buffer (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .xbi_data          (xbi_data[i]),
      .xbi_dest          (xbi_dest[i]),
      .xbi_valid         (xbi_valid[i]),
      .xbi_credit        (xbi_credit[i]),
      .head_valid        (head_valid[i]),
      .head_dest         (head_dest[i]),
      .head_aim          (head_aim[i]),
      .head_carrier      (head_carrier[i]),
      .head_carrier_code (head_carrier_code[i]),
      .head_last         (head_last[i]),
      .granted           (granted[i]),
      .granted_head      (granted_head[i]),
      .head_data         (head_data[i]),
      .head_age          (head_age[i]),
      .config_drop       (config_drop[i])
    );
  end

  // Register credit returns from the lanes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= qcr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_carrier <= qcr_carrier;
  end

  // Allocate the crossbar outputs
  fhr_allocator u_allocator (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_dest         (head_dest),
    .head_aim          (head_aim),
    .head_carrier      (head_carrier),
    .head_carrier_code (head_carrier_code),
    .head_last         (head_last),
    .granted           (granted),
    .granted_head      (granted_head),
    .lane_grant        (lane_grant),
    .config_grant      (config_grant),
    .return_valid      (return_valid),
    .return_carrier    (return_carrier),
    .config_return     (config_return),
    .queue_index       (queue_index),
    .queue_credit      (queue_credit),
    .queue_lock        (queue_lock)
  );

  // Switch the granted heads
  fhr_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .lane_grant   (lane_grant),
    .config_grant (config_grant),
    .lane_valid   (xbo_valid),
    .lane_data    (xbo_data),
    .config_valid (config_valid),
    .config_data  (config_data)
  );

  // Measure the crossbar latency
  fhr_latency_monitor #(
    .AGE_WIDTH (AGE_WIDTH)
  ) u_latency_monitor (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .granted     (granted),
    .head_dest   (head_dest),
    .head_age    (head_age),
    .clear       (latency_clear),
    .latency_max (latency_max)
  );

  // Decode the configuration messages
  fhr_cfg_decoder u_cfg_decoder (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (config_valid),
    .beat_data     (config_data),
    .credit_return (config_return),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .latency_max   (latency_max),
    .latency_clear (latency_clear),
    .config_drop   (config_drop),
    .queue_index   (queue_index),
    .queue_credit  (queue_credit),
    .queue_lock    (queue_lock),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_full    (reply_full)
  );

  // Queue the replies for the status port
  fhr_status_port #(
    .DEPTH (REPLY_DEPTH)
  ) u_status_port (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .reply_full   (reply_full),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready)
  );

endmodule
