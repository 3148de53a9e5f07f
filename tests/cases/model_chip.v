module chip (clk, d, q);
  input clk;
  input d;
  output q;
  block u_block (.CK(clk), .D(d), .Q(q));
endmodule
