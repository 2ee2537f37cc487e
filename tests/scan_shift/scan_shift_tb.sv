`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int WINDOW = 256;
  localparam real HALF_PERIOD = 25.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [1:0] smp_i = '0;
  logic [1:0] smp_q = '0;
  logic hsel = 1'b0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [11:0] haddr = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic dump_ready = 1'b0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic dump_valid;
  logic [63:0] dump_data;

  // The reset ports stay asserted for the whole shift, because test_mode must hold every flip-flop's reset
  // inactive by itself.
  kaduna_corr dut (
    .clk_core   (shift_clock),
    .rst_core_n (1'b0),
    .hclk       (shift_clock),
    .hresetn    (1'b0),
    .smp_clk    (shift_clock),
    .smp_rst_n  (1'b0),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .dump_valid (dump_valid),
    .dump_data  (dump_data),
    .dump_ready (dump_ready),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int cycles;
  bit stream_in[CHAINS][];
  bit stream_out[CHAINS][];

  // smallest delay at which scan_out repeats scan_in (or its inverse) to the end of the run, else -1
  function automatic int find_delay(int chain, bit inverted);
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      int cycle;
      cycle = delay;
      while (cycle < cycles && (stream_out[chain][cycle] ^ inverted) == stream_in[chain][cycle - delay])
        cycle++;
      if (cycle == cycles)
        return delay;
    end
    return -1;
  endfunction

  function automatic int last_change(int chain);
    for (int cycle = cycles - 1; cycle > 0; cycle--)
      if (stream_out[chain][cycle] != stream_out[chain][cycle - 1])
        return cycle;
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 * WINDOW) begin
      $display("SCAN_SHIFT FAIL no usable +cycles");
      $finish;
    end
    foreach (stream_in[chain]) begin
      stream_in[chain] = new[cycles];
      stream_out[chain] = new[cycles];
    end

    // shift
    // Inputs change on the falling edge and scan_out is read 1 ns ahead of the rising edge, so a chain of
    // n flip-flops returns the bit of cycle t in cycle t + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_in[chain][cycle] = 1'($urandom);
        scan_in[chain] = stream_in[chain][cycle];
      end
      {smp_i, smp_q, hsel, htrans, hwrite, hsize, haddr, hwdata, hready, dump_ready} = {$urandom, $urandom};
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        stream_out[chain][cycle] = scan_out[chain];
      #1.0 shift_clock = 1'b1;
      #(HALF_PERIOD) shift_clock = 1'b0;
    end

    // chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = find_delay(chain, 1'b0);
      automatic int inverted = find_delay(chain, 1'b1);
      automatic int changed = last_change(chain);
      if (delay >= 0)
        $display("SCAN_CHAIN %0d LENGTH %0d", chain, delay);
      else if (inverted >= 0)
        $display("SCAN_CHAIN %0d FAIL scan_out[%0d] returns scan_in[%0d] inverted after %0d cycles", chain, chain,
                 chain, inverted);
      else if (changed < cycles - WINDOW)
        $display("SCAN_CHAIN %0d FAIL scan_out[%0d] stays at %0d from cycle %0d of %0d", chain, chain,
                 stream_out[chain][cycles - 1], changed, cycles);
      else
        $display("SCAN_CHAIN %0d FAIL scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d cycles", chain, chain,
                 chain, cycles - WINDOW);
    end
    $display("SCAN_SHIFT DONE %0d cycles", cycles);
    $finish;
  end
endmodule
