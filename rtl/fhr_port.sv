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

  // Resets
  logic                  core_reset_n;
  logic                  mac_reset_n;

  // Staging FIFO head
  logic                  head_valid;
  logic [63:0]           head_data;
  logic [7:0]            head_keep;
  logic                  head_last;
  logic                  head_read;
  logic                  mac_cut;

  // Parser to sender
  logic                  advance;
  logic                  lookup_valid;
  logic [7:0]            lookup_index;
  logic [31:0]           lookup_entry;
  logic                  beat_valid;
  logic [63:0]           beat_data;
  logic                  beat_first;
  logic                  beat_last;
  logic [2:0]            beat_bytes;
  logic                  beat_config;
  logic                  beat_short;
  logic                  beat_cut;

  // Sequence checks
  logic                  sequence_request;
  logic [7:0]            sequence_index;
  logic [7:0]            sequence_number;
  logic                  sequence_busy;

  // Table clear
  logic                  clear_valid;
  logic [7:0]            clear_index;
  logic                  tables_ready;

  // Configuration accesses
  logic                  stream_access;
  logic                  sequence_access;
  logic                  table_write;
  logic [7:0]            table_index;
  logic [31:0]           table_write_data;
  logic                  stream_grant;
  logic [31:0]           stream_read_data;
  logic                  sequence_grant;
  logic [31:0]           sequence_read_data;

  // Counter events
  logic                  event_rx_frame;
  logic                  event_forward;
  logic                  event_drop_ethertype;
  logic                  event_drop_header;
  logic                  event_drop_type;
  logic                  event_drop_runt;
  logic                  event_drop_unknown;
  logic                  event_short;
  logic                  event_sequence_error;
  logic                  event_cut;

  // Synchronize the resets
  fhr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  fhr_reset_sync u_mac_reset_sync (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mac_reset_n)
  );

  // Cross from the MAC
  fhr_staging_fifo u_staging_fifo (
    .mac_clk      (mac_clk),
    .mac_rst_n    (mac_reset_n),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .tables_ready (tables_ready),
    .head_read    (head_read),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_keep    (head_keep),
    .head_last    (head_last),
    .mac_cut      (mac_cut),
    .scan_en      (scan_en)
  );

  // Parse the frames
  fhr_parser u_parser (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .in_valid             (head_valid),
    .in_data              (head_data),
    .in_keep              (head_keep),
    .in_last              (head_last),
    .mac_cut              (mac_cut),
    .in_read              (head_read),
    .advance              (advance),
    .lookup_hold          (stream_access),
    .lookup_valid         (lookup_valid),
    .lookup_index         (lookup_index),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_bytes           (beat_bytes),
    .beat_config          (beat_config),
    .beat_short           (beat_short),
    .beat_cut             (beat_cut),
    .event_rx_frame       (event_rx_frame),
    .event_drop_ethertype (event_drop_ethertype),
    .event_drop_header    (event_drop_header),
    .event_drop_type      (event_drop_type),
    .event_drop_runt      (event_drop_runt)
  );

  // Look up the streams
  fhr_stream_table u_stream_table (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_entry      (lookup_entry),
    .config_valid      (stream_access),
    .config_write      (table_write),
    .config_index      (table_index),
    .config_write_data (table_write_data),
    .config_grant      (stream_grant),
    .config_read_data  (stream_read_data),
    .clear_valid       (clear_valid),
    .clear_index       (clear_index),
    .clear_done        (tables_ready)
  );

  // Check the sequence numbers
  fhr_seq_checker u_seq_checker (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request_valid     (sequence_request),
    .request_index     (sequence_index),
    .request_number    (sequence_number),
    .request_busy      (sequence_busy),
    .config_valid      (sequence_access),
    .config_write      (table_write),
    .config_index      (table_index),
    .config_write_data (table_write_data),
    .config_grant      (sequence_grant),
    .config_read_data  (sequence_read_data),
    .clear_valid       (clear_valid),
    .clear_index       (clear_index),
    .event_error       (event_sequence_error)
  );

  // Send to the crossbar
  fhr_xbar_sender u_xbar_sender (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_bytes         (beat_bytes),
    .beat_config        (beat_config),
    .beat_short         (beat_short),
    .beat_cut           (beat_cut),
    .advance            (advance),
    .lookup_entry       (lookup_entry),
    .sequence_busy      (sequence_busy),
    .sequence_valid     (sequence_request),
    .sequence_index     (sequence_index),
    .sequence_number    (sequence_number),
    .xbi_data           (xbi_data),
    .xbi_dest           (xbi_dest),
    .xbi_valid          (xbi_valid),
    .xbi_credit         (xbi_credit),
    .event_forward      (event_forward),
    .event_drop_unknown (event_drop_unknown),
    .event_short        (event_short),
    .event_cut          (event_cut)
  );

  // Serve the configuration bus
  fhr_port_regs u_port_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .stream_valid       (stream_access),
    .sequence_valid     (sequence_access),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .stream_grant       (stream_grant),
    .stream_read_data   (stream_read_data),
    .sequence_grant     (sequence_grant),
    .sequence_read_data (sequence_read_data),
    .events             ({event_cut,
                          event_sequence_error,
                          event_short,
                          event_drop_unknown,
                          event_drop_runt,
                          event_drop_type,
                          event_drop_header,
                          event_drop_ethertype,
                          event_forward,
                          event_rx_frame})
  );

  // Queue the beats for the lane
  fhr_queue_manager u_queue_manager (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .xbo_data    (xbo_data),
    .xbo_valid   (xbo_valid),
    .qcr_valid   (qcr_valid),
    .qcr_carrier (qcr_carrier),
    .lane_tdata  (lane_tdata),
    .lane_tkeep  (lane_tkeep),
    .lane_tlast  (lane_tlast),
    .lane_tdest  (lane_tdest),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready)
  );

  // Leave the chains to scan stitching
  assign scan_out = '0;

endmodule
