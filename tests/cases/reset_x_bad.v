// hreadyout from a flip-flop with no reset, so it stays unknown after reset
module kaduna_corr (clk_core, rst_core_n, hclk, hresetn, smp_clk, smp_rst_n, smp_i, smp_q,
    hsel, htrans, hwrite, hsize, haddr, hwdata, hready, hrdata, hreadyout, hresp, irq,
    dump_valid, dump_data, dump_ready, test_mode, scan_en, scan_in, scan_out);
  input clk_core, rst_core_n, hclk, hresetn, smp_clk, smp_rst_n;
  input [1:0] smp_i, smp_q;
  input hsel, hwrite, hready, dump_ready, test_mode, scan_en;
  input [1:0] htrans;
  input [2:0] hsize;
  input [11:0] haddr;
  input [31:0] hwdata;
  input [7:0] scan_in;
  output [31:0] hrdata;
  output hreadyout, hresp, irq, dump_valid;
  output [63:0] dump_data;
  output [7:0] scan_out;
  wire ready_q;
  sky130_fd_sc_hd__dfxtp_2 ready_reg (.CLK(hclk), .D(ready_q), .Q(ready_q));
  sky130_fd_sc_hd__buf_2 ready_buf (.A(ready_q), .X(hreadyout));
  sky130_fd_sc_hd__conb_1 tie (.LO(hresp), .HI());
  assign irq = hresp;
  assign dump_valid = hresp;
  assign hrdata = 32'h0;
  assign dump_data = 64'h0;
  assign scan_out = 8'h0;
endmodule
