`timescale 1ns/1ps
module reset_x_tb;
  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg smp_clk = 1'b0;
  reg rst_core_n = 1'b0;
  reg hresetn = 1'b0;
  reg smp_rst_n = 1'b0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire dump_valid;
  wire [63:0] dump_data;
  wire [7:0] scan_out;
  integer unknown;

  always #6.25 clk_core = ~clk_core;
  always #10.0 hclk = ~hclk;
  always #30.5475 smp_clk = ~smp_clk;

  kaduna_corr dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .hclk(hclk), .hresetn(hresetn),
    .smp_clk(smp_clk), .smp_rst_n(smp_rst_n),
    .smp_i(2'b00), .smp_q(2'b00),
    .hsel(1'b0), .htrans(2'b00), .hwrite(1'b0), .hsize(3'b010), .haddr(12'h000),
    .hwdata(32'h0), .hready(1'b1), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .irq(irq), .dump_valid(dump_valid), .dump_data(dump_data), .dump_ready(1'b1),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // control outputs are judged during reset and after it, with no input activity
  task check_controls;
    input [127:0] phase;
    begin
      unknown = 0;
      if (^{hreadyout, hresp, irq, dump_valid} === 1'bx) unknown = 1;
      if (unknown) begin
        $display("RESET_X FAIL %0s: hreadyout=%b hresp=%b irq=%b dump_valid=%b", phase, hreadyout, hresp, irq, dump_valid);
        $finish;
      end
    end
  endtask

  initial begin
    #200;
    check_controls("in reset");
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    smp_rst_n = 1'b1;
    #400;
    check_controls("after reset");
    #2000;
    check_controls("2 us after reset");
    $display("RESET_X PASS");
    $finish;
  end
endmodule
