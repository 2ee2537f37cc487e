module corr_engine #(
  parameter int LANES = 4,
  parameter int ENGINE = 0,
  localparam int CPE = 4 * LANES,
  localparam int CH_BITS = $clog2(CPE),
  localparam int COUNT_BITS = $clog2(1024 / LANES),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               ring_we,
  input  logic [8:0]         ring_waddr,
  input  logic [31:0]        ring_wdata,
  input  logic [15:0]        wr_segment,
  input  logic [3:0]         slot_lost,

  input  logic               csr_req,
  input  logic               csr_write,
  input  logic [9:0]         csr_addr,
  input  logic [31:0]        csr_wdata,
  output logic [31:0]        bank_rdata,

  output logic               cnt_corrected,
  output logic               cnt_uncorrectable,
  output logic               cnt_mismatch,
  output logic               cnt_replay,
  output logic               cnt_stopped,
  output logic               cnt_lost,
  output logic [15:0]        seg_cycles,
  output logic               seg_cycles_valid,

  input  logic               inj_armed,
  input  logic [CH_BITS-1:0] inj_channel,
  input  logic [2:0]         inj_target,
  input  logic [2:0]         inj_word,
  input  logic [5:0]         inj_bit,
  input  logic [7:0]         inj_cycle,
  output logic               inj_fired,

  output logic               rec_valid,
  output logic [255:0]       rec_data,
  output logic               clock_running
);

  // root clock gate, the ring's write port stays on the free-running clock
  logic clk;
  logic busy;
  logic any_enabled;

  assign clock_running = any_enabled || busy;

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (clock_running),
    .test_enable (scan_en),
    .gated_clock (clk)
  );

  // sample ring
  logic        ring_read;
  logic [8:0]  ring_read_addr;
  logic [31:0] ring_dout;
  logic [31:0] ring_unused;

  sram_512x32 u_ring (
    .clk0   (clk_core),
    .csb0   (!ring_we),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (ring_waddr),
    .din0   (ring_wdata),
    .dout0  (ring_unused),
    .clk1   (clk),
    .csb1   (!ring_read),
    .addr1  (ring_read_addr),
    .dout1  (ring_dout)
  );

  // ring word taken at the rising edge after the read (R1)
  logic        ring_pending_q;
  logic        ring_word_clock;
  logic [31:0] ring_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending_q <= 1'b0;
    end else begin
      ring_pending_q <= ring_read;
    end
  end

  clock_gate u_ring_word_gate (
    .clk         (clk),
    .enable      (ring_pending_q),
    .test_enable (scan_en),
    .gated_clock (ring_word_clock)
  );

  always_ff @(posedge ring_word_clock) begin
    ring_word_q <= ring_dout;
  end

  // state store
  logic        state_write;
  logic [8:0]  state_write_addr;
  logic [56:0] state_write_data;
  logic [63:0] state_write_flip;
  logic        state_read;
  logic [8:0]  state_read_addr;
  logic        state_read_valid;
  logic [56:0] state_read_data;
  logic        state_read_corrected;
  logic        state_read_uncorrectable;

  state_store u_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .write              (state_write),
    .write_addr         (state_write_addr),
    .write_data         (state_write_data),
    .write_flip         (state_write_flip),
    .read               (state_read),
    .read_addr          (state_read_addr),
    .read_valid         (state_read_valid),
    .read_data          (state_read_data),
    .read_corrected     (state_read_corrected),
    .read_uncorrectable (state_read_uncorrectable)
  );

  // channel registers of this engine
  logic [CH_BITS-1:0]     cfg_channel;
  logic [CH_BITS-1:0]     view_channel;
  logic                   view_enable;
  logic                   view_restart;
  logic                   take;
  logic                   take_tag;
  logic                   take_skip;
  logic [CPE-1:0]         stopped;
  logic                   taken_drop;
  logic                   taken_restart;
  logic                   taken_rates;
  logic [31:0]            taken_carr_rate;
  logic [31:0]            taken_code_rate;
  logic [1:0][4:0]        kept_prn;
  logic [1:0][9:0]        kept_code_init;
  logic [1:0][31:0]       kept_code_phase;
  logic [1:0][31:0]       kept_carr_phase;
  logic                   commit;
  logic [CH_BITS-1:0]     commit_channel;

  csr_bank #(.LANES(LANES), .ENGINE(ENGINE)) u_bank (
    .clk_core        (clk_core),
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .req             (csr_req),
    .write           (csr_write),
    .addr            (csr_addr),
    .wdata           (csr_wdata),
    .rdata           (bank_rdata),
    .any_enabled     (any_enabled),
    .cfg_channel     (cfg_channel),
    .view_channel    (view_channel),
    .view_enable     (view_enable),
    .view_restart    (view_restart),
    .take            (take),
    .take_tag        (take_tag),
    .take_skip       (take_skip),
    .stopped         (stopped),
    .taken_drop      (taken_drop),
    .taken_restart   (taken_restart),
    .taken_rates     (taken_rates),
    .taken_carr_rate (taken_carr_rate),
    .taken_code_rate (taken_code_rate),
    .kept_prn        (kept_prn),
    .kept_code_init  (kept_code_init),
    .kept_code_phase (kept_code_phase),
    .kept_carr_phase (kept_carr_phase),
    .commit          (commit),
    .commit_channel  (commit_channel)
  );

  // scheduler
  logic [COUNT_BITS-1:0]  run_cycle;
  logic                   lane_step;
  logic                   lane_load;
  logic [31:0]            carr_step;
  logic [2:0]             carr_step_res;
  logic [31:0]            code_step;
  logic [2:0]             code_step_res;
  logic [9:0]             taps;
  logic [LANES-1:0][31:0] init_carr;
  logic [LANES-1:0][2:0]  init_carr_res;
  logic [LANES-1:0][31:0] init_code;
  logic [LANES-1:0][2:0]  init_code_res;
  logic [LANES-1:0][9:0]  init_chip;
  logic [LANES-1:0]       init_carry;
  logic [3:0][19:0]       init_gen;
  logic [9:0]             init_taps;
  logic                   prev_chip_1022;
  logic                   inj_carr_res;
  logic                   inj_code_res;

  logic [LANES-1:0][31:0]     lane_carr;
  logic [LANES-1:0][31:0]     lane_code;
  logic [LANES-1:0][31:0]     lane_carr_next;
  logic [LANES-1:0][2:0]      lane_carr_next_res;
  logic [LANES-1:0][31:0]     lane_code_next;
  logic [LANES-1:0][2:0]      lane_code_next_res;
  logic [LANES-1:0][9:0]      lane_chip_next;
  logic [LANES-1:0]           lane_chip_1022;
  logic [LANES-1:0]           lane_epoch;
  logic [LANES-1:0]           lane_check_fail;
  logic [LANES-1:0][5:0][4:0] lane_product;
  logic [LANES-1:0][5:0][1:0] lane_product_res;
  logic [LANES-1:0]           lane_product_epoch;

  logic                   tree_valid;
  logic                   acc_valid;
  logic                   acc_first;
  logic [5:0][23:0]       load_acc;
  logic [5:0][1:0]        load_res;
  logic                   inj_ip_res;
  logic [5:0][23:0]       acc_next;
  logic [5:0][1:0]        acc_next_res;
  logic                   acc_check_fail;
  logic                   closing;
  logic [5:0][23:0]       closing_acc;
  logic [5:0][23:0]       closed_acc;

  logic                   epoch_write;
  logic                   epoch_slot;
  logic [9:0]             epoch_index;
  logic [31:0]            epoch_code;
  logic [31:0]            epoch_carr;
  logic                   acc_slot;
  logic                   check_slot;
  logic [1:0]             discard;
  logic                   release_slot;
  logic                   release_index;
  logic [5:0]             release_channel;
  logic [2:0]             release_flags;
  logic [7:0]             release_epoch;
  logic [15:0]            release_segment;

  eng_sched #(.LANES(LANES), .ENGINE(ENGINE)) u_sched (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_enable              (scan_en),
    .wr_segment               (wr_segment),
    .slot_lost                (slot_lost),
    .any_enabled              (any_enabled),
    .busy                     (busy),
    .cfg_channel              (cfg_channel),
    .view_channel             (view_channel),
    .view_enable              (view_enable),
    .view_restart             (view_restart),
    .take                     (take),
    .take_tag                 (take_tag),
    .take_skip                (take_skip),
    .stopped                  (stopped),
    .taken_drop               (taken_drop),
    .taken_restart            (taken_restart),
    .taken_rates              (taken_rates),
    .taken_carr_rate          (taken_carr_rate),
    .taken_code_rate          (taken_code_rate),
    .kept_prn                 (kept_prn),
    .kept_code_init           (kept_code_init),
    .kept_code_phase          (kept_code_phase),
    .kept_carr_phase          (kept_carr_phase),
    .commit                   (commit),
    .commit_channel           (commit_channel),
    .cnt_corrected            (cnt_corrected),
    .cnt_uncorrectable        (cnt_uncorrectable),
    .cnt_mismatch             (cnt_mismatch),
    .cnt_replay               (cnt_replay),
    .cnt_stopped              (cnt_stopped),
    .cnt_lost                 (cnt_lost),
    .seg_cycles               (seg_cycles),
    .seg_cycles_valid         (seg_cycles_valid),
    .inj_armed                (inj_armed),
    .inj_channel              (inj_channel),
    .inj_target               (inj_target),
    .inj_word                 (inj_word),
    .inj_bit                  (inj_bit),
    .inj_cycle                (inj_cycle),
    .inj_fired                (inj_fired),
    .ring_read                (ring_read),
    .ring_read_addr           (ring_read_addr),
    .run_cycle                (run_cycle),
    .lane_step                (lane_step),
    .lane_load                (lane_load),
    .carr_step                (carr_step),
    .carr_step_res            (carr_step_res),
    .code_step                (code_step),
    .code_step_res            (code_step_res),
    .taps                     (taps),
    .init_carr                (init_carr),
    .init_carr_res            (init_carr_res),
    .init_code                (init_code),
    .init_code_res            (init_code_res),
    .init_chip                (init_chip),
    .init_carry               (init_carry),
    .init_gen                 (init_gen),
    .init_taps                (init_taps),
    .prev_chip_1022           (prev_chip_1022),
    .inj_carr_res             (inj_carr_res),
    .inj_code_res             (inj_code_res),
    .lane_carr                (lane_carr),
    .lane_code                (lane_code),
    .lane_epoch               (lane_epoch),
    .lane_check_fail          (lane_check_fail),
    .next_carr                (lane_carr_next[0]),
    .next_carr_res            (lane_carr_next_res[0]),
    .next_code                (lane_code_next[0]),
    .next_code_res            (lane_code_next_res[0]),
    .next_chip                (lane_chip_next[0]),
    .last_chip_1022           (lane_chip_1022[LANES-1]),
    .tree_valid               (tree_valid),
    .acc_valid                (acc_valid),
    .acc_first                (acc_first),
    .load_acc                 (load_acc),
    .load_res                 (load_res),
    .inj_ip_res               (inj_ip_res),
    .acc_next                 (acc_next),
    .acc_next_res             (acc_next_res),
    .acc_check_fail           (acc_check_fail),
    .epoch_write              (epoch_write),
    .epoch_slot               (epoch_slot),
    .epoch_index              (epoch_index),
    .epoch_code               (epoch_code),
    .epoch_carr               (epoch_carr),
    .acc_slot                 (acc_slot),
    .check_slot               (check_slot),
    .discard                  (discard),
    .release_slot             (release_slot),
    .release_index            (release_index),
    .release_channel          (release_channel),
    .release_flags            (release_flags),
    .release_epoch            (release_epoch),
    .release_segment          (release_segment),
    .state_write              (state_write),
    .state_write_addr         (state_write_addr),
    .state_write_data         (state_write_data),
    .state_write_flip         (state_write_flip),
    .state_read               (state_read),
    .state_read_addr          (state_read_addr),
    .state_read_valid         (state_read_valid),
    .state_read_data          (state_read_data),
    .state_read_corrected     (state_read_corrected),
    .state_read_uncorrectable (state_read_uncorrectable)
  );

  // lanes take consecutive samples of the word
  logic [2:0] sample_offset;

  assign sample_offset = 3'(run_cycle << LANE_BITS);

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [3:0] sample;
    logic       prev_1022;

    assign sample = 4'(ring_word_q >> (4 * (32'(sample_offset) + lane)));

    if (lane == 0) begin : g_first
      assign prev_1022 = prev_chip_1022;
    end else begin : g_next
      assign prev_1022 = lane_chip_1022[lane-1];
    end

    corr_lane u_core (
      .clk            (clk),
      .rst_n          (rst_n),
      .step           (lane_step),
      .load           (lane_load),
      .carr_step      (carr_step),
      .carr_step_res  (carr_step_res),
      .code_step      (code_step),
      .code_step_res  (code_step_res),
      .taps           (taps),
      .init_carr      (init_carr[lane]),
      .init_carr_res  (init_carr_res[lane]),
      .init_code      (init_code[lane]),
      .init_code_res  (init_code_res[lane]),
      .init_chip      (init_chip[lane]),
      .init_carry     (init_carry[lane]),
      .init_gen       (init_gen),
      .init_taps      (init_taps),
      .sample         (sample),
      .prev_chip_1022 (prev_1022),
      .inj_carr_res   (lane == 0 && inj_carr_res),
      .inj_code_res   (lane == 0 && inj_code_res),
      .carr_phase     (lane_carr[lane]),
      .code_frac      (lane_code[lane]),
      .carr_next      (lane_carr_next[lane]),
      .carr_next_res  (lane_carr_next_res[lane]),
      .code_next      (lane_code_next[lane]),
      .code_next_res  (lane_code_next_res[lane]),
      .chip_next      (lane_chip_next[lane]),
      .chip_1022      (lane_chip_1022[lane]),
      .epoch          (lane_epoch[lane]),
      .product        (lane_product[lane]),
      .product_res    (lane_product_res[lane]),
      .product_epoch  (lane_product_epoch[lane]),
      .check_fail     (lane_check_fail[lane])
    );
  end

  // only lane 0 hands its next state to the write-back buffer, and test_mode has no use in the engine
  logic unused_lane;

  assign unused_lane = ^{lane_carr_next[LANES-1:1], lane_carr_next_res[LANES-1:1],
                         lane_code_next[LANES-1:1], lane_code_next_res[LANES-1:1],
                         lane_chip_next[LANES-1:1], test_mode};

  acc_bank #(.LANES(LANES)) u_acc (
    .clk           (clk),
    .rst_n         (rst_n),
    .tree_valid    (tree_valid),
    .product       (lane_product),
    .product_res   (lane_product_res),
    .product_epoch (lane_product_epoch),
    .acc_valid     (acc_valid),
    .acc_first     (acc_first),
    .load_acc      (load_acc),
    .load_res      (load_res),
    .inj_ip_res    (inj_ip_res),
    .acc_next      (acc_next),
    .acc_next_res  (acc_next_res),
    .closing       (closing),
    .closing_acc   (closing_acc),
    .closed_acc    (closed_acc),
    .check_fail    (acc_check_fail)
  );

  dump_stage u_dump (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .epoch_write     (epoch_write),
    .epoch_slot      (epoch_slot),
    .epoch_index     (epoch_index),
    .epoch_code      (epoch_code),
    .epoch_carr      (epoch_carr),
    .acc_write       (closing),
    .acc_slot        (acc_slot),
    .acc_value       (closing_acc),
    .check_slot      (check_slot),
    .check_acc       (closed_acc),
    .discard         (discard),
    .release_slot    (release_slot),
    .release_index   (release_index),
    .release_channel (release_channel),
    .release_flags   (release_flags),
    .release_epoch   (release_epoch),
    .release_segment (release_segment),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data)
  );

endmodule
