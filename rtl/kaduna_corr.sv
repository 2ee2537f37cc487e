module kaduna_corr #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        dump_valid,
  output logic [63:0] dump_data,
  input  logic        dump_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CPE = 4 * LANES;
  localparam int CH_BITS = $clog2(CPE);

  logic core_rst_n;
  logic hclk_rst_n;
  logic smp_sync_rst_n;

  // resets, one per domain
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n)
  );

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_sync_rst_n)
  );

  // sample capture and ring writes
  logic [31:0] smp_word;
  logic        smp_flag;
  logic        smp_running;
  logic        ring_we;
  logic [8:0]  ring_waddr;
  logic [31:0] ring_wdata;
  logic [8:0]  wr_pointer;
  logic [15:0] wr_segment;
  logic [3:0]  slot_lost;
  logic        smp_in_reset;

  smp_capture u_smp (
    .clk     (smp_clk),
    .rst_n   (smp_sync_rst_n),
    .smp_i   (smp_i),
    .smp_q   (smp_q),
    .word    (smp_word),
    .flag    (smp_flag),
    .running (smp_running)
  );

  ring_writer u_writer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .smp_running  (smp_running),
    .word_flag    (smp_flag),
    .word         (smp_word),
    .ring_we      (ring_we),
    .ring_waddr   (ring_waddr),
    .ring_wdata   (ring_wdata),
    .wr_pointer   (wr_pointer),
    .wr_segment   (wr_segment),
    .slot_lost    (slot_lost),
    .smp_in_reset (smp_in_reset)
  );

  // register port
  logic        csr_req;
  logic        csr_write;
  logic [9:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_unmapped;
  logic        irq_level;

  ahb_bridge u_bridge (
    .hclk         (hclk),
    .hclk_rst_n   (hclk_rst_n),
    .hclk_clear_n (hresetn | test_mode),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_enable  (scan_en),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_unmapped (csr_unmapped)
  );

  irq_out u_irq (
    .clk       (hclk),
    .rst_n     (hclk_rst_n),
    .irq_level (irq_level),
    .irq       (irq)
  );

  // engine connections
  logic [1:0][31:0]        bank_rdata;
  logic [1:0]              cnt_corrected;
  logic [1:0]              cnt_uncorrectable;
  logic [1:0]              cnt_mismatch;
  logic [1:0]              cnt_replay;
  logic [1:0]              cnt_stopped;
  logic [1:0]              cnt_lost;
  logic [1:0]              cnt_dropped;
  logic [1:0][15:0]        seg_cycles;
  logic [1:0]              seg_cycles_valid;
  logic [1:0]              inj_armed;
  logic [1:0][CH_BITS-1:0] inj_channel;
  logic [2:0]              inj_target;
  logic [2:0]              inj_word;
  logic [5:0]              inj_bit;
  logic [7:0]              inj_cycle;
  logic [1:0]              inj_fired;
  logic [1:0]              rec_valid;
  logic [1:0][255:0]       rec_data;
  logic [1:0]              clock_running;

  csr #(.LANES(LANES)) u_csr (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .req                 (csr_req),
    .write               (csr_write),
    .addr                (csr_addr),
    .wdata               (csr_wdata),
    .rdata               (csr_rdata),
    .unmapped            (csr_unmapped),
    .wr_segment          (wr_segment),
    .wr_pointer          (wr_pointer),
    .smp_in_reset        (smp_in_reset),
    .bank_rdata          (bank_rdata),
    .cnt_corrected       (cnt_corrected),
    .cnt_uncorrectable   (cnt_uncorrectable),
    .cnt_mismatch        (cnt_mismatch),
    .cnt_replay          (cnt_replay),
    .cnt_stopped         (cnt_stopped),
    .cnt_lost            (cnt_lost),
    .cnt_dropped         (cnt_dropped),
    .seg_cycles          (seg_cycles),
    .seg_cycles_valid    (seg_cycles_valid),
    .clock_running       (clock_running),
    .inj_armed           (inj_armed),
    .inj_channel         (inj_channel),
    .inj_target          (inj_target),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit),
    .inj_cycle           (inj_cycle),
    .inj_fired           (inj_fired),
    .irq_level           (irq_level)
  );

  // engines
  corr_engine #(.LANES(LANES), .ENGINE(0)) u_eng0 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ring_we             (ring_we),
    .ring_waddr          (ring_waddr),
    .ring_wdata          (ring_wdata),
    .wr_segment          (wr_segment),
    .slot_lost           (slot_lost),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .bank_rdata          (bank_rdata[0]),
    .cnt_corrected       (cnt_corrected[0]),
    .cnt_uncorrectable   (cnt_uncorrectable[0]),
    .cnt_mismatch        (cnt_mismatch[0]),
    .cnt_replay          (cnt_replay[0]),
    .cnt_stopped         (cnt_stopped[0]),
    .cnt_lost            (cnt_lost[0]),
    .seg_cycles          (seg_cycles[0]),
    .seg_cycles_valid    (seg_cycles_valid[0]),
    .inj_armed           (inj_armed[0]),
    .inj_channel         (inj_channel[0]),
    .inj_target          (inj_target),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit),
    .inj_cycle           (inj_cycle),
    .inj_fired           (inj_fired[0]),
    .rec_valid           (rec_valid[0]),
    .rec_data            (rec_data[0]),
    .clock_running       (clock_running[0])
  );

  corr_engine #(.LANES(LANES), .ENGINE(1)) u_eng1 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ring_we             (ring_we),
    .ring_waddr          (ring_waddr),
    .ring_wdata          (ring_wdata),
    .wr_segment          (wr_segment),
    .slot_lost           (slot_lost),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .bank_rdata          (bank_rdata[1]),
    .cnt_corrected       (cnt_corrected[1]),
    .cnt_uncorrectable   (cnt_uncorrectable[1]),
    .cnt_mismatch        (cnt_mismatch[1]),
    .cnt_replay          (cnt_replay[1]),
    .cnt_stopped         (cnt_stopped[1]),
    .cnt_lost            (cnt_lost[1]),
    .seg_cycles          (seg_cycles[1]),
    .seg_cycles_valid    (seg_cycles_valid[1]),
    .inj_armed           (inj_armed[1]),
    .inj_channel         (inj_channel[1]),
    .inj_target          (inj_target),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit),
    .inj_cycle           (inj_cycle),
    .inj_fired           (inj_fired[1]),
    .rec_valid           (rec_valid[1]),
    .rec_data            (rec_data[1]),
    .clock_running       (clock_running[1])
  );

  // result stream
  dump_out u_dump (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .dump_ready  (dump_ready),
    .dump_valid  (dump_valid),
    .dump_data   (dump_data),
    .dropped     (cnt_dropped)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
