module unapproved_cell (clk, d, a, b, c, e, q, y);
  input clk;
  input d;
  input a;
  input b;
  input c;
  input e;
  output q;
  output y;
  wire n1;

  sky130_fd_sc_hd__nand2_2 u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__nor4_2 u_nor4 (.A(n1), .B(c), .C(e), .D(d), .Y(y));
  sky130_fd_sc_hd__dfxtp_1 \u_reg.q_reg[0] (.CLK(clk), .D(d), .Q(q));
endmodule
