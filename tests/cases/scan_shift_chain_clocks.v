// Scan case with a chain across two clocks and a chain on the wrong MAC clock

module scan_shift_clock_case (core_clk, mac0_clk, mac1_clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input core_clk;
  input mac0_clk;
  input mac1_clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire mac0_q0;
  wire mac0_q1;
  wire mac1_q0;
  wire mixed_q1;
  wire wrong_q0;
  wire wrong_q1;
  wire low;
  wire gated_clk;
  wire mac1_buffered_clk;
  wire core_q0;
  wire core_q1;

  // Chain 0 on mac0_clk, as the manifest says
  SDFHx1_ASAP7_75t_R mac0_flop_0 (.CLK(mac0_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(mac0_q0));
  SDFHx1_ASAP7_75t_R mac0_flop_1 (.CLK(mac0_clk), .D(data_in), .SE(scan_en), .SI(mac0_q0), .QN(mac0_q1));
  BUFx2_ASAP7_75t_R mac0_out (.A(mac0_q1), .Y(scan_out[0]));

  // Chain 1 starts on mac1_clk and ends on a core flop, with no lockup latch between them
  BUFx2_ASAP7_75t_R mac1_clock_buffer (.A(mac1_clk), .Y(mac1_buffered_clk));
  SDFHx1_ASAP7_75t_R mac1_flop_0 (.CLK(mac1_buffered_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(mac1_q0));
  SDFHx1_ASAP7_75t_R mixed_flop_1 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(mac1_q0), .QN(mixed_q1));
  BUFx2_ASAP7_75t_R mixed_out (.A(mixed_q1), .Y(scan_out[1]));

  // Chain 2 is stitched whole but clocked by mac0_clk, where the manifest gives mac1_clk
  SDFHx1_ASAP7_75t_R wrong_flop_0 (.CLK(mac0_clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(wrong_q0));
  SDFHx1_ASAP7_75t_R wrong_flop_1 (.CLK(mac0_clk), .D(data_in), .SE(scan_en), .SI(wrong_q0), .QN(wrong_q1));
  BUFx2_ASAP7_75t_R wrong_out (.A(wrong_q1), .Y(scan_out[2]));

  // Chain 3 on core_clk behind a clock gate
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R core_flop_0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(core_q0));
  SDFHx1_ASAP7_75t_R core_flop_1 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(core_q0), .QN(core_q1));
  BUFx2_ASAP7_75t_R core_out (.A(core_q1), .Y(scan_out[3]));
endmodule
