module csr #(
  parameter int LANES = 4,
  localparam int CPE = 4 * LANES,
  localparam int NCH = 2 * CPE,
  localparam int CH_BITS = $clog2(CPE),
  localparam int NCH_BITS = $clog2(NCH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    req,
  input  logic                    write,
  input  logic [9:0]              addr,
  input  logic [31:0]             wdata,
  output logic [31:0]             rdata,
  output logic                    unmapped,

  input  logic [15:0]             wr_segment,
  input  logic [8:0]              wr_pointer,
  input  logic                    smp_in_reset,

  input  logic [1:0][CH_BITS-1:0] cfg_channel,
  output logic [1:0]              cfg_enable,
  output logic [1:0]              cfg_restart_pending,
  output logic [1:0]              cfg_rate_pending,
  output logic [1:0]              cfg_fault,
  output logic [1:0][4:0]         cfg_prn,
  output logic [1:0][9:0]         cfg_code_init,
  output logic [1:0][31:0]        cfg_code_phase,
  output logic [1:0][31:0]        cfg_carr_phase,
  output logic [1:0][31:0]        cfg_carr_rate,
  output logic [1:0][31:0]        cfg_code_rate,
  output logic [1:0]              any_enabled,

  input  logic [1:0][CH_BITS-1:0] evt_channel,
  input  logic [1:0]              evt_take_rates,
  input  logic [1:0]              evt_take_restart,
  input  logic [1:0]              evt_fault,
  input  logic [1:0]              evt_commit,
  input  logic [1:0]              cnt_corrected,
  input  logic [1:0]              cnt_uncorrectable,
  input  logic [1:0]              cnt_mismatch,
  input  logic [1:0]              cnt_replay,
  input  logic [1:0]              cnt_stopped,
  input  logic [1:0]              cnt_lost,
  input  logic [1:0]              cnt_dropped,
  input  logic [1:0][15:0]        seg_cycles,
  input  logic [1:0]              seg_cycles_valid,
  input  logic [1:0]              clock_running,

  output logic [1:0]              inj_armed,
  output logic [1:0][CH_BITS-1:0] inj_channel,
  output logic [2:0]              inj_target,
  output logic [2:0]              inj_word,
  output logic [5:0]              inj_bit,
  output logic [7:0]              inj_cycle,
  input  logic [1:0]              inj_fired,

  output logic                    irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4B43_0001;

  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int MISMATCH = 2;
  localparam int REPLAY = 3;
  localparam int STOPPED = 4;
  localparam int LOST = 5;
  localparam int DROPPED = 6;

  // address decode
  logic                global_space;
  logic                write_global;
  logic [6:0]          channel_index;
  logic [NCH_BITS-1:0] channel_select;
  logic                channel_valid;
  logic [2:0]          channel_register;
  logic                write_channel;

  assign global_space = (addr[9:8] == 2'b00);
  assign write_global = req && write && global_space;
  assign channel_index = addr[9:3] - 7'd32;
  assign channel_select = channel_index[NCH_BITS-1:0];
  assign channel_register = addr[2:0];
  assign channel_valid = !global_space && (channel_index < 7'(NCH)) && (channel_register != 3'd7);
  assign write_channel = req && write && channel_valid;

  // channel registers
  logic [NCH-1:0]       ch_enable;
  logic [NCH-1:0][4:0]  ch_prn;
  logic [NCH-1:0][9:0]  ch_code_init;
  logic [NCH-1:0][31:0] ch_code_phase;
  logic [NCH-1:0][31:0] ch_carr_phase;
  logic [NCH-1:0][31:0] ch_carr_rate;
  logic [NCH-1:0][31:0] ch_code_rate;
  logic [NCH-1:0]       ch_rate_pending;
  logic [NCH-1:0]       ch_restart_pending;
  logic [NCH-1:0]       ch_fault;
  logic [NCH-1:0]       ch_active;

  logic [1:0] evt_any;
  assign evt_any = evt_take_rates | evt_take_restart | evt_fault | evt_commit;

  for (genvar channel = 0; channel < NCH; channel++) begin : g_channel
    localparam int ENGINE = channel / CPE;
    localparam logic [CH_BITS-1:0] LOCAL = CH_BITS'(channel % CPE);

    logic       hit_event;
    logic       hit_write;
    logic       write_ctrl;
    logic       write_rate;
    logic       take_rates;
    logic       take_restart;
    logic [5:0] load;
    logic [5:0] register_clock;
    logic       status_clock;

    assign hit_event = (evt_channel[ENGINE] == LOCAL);
    assign hit_write = write_channel && (channel_select == NCH_BITS'(channel));
    assign write_ctrl = load[0];
    assign write_rate = load[4] || load[5];
    assign take_rates = evt_take_rates[ENGINE] && hit_event;
    assign take_restart = evt_take_restart[ENGINE] && hit_event;

    // one gate per register, so that the register needs no load multiplexer
    for (genvar index = 0; index < 6; index++) begin : g_register
      assign load[index] = hit_write && (channel_register == 3'(index));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load[index]),
        .test_enable (test_enable),
        .gated_clock (register_clock[index])
      );
    end

    clock_gate u_status_gate (
      .clk         (clk),
      .enable      (write_ctrl || write_rate || (evt_any[ENGINE] && hit_event)),
      .test_enable (test_enable),
      .gated_clock (status_clock)
    );

    logic        enable;
    logic [4:0]  prn;
    logic [9:0]  code_init;
    logic [31:0] code_phase;
    logic [31:0] carr_phase;
    logic [31:0] carr_rate;
    logic [31:0] code_rate;
    logic        rate_pending;
    logic        restart_pending;
    logic        fault;
    logic        active;

    always_ff @(posedge register_clock[0] or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        prn <= 5'd0;
      end else begin
        enable <= wdata[0];
        prn <= wdata[12:8];
      end
    end

    always_ff @(posedge register_clock[1] or negedge rst_n) begin
      if (!rst_n)
        code_init <= 10'd0;
      else
        code_init <= wdata[9:0];
    end

    always_ff @(posedge register_clock[2] or negedge rst_n) begin
      if (!rst_n)
        code_phase <= 32'd0;
      else
        code_phase <= wdata;
    end

    always_ff @(posedge register_clock[3] or negedge rst_n) begin
      if (!rst_n)
        carr_phase <= 32'd0;
      else
        carr_phase <= wdata;
    end

    always_ff @(posedge register_clock[4] or negedge rst_n) begin
      if (!rst_n)
        carr_rate <= 32'd0;
      else
        carr_rate <= wdata;
    end

    always_ff @(posedge register_clock[5] or negedge rst_n) begin
      if (!rst_n)
        code_rate <= 32'd0;
      else
        code_rate <= wdata;
    end

    always_ff @(posedge status_clock or negedge rst_n) begin
      if (!rst_n) begin
        rate_pending <= 1'b0;
        restart_pending <= 1'b0;
        fault <= 1'b0;
        active <= 1'b0;
      end else begin
        // a rate write in the cycle of a take stays pending for the next segment
        if (write_rate)
          rate_pending <= 1'b1;
        else if (take_rates || take_restart)
          rate_pending <= 1'b0;

        // a disable drops a restart not yet taken, so that a disabled engine can stop its clock
        if (write_ctrl && wdata[0] && !enable)
          restart_pending <= 1'b1;
        else if (take_restart || (write_ctrl && !wdata[0]))
          restart_pending <= 1'b0;

        if (evt_fault[ENGINE] && hit_event)
          fault <= 1'b1;
        else if (take_restart)
          fault <= 1'b0;

        if (take_restart)
          active <= 1'b0;
        else if (evt_commit[ENGINE] && hit_event)
          active <= 1'b1;
      end
    end

    assign ch_enable[channel] = enable;
    assign ch_prn[channel] = prn;
    assign ch_code_init[channel] = code_init;
    assign ch_code_phase[channel] = code_phase;
    assign ch_carr_phase[channel] = carr_phase;
    assign ch_carr_rate[channel] = carr_rate;
    assign ch_code_rate[channel] = code_rate;
    assign ch_rate_pending[channel] = rate_pending;
    assign ch_restart_pending[channel] = restart_pending;
    assign ch_fault[channel] = fault;
    assign ch_active[channel] = active;
  end

  // configuration read ports
  // The channel is decoded to one select line per channel and the fields are combined with and-or terms, which
  // take far fewer cells than a binary multiplexer tree over the same registers.
  for (genvar engine = 0; engine < 2; engine++) begin : g_config
    logic [CPE-1:0] hit;

    always_comb begin
      cfg_enable[engine] = 1'b0;
      cfg_restart_pending[engine] = 1'b0;
      cfg_rate_pending[engine] = 1'b0;
      cfg_fault[engine] = 1'b0;
      cfg_prn[engine] = '0;
      cfg_code_init[engine] = '0;
      cfg_code_phase[engine] = '0;
      cfg_carr_phase[engine] = '0;
      cfg_carr_rate[engine] = '0;
      cfg_code_rate[engine] = '0;
      for (int local_channel = 0; local_channel < CPE; local_channel++) begin
        hit[local_channel] = (cfg_channel[engine] == CH_BITS'(local_channel));
        cfg_enable[engine] |= hit[local_channel] & ch_enable[engine*CPE+local_channel];
        cfg_restart_pending[engine] |= hit[local_channel] & ch_restart_pending[engine*CPE+local_channel];
        cfg_rate_pending[engine] |= hit[local_channel] & ch_rate_pending[engine*CPE+local_channel];
        cfg_fault[engine] |= hit[local_channel] & ch_fault[engine*CPE+local_channel];
        cfg_prn[engine] |= {5{hit[local_channel]}} & ch_prn[engine*CPE+local_channel];
        cfg_code_init[engine] |= {10{hit[local_channel]}} & ch_code_init[engine*CPE+local_channel];
        cfg_code_phase[engine] |= {32{hit[local_channel]}} & ch_code_phase[engine*CPE+local_channel];
        cfg_carr_phase[engine] |= {32{hit[local_channel]}} & ch_carr_phase[engine*CPE+local_channel];
        cfg_carr_rate[engine] |= {32{hit[local_channel]}} & ch_carr_rate[engine*CPE+local_channel];
        cfg_code_rate[engine] |= {32{hit[local_channel]}} & ch_code_rate[engine*CPE+local_channel];
      end
    end
  end

  // global registers
  logic [6:0][15:0] counter;
  logic [6:0][1:0]  increment;
  logic [5:0]       irq_status;
  logic [5:0]       irq_enable;
  logic [5:0]       irq_event;
  logic [1:0][15:0] segcyc;
  logic [5:0]       inject_channel;
  logic [2:0]       inject_target;
  logic [2:0]       inject_word;
  logic [5:0]       inject_bit;
  logic [7:0]       inject_cycle;
  logic [1:0]       inject_count;
  logic             inject_armed;
  logic             global_clock;
  logic             global_enable;
  logic [6:0][15:0] counter_next;

  assign increment[CORRECTED] = 2'(cnt_corrected[0]) + 2'(cnt_corrected[1]);
  assign increment[UNCORRECTABLE] = 2'(cnt_uncorrectable[0]) + 2'(cnt_uncorrectable[1]);
  assign increment[MISMATCH] = 2'(cnt_mismatch[0]) + 2'(cnt_mismatch[1]);
  assign increment[REPLAY] = 2'(cnt_replay[0]) + 2'(cnt_replay[1]);
  assign increment[STOPPED] = 2'(cnt_stopped[0]) + 2'(cnt_stopped[1]);
  assign increment[LOST] = 2'(cnt_lost[0]) + 2'(cnt_lost[1]);
  assign increment[DROPPED] = 2'(cnt_dropped[0]) + 2'(cnt_dropped[1]);

  // saturating counters, a write clears
  always_comb begin
    for (int index = 0; index < 7; index++) begin
      logic [16:0] sum;
      sum = (write_global && addr[7:0] == 8'(8'h10 + index)) ? 17'd0 : {1'b0, counter[index]};
      sum = sum + 17'(increment[index]);
      counter_next[index] = sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  assign irq_event[0] = |cnt_stopped;
  assign irq_event[1] = |cnt_lost;
  assign irq_event[2] = |cnt_dropped;
  assign irq_event[3] = |cnt_uncorrectable;
  assign irq_event[4] = |cnt_mismatch;
  assign irq_event[5] = |cnt_corrected;

  assign global_enable = write_global || (|irq_event) || (|cnt_replay) || (|seg_cycles_valid) || (|inj_fired);

  clock_gate u_global_gate (
    .clk         (clk),
    .enable      (global_enable),
    .test_enable (test_enable),
    .gated_clock (global_clock)
  );

  always_ff @(posedge global_clock or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      segcyc <= '0;
      inject_channel <= 6'd0;
      inject_target <= 3'd0;
      inject_word <= 3'd0;
      inject_bit <= 6'd0;
      inject_cycle <= 8'd0;
      inject_count <= 2'd0;
      inject_armed <= 1'b0;
    end else begin
      counter <= counter_next;

      if (write_global && addr[7:0] == 8'h08)
        irq_status <= (irq_status & ~wdata[5:0]) | irq_event;
      else
        irq_status <= irq_status | irq_event;

      if (write_global && addr[7:0] == 8'h09)
        irq_enable <= wdata[5:0];

      for (int engine = 0; engine < 2; engine++) begin
        if (seg_cycles_valid[engine])
          segcyc[engine] <= seg_cycles[engine];
      end

      if (write_global && addr[7:0] == 8'h18) begin
        inject_channel <= wdata[5:0];
        inject_target <= wdata[10:8];
        inject_word <= wdata[13:11];
        inject_bit <= wdata[19:14];
        inject_cycle <= wdata[27:20];
        inject_count <= wdata[29:28];
        inject_armed <= wdata[31];
      end else if (|inj_fired) begin
        if (inject_count == 2'd0)
          inject_armed <= 1'b0;
        else
          inject_count <= inject_count - 2'd1;
      end
    end
  end

  // injection routed to the engine that owns the channel
  assign inj_armed[0] = inject_armed && (inject_channel < 6'(CPE));
  assign inj_armed[1] = inject_armed && (inject_channel >= 6'(CPE)) && ({1'b0, inject_channel} < 7'(NCH));
  assign inj_channel[0] = CH_BITS'(inject_channel);
  assign inj_channel[1] = CH_BITS'(inject_channel - 6'(CPE));
  assign inj_target = inject_target;
  assign inj_word = inject_word;
  assign inj_bit = inject_bit;
  assign inj_cycle = inject_cycle;

  // free-running status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
      any_enabled <= 2'b00;
    end else begin
      irq_level <= |(irq_status & irq_enable);
      any_enabled[0] <= |ch_enable[CPE-1:0];
      any_enabled[1] <= |ch_enable[NCH-1:CPE];
    end
  end

  // channel read data, selected by channel first and by register last, with and-or terms as above
  logic [NCH-1:0] read_hit;
  logic [6:0][31:0] read_register;

  always_comb begin
    read_register = '0;
    for (int channel = 0; channel < NCH; channel++) begin
      read_hit[channel] = (channel_select == NCH_BITS'(channel));
      read_register[0] |= {32{read_hit[channel]}} & {19'd0, ch_prn[channel], 7'd0, ch_enable[channel]};
      read_register[1] |= {32{read_hit[channel]}} & {22'd0, ch_code_init[channel]};
      read_register[2] |= {32{read_hit[channel]}} & ch_code_phase[channel];
      read_register[3] |= {32{read_hit[channel]}} & ch_carr_phase[channel];
      read_register[4] |= {32{read_hit[channel]}} & ch_carr_rate[channel];
      read_register[5] |= {32{read_hit[channel]}} & ch_code_rate[channel];
      read_register[6] |= {32{read_hit[channel]}} & {28'd0, ch_active[channel], ch_fault[channel],
                                                     ch_restart_pending[channel], ch_rate_pending[channel]};
    end
  end

  // read data
  always_comb begin
    rdata = 32'd0;
    unmapped = 1'b0;
    if (!global_space) begin
      if (!channel_valid)
        unmapped = 1'b1;
      else
        rdata = read_register[channel_register];
    end else begin
      case (addr[7:0])
        8'h00: rdata = ID_VALUE;
        8'h01: rdata = {20'd0, 8'(NCH), 4'(LANES)};
        8'h02: rdata = {7'd0, wr_pointer, wr_segment};
        8'h03: rdata = {29'd0, smp_in_reset, clock_running};
        8'h04: rdata = {16'd0, segcyc[0]};
        8'h05: rdata = {16'd0, segcyc[1]};
        8'h08: rdata = {26'd0, irq_status};
        8'h09: rdata = {26'd0, irq_enable};
        8'h10: rdata = {16'd0, counter[CORRECTED]};
        8'h11: rdata = {16'd0, counter[UNCORRECTABLE]};
        8'h12: rdata = {16'd0, counter[MISMATCH]};
        8'h13: rdata = {16'd0, counter[REPLAY]};
        8'h14: rdata = {16'd0, counter[STOPPED]};
        8'h15: rdata = {16'd0, counter[LOST]};
        8'h16: rdata = {16'd0, counter[DROPPED]};
        8'h18: rdata = {inject_armed, 1'b0, inject_count, inject_cycle, inject_bit,
                        inject_word, inject_target, 2'd0, inject_channel};
        default: unmapped = 1'b1;
      endcase
    end
  end

endmodule
