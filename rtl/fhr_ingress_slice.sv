// Ingress boundary slice

module fhr_ingress_slice (
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic        test_mode,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,
  output logic [63:0] port_tdata,
  output logic [7:0]  port_tkeep,
  output logic        port_tlast,
  output logic        port_tvalid,
  input  logic        port_tready
);

  logic rst_n;

  // Synchronize the port's MAC reset
  fhr_reset_sync u_reset_sync (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Hold two beats, with the ready taken from the partition's
  fhr_slice #(
    .WIDTH                (73),
    .READY_FOLLOWS_OUTPUT (1'b1)
  ) u_skid (
    .clk       (mac_clk),
    .rst_n     (rst_n),
    .in_data   ({rx_tdata, rx_tkeep, rx_tlast}),
    .in_valid  (rx_tvalid),
    .in_ready  (rx_tready),
    .out_data  ({port_tdata, port_tkeep, port_tlast}),
    .out_valid (port_tvalid),
    .out_ready (port_tready)
  );

endmodule
