// Flat timing case, top with two copies of the partition in a row

module flat_case_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire mid0;
  wire mid1;

  flat_case_block u_block0 (.clk(clk), .d(in), .q(mid0));
  BUFx2_ASAP7_75t_R u_buf (.A(mid0), .Y(mid1));
  flat_case_block u_block1 (.clk(clk), .d(mid1), .q(out));
endmodule
