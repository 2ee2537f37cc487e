// three of six flip-flops behind the gate: one clocked through a nand, two straight from clk
module metrics_gate (clk, enable, gated_clock);
  input clk;
  input enable;
  output gated_clock;

  sky130_fd_sc_hd__sdlclkp_4 u_cell (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clock));
endmodule

module metrics_ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [5:0] d;
  output [5:0] q;
  wire gated_clock;
  wire buffered_clock;
  wire inverted_clock;
  wire mixed_clock;

  metrics_gate u_gate (.clk(clk), .enable(enable), .gated_clock(gated_clock));
  sky130_fd_sc_hd__clkbuf_4 u_buffer (.A(gated_clock), .X(buffered_clock));
  sky130_fd_sc_hd__clkinv_2 u_inverter (.A(buffered_clock), .Y(inverted_clock));
  sky130_fd_sc_hd__nand2_2 u_mix (.A(gated_clock), .B(enable), .Y(mixed_clock));

  sky130_fd_sc_hd__dfxtp_2 \q_reg[0] (.CLK(gated_clock), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_2 \q_reg[1] (.CLK(buffered_clock), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfrtn_1 \q_reg[2] (.CLK_N(inverted_clock), .D(d[2]), .RESET_B(enable), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_2 \q_reg[3] (.CLK(mixed_clock), .D(d[3]), .Q(q[3]));
  sky130_fd_sc_hd__dfxtp_2 \q_reg[4] (.CLK(clk), .D(d[4]), .Q(q[4]));
  sky130_fd_sc_hd__sdfxtp_2 \q_reg[5] (.CLK(clk), .D(d[5]), .SCD(q[4]), .SCE(1'b0), .Q(q[5]));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.GATE(clk), .D(d[0]), .Q());
endmodule
