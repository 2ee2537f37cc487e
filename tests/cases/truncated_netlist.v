module truncated_netlist (a, b, y);
  input a;
  input b;
  output y;

  sky130_fd_sc_hd__nand2_2 u_nand (.A(a), .B(b), .Y(y)
