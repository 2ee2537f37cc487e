module ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        smp_running,
  input  logic        word_flag,
  input  logic [31:0] word,
  output logic        ring_we,
  output logic [8:0]  ring_waddr,
  output logic [31:0] ring_wdata,
  output logic [8:0]  wr_pointer,
  output logic [15:0] wr_segment,
  output logic [3:0]  slot_lost,
  output logic        smp_in_reset
);

  logic       running_sync;
  logic [1:0] running_history;
  logic       flag_sync;
  logic       flag_late;
  logic       flag_reference;
  logic       hold;
  logic       cut;
  logic       take;
  logic [1:0] next_slot;
  logic       write_clock;

  // sample domain state as a level, two stages
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_running),
    .q     (running_sync)
  );

  // word flag, three stages, so that a flag cleared by the sample reset is never seen before the reset itself
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (word_flag),
    .q     (flag_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_late <= 1'b0;
      flag_reference <= 1'b0;
      running_history <= 2'b00;
    end else begin
      flag_late <= flag_sync;
      flag_reference <= flag_late;
      running_history <= {running_history[0], running_sync};
    end
  end

  // a toggle is ignored until the flag path has settled after either reset
  assign hold = !(running_sync && running_history[0] && running_history[1]);
  assign cut = running_history[0] && !running_sync;
  assign take = !hold && (flag_late != flag_reference);
  assign next_slot = wr_pointer[8:7] + 2'd1;
  assign smp_in_reset = !running_sync;

  // pointer, segment count and lost slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_we <= 1'b0;
      wr_pointer <= 9'd0;
      wr_segment <= 16'd0;
      slot_lost <= 4'b0000;
    end else begin
      ring_we <= take;

      if (cut) begin
        wr_pointer <= {next_slot, 7'd0};
        wr_segment <= wr_segment + 16'd1;
        slot_lost[wr_pointer[8:7]] <= 1'b1;
        slot_lost[next_slot] <= 1'b0;
      end else if (take) begin
        wr_pointer <= wr_pointer + 9'd1;
        if (wr_pointer[6:0] == 7'd127) begin
          wr_segment <= wr_segment + 16'd1;
          slot_lost[next_slot] <= 1'b0;
        end
      end
    end
  end

  // write address and data
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    ring_waddr <= wr_pointer;
    ring_wdata <= word;
  end

endmodule
