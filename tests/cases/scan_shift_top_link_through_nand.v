// Scan case of a top with two partitions and two faulty links

module scan_shift_top_case (core_clk, mac0_clk, mac1_clk, core_rst_n, scan_en, test_mode, data_in, scan_in, scan_out);
  input core_clk;
  input mac0_clk;
  input mac1_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire port0_in0;
  wire port0_in1;
  wire port0_in1_inverted;
  wire port0_out0;
  wire port0_out1;
  wire port1_in0;
  wire port1_in1;
  wire port1_out0;
  wire port1_out1;
  wire low;
  wire gated_clk;
  wire top_q0;
  wire top_q1;
  wire top_q2;
  wire top_q2_inverted;
  wire top_q3;

  // Partition 0: a buffer on chain 0, two inverters in and one out on chain 1
  BUFx2_ASAP7_75t_R port0_in_buffer (.A(scan_in[0]), .Y(port0_in0));
  INVx1_ASAP7_75t_R port0_in_inverter_a (.A(scan_in[1]), .Y(port0_in1_inverted));
  INVx1_ASAP7_75t_R port0_in_inverter_b (.A(port0_in1_inverted), .Y(port0_in1));
  scan_case_partition u_port0 (.core_clk(core_clk), .mac_clk(mac0_clk), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({port0_in1, port0_in0}), .scan_out({port0_out1, port0_out0}));
  BUFx2_ASAP7_75t_R port0_out_buffer (.A(port0_out0), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R port0_out_inverter (.A(port0_out1), .Y(scan_out[1]));

  // Partition 1. Chain 2 enters through a NAND gate, and chain 3 leaves the partition on a net with no load.
  NAND2xp33_ASAP7_75t_R port1_in_gate (.A(scan_in[2]), .B(test_mode), .Y(port1_in0));
  BUFx2_ASAP7_75t_R port1_in_buffer (.A(scan_in[3]), .Y(port1_in1));
  scan_case_partition u_port1 (.core_clk(core_clk), .mac_clk(mac1_clk), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({port1_in1, port1_in0}), .scan_out({port1_out1, port1_out0}));
  BUFx2_ASAP7_75t_R port1_out_buffer (.A(port1_out0), .Y(scan_out[2]));
  TIELOx1_ASAP7_75t_R tie (.L(low));
  BUFx2_ASAP7_75t_R port1_out_tied (.A(low), .Y(scan_out[3]));

  // Top's own chains 4 and 5 behind a clock gate
  ICGx1_ASAP7_75t_R top_gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R top_flop_0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[4]), .QN(top_q0));
  SDFHx1_ASAP7_75t_R top_flop_1 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(top_q0), .QN(top_q1));
  BUFx2_ASAP7_75t_R top_out_4 (.A(top_q1), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_R top_flop_2 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[5]), .QN(top_q2));
  INVx1_ASAP7_75t_R top_link (.A(top_q2), .Y(top_q2_inverted));
  SDFHx1_ASAP7_75t_R top_flop_3 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(top_q2_inverted), .QN(top_q3));
  BUFx2_ASAP7_75t_R top_out_5 (.A(top_q3), .Y(scan_out[5]));
endmodule
