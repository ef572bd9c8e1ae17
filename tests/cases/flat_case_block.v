// Flat timing case, partition

module flat_case_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(q));
endmodule
