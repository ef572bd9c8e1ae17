// Scan case with one flop out of shift

module scan_shift_case (core_clk, mac_clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input core_clk;
  input mac_clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire mac_q0;
  wire mac_q0_inverted;
  wire mac_q1;
  wire mac_q2;
  wire low;
  wire gated_clk;
  wire core_q0;
  wire core_q1;
  wire core_q2;

  // MAC chain, with an inverter in one link
  SDFHx1_ASAP7_75t_R mac_flop_0 (.CLK(mac_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(mac_q0));
  INVx1_ASAP7_75t_R mac_link (.A(mac_q0), .Y(mac_q0_inverted));
  SDFHx1_ASAP7_75t_R mac_flop_1 (.CLK(mac_clk), .D(data_in), .SE(scan_en), .SI(mac_q0_inverted), .QN(mac_q1));
  SDFHx1_ASAP7_75t_R mac_flop_2 (.CLK(mac_clk), .D(data_in), .SE(scan_en), .SI(mac_q1), .QN(mac_q2));
  BUFx2_ASAP7_75t_R mac_out (.A(mac_q2), .Y(scan_out[0]));

  // Core chain behind a clock gate. The middle flop's scan enable is tied low, so it never shifts.
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R core_flop_0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(core_q0));
  SDFHx1_ASAP7_75t_R core_flop_1 (.CLK(gated_clk), .D(data_in), .SE(low), .SI(core_q0), .QN(core_q1));
  SDFHx1_ASAP7_75t_R core_flop_2 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(core_q1), .QN(core_q2));
  BUFx2_ASAP7_75t_R core_out (.A(core_q2), .Y(scan_out[1]));
endmodule
