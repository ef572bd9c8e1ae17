// Threshold voltage case with one SLVT hold buffer

module vt_share_core (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_held;
  wire q_n;

  BUFx2_ASAP7_75t_SL u_hold (.A(d), .Y(d_held));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d_held), .QN(q_n));
  INVx1_ASAP7_75t_L u_out (.A(q_n), .Y(q));
endmodule

module vt_share_case (clk, d, address, q, read_data);
  input clk;
  input d;
  input [7:0] address;
  output q;
  output [31:0] read_data;
  wire clk_buffered;
  wire high;
  wire low;

  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  TIEHIx1_ASAP7_75t_R u_high (.H(high));
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  TAPCELL_ASAP7_75t_R u_tap ();
  vt_share_core u_core (.clk(clk_buffered), .d(d), .q(q));
  fakeram7_256x32 u_table (.clk(clk_buffered), .ce_in(high), .we_in(low), .addr_in(address),
    .wd_in({32{low}}), .rd_out(read_data));
endmodule
