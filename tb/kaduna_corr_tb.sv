module kaduna_corr_tb;

  import kaduna_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_SEGMENT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SEGCYC0 = 12'h010;
  localparam logic [11:0] REG_SEGCYC1 = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h040;
  localparam logic [11:0] REG_CNT_UNCORRECTABLE = 12'h044;
  localparam logic [11:0] REG_CNT_MISMATCH = 12'h048;
  localparam logic [11:0] REG_CNT_REPLAY = 12'h04C;
  localparam logic [11:0] REG_CNT_STOPPED = 12'h050;
  localparam logic [11:0] REG_CNT_LOST = 12'h054;
  localparam logic [11:0] REG_CNT_DROPPED = 12'h058;
  localparam logic [11:0] REG_INJECT = 12'h060;
  localparam logic [11:0] CH_CTRL = 12'h000;
  localparam logic [11:0] CH_CODE_INIT = 12'h004;
  localparam logic [11:0] CH_CODE_PHASE = 12'h008;
  localparam logic [11:0] CH_CARR_PHASE = 12'h00C;
  localparam logic [11:0] CH_CARR_RATE = 12'h010;
  localparam logic [11:0] CH_CODE_RATE = 12'h014;
  localparam logic [11:0] CH_STATUS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4B43_0001;
  localparam int IRQ_STOPPED = 0;
  localparam int IRQ_LOST = 1;
  localparam int IRQ_DROPPED = 2;
  localparam int IRQ_UNCORRECTABLE = 3;
  localparam int IRQ_MISMATCH = 4;
  localparam int IRQ_CORRECTED = 5;

  localparam int SAMPLE_LOG = 1 << 17;
  localparam int AHB_TIMEOUT = 200;
  localparam real SAMPLE_RATE = 16.368e6;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic hclk;
  logic hresetn;
  logic smp_clk;
  logic smp_rst_n;
  logic [1:0] smp_i;
  logic [1:0] smp_q;
  logic hsel;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic dump_valid;
  logic [63:0] dump_data;
  logic dump_ready;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  kaduna_corr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .hsel(hsel),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .haddr(haddr),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_ready(dump_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The interconnect's HREADY is the slave's hreadyout while a transfer to it is in its data phase, and high
  // otherwise, after a reset too, so a master can start a transfer in the first cycle after hresetn rises.
  logic data_phase;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (hready)
      data_phase <= hsel && htrans[1];
  end

  assign hready = data_phase ? hreadyout : 1'b1;

  // run control
  string test_name;
  int seed;
  int errors = 0;
  real core_period = 12.5;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0t ERROR: %s", $time, message);
  endfunction

  function automatic void note(input string message);
    $display("%0t %s", $time, message);
  endfunction

  // clocks with unrelated phases
  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    #3.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #7.7;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    smp_clk = 1'b0;
    #1.9;
    forever #30.5475 smp_clk = ~smp_clk;
  end

  // signal source
  localparam int SATELLITES = 4;
  int satellite_prn [SATELLITES] = '{3, 8, 15, 22};
  real satellite_amplitude [SATELLITES] = '{0.45, 0.35, 0.30, 0.25};
  logic [CODE_CHIPS-1:0] satellite_code [SATELLITES];
  logic [63:0] satellite_code_phase [SATELLITES];
  logic [31:0] satellite_code_rate [SATELLITES];
  logic [31:0] satellite_carrier [SATELLITES];
  logic [31:0] satellite_carrier_rate [SATELLITES];

  logic [3:0] sample_log [SAMPLE_LOG];
  longint sample_count = 0;

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
  endfunction

  function automatic logic [31:0] doppler_step(input real hertz);
    longint increment;
    increment = longint'(hertz / SAMPLE_RATE * 4294967296.0);
    return 32'(increment);
  endfunction

  function automatic void setup_satellites();
    for (int k = 0; k < SATELLITES; k++) begin
      real doppler;
      doppler = (k % 2 == 1) ? -(800.0 + 900.0 * k) : (650.0 + 1100.0 * k);
      satellite_code[k] = ca_code(satellite_prn[k]);
      satellite_code_phase[k] = {22'd0, 10'($urandom_range(0, 1022)), 32'($urandom)};
      satellite_code_rate[k] = 32'h1000_0000 + doppler_step(doppler / 1540.0);
      satellite_carrier[k] = $urandom;
      satellite_carrier_rate[k] = doppler_step(doppler);
    end
  endfunction

  function automatic int quantize(input real value);
    int magnitude;
    magnitude = (value > 1.0 || value < -1.0) ? 3 : 1;
    return (value < 0.0) ? -magnitude : magnitude;
  endfunction

  function automatic logic [3:0] next_sample();
    real i_sum;
    real q_sum;
    i_sum = 0.8 * gaussian();
    q_sum = 0.8 * gaussian();
    for (int k = 0; k < SATELLITES; k++) begin
      int chip;
      real sign;
      real angle;
      chip = int'(satellite_code_phase[k][63:32]);
      sign = satellite_code[k][chip] ? -1.0 : 1.0;
      angle = real'(satellite_carrier[k]) / 4294967296.0 * 6.283185307;
      i_sum += satellite_amplitude[k] * sign * $cos(angle);
      q_sum += satellite_amplitude[k] * sign * $sin(angle);
      satellite_carrier[k] += satellite_carrier_rate[k];
      satellite_code_phase[k] += {32'd0, satellite_code_rate[k]};
      if (satellite_code_phase[k][63:32] >= 32'(CODE_CHIPS))
        satellite_code_phase[k][63:32] -= 32'(CODE_CHIPS);
    end
    return {sample_code(quantize(q_sum)), sample_code(quantize(i_sum))};
  endfunction

  // samples change on the falling edge and are taken on the rising one
  always @(negedge smp_clk) begin
    logic [3:0] sample;
    sample = next_sample();
    smp_i <= sample[1:0];
    smp_q <= sample[3:2];
    sample_log[int'(sample_count % SAMPLE_LOG)] = sample;
    sample_count = sample_count + 1;
  end

  // bench sample index of sample 0, per stretch of segments
  int omap_first [$];
  longint omap_base [$];
  bit omap_known [$];
  longint omap_low [$];
  longint omap_high [$];
  bit segment_lost [int];

  function automatic void omap_add(input int first, input longint low, input longint high);
    omap_first.push_back(first);
    omap_base.push_back((low + high) / 2);
    omap_known.push_back(1'b0);
    omap_low.push_back(low);
    omap_high.push_back(high);
  endfunction

  function automatic int omap_entry(input int segment);
    for (int e = omap_first.size() - 1; e >= 0; e--)
      if (omap_first[e] <= segment)
        return e;
    return 0;
  endfunction

  function automatic int segment_at(input longint sample);
    for (int e = omap_first.size() - 1; e >= 0; e--)
      if (sample >= omap_base[e] || e == 0)
        return omap_first[e] + int'((sample - omap_base[e]) >>> 10);
    return 0;
  endfunction

  function automatic longint segment_base(input int segment);
    int e;
    e = omap_entry(segment);
    return omap_base[e] + 1024 * longint'(segment - omap_first[e]);
  endfunction

  function automatic segment_samples_t segment_data(input int segment, output bit ok);
    segment_samples_t data;
    longint base;
    base = segment_base(segment);
    ok = (base >= 0) && (base + SEGMENT_SAMPLES <= sample_count) && (sample_count - base < SAMPLE_LOG);
    data = '0;
    if (ok)
      for (int s = 0; s < SEGMENT_SAMPLES; s++)
        data[4*s +: 4] = sample_log[int'((base + s) % SAMPLE_LOG)];
    return data;
  endfunction

  // channel incarnations, one per restart
  class rate_plan;
    int take [$];
  endclass

  class trajectory;
    phase_t start [$];
    logic [31:0] carrier_rate [$];
    logic [31:0] code_rate [$];
    int epoch_relative [$];
    int epoch_index [$];
  endclass

  class incarnation;
    int channel;
    logic [CODE_CHIPS-1:0] code;
    phase_t start_phase;
    logic [31:0] carrier_rate [$];
    logic [31:0] code_rate [$];
    longint write_start [$];
    longint write_end [$];
    int earliest_take [$];
    bit after_take [$];
    int fixed_take [$];
    int expanded;
    rate_plan plans [$];
    longint enable_start;
    longint enable_end;
    int first_segment;
    int last_epoch;
    int last_segment;
    bit produced [int];
    int records;
    bit dead;
    longint stop_sample;
    longint disable_sample;

    function new(input int channel_index);
      rate_plan initial_plan;
      channel = channel_index;
      expanded = 0;
      first_segment = -1;
      last_epoch = 0;
      last_segment = -1;
      records = 0;
      dead = 1'b0;
      stop_sample = -1;
      disable_sample = -1;
      initial_plan = new();
      plans.push_back(initial_plan);
    endfunction
  endclass

  incarnation channel_runs [CHANNELS][$];
  int channel_current [CHANNELS];

  // shadow of the rate registers
  logic [31:0] shadow_carrier_rate [CHANNELS];
  logic [31:0] shadow_code_rate [CHANNELS];

  // checking modes of the current test
  bit replay_possible = 1'b0;
  bit drops_allowed = 1'b0;
  bit skips_allowed [2] = '{1'b0, 1'b0};
  int records_checked = 0;
  int records_received = 0;
  int skips_inferred = 0;
  int records_per_channel [CHANNELS];
  realtime record_time [CHANNELS];
  longint record_sample [CHANNELS];
  logic [255:0] record_last [CHANNELS];

  function automatic trajectory build_trajectory(input incarnation run, input rate_plan plan,
                                                 input int last_relative, input int epochs_needed);
    trajectory path;
    phase_t phase;
    bit pending;
    path = new();
    phase = run.start_phase;
    pending = 1'b0;
    path.epoch_relative.push_back(0);
    path.epoch_index.push_back(0);
    for (int r = 0; r <= last_relative; r++) begin
      int version;
      int offset;
      logic [31:0] carrier_rate;
      logic [31:0] code_rate;
      version = 0;
      for (int v = 0; v < plan.take.size(); v++)
        if (plan.take[v] <= run.first_segment + r)
          version = v + 1;
      carrier_rate = run.carrier_rate[version];
      code_rate = run.code_rate[version];
      path.start.push_back(phase);
      path.carrier_rate.push_back(carrier_rate);
      path.code_rate.push_back(code_rate);
      offset = pending ? 0 : epoch_offset(phase, code_rate, SEGMENT_SAMPLES - 1);
      if (offset >= 0) begin
        path.epoch_relative.push_back(r);
        path.epoch_index.push_back(offset);
      end
      pending = (epoch_offset(phase, code_rate, SEGMENT_SAMPLES) == SEGMENT_SAMPLES);
      phase = advance(phase, carrier_rate, code_rate, SEGMENT_SAMPLES);
      if (path.epoch_relative.size() > epochs_needed)
        break;
    end
    return path;
  endfunction

  function automatic bit expand_plans(input incarnation run);
    while (run.expanded < run.carrier_rate.size() - 1) begin
      rate_plan next_plans [$];
      int version;
      int low;
      int high;
      version = run.expanded + 1;
      low = segment_at(run.write_start[version] - 16) - 4;
      if (low < run.earliest_take[version])
        low = run.earliest_take[version];
      if (low < run.first_segment + 1)
        low = run.first_segment + 1;
      high = segment_at(run.write_end[version]);
      if (high < low)
        high = low;
      if (run.fixed_take[version] >= 0) begin
        low = run.fixed_take[version];
        high = low;
      end
      foreach (run.plans[p]) begin
        int previous;
        previous = (run.plans[p].take.size() > 0) ? run.plans[p].take[$] : run.first_segment;
        for (int take = low; take <= high; take++) begin
          rate_plan plan;
          if (take < previous || (run.after_take[version] && take == previous))
            continue;
          plan = new();
          plan.take = run.plans[p].take;
          plan.take.push_back(take);
          next_plans.push_back(plan);
        end
      end
      // a take fixed by the bench before this incarnation's start only means that the record is not its own
      if (next_plans.size() == 0 && run.fixed_take[version] >= 0)
        return 1'b0;
      if (next_plans.size() == 0 || next_plans.size() > 5000) begin
        fail($sformatf("channel %0d: %0d rate plans after version %0d", run.channel, next_plans.size(), version));
        break;
      end
      run.plans = next_plans;
      run.expanded++;
    end
    return 1'b1;
  endfunction

  // sums over a window of segments, with lost segments left out and any skips that match
  function automatic bit window_sums(input incarnation run, input trajectory path, input int from_relative,
                                     input int from_index, input int to_relative, input int to_index,
                                     input bit forced [$], input bit free [$], input sums_t target,
                                     output sums_t found, output int skipped);
    sums_t contribution [$];
    int unknown;
    int free_list [$];
    longint low;
    longint high;
    unknown = -1;
    for (int r = from_relative; r <= to_relative; r++)
      if (!omap_known[omap_entry(run.first_segment + r)])
        unknown = omap_entry(run.first_segment + r);
    for (int r = from_relative; r <= to_relative; r++)
      if (free[r - from_relative] && !forced[r - from_relative])
        free_list.push_back(r - from_relative);
    if (free_list.size() > 12)
      free_list = free_list[0:11];
    low = (unknown >= 0) ? omap_low[unknown] : 0;
    high = (unknown >= 0) ? omap_high[unknown] : 0;
    found = '0;
    skipped = 0;
    for (longint base = low; base <= high; base++) begin
      bit data_ok;
      data_ok = 1'b1;
      if (unknown >= 0)
        omap_base[unknown] = base;
      contribution.delete();
      for (int r = from_relative; r <= to_relative; r++) begin
        segment_samples_t data;
        bit ok;
        int first;
        int last;
        first = (r == from_relative) ? from_index : 0;
        last = (r == to_relative) ? to_index : SEGMENT_SAMPLES;
        data = segment_data(run.first_segment + r, ok);
        if (!ok)
          data_ok = 1'b0;
        contribution.push_back(segment_sums(data, path.start[r], path.carrier_rate[r], path.code_rate[r],
                                            run.code, first, last));
      end
      if (!data_ok)
        continue;
      for (int mask = 0; mask < (1 << free_list.size()); mask++) begin
        sums_t total;
        int count;
        total = '0;
        count = 0;
        foreach (contribution[i]) begin
          bit skip;
          skip = forced[i];
          foreach (free_list[f])
            if (free_list[f] == i && mask[f])
              skip = 1'b1;
          if (skip)
            count++;
          else
            total = add_sums(total, contribution[i]);
        end
        if (mask == 0 && base == low)
          found = total;
        if (total == target) begin
          found = total;
          skipped = count;
          if (unknown >= 0) begin
            omap_known[unknown] = 1'b1;
            note($sformatf("segment %0d starts at bench sample %0d", omap_first[unknown], base));
          end
          return 1'b1;
        end
      end
    end
    if (unknown >= 0)
      omap_base[unknown] = (omap_low[unknown] + omap_high[unknown]) / 2;
    return 1'b0;
  endfunction

  function automatic string record_text(input logic [255:0] record);
    return $sformatf("ch %0d flags %b epoch %0d index %0d segment %0d IE %0d QE %0d IP %0d QP %0d IL %0d QL %0d F %h TH %h",
                     record[5:0], record[9:6], record[17:10], record[27:18], record[43:28],
                     $signed(record[71:48]), $signed(record[95:72]), $signed(record[119:96]),
                     $signed(record[143:120]), $signed(record[167:144]), $signed(record[191:168]),
                     record[223:192], record[255:224]);
  endfunction

  function automatic bit try_match(input incarnation run, input logic [255:0] record, output string diagnosis);
    int epoch;
    int index;
    int segment;
    bit derived;
    rate_plan survivors [$];
    int survivor_skips;
    bit survivor_produced [int];
    string survivor_missing;
    sums_t cache_sums [string];
    bit cache_fit [string];
    int cache_skipped [string];
    epoch = int'(record[17:10]);
    index = int'(record[27:18]);
    segment = int'(record[43:28]);
    diagnosis = "no rate plan fits";
    derived = 1'b0;
    if (epoch <= run.last_epoch) begin
      diagnosis = $sformatf("epoch %0d after epoch %0d", epoch, run.last_epoch);
      return 1'b0;
    end
    if (run.first_segment < 0) begin
      trajectory path;
      rate_plan plan;
      plan = new();
      path = build_trajectory(run, plan, 64 * epoch + 64, epoch);
      if (path.epoch_relative.size() <= epoch) begin
        diagnosis = "no such epoch";
        return 1'b0;
      end
      run.first_segment = segment - path.epoch_relative[epoch];
      derived = 1'b1;
    end
    if (!expand_plans(run)) begin
      diagnosis = "no take of a fixed rate version fits";
      if (derived)
        run.first_segment = -1;
      return 1'b0;
    end
    foreach (run.plans[p]) begin
      trajectory path;
      int relative;
      int from_relative;
      int from_index;
      phase_t at_epoch;
      bit forced [$];
      bit free [$];
      bit produced [int];
      bit previous_produced;
      bit any_produced;
      bit skip_engine;
      sums_t sums;
      int skipped;
      string missing;
      string key;
      logic lost;
      logic [255:0] expected;
      if (segment < run.first_segment)
        break;
      path = build_trajectory(run, run.plans[p], segment - run.first_segment, epoch);
      if (path.epoch_relative.size() <= epoch) begin
        diagnosis = $sformatf("epoch %0d not reached by segment %0d (start segment %0d)", epoch, segment, run.first_segment);
        continue;
      end
      relative = path.epoch_relative[epoch];
      if (run.first_segment + relative != segment || path.epoch_index[epoch] != index) begin
        diagnosis = $sformatf("epoch %0d expected in segment %0d at index %0d (start segment %0d)", epoch,
                              run.first_segment + relative, path.epoch_index[epoch], run.first_segment);
        continue;
      end
      at_epoch = advance(path.start[relative], path.carrier_rate[relative], path.code_rate[relative], index);
      if (at_epoch.fraction != record[223:192] || at_epoch.carrier != record[255:224]) begin
        diagnosis = $sformatf("epoch %0d phases expected F %h TH %h", epoch, at_epoch.fraction, at_epoch.carrier);
        continue;
      end

      // epochs with no record in between
      skip_engine = skips_allowed[run.channel / CHANNELS_PER_ENGINE];
      produced = run.produced;
      missing = "";
      for (int j = run.last_epoch + 1; j < epoch; j++) begin
        int lost_segment;
        lost_segment = run.first_segment + path.epoch_relative[j];
        if (segment_lost.exists(lost_segment) || skip_engine)
          produced[j] = 1'b0;
        else if (drops_allowed)
          produced[j] = 1'b1;
        else begin
          missing = $sformatf("channel %0d: record of epoch %0d (segment %0d) missing", run.channel, j, lost_segment);
          produced[j] = 1'b1;
        end
      end
      previous_produced = (epoch > 1) && produced.exists(epoch - 1) && produced[epoch - 1];
      any_produced = 1'b0;
      foreach (produced[j])
        if (j < epoch && produced[j])
          any_produced = 1'b1;

      // accumulation window and the segments that may have been skipped
      from_relative = (epoch > 1) ? path.epoch_relative[epoch - 1] : 0;
      from_index = (epoch > 1) ? path.epoch_index[epoch - 1] : 0;
      for (int r = from_relative; r <= relative; r++) begin
        bit skipped_epoch;
        skipped_epoch = (r == from_relative) && (epoch > 1) && !previous_produced;
        forced.push_back(segment_lost.exists(run.first_segment + r) || skipped_epoch);
        free.push_back(skip_engine && r > from_relative && r < relative);
      end
      key = $sformatf("%0d %0d %0d %0d", run.first_segment + from_relative, from_index, relative, index);
      for (int r = from_relative; r <= relative; r++)
        key = {key, $sformatf(" %h %h %h %b%b", path.start[r], path.carrier_rate[r], path.code_rate[r],
                              forced[r - from_relative], free[r - from_relative])};
      if (!cache_fit.exists(key)) begin
        cache_fit[key] = window_sums(run, path, from_relative, from_index, relative, index, forced, free,
                                     {record[191:168], record[167:144], record[143:120], record[119:96],
                                      record[95:72], record[71:48]},
                                     cache_sums[key], cache_skipped[key]);
      end
      sums = cache_sums[key];
      skipped = cache_skipped[key];
      if (!cache_fit[key]) begin
        expected = make_record(run.channel, 1'b0, 1'b0, 1'b0, 8'(epoch), index, 16'(segment), sums,
                               at_epoch.fraction, at_epoch.carrier);
        diagnosis = {"sums differ, expected ", record_text(expected)};
        continue;
      end
      lost = (skipped > 0) || (epoch > 1 && !previous_produced);
      expected = make_record(run.channel, lost, !any_produced, replay_possible ? record[8] : 1'b0,
                             8'(epoch), index, 16'(segment), sums, at_epoch.fraction, at_epoch.carrier);
      if (expected != record) begin
        diagnosis = {"fields differ, expected ", record_text(expected)};
        continue;
      end
      survivors.push_back(run.plans[p]);
      survivor_skips = skipped;
      survivor_produced = produced;
      survivor_missing = missing;
    end
    if (survivors.size() == 0) begin
      if (derived)
        run.first_segment = -1;
      return 1'b0;
    end
    if (derived) begin
      int low;
      int high;
      low = segment_at(run.enable_start - 16) - 1;
      high = segment_at(run.enable_end) + 3;
      if (run.first_segment < low || run.first_segment > high)
        fail($sformatf("channel %0d started in segment %0d, enable written in segments %0d..%0d",
                       run.channel, run.first_segment, low, segment_at(run.enable_end)));
    end
    if (survivor_missing != "")
      fail(survivor_missing);
    run.plans = survivors;
    run.produced = survivor_produced;
    run.produced[epoch] = 1'b1;
    run.last_epoch = epoch;
    run.last_segment = segment;
    run.records++;
    skips_inferred += survivor_skips;
    diagnosis = "";
    return 1'b1;
  endfunction

  function automatic void check_record(input logic [255:0] record);
    int channel;
    string first_diagnosis;
    channel = int'(record[5:0]);
    records_received++;
    if (channel >= CHANNELS) begin
      fail($sformatf("record for channel %0d: %s", channel, record_text(record)));
      return;
    end
    if (record[9] !== 1'b0 || record[47:44] !== 4'd0) begin
      fail($sformatf("reserved record bits set: %s", record_text(record)));
      return;
    end
    if (!replay_possible && record[8]) begin
      fail($sformatf("REPLAYED with no replay: %s", record_text(record)));
    end
    if (channel_runs[channel].size() == 0) begin
      fail($sformatf("record for a channel never enabled: %s", record_text(record)));
      return;
    end
    first_diagnosis = "";
    for (int i = channel_current[channel]; i < channel_runs[channel].size(); i++) begin
      incarnation run;
      string diagnosis;
      run = channel_runs[channel][i];
      if (run.dead || (record[7] && run.records > 0))
        continue;
      if (run.disable_sample >= 0 && run.first_segment >= 0 &&
          int'(record[43:28]) > segment_at(run.disable_sample)) begin
        diagnosis = "record after the channel was disabled";
      end else if (run.stop_sample >= 0 && int'(record[43:28]) > segment_at(run.stop_sample)) begin
        diagnosis = "record after the channel stopped";
      end else if (try_match(run, record, diagnosis)) begin
        channel_current[channel] = i;
        records_checked++;
        records_per_channel[channel]++;
        record_time[channel] = $realtime;
        record_sample[channel] = sample_count;
        record_last[channel] = record;
        return;
      end
      if (first_diagnosis == "")
        first_diagnosis = diagnosis;
    end
    fail($sformatf("record mismatch: seen %s; %s", record_text(record), first_diagnosis));
  endfunction

  // dump stream sink
  bit core_ready_seen = 1'b0;
  int core_reset_cycles = 0;
  int ready_mode = 0;
  int ready_low_percent = 0;
  logic [255:0] record_words;
  int word_index = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      dump_ready = 1'b1;
      core_reset_cycles++;
      word_index = 0;
      held_valid = 1'b0;
      if (core_reset_cycles > 2 && core_ready_seen && dump_valid !== 1'b0)
        fail("dump_valid high while the core domain is in reset");
    end else begin
      if (core_reset_cycles > 4)
        core_ready_seen = 1'b1;
      core_reset_cycles = 0;
      case (ready_mode)
        0: dump_ready = 1'b1;
        1: dump_ready = 1'b0;
        default: dump_ready = ($urandom_range(0, 99) >= ready_low_percent);
      endcase
      if (core_ready_seen) begin
        if (dump_valid === 1'bx)
          fail("dump_valid unknown");
        if (held_valid && (dump_valid !== 1'b1 || dump_data !== held_data))
          fail("stream word changed while dump_ready was low");
        held_valid = 1'b0;
        if (dump_valid === 1'b1) begin
          if (dump_ready) begin
            record_words[64*word_index +: 64] = dump_data;
            word_index++;
            if (word_index == 4) begin
              word_index = 0;
              check_record(record_words);
            end
          end else begin
            held_valid = 1'b1;
            held_data = dump_data;
          end
        end
      end
    end
  end

  // Data phase lengths in hclk cycles, the last included: OKAY and error responses with the core up for at least
  // a microsecond (an unmapped address), each after an idle cycle and back to back, then any other error response.
  int data_cycles;
  int data_min [5] = '{1000, 1000, 1000, 1000, 1000};
  int data_max [5] = '{0, 0, 0, 0, 0};
  int data_count [5] = '{0, 0, 0, 0, 0};
  realtime transfer_end = -1.0;
  realtime core_up_time = 0.0;

  always @(posedge rst_core_n)
    core_up_time = $realtime;

  function automatic void count_data_phase(input int kind);
    data_count[kind]++;
    if (data_cycles < data_min[kind])
      data_min[kind] = data_cycles;
    if (data_cycles > data_max[kind])
      data_max[kind] = data_cycles;
  endfunction

  // ahb-lite master, driving on the falling edge so that every rising edge sees settled inputs
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              input bit at_once = 1'b0);
    int waits;
    bit previous_resp;
    bit previous_ready;
    bit back_to_back;
    realtime start;
    if (!at_once)
      @(negedge hclk);
    start = $realtime;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("ahb address phase at %h never accepted", address));
        break;
      end
    end

    back_to_back = (waits == 0) && (start == transfer_end);

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    previous_resp = 1'b0;
    previous_ready = 1'b1;
    waits = 0;
    while (hready !== 1'b1) begin
      previous_resp = hresp;
      previous_ready = hreadyout;
      @(negedge hclk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("ahb data phase at %h never completed", address));
        break;
      end
    end
    read_data = hrdata;
    error = (hresp === 1'b1);
    data_cycles = waits + 1;
    transfer_end = $realtime;
    if (!error)
      count_data_phase(back_to_back ? 1 : 0);
    else if (size == 3'b010 && address[1:0] == 2'b00 && rst_core_n === 1'b1 && start > core_up_time + 1000.0)
      count_data_phase(back_to_back ? 3 : 2);
    else
      count_data_phase(4);
    if (hresp === 1'bx)
      fail($sformatf("ahb response unknown at %h", address));
    if (error && !(previous_resp === 1'b1 && previous_ready === 1'b0))
      fail($sformatf("ahb ERROR at %h without its first cycle", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    ahb_transfer(address, 1'b1, data, 3'b010, read_data, error);
    if (error)
      fail($sformatf("write to %h got ERROR", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(address, 1'b0, 32'd0, 3'b010, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned %h", address, data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [11:0] channel_address(input int channel, input logic [11:0] offset);
    return 12'h400 + 12'(32 * channel) + offset;
  endfunction

  // channel control
  typedef struct {
    int prn;
    logic [9:0] code_init;
    logic [31:0] code_phase;
    logic [31:0] carrier_phase;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
  } channel_setup_t;

  function automatic channel_setup_t standard_setup(input int channel, input bit nominal);
    channel_setup_t setup;
    real doppler;
    doppler = ((channel % 2 == 1) ? -1.0 : 1.0) * (300.0 + 170.0 * channel);
    setup.prn = channel % 32 + 1;
    setup.carrier_rate = doppler_step(doppler);
    setup.code_phase = $urandom;
    setup.carrier_phase = $urandom;
    if (nominal) begin
      setup.code_rate = 32'h1000_0000 + doppler_step(doppler / 1540.0);
      setup.code_init = 10'(1000 + channel % 20);
    end else begin
      // LANES x R must stay below 2^32, so eight lanes halve the rate
      setup.code_rate = (32'h3C00_0000 + 32'(channel % 32) * 32'h0010_0000 + doppler_step(doppler / 1540.0))
                        / 32'(LANES / 4);
      setup.code_init = 10'(1016 - channel % 8);
    end
    return setup;
  endfunction

  function automatic void note_rate(input int channel);
    incarnation run;
    if (channel_runs[channel].size() == 0)
      return;
    run = channel_runs[channel][$];
    run.carrier_rate.push_back(shadow_carrier_rate[channel]);
    run.code_rate.push_back(shadow_code_rate[channel]);
    run.earliest_take.push_back(run.last_segment + 1);
    run.after_take.push_back(1'b0);
    run.fixed_take.push_back(-1);
  endfunction

  task automatic write_rate(input int channel, input bit code, input logic [31:0] value, input bit after_take = 1'b0);
    longint start;
    incarnation run;
    start = sample_count;
    reg_write(channel_address(channel, code ? CH_CODE_RATE : CH_CARR_RATE), value);
    if (code)
      shadow_code_rate[channel] = value;
    else
      shadow_carrier_rate[channel] = value;
    if (channel_runs[channel].size() == 0)
      return;
    run = channel_runs[channel][$];
    note_rate(channel);
    run.write_start.push_back(start);
    run.write_end.push_back(sample_count);
    run.after_take[$] = after_take;
  endtask

  channel_setup_t channel_setup [CHANNELS];
  bit channel_enabled [CHANNELS];

  // a restart as the model sees it, from the start fields and rates that its take will find
  function automatic incarnation add_incarnation(input int channel, input channel_setup_t setup, input longint start);
    incarnation run;
    run = new(channel);
    run.code = ca_code(setup.prn);
    run.start_phase = restart_phase(setup.code_init, setup.code_phase, setup.carrier_phase);
    run.carrier_rate.push_back(setup.carrier_rate);
    run.code_rate.push_back(setup.code_rate);
    run.write_start.push_back(0);
    run.write_end.push_back(0);
    run.earliest_take.push_back(0);
    run.after_take.push_back(1'b0);
    run.fixed_take.push_back(-1);
    run.enable_start = start;
    run.enable_end = sample_count;
    channel_runs[channel].push_back(run);
    return run;
  endfunction

  function automatic logic [31:0] ctrl_word(input int prn, input bit enable);
    return {19'd0, 5'(prn - 1), 7'd0, enable};
  endfunction

  task automatic enable_channel(input int channel, input channel_setup_t setup);
    longint start;
    reg_write(channel_address(channel, CH_CODE_INIT), {22'd0, setup.code_init});
    reg_write(channel_address(channel, CH_CODE_PHASE), setup.code_phase);
    reg_write(channel_address(channel, CH_CARR_PHASE), setup.carrier_phase);
    write_rate(channel, 1'b0, setup.carrier_rate);
    write_rate(channel, 1'b1, setup.code_rate);
    start = sample_count;
    reg_write(channel_address(channel, CH_CTRL), ctrl_word(setup.prn, 1'b1));
    channel_setup[channel] = setup;
    channel_enabled[channel] = 1'b1;
    void'(add_incarnation(channel, setup, start));
  endtask

  // ENABLE written 0 and then 1, so that a restart from the registers as they stand is pending
  function automatic void supersede(input int channel);
    if (channel_runs[channel].size() > 0 && latest(channel).records == 0)
      latest(channel).dead = 1'b1;
  endfunction

  task automatic restart_again(input int channel);
    channel_setup_t setup;
    longint start;
    supersede(channel);
    disable_channel(channel);
    setup = channel_setup[channel];
    setup.carrier_rate = shadow_carrier_rate[channel];
    setup.code_rate = shadow_code_rate[channel];
    start = sample_count;
    reg_write(channel_address(channel, CH_CTRL), ctrl_word(setup.prn, 1'b1));
    channel_enabled[channel] = 1'b1;
    void'(add_incarnation(channel, setup, start));
  endtask

  task automatic disable_channel(input int channel);
    reg_write(channel_address(channel, CH_CTRL), 32'd0);
    channel_enabled[channel] = 1'b0;
    if (channel_runs[channel].size() > 0 && channel_runs[channel][$].disable_sample < 0)
      channel_runs[channel][$].disable_sample = sample_count;
  endtask

  function automatic incarnation latest(input int channel);
    return channel_runs[channel][$];
  endfunction

  // the take segment of a rate version, or -1 while more than one plan remains
  function automatic int resolved_take(input int channel, input int version);
    incarnation run;
    int take;
    run = latest(channel);
    if (run.expanded < version || run.plans.size() == 0)
      return -1;
    take = run.plans[0].take[version - 1];
    foreach (run.plans[p])
      if (run.plans[p].take[version - 1] != take)
        return -1;
    return take;
  endfunction

  // waiting
  task automatic wait_samples(input longint count);
    longint target;
    target = sample_count + count;
    while (sample_count < target)
      @(posedge smp_clk);
  endtask

  task automatic wait_segments(input real count);
    wait_samples(longint'(count * SEGMENT_SAMPLES));
  endtask

  // wait until every listed channel's latest run has count records
  task automatic wait_records(input int channels [$], input int count, input int segments_limit, input string what);
    longint limit;
    bit done;
    limit = sample_count + longint'(segments_limit) * SEGMENT_SAMPLES;
    done = 1'b0;
    while (!done && sample_count < limit) begin
      done = 1'b1;
      foreach (channels[i])
        if (latest(channels[i]).records < count)
          done = 1'b0;
      if (!done)
        wait_samples(256);
    end
    if (!done)
      foreach (channels[i])
        if (latest(channels[i]).records < count)
          fail($sformatf("%s: channel %0d has %0d records, expected %0d", what, channels[i],
                         latest(channels[i]).records, count));
  endtask

  // wait until every listed channel has more records than now
  task automatic wait_more_records(input int channels [$], input int more, input int segments_limit, input string what);
    int target [CHANNELS];
    longint limit;
    bit done;
    foreach (channels[i])
      target[channels[i]] = latest(channels[i]).records + more;
    limit = sample_count + longint'(segments_limit) * SEGMENT_SAMPLES;
    done = 1'b0;
    while (!done && sample_count < limit) begin
      done = 1'b1;
      foreach (channels[i])
        if (latest(channels[i]).records < target[channels[i]])
          done = 1'b0;
      if (!done)
        wait_samples(256);
    end
    foreach (channels[i])
      if (latest(channels[i]).records < target[channels[i]])
        fail($sformatf("%s: channel %0d has %0d records, expected %0d", what, channels[i],
                       latest(channels[i]).records, target[channels[i]]));
  endtask

  task automatic wait_position(input int index);
    while (int'(((sample_count - omap_base[omap_base.size() - 1]) % SEGMENT_SAMPLES + SEGMENT_SAMPLES)
                % SEGMENT_SAMPLES) != index)
      @(posedge smp_clk);
  endtask

  // counters and interrupt
  logic [31:0] counter_value [7];
  localparam logic [11:0] COUNTER_ADDRESS [7] = '{REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_MISMATCH,
                                                 REG_CNT_REPLAY, REG_CNT_STOPPED, REG_CNT_LOST, REG_CNT_DROPPED};

  function automatic string counter_name(input int index);
    case (index)
      0: return "CNT_CORRECTED";
      1: return "CNT_UNCORRECTABLE";
      2: return "CNT_MISMATCH";
      3: return "CNT_REPLAY";
      4: return "CNT_STOPPED";
      5: return "CNT_LOST";
      default: return "CNT_DROPPED";
    endcase
  endfunction

  task automatic read_counters();
    for (int k = 0; k < 7; k++)
      reg_read(COUNTER_ADDRESS[k], counter_value[k]);
  endtask

  task automatic clear_counters();
    for (int k = 0; k < 7; k++)
      reg_write(COUNTER_ADDRESS[k], 32'd0);
    reg_write(REG_IRQ_STATUS, 32'h3F);
  endtask

  // expected counts, where -1 accepts any value
  task automatic expect_counters(input string what, input int corrected, input int uncorrectable, input int mismatch,
                                 input int replay, input int stopped, input int lost, input int dropped);
    int expected [7];
    expected = '{corrected, uncorrectable, mismatch, replay, stopped, lost, dropped};
    read_counters();
    for (int k = 0; k < 7; k++)
      if (expected[k] >= 0 && counter_value[k] != 32'(expected[k]))
        fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(k), counter_value[k], expected[k]));
  endtask

  task automatic expect_irq_status(input string what, input logic [5:0] bits);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if (status[5:0] !== bits)
      fail($sformatf("%s: IRQ_STATUS %b, expected %b", what, status[5:0], bits));
  endtask

  task automatic expect_irq_pin(input logic level, input string what);
    repeat (8) @(negedge hclk);
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // CH_STATUS of each listed channel, compared in the bits of mask
  task automatic expect_channel_status(input int channels [$], input logic [3:0] expected, input logic [3:0] mask,
                                       input string what);
    logic [31:0] status;
    foreach (channels[i]) begin
      reg_read(channel_address(channels[i], CH_STATUS), status);
      if ((status[3:0] & mask) !== (expected & mask) || status[31:4] !== 28'd0)
        fail($sformatf("%s: CH_STATUS of channel %0d reads %b, expected %b in bits %b", what, channels[i],
                       status[3:0], expected, mask));
    end
  endtask

  task automatic expect_rate_pending(input int channel, input logic pending, input string what);
    int one [$];
    one.push_back(channel);
    expect_channel_status(one, {3'd0, pending}, 4'b0001, what);
  endtask

  // error injection
  function automatic logic [31:0] inject_word(input int channel, input int target, input int word, input int bit_index,
                                               input int cycle, input int count);
    return {1'b1, 1'b0, 2'(count), 8'(cycle), 6'(bit_index), 3'(word), 3'(target), 2'd0, 6'(channel)};
  endfunction

  task automatic wait_injection_done(input string what);
    logic [31:0] value;
    longint limit;
    limit = sample_count + 6 * SEGMENT_SAMPLES;
    value = 32'h8000_0000;
    while (value[31] && sample_count < limit)
      reg_read(REG_INJECT, value);
    if (value[31])
      fail($sformatf("%s: INJECT still armed", what));
  endtask

  task automatic inject(input string what, input int channel, input int target, input int word, input int bit_index,
                        input int cycle, input int count);
    reg_write(REG_INJECT, inject_word(channel, target, word, bit_index, cycle, count));
    wait_injection_done(what);
  endtask

  task automatic wait_fault(input int channel, input string what);
    logic [31:0] status;
    longint limit;
    limit = sample_count + 4 * SEGMENT_SAMPLES;
    status = '0;
    while (!status[2] && sample_count < limit)
      reg_read(channel_address(channel, CH_STATUS), status);
    if (!status[2])
      fail($sformatf("%s: channel %0d FAULT not set", what, channel));
    else
      latest(channel).stop_sample = sample_count;
  endtask

  // resets and start
  task automatic start_core_era();
    omap_first.delete();
    omap_base.delete();
    omap_known.delete();
    omap_low.delete();
    omap_high.delete();
    segment_lost.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_runs[c].delete();
      channel_current[c] = 0;
      channel_enabled[c] = 1'b0;
    end
    omap_add(0, sample_count - 24, sample_count + 40);
  endtask

  task automatic bring_up();
    logic [31:0] data;
    bit error;
    int tries;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = 12'd0;
    hwdata = 32'd0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    smp_rst_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      shadow_carrier_rate[c] = '0;
      shadow_code_rate[c] = '0;
      records_per_channel[c] = 0;
    end
    setup_satellites();
    #400;
    smp_rst_n = 1'b1;
    #230;
    hresetn = 1'b1;
    #170;
    rst_core_n = 1'b1;
    start_core_era();
    tries = 0;
    do begin
      ahb_transfer(REG_ID, 1'b0, 32'd0, 3'b010, data, error);
      tries++;
    end while (error && tries < 20);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    expect_read(REG_CONFIG, {20'd0, 8'(CHANNELS), 4'(LANES)}, "CONFIG");
    reg_write(REG_IRQ_ENABLE, 32'h3F);
  endtask

  task automatic enable_standard(input int channels [$], input bit nominal);
    foreach (channels[i])
      enable_channel(channels[i], standard_setup(channels[i], nominal));
  endtask

  function automatic void channel_range(input int first, input int last, output int channels [$]);
    channels.delete();
    for (int c = first; c <= last; c++)
      channels.push_back(c);
  endfunction

  task automatic finish_run();
    $display("%0t data phase in hclk cycles (transfers): OKAY %0d to %0d (%0d) after idle, %0d to %0d (%0d) back to back",
             $time, data_min[0], data_max[0], data_count[0], data_min[1], data_max[1], data_count[1]);
    $display("%0t data phase in hclk cycles (transfers): unmapped %0d to %0d (%0d) after idle, %0d to %0d (%0d) back to back, other error responses %0d to %0d (%0d)",
             $time, data_min[2], data_max[2], data_count[2], data_min[3], data_max[3], data_count[3], data_min[4],
             data_max[4], data_count[4]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // workload: all channels at nominal code rates, records and throughput (R1, R2)
  task automatic run_workload();
    int all [$];
    logic [31:0] cycles0;
    logic [31:0] cycles1;
    logic [31:0] status;
    channel_range(0, CHANNELS - 1, all);
    expect_channel_status(all, 4'b0000, 4'b1111, "CH_STATUS at reset");
    enable_standard(all, 1'b1);
    wait_records(all, 2, 24, "workload");
    expect_channel_status(all, 4'b1000, 4'b1111, "CH_STATUS after the restart took the rates");
    reg_read(REG_SEGCYC0, cycles0);
    reg_read(REG_SEGCYC1, cycles1);
    if (cycles0 == 0 || cycles1 == 0 || cycles0 > 4096 || cycles1 > 4096)
      fail($sformatf("SEGCYC0 %0d SEGCYC1 %0d", cycles0, cycles1));
    $display("FIGURE segment_cycles %0d", (cycles0 > cycles1) ? cycles0 : cycles1);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b011)
      fail($sformatf("STATUS %b with every channel enabled", status[2:0]));
    expect_counters("workload", 0, 0, 0, 0, 0, 0, 0);
    expect_irq_status("workload", 6'd0);
  endtask

  // idle with samples arriving, then one channel enabled mid-segment (R5)
  task automatic run_idle();
    logic [31:0] data;
    bit error;
    int one [$];
    wait_segments(1.5);
    if (records_received != 0)
      fail("records with every channel off");
    expect_read(REG_STATUS, 32'd0, "STATUS at idle");

    // ahb error responses
    ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'd0, 3'b000, data, error);
    if (!error)
      fail("byte write not refused");
    ahb_transfer(REG_ID + 12'd2, 1'b0, 32'd0, 3'b010, data, error);
    if (!error)
      fail("misaligned read not refused");
    ahb_transfer(12'h100, 1'b0, 32'd0, 3'b010, data, error);
    if (!error)
      fail("unmapped read not refused");
    ahb_transfer(channel_address(CHANNELS, CH_CTRL), 1'b0, 32'd0, 3'b010, data, error);
    if (!error)
      fail("channel beyond NCH not refused");
    expect_read(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a refused write");

    wait_position(480);
    one.push_back(9);
    enable_standard(one, 1'b1);
    wait_records(one, 1, 6, "idle");
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("STATUS %b with channel 9 enabled", data[1:0]));
    disable_channel(9);
    wait_segments(2);
    expect_read(REG_STATUS, 32'd0, "STATUS after disable");
    expect_counters("idle", 0, 0, 0, 0, 0, 0, 0);
  endtask

  // error injection with replay, correction and stopped channels (R4, R6, R9)
  task automatic run_inject();
    int all [$];
    int stopped [$];
    channel_setup_t setup;
    replay_possible = 1'b1;
    channel_range(4, 13, all);
    for (int c = 20; c <= 26; c++)
      all.push_back(c);

    // R6 first run after enable on a fresh block
    reg_write(REG_INJECT, inject_word(5, 0, 0, 0, 10, 0));
    enable_standard(all, 1'b0);
    wait_injection_done("first run");
    wait_samples(8);
    expect_counters("first run", 0, 0, 1, 1, 0, 0, 0);
    expect_irq_status("first run", 6'b010000);
    expect_irq_pin(1'b1, "first run");
    clear_counters();
    expect_irq_pin(1'b0, "after clear");

    // residue targets
    inject("carrier residue", 6, 1, 0, 0, 100, 0);
    wait_samples(8);
    expect_counters("carrier residue", 0, 0, 1, 1, 0, 0, 0);
    inject("code residue", 20, 2, 0, 0, 200, 0);
    wait_samples(8);
    expect_counters("code residue", 0, 0, 2, 2, 0, 0, 0);
    clear_counters();

    // state word targets
    inject("one bit of W", 7, 3, 1, 5, 0, 0);
    wait_segments(1.3);
    expect_counters("one bit of W", 1, 0, 0, 0, 0, 0, 0);
    expect_irq_status("one bit of W", 6'b100000);
    clear_counters();
    inject("two bits of W", 24, 4, 2, 10, 0, 0);
    wait_segments(1.3);
    expect_counters("two bits of W", 0, 1, 0, 1, 0, 0, 0);
    expect_irq_status("two bits of W", 6'b001000);
    clear_counters();
    inject("write-back value", 8, 7, 0, 3, 0, 0);
    wait_samples(8);
    expect_counters("write-back value", 0, 0, 1, 1, 0, 0, 0);
    clear_counters();

    // stopped channels
    inject("two bits of W and C", 10, 6, 0, 0, 0, 0);
    wait_fault(10, "two bits of W and C");
    expect_counters("two bits of W and C", 0, 2, 0, -1, 1, 0, 0);
    expect_irq_status("two bits of W and C", 6'b001001);
    stopped.push_back(10);
    clear_counters();
    inject("third failure", 11, 0, 0, 0, 5, 2);
    wait_fault(11, "third failure");
    expect_counters("third failure", 0, 0, 3, 2, 1, 0, 0);
    stopped.push_back(11);
    clear_counters();
    inject("two bits of C", 26, 5, 1, 20, 0, 0);
    reg_write(REG_INJECT, inject_word(26, 0, 0, 0, 0, 0));
    wait_injection_done("C under replay");
    wait_fault(26, "C under replay");
    expect_counters("C under replay", 0, 1, 1, -1, 1, 0, 0);
    stopped.push_back(26);
    clear_counters();

    // R6 first run after a PRN change
    disable_channel(13);
    wait_segments(0.3);
    setup = standard_setup(13, 1'b0);
    setup.prn = 30;
    reg_write(REG_INJECT, inject_word(13, 0, 0, 0, 40, 0));
    enable_channel(13, setup);
    wait_injection_done("after PRN change");
    wait_samples(8);
    expect_counters("after PRN change", 0, 0, 1, 1, 0, 0, 0);
    clear_counters();

    // stopped channels restart
    foreach (stopped[i]) begin
      disable_channel(stopped[i]);
      enable_channel(stopped[i], standard_setup(stopped[i], 1'b0));
    end
    wait_records(stopped, 1, 8, "restart after fault");
    foreach (stopped[i])
      expect_read(channel_address(stopped[i], CH_STATUS), 32'h8, "CH_STATUS after restart");
    wait_records(all, 1, 8, "inject");
    expect_counters("inject end", 0, 0, 0, 0, 0, 0, 0);
  endtask

  // An uncorrectable word that ends a load while its lane spread is still running, with the next load starting
  // in the spread's last step. At four lanes these are W word 6 of a run with its own rates, W word 4 of a run
  // that takes new rates and computes their residues, and C word 4 under a replay, whose stop starts the load
  // of the channel waiting behind it in the next cycle. At eight lanes it is W and C word 4, whose stop is
  // followed five cycles later by the next channel's load. The next record of each channel after the segment
  // must match the model.
  task automatic run_reload_in_spread();
    int channels [$];
    int victims [$];
    int segment [CHANNELS];
    longint limit;
    bit done;
    replay_possible = 1'b1;
    channels = '{5, 7, 8, 9, 10, 11, 12};
    enable_standard(channels, 1'b0);

    // W word 6 with the channel's own rates, then W words 4 and 5 with rates written after the commit
    inject("W word 6", 5, 4, 6, 9, 0, 0);
    for (int word = 4; word <= 5; word++) begin
      int channel;
      channel = word + 3;
      inject($sformatf("W word %0d", word), channel, 4, word, 20, 0, 0);
      write_rate(channel, 1'b0, shadow_carrier_rate[channel] + 32'd9_000);
    end
    wait_segments(1.3);
    expect_counters("W words 4 to 6", 0, 3, 0, 3, 0, 0, 0);
    expect_rate_pending(7, 1'b0, "W word 4 with new rates");
    expect_rate_pending(8, 1'b0, "W word 5 with new rates");
    victims = '{5, 7, 8};
    foreach (victims[i])
      segment[victims[i]] = segment_at(sample_count) - 1;
    clear_counters();

    // W and C word 4, whose stop is followed by channel 10's take, and C word 4 under a replay, whose stop
    // starts the load of channel 12, loaded before and waiting since the abort
    inject("W and C word 4", 9, 6, 4, 0, 0, 0);
    inject("C word 4", 11, 5, 4, 0, 0, 0);
    reg_write(REG_INJECT, inject_word(11, 0, 0, 0, 60, 0));
    wait_injection_done("C word 4 under replay");
    wait_fault(9, "W and C word 4");
    wait_fault(11, "C word 4 under replay");
    expect_counters("stops at a load", 0, 3, 1, -1, 2, 0, 0);
    expect_irq_status("stops at a load", 6'b011001);
    victims.push_back(10);
    victims.push_back(12);
    segment[10] = segment_at(sample_count) - 1;
    segment[12] = segment[10];

    // records over those segments, whose epochs come about every LANES segments
    limit = sample_count + longint'(2 * LANES) * SEGMENT_SAMPLES;
    do begin
      done = 1'b1;
      foreach (victims[i])
        if (latest(victims[i]).last_segment < segment[victims[i]])
          done = 1'b0;
      if (!done)
        wait_samples(256);
    end while (!done && sample_count < limit);
    foreach (victims[i])
      if (latest(victims[i]).last_segment < segment[victims[i]])
        fail($sformatf("reload_in_spread: channel %0d has no record from segment %0d on", victims[i],
                       segment[victims[i]]));
  endtask

  // late mismatch with pending rates, and two records in one engine's slots (R3, R7)
  task automatic run_late();
    int channels [$];
    int pair [$];
    channel_setup_t setup;
    real normal;
    real overhead;
    int segment;
    replay_possible = 1'b1;
    channel_range(2, 7, channels);
    channels.push_back(16);
    channels.push_back(17);

    // R7 with epochs of channel 0 at index 1020 and of channel 1 at index 1, every 4096 samples
    setup = standard_setup(0, 1'b0);
    setup.code_rate = 32'h3FF0_0000;
    setup.code_init = 10'd768;
    setup.code_phase = 32'h4CCC_CCCC;
    if (epoch_offset(restart_phase(setup.code_init, setup.code_phase, 0), setup.code_rate, 1024) != 1020)
      fail("R7 setup of channel 0");
    enable_channel(0, setup);
    setup = standard_setup(1, 1'b0);
    setup.code_rate = 32'h3FF0_0000;
    setup.code_init = 10'd1022;
    setup.code_phase = 32'hE666_6666;
    if (epoch_offset(restart_phase(setup.code_init, setup.code_phase, 0), setup.code_rate, 1024) != 1)
      fail("R7 setup of channel 1");
    enable_channel(1, setup);
    enable_standard(channels, 1'b0);
    pair.push_back(0);
    pair.push_back(1);
    wait_records(pair, 1, 4, "late");
    wait_records(channels, 1, 4, "late");
    if (latest(0).first_segment != latest(1).first_segment)
      fail($sformatf("R7 case not reached: channels 0 and 1 started in segments %0d and %0d",
                     latest(0).first_segment, latest(1).first_segment));

    // a mismatch in the last run cycle while the next channel has new rates pending, one residue target on
    // each of channels 2, 4 and 6, so that all three can fall in one segment
    for (int target = 0; target < 3; target++) begin
      reg_write(REG_INJECT, inject_word(2 + 2 * target, target, 0, 0, RUN_CYCLES - 1, 0));
      write_rate(3 + 2 * target, 1'b0, shadow_carrier_rate[3 + 2 * target] + 32'd40_000 + 32'(target));
      wait_injection_done("late mismatch");
      expect_counters("late mismatch", 0, 0, target + 1, target + 1, 0, 0, 0);
    end

    // engine 1, a mismatch in channel 16's last run cycle while channel 17 has new rates pending
    // the writes go where engine 1 has finished its two runs, so both meet the next segment's runs
    wait_position(400);
    reg_write(REG_INJECT, inject_word(16, 0, 0, 0, RUN_CYCLES - 1, 0));
    write_rate(17, 1'b0, shadow_carrier_rate[17] - 32'd35_000);
    expect_rate_pending(17, 1'b1, "engine 1 late mismatch");
    wait_injection_done("engine 1 late mismatch");
    wait_position(400);
    expect_rate_pending(17, 1'b0, "engine 1 late mismatch");
    expect_counters("engine 1 late mismatch", 0, 0, 4, 4, 0, 0, 0);

    // engine 1, a run that takes new rates fails twice after the next channel's load has begun
    // both replays keep the taken rates, and a rate written during the replays waits for the next segment
    wait_position(400);
    write_rate(16, 1'b0, shadow_carrier_rate[16] + 32'd52_000);
    reg_write(REG_INJECT, inject_word(16, 0, 0, 0, 200, 1));
    wait_injection_done("engine 1 take and replays");
    write_rate(16, 1'b1, shadow_code_rate[16] + 32'h0001_8000, 1'b1);
    expect_rate_pending(16, 1'b1, "engine 1 rate written in a replay");
    wait_position(400);
    expect_rate_pending(16, 1'b1, "engine 1 rate written in a replay, before the next segment");
    wait_position(400);
    expect_rate_pending(16, 1'b0, "engine 1 rate written in a replay, after the next segment");
    expect_counters("engine 1 take and replays", 0, 0, 6, 6, 0, 0, 0);
    wait_records(pair, 2, 10, "late");

    // R4 replay start seen on the stream, as the extra delay of channel 1's commit after channel 0's
    // the delay also holds the eight stages from ring read to registered mismatch, so the bound is 16 plus 8
    wait_more_records(pair, 1, 6, "replay start");
    normal = (record_time[1] - record_time[0]) / core_period;
    segment = latest(1).last_segment;
    wait_samples(longint'(3.5 * SEGMENT_SAMPLES) - (sample_count - record_sample[1]));
    reg_write(REG_INJECT, inject_word(1, 0, 0, 0, 100, 0));
    wait_more_records(pair, 1, 6, "replay start");
    if (latest(0).last_segment != segment + 4 || latest(1).last_segment != segment + 4 || !record_last[1][8])
      fail($sformatf("replay start case not reached: records in segments %0d and %0d", latest(0).last_segment,
                     latest(1).last_segment));
    else begin
      overhead = (record_time[1] - record_time[0]) / core_period - normal - 100.0;
      note($sformatf("replay of channel 1 delays its commit by %0.0f cycles beyond the flip cycle", overhead));
      if (overhead > 16.0 + 8.0)
        fail($sformatf("replay started %0.0f cycles after the flip, more than 16 plus 8 of pipeline", overhead));
    end
    expect_counters("late end", 0, 0, 7, 7, 0, 0, 0);
    foreach (channels[i])
      if (channels[i] >= 16 && resolved_take(channels[i], latest(channels[i]).carrier_rate.size() - 1) < 0)
        fail($sformatf("channel %0d: the take of its last rates is not resolved by its records", channels[i]));
    for (int c = 3; c <= 7; c += 2)
      if (resolved_take(c, latest(c).carrier_rate.size() - 1) < 0)
        fail($sformatf("channel %0d: the take of its last rates is not resolved by its records", c));
  endtask

  // one engine held in replays until the writer overruns it (R9 and the skip rule)
  task automatic run_overrun();
    int engine0 [$];
    int engine1 [$];
    int channel;
    logic [31:0] lost;
    longint limit;
    replay_possible = 1'b1;
    skips_allowed[0] = 1'b1;
    channel_range(0, CHANNELS_PER_ENGINE - 1, engine0);
    channel_range(CHANNELS_PER_ENGINE, CHANNELS_PER_ENGINE + 3, engine1);
    enable_standard(engine0, 1'b0);
    enable_standard(engine1, 1'b0);
    wait_records(engine0, 1, 4, "overrun");

    // two failed runs per arming, re-armed on the next channel as soon as it fires
    // a run aborts at its mismatch, so the flip goes late in the run to cost a whole run
    channel = 0;
    lost = 0;
    limit = sample_count + 10 * SEGMENT_SAMPLES;
    while (lost == 0 && sample_count < limit) begin
      reg_write(REG_INJECT, inject_word(channel, 0, 0, 0, RUN_CYCLES - 16, 1));
      wait_injection_done("overrun");
      channel = (channel + 1) % CHANNELS_PER_ENGINE;
      reg_read(REG_CNT_LOST, lost);
    end
    reg_write(REG_INJECT, 32'd0);
    if (lost == 0)
      fail("no segment lost after ten segments of replays");
    note($sformatf("overrun after %0d segments, CNT_LOST %0d", (sample_count - limit) / SEGMENT_SAMPLES + 10, lost));
    wait_more_records(engine0, 1, 8, "after overrun");
    wait_more_records(engine1, 1, 8, "after overrun");
    reg_read(REG_CNT_LOST, lost);
    if (lost < 32'(skips_inferred))
      fail($sformatf("CNT_LOST %0d below the %0d skips seen in records", lost, skips_inferred));
    expect_irq_status("overrun", 6'b010010);
    expect_counters("overrun", 0, 0, -1, -1, 0, -1, 0);
  endtask

  // stream backpressure with drops
  task automatic run_backpressure();
    int all [$];
    logic [31:0] dropped;
    int produced;
    drops_allowed = 1'b1;
    channel_range(0, 7, all);
    for (int c = CHANNELS_PER_ENGINE; c < CHANNELS_PER_ENGINE + 8; c++)
      all.push_back(c);
    enable_standard(all, 1'b0);
    wait_segments(0.5);
    ready_mode = 1;
    wait_segments(1);
    ready_mode = 2;
    ready_low_percent = 70;
    wait_segments(1.5);
    ready_mode = 1;
    wait_segments(0.5);
    ready_mode = 2;
    ready_low_percent = 30;
    wait_segments(1.5);
    ready_mode = 0;
    wait_segments(5);
    reg_read(REG_CNT_DROPPED, dropped);
    produced = 0;
    foreach (all[i])
      produced += latest(all[i]).last_epoch;
    note($sformatf("records produced %0d, received %0d, dropped %0d", produced, records_received, dropped));
    if (dropped == 0)
      fail("no record dropped under backpressure");
    if (records_received + int'(dropped) != produced)
      fail($sformatf("received %0d + dropped %0d != produced %0d", records_received, dropped, produced));
    expect_irq_status("backpressure", 6'b000100);
  endtask

  // rate updates during runs, during a replay, and a pair that straddles a take (R3)
  task automatic run_rates();
    int channels [$];
    logic [31:0] status;
    int take_replayed;
    int replay_segment;
    int single [$];
    int all [$];
    bit enabled [CHANNELS];
    int phase_channels [$] = '{0, 20};
    int resolved [$] = '{4, 5, 8};
    replay_possible = 1'b1;
    channel_range(0, 9, channels);
    channels.push_back(20);
    channels.push_back(21);
    for (int c = 28; c < CHANNELS; c++)
      channels.push_back(c);
    enable_standard(channels, 1'b0);
    wait_records(channels, 1, 4, "rates");

    // updates at random points of the runs
    for (int round = 0; round < 2; round++) begin
      foreach (channels[i]) begin
        int c;
        c = channels[i];
        if (c == 4 || c == 5 || c == 8)
          continue;
        write_rate(c, 1'b0, shadow_carrier_rate[c] - 32'd25_000 * 32'(round + 1));
        if (round == 0)
          write_rate(c, 1'b1, shadow_code_rate[c] + 32'h0001_0000);
      end
      wait_segments(1.6);
    end

    // armed as channel 4's record arrives, so it fires in the next segment, and written in the replay
    single.push_back(4);
    wait_more_records(single, 1, 8, "rates");
    reg_write(REG_INJECT, inject_word(4, 0, 0, 0, 60, 0));
    replay_segment = latest(4).last_segment + 1;
    wait_injection_done("rates in a replay");
    write_rate(4, 1'b0, shadow_carrier_rate[4] + 32'd77_000);
    write_rate(5, 1'b0, shadow_carrier_rate[5] + 32'd66_000);

    // a pair of writes around one take
    write_rate(8, 1'b0, shadow_carrier_rate[8] + 32'd90_000);
    status = 32'h1;
    for (int poll = 0; poll < 2000 && status[0]; poll++)
      reg_read(channel_address(8, CH_STATUS), status);
    if (status[0])
      fail("channel 8: RATE_PENDING never cleared");
    write_rate(8, 1'b1, shadow_code_rate[8] - 32'h0002_0000, 1'b1);

    wait_more_records(resolved, 1, 12, "rates");
    take_replayed = resolved_take(4, latest(4).carrier_rate.size() - 1);
    if (take_replayed < 0 || resolved_take(5, latest(5).carrier_rate.size() - 1) < 0)
      fail("rates written in a replay not resolved by the records");
    else if (take_replayed != replay_segment + 1)
      fail($sformatf("rates written in the replay of channel 4 in segment %0d taken in segment %0d",
                     replay_segment, take_replayed));
    if (resolved_take(8, latest(8).carrier_rate.size() - 1) < 0)
      fail("channel 8: straddling pair not resolved");

    // R3 RATE_PENDING of every channel, set by CARR_RATE and CODE_RATE alone and cleared by the take
    // the writes go late in a segment, after both engines have finished the previous one, so no take meets them
    channel_range(0, CHANNELS - 1, all);
    foreach (channels[i])
      enabled[channels[i]] = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_position(650);
      if (round > 0)
        foreach (all[i])
          expect_rate_pending(all[i], !enabled[all[i]], enabled[all[i]] ? "rates taken" : "rates of a disabled channel");

      // a write to another channel register leaves RATE_PENDING clear; the value written is the one read, so the
      // configuration is unchanged. Channel 13 is disabled and has had no rate write in this run.
      if (round == 0) begin
        reg_read(channel_address(13, CH_CARR_PHASE), status);
        reg_write(channel_address(13, CH_CARR_PHASE), status);
        expect_rate_pending(13, 1'b0, "after a CARR_PHASE write to a disabled channel");
      end
      if (round == 1)
        foreach (phase_channels[i]) begin
          reg_read(channel_address(phase_channels[i], CH_CARR_PHASE), status);
          reg_write(channel_address(phase_channels[i], CH_CARR_PHASE), status);
          expect_rate_pending(phase_channels[i], 1'b0, "after a CARR_PHASE write");
        end
      if (round < 2)
        foreach (all[i]) begin
          if (round == 0)
            write_rate(all[i], 1'b0, shadow_carrier_rate[all[i]] + 32'd5_000);
          else
            write_rate(all[i], 1'b1, shadow_code_rate[all[i]] + 32'h0000_8000);
          expect_rate_pending(all[i], 1'b1, (round == 0) ? "after a CARR_RATE write" : "after a CODE_RATE write");
        end
    end
    wait_more_records(channels, 1, 8, "rates after the pending checks");
    expect_counters("rates", 0, 0, 1, 1, 0, 0, 0);
  endtask

  // disable, new configuration and enable within one segment
  task automatic run_restart();
    int channels [$];
    int changed [$];
    channel_setup_t setup;
    logic [31:0] status;
    channel_range(0, 7, channels);
    channels.push_back(16);
    channels.push_back(17);
    enable_standard(channels, 1'b0);
    wait_records(channels, 1, 4, "restart");

    // new PRN and phases
    disable_channel(2);
    setup = standard_setup(2, 1'b0);
    setup.prn = 25;
    setup.code_init = 10'd900;
    setup.carrier_rate = -setup.carrier_rate;
    enable_channel(2, setup);
    reg_read(channel_address(2, CH_STATUS), status);
    if (status[1] !== 1'b1)
      note("RESTART_PENDING already clear after the enable write");

    // same configuration, restarted anyway
    disable_channel(16);
    enable_channel(16, standard_setup(16, 1'b0));

    // disabled for a while
    disable_channel(5);
    changed.push_back(2);
    changed.push_back(16);
    wait_records(changed, 2, 12, "restart");
    expect_read(channel_address(2, CH_STATUS), 32'h8, "CH_STATUS after restart");
    if (latest(5).records == 0)
      fail("channel 5 had no record");
    enable_channel(5, standard_setup(5, 1'b0));
    changed.delete();
    changed.push_back(5);
    wait_records(changed, 1, 6, "restart");
    expect_counters("restart", 0, 0, 0, 0, 0, 0, 0);
  endtask

  // The reset tests run on channels 0 to 5, 18 and 19, and one that follows another in the same run goes on
  // with the channels that are already running, from cleared counters.
  task automatic reset_traffic(input int channels [$], input string what);
    bit running;
    running = 1'b1;
    foreach (channels[i])
      if (!channel_enabled[channels[i]] || latest(channels[i]).records == 0)
        running = 1'b0;
    if (running) begin
      clear_counters();
      skips_inferred = 0;
      replay_possible = 1'b0;
      return;
    end
    enable_standard(channels, 1'b0);
    wait_records(channels, 1, 4, what);
  endtask

  function automatic bit reset_test(input string name);
    return name inside {"reset_core", "reset_hclk", "reset_hclk_data_phase", "reset_smp"};
  endfunction

  // Every channel register of each listed channel written and read back in the next transfer, back to back from
  // the first write on, with an unmapped read and a global register between. ENABLE stays 0, and RATE_PENDING is
  // left set, so the channels must be disabled and a core reset must follow.
  task automatic write_read_back(input int channels [$], input string what);
    logic [31:0] data;
    bit error;
    bit at_once;
    at_once = 1'b0;
    foreach (channels[i]) begin
      for (int index = 0; index < 6; index++) begin
        logic [11:0] address;
        logic [31:0] value;
        logic [31:0] expected;
        address = channel_address(channels[i], 12'(4 * index));
        value = $urandom;
        if (index == 0)
          value = value & 32'h0000_1F00;
        expected = (index == 1) ? {22'd0, value[9:0]} : value;
        ahb_transfer(address, 1'b1, value, 3'b010, data, error, at_once);
        at_once = 1'b1;
        if (error)
          fail($sformatf("%s: write of %h got ERROR", what, address));
        ahb_transfer(address, 1'b0, 32'd0, 3'b010, data, error, 1'b1);
        if (error || data !== expected)
          fail($sformatf("%s: %h reads %h in the transfer after its write of %h%s", what, address, data, expected,
                         error ? " with ERROR" : ""));
      end

      // RATE_PENDING from the rate writes, then an unmapped offset after a write
      ahb_transfer(channel_address(channels[i], CH_STATUS), 1'b0, 32'd0, 3'b010, data, error, 1'b1);
      if (error || data[31:4] !== 28'd0 || data[2:0] !== 3'b001)
        fail($sformatf("%s: CH_STATUS of channel %0d reads %h after its rate writes", what, channels[i], data));
      ahb_transfer(channel_address(channels[i], CH_CARR_PHASE), 1'b1, 32'h5A5A_0000 + 32'(i), 3'b010, data, error,
                   1'b1);
      ahb_transfer(channel_address(channels[i], 12'h01C), 1'b0, 32'd0, 3'b010, data, error, 1'b1);
      if (!error)
        fail($sformatf("%s: offset 1C of channel %0d completed OKAY", what, channels[i]));
      ahb_transfer(channel_address(channels[i], CH_CARR_PHASE), 1'b0, 32'd0, 3'b010, data, error, 1'b1);
      if (error || data !== 32'h5A5A_0000 + 32'(i))
        fail($sformatf("%s: CH_CARR_PHASE of channel %0d reads %h after an unmapped read", what, channels[i], data));
    end

    // unmapped addresses after an idle bus and back to back: a gap, offset 1C, and channels beyond the last
    for (int k = 0; k < 8; k++) begin
      logic [11:0] address;
      address = (k % 4 == 0) ? 12'h01C : (k % 4 == 1) ? channel_address(channels[0], 12'h01C)
              : (k % 4 == 2) ? channel_address(CHANNELS, CH_CTRL) : 12'hFFC;
      ahb_transfer(address, 1'b0, 32'd0, 3'b010, data, error);
      if (!error)
        fail($sformatf("%s: unmapped %h completed OKAY", what, address));
      ahb_transfer(address, 1'b0, 32'd0, 3'b010, data, error, 1'b1);
      if (!error)
        fail($sformatf("%s: unmapped %h completed OKAY back to back", what, address));
    end

    // a global register, which a write changes at the end of W0
    for (int k = 0; k < 2; k++) begin
      logic [5:0] value;
      value = k == 0 ? 6'h2A : 6'h3F;
      ahb_transfer(REG_IRQ_ENABLE, 1'b1, {26'd0, value}, 3'b010, data, error, 1'b1);
      ahb_transfer(REG_IRQ_ENABLE, 1'b0, 32'd0, 3'b010, data, error, 1'b1);
      if (error || data !== {26'd0, value})
        fail($sformatf("%s: IRQ_ENABLE reads %h in the transfer after its write of %h", what, data, value));
    end
  endtask

  // a reset of one domain alone in mid-traffic (R8 for the sample domain)
  task automatic run_reset_core();
    int channels [$];
    int all [$];
    logic [31:0] data;
    bit error;
    int tries;
    channel_range(0, 5, channels);
    channels.push_back(18);
    channels.push_back(19);
    reset_traffic(channels, "reset_core");
    write_read_back('{CHANNELS_PER_ENGINE - 2, CHANNELS - 2}, "reset_core write_read_back");

    // a transfer in flight when the core domain enters reset, while engine 1 reads the ring for channel 18
    wait_position(20);
    fork
      ahb_transfer(REG_SEGMENT, 1'b0, 32'd0, 3'b010, data, error);
      begin
        @(negedge hclk);
        @(negedge hclk);
        #3.0;
        rst_core_n = 1'b0;
      end
    join
    if (!error)
      fail("transfer in flight at the core reset completed OKAY");
    ahb_transfer(REG_ID, 1'b0, 32'd0, 3'b010, data, error);
    if (!error)
      fail("transfer during the core reset completed OKAY");
    wait_segments(0.4);
    @(negedge hclk);
    rst_core_n = 1'b1;
    start_core_era();
    ahb_transfer(REG_ID, 1'b0, 32'd0, 3'b010, data, error, 1'b1);
    if (!error)
      fail("first transfer after the core reset completed OKAY");
    tries = 0;
    while (error && tries < 40) begin
      ahb_transfer(REG_ID, 1'b0, 32'd0, 3'b010, data, error);
      tries++;
    end
    if (error || data !== ID_VALUE)
      fail($sformatf("ID after the core reset reads %h", data));
    expect_read(channel_address(0, CH_CTRL), 32'd0, "CH_CTRL after the core reset");
    foreach (channels[i])
      expect_read(channel_address(channels[i], CH_CARR_RATE), 32'd0, "CH_CARR_RATE after the core reset");
    channel_range(0, CHANNELS - 1, all);
    expect_channel_status(all, 4'b0000, 4'b1111, "CH_STATUS after the core reset");
    expect_counters("after the core reset", 0, 0, 0, 0, 0, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    enable_standard(channels, 1'b0);
    wait_records(channels, 1, 8, "after the core reset");
    core_reset_reads();
  endtask

  // A core reset asserted at 18 points 6.25 ns apart, from 2 ns to 108 ns after the hclk edge that raises the
  // request of a channel register read, which spans the crossing, W0 to W2 and the acknowledge's crossing back.
  // The read completes with ERROR, or with OKAY and the value written before it once its acknowledge has crossed.
  // Each reset is followed by a read of ID in the first cycle after the release.
  task automatic core_reset_reads();
    localparam int CHANNEL = 9;
    logic [31:0] data;
    bit error;
    int errors_seen;
    int okays_seen;
    real last_error;
    real first_okay;
    errors_seen = 0;
    okays_seen = 0;
    last_error = -1.0;
    first_okay = 1000.0;
    for (int trial = 0; trial < 18; trial++) begin
      logic [31:0] value;
      int tries;
      real delay;
      delay = 2.0 + 6.25 * real'(trial);
      value = {4'hC, 4'(trial), 24'($urandom)};
      reg_write(channel_address(CHANNEL, CH_CARR_PHASE), value);
      repeat (4) @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = channel_address(CHANNEL, CH_CARR_PHASE);
      hwrite = 1'b0;
      hsize = 3'b010;
      while (hready !== 1'b1)
        @(negedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      fork
        begin
          @(posedge hclk);
          #(delay);
          rst_core_n = 1'b0;
        end
        begin
          int waits;
          waits = 0;
          while (hready !== 1'b1 && waits < AHB_TIMEOUT) begin
            @(negedge hclk);
            waits++;
          end
          data = hrdata;
          error = (hresp === 1'b1);
          data_cycles = waits + 1;
        end
      join
      if (!error && data !== value)
        fail($sformatf("core reset %0.2f ns after a read's request: OKAY with %h, %h was written", delay, data, value));
      if (error) begin
        errors_seen++;
        last_error = delay;
      end else begin
        okays_seen++;
        if (delay < first_okay)
          first_okay = delay;
      end
      note($sformatf("reset_core: core reset %0.2f ns after a read's request, %s after %0d hclk cycles", delay,
                     error ? "error response" : "OKAY", data_cycles));
      wait_samples(4);
      @(negedge hclk);
      rst_core_n = 1'b1;
      start_core_era();
      tries = 0;
      do begin
        ahb_transfer(REG_ID, 1'b0, 32'd0, 3'b010, data, error, tries == 0);
        tries++;
      end while (error && tries < 40);
      if (error || data !== ID_VALUE)
        fail($sformatf("ID after a core reset in a read reads %h", data));
    end
    note($sformatf("reset_core: 18 reads cut by a core reset, %0d error responses up to %0.2f ns, %0d OKAY from %0.2f ns",
                   errors_seen, last_error, okays_seen, first_okay));
    if (errors_seen == 0)
      fail("reset_core: no read cut by a core reset got ERROR");
    if (okays_seen > 0 && first_okay < last_error)
      fail("reset_core: a read got OKAY with an earlier core reset than one that got ERROR");
    reg_write(REG_IRQ_ENABLE, 32'h3F);
  endtask

  task automatic run_reset_hclk();
    int channels [$];
    logic [31:0] data;
    bit error;
    replay_possible = 1'b1;
    channel_range(0, 5, channels);
    channels.push_back(18);
    channels.push_back(19);
    reset_traffic(channels, "reset_hclk");
    inject("reset_hclk", 3, 0, 0, 0, 30, 0);
    expect_irq_pin(1'b1, "before the hclk reset");
    wait_segments(0.6);

    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    if (hreadyout !== 1'b1)
      fail("hreadyout low while the bridge is in reset");
    if (irq !== 1'b0)
      fail("irq high while the hclk domain is in reset");
    wait_segments(0.3);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(channel_address(4, CH_CODE_RATE), 1'b0, 32'd0, 3'b010, data, error, 1'b1);
    if (error)
      fail("first transfer after the hclk reset got ERROR");
    else if (data !== shadow_code_rate[4])
      fail($sformatf("CH_CODE_RATE of channel 4 reads %h after the hclk reset, expected %h", data, shadow_code_rate[4]));
    expect_irq_pin(1'b1, "after the hclk reset");
    expect_read(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after the hclk reset");
    hclk_reset_writes();
    wait_more_records(channels, 1, 10, "after the hclk reset");
    expect_counters("reset_hclk", 0, 0, 1, 1, 0, 0, 0);
  endtask

  // F6: hresetn asserted at each core cycle from the take of a channel register write to the end of its W1,
  // then the next transfer started in the first cycle after the release, with other data to another channel
  task automatic hclk_reset_writes();
    localparam int WRITTEN = 10;
    localparam int NEXT = 11;
    bank_channel_t written;
    bank_channel_t next;
    logic [31:0] data;
    bit error;
    int performed;
    int lost;
    int pair [$];
    pair.push_back(WRITTEN);
    pair.push_back(NEXT);
    written = bank_reset();
    next = bank_reset();
    reg_write(channel_address(WRITTEN, CH_CARR_PHASE), 32'd0);
    reg_write(channel_address(NEXT, CH_CODE_PHASE), 32'd0);
    performed = 0;
    lost = 0;
    for (int trial = 0; trial < 16; trial++) begin
      logic [31:0] value;
      logic [31:0] next_value;
      bank_channel_t done;
      value = {4'hA, 4'(trial), 24'($urandom)};
      next_value = {4'h5, 4'(trial), 24'($urandom)};
      done = bank_write(written, OFFSET_CARR_PHASE, value);

      // after an idle bus the acknowledge is low, so the edge after the address phase raises the request
      repeat (4) @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = channel_address(WRITTEN, CH_CARR_PHASE);
      hwrite = 1'b1;
      hsize = 3'b010;
      while (hready !== 1'b1)
        @(negedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = value;
      @(posedge hclk);

      // the request reaches the core 12.5 to 25 ns after this edge and W1 ends 37.5 ns later
      #(2.0 + 6.25 * real'(trial));
      hresetn = 1'b0;
      @(negedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_transfer(channel_address(NEXT, CH_CODE_PHASE), 1'b1, next_value, 3'b010, data, error, 1'b1);
      if (error)
        fail($sformatf("hclk reset trial %0d: the first transfer after the release got ERROR", trial));
      next = bank_write(next, OFFSET_CODE_PHASE, next_value);

      // the interrupted write is performed once or not at all, and never with the next transfer's data
      reg_read(channel_address(WRITTEN, CH_CARR_PHASE), data);
      if (data === done.fields.carrier_phase) begin
        written = done;
        performed++;
      end else if (data === written.fields.carrier_phase)
        lost++;
      else
        fail($sformatf("hclk reset %0.2f ns after the request: CH_CARR_PHASE of channel %0d reads %h, the model gives %h or %h",
                       2.0 + 6.25 * real'(trial), WRITTEN, data, written.fields.carrier_phase, done.fields.carrier_phase));
      expect_read(channel_address(NEXT, CH_CODE_PHASE), next.fields.code_phase, "transfer after an hclk reset");
      expect_channel_status(pair, channel_status(written, 1'b0, 1'b0), 4'b1111, "CH_STATUS after an hclk reset in a write");
    end
    note($sformatf("reset_hclk: 16 writes cut by hresetn, %0d performed and %0d not", performed, lost));
    if (performed == 0 || lost == 0)
      fail("reset_hclk: the resets did not fall on both sides of the request's crossing");
  endtask

  // hresetn asserted 0 to 9 hclk cycles into the data phase of a write, for 1 to 3 cycles, with the master reset
  // with it and a write or a read started in the first cycle after the release. The acknowledge of the cut
  // write can still be on its way back then.
  task automatic run_reset_hclk_data_phase();
    localparam int CUT = 12;
    localparam int NEXT = 13;
    real fractions [4] = '{4.0, 9.0, 13.0, 17.0};
    int channels [$];
    logic [31:0] cut_state;
    logic [31:0] next_state;
    logic [31:0] data;
    bit error;
    int performed;
    int lost;
    channel_range(0, 5, channels);
    channels.push_back(18);
    channels.push_back(19);
    reset_traffic(channels, "reset_hclk_data_phase");
    cut_state = 32'd0;
    next_state = $urandom;
    reg_write(channel_address(CUT, CH_CARR_PHASE), cut_state);
    reg_write(channel_address(NEXT, CH_CARR_PHASE), next_state);
    performed = 0;
    lost = 0;
    for (int trial = 0; trial < 60; trial++) begin
      int placement;
      int length;
      bit write;
      real delay;
      logic [31:0] value;
      logic [31:0] next_value;
      int cycles;
      string where;
      placement = trial % 10;
      length = 1 + (trial / 10) % 3;
      write = (trial < 30);
      delay = 20.0 * real'(placement) + fractions[trial % 4];
      value = {4'h9, 4'(trial % 16), 24'($urandom)};
      next_value = {4'h6, 4'(trial % 16), 24'($urandom)};
      where = $sformatf("hresetn %0.0f ns after a write's address phase, %0d cycles long, then a ", delay, length);
      if (write)
        where = {where, "write"};
      else
        where = {where, "read"};

      // the cut write after an idle bus, the reset timed from its address phase edge
      repeat (2) @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = channel_address(CUT, CH_CARR_PHASE);
      hwrite = 1'b1;
      hsize = 3'b010;
      while (hready !== 1'b1)
        @(negedge hclk);
      @(posedge hclk);
      fork
        begin
          @(negedge hclk);
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
          hwdata = value;
        end
        begin
          #(delay);
          hresetn = 1'b0;
          #(20.0 * real'(length) - 8.0);
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      ahb_transfer(channel_address(NEXT, CH_CARR_PHASE), write, next_value, 3'b010, data, error, 1'b1);
      cycles = data_cycles;
      if (error)
        fail($sformatf("%s: ERROR", where));
      else if (!write && data !== next_state)
        fail($sformatf("%s: the read returns %h after %0d cycles, the register holds %h", where, data, cycles,
                       next_state));

      // the next write performed with its own data, the cut write once or not at all
      reg_read(channel_address(NEXT, CH_CARR_PHASE), data);
      if (write && data !== next_value)
        fail($sformatf("%s: the write of %h completed after %0d cycles, and the register reads %h", where, next_value,
                       cycles, data));
      next_state = data;
      reg_read(channel_address(CUT, CH_CARR_PHASE), data);
      if (data === value)
        performed++;
      else if (data === cut_state)
        lost++;
      else
        fail($sformatf("%s: the cut write's register reads %h, neither %h before it nor %h written", where, data,
                       cut_state, value));
      cut_state = data;
    end
    note($sformatf("reset_hclk_data_phase: 60 writes cut by hresetn, %0d performed and %0d not", performed, lost));
    if (performed == 0 || lost == 0)
      fail("reset_hclk_data_phase: the resets did not fall on both sides of the request's crossing");

    // a second hresetn while a transfer taken in the first cycle after the release still waits
    for (int length = 1; length <= 2; length++) begin
      string where;
      where = $sformatf("a write taken in the first cycle after hresetn, then hresetn again for %0d cycles", length);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (3) @(negedge hclk);
      hresetn = 1'b1;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = channel_address(CUT, CH_CARR_PHASE);
      hwrite = 1'b1;
      hsize = 3'b010;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = ~cut_state;
      hresetn = 1'b0;
      repeat (length) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1)
          fail($sformatf("%s: hreadyout is %b in the second reset", where, hreadyout));
      end
      hresetn = 1'b1;
      reg_read(channel_address(CUT, CH_CARR_PHASE), data);
      if (data !== cut_state)
        fail($sformatf("%s: the register reads %h, and the cut write of %h was never taken by the core", where, data,
                       ~cut_state));
    end
  endtask

  // hresetn into a write's crossing with clk_core at 300 ns, then a write or a read to the other bank in the first
  // cycle after the release. At this period the next request is raised before the core's next edge, so the core
  // would see the two requests as one high level if the bridge did not wait for the returned request to fall.
  task automatic run_reset_hclk_slow_core();
    localparam int CUT = 14;
    localparam int NEXT = 30;
    localparam real SLOW_PERIOD = 300.0;
    real normal_period;
    int saved_min [5];
    int saved_max [5];
    int saved_count [5];
    logic [31:0] cut_state;
    logic [31:0] next_state;
    logic [31:0] data;
    bit error;
    int performed;
    int lost;
    cut_state = {4'h3, 28'($urandom)};
    next_state = {4'hC, 28'($urandom)};
    reg_write(channel_address(CUT, CH_CARR_PHASE), cut_state);
    reg_write(channel_address(NEXT, CH_CODE_PHASE), next_state);

    // slow core, with no channel enabled
    // The data phase figures hold at the stated clocks, so the transfers at the slow period are left out of them.
    saved_min = data_min;
    saved_max = data_max;
    saved_count = data_count;
    normal_period = core_period;
    core_period = SLOW_PERIOD;
    repeat (2) @(posedge clk_core);

    performed = 0;
    lost = 0;
    for (int trial = 0; trial < 14; trial++) begin
      int placement;
      int length;
      bit write;
      logic [31:0] value;
      logic [31:0] next_value;
      string where;
      placement = trial / 2;
      length = 1 + placement % 2;
      write = (trial % 2 == 0);
      value = {4'hA, 4'(trial), 24'($urandom)};
      next_value = {4'h5, 4'(trial), 24'($urandom)};
      if (placement == 0)
        where = "hresetn 20 ns after a write's request";
      else
        where = $sformatf("hresetn 20 ns after the request's core edge %0d", placement - 1);
      where = {where, $sformatf(", %0d cycles long, then a ", length)};
      if (write)
        where = {where, "write"};
      else
        where = {where, "read"};

      // the cut write after an idle bus, its request raised some 40 ns after a core edge
      repeat (4) @(posedge clk_core);
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = channel_address(CUT, CH_CARR_PHASE);
      hwrite = 1'b1;
      hsize = 3'b010;
      while (hready !== 1'b1)
        @(negedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = value;
      @(posedge hclk);

      // placement 0 falls before the core samples the request, 3 to 5 from its take to the end of W2
      repeat (placement) @(posedge clk_core);
      #20.0;
      hresetn = 1'b0;
      repeat (length) @(negedge hclk);
      hresetn = 1'b1;
      ahb_transfer(channel_address(NEXT, CH_CODE_PHASE), write, next_value, 3'b010, data, error, 1'b1);
      if (error)
        fail($sformatf("%s: ERROR", where));
      else if (!write && data !== next_state)
        fail($sformatf("%s: the read returns %h, the register holds %h", where, data, next_state));

      // the next write performed with its own data, the cut write once or not at all
      reg_read(channel_address(NEXT, CH_CODE_PHASE), data);
      if (write && data !== next_value)
        fail($sformatf("%s: the write of %h completed, and the register reads %h", where, next_value, data));
      next_state = data;
      reg_read(channel_address(CUT, CH_CARR_PHASE), data);
      if (data === value)
        performed++;
      else if (data === cut_state)
        lost++;
      else
        fail($sformatf("%s: the cut write's register reads %h, neither %h before it nor %h written", where, data,
                       cut_state, value));
      cut_state = data;
    end

    core_period = normal_period;
    repeat (2) @(posedge clk_core);
    data_min = saved_min;
    data_max = saved_max;
    data_count = saved_count;
    note($sformatf("reset_hclk_slow_core: 14 writes cut by hresetn, %0d performed and %0d not", performed, lost));
    if (performed == 0 || lost == 0)
      fail("reset_hclk_slow_core: the resets did not fall on both sides of the request's crossing");
  endtask

  // a sample reset of 40 samples from now, with a read of STATUS during it and in the first cycle after it
  task automatic sample_reset(output int lost_segment);
    logic [31:0] data;
    bit error;
    smp_rst_n = 1'b0;
    lost_segment = segment_at(sample_count - 1);
    segment_lost[lost_segment] = 1'b1;
    note($sformatf("sample reset in segment %0d", lost_segment));
    wait_samples(40);
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b1)
      fail("STATUS does not show the sample reset");
    @(negedge hclk);
    smp_rst_n = 1'b1;
    omap_add(lost_segment + 1, sample_count - 8, sample_count + 32);
    ahb_transfer(REG_STATUS, 1'b0, 32'd0, 3'b010, data, error, 1'b1);
    if (error)
      fail("first transfer after the sample reset got ERROR");
  endtask

  task automatic run_reset_smp();
    int channels [$];
    int lost_segment;
    int enabled;
    channel_range(0, 5, channels);
    channels.push_back(18);
    channels.push_back(19);
    reset_traffic(channels, "reset_smp");
    wait_position(500);
    sample_reset(lost_segment);
    enabled = channels.size();
    wait_more_records(channels, 1, 10, "after the sample reset");
    foreach (channels[i])
      if (latest(channels[i]).last_segment <= lost_segment)
        fail($sformatf("channel %0d has no record after the lost segment", channels[i]));
    expect_read(REG_STATUS, 32'h3, "STATUS after the sample reset");
    expect_counters("reset_smp", 0, 0, 0, 0, 0, enabled, 0);
    expect_irq_status("reset_smp", 6'b000010);
    if (skips_inferred != enabled)
      fail($sformatf("%0d channel segments skipped in records, expected %0d", skips_inferred, enabled));
  endtask

  // A segment lost to a sample reset that begins at one channel's epoch: the channel's last sample before it is at
  // chip 1022 and its first at chip 0, so the skip must take the previous-chip bit from the state word it loads
  // (bit 50) to count that epoch and clear the sums. At R = 3 x 2^30 / LANES and F = 0, sample s is at
  // floor(3 x s / (4 x LANES)) chips from the start, so a chip step falls between each two segments, which are
  // 768 / LANES chips apart. From CODE_INIT 894 the channel's second epoch falls at the first sample of its segment
  // SKIP_EPOCH_RELATIVE (its first segment is 0), since 894 + 1,152 = 2 x 1,023, and its first 1,023 chips earlier,
  // in its segment 0 at four lanes and 1 at eight. Channels 0 and 2, before and after it on engine 0, are standard
  // ones, so the write-back before the skip's load is another channel's, whose previous-chip bit is 0.
  localparam int SKIP_EPOCH_CHANNEL = 1;
  localparam int SKIP_EPOCH_RELATIVE = 1152 * LANES / 768;

  task automatic run_skip_at_epoch();
    int channels [$];
    channel_setup_t setup;
    int target;
    int lost_segment;
    logic [31:0] data;
    logic [255:0] record;
    channels = '{0, SKIP_EPOCH_CHANNEL, 2, 16};
    skips_inferred = 0;
    wait_position(100);
    foreach (channels[i]) begin
      setup = standard_setup(channels[i], 1'b0);
      if (channels[i] == SKIP_EPOCH_CHANNEL) begin
        setup.code_phase = 32'd0;
        setup.code_rate = 32'hC000_0000 / 32'(LANES);
        setup.code_init = 10'd894;
      end
      enable_channel(channels[i], setup);
    end
    wait_records(channels, 1, 3 * LANES, "skip_at_epoch");
    target = latest(SKIP_EPOCH_CHANNEL).first_segment + SKIP_EPOCH_RELATIVE;
    if (segment_at(sample_count) >= target)
      fail($sformatf("skip_at_epoch: segment %0d reached before the first records, the epoch's segment is %0d",
                     segment_at(sample_count), target));
    while (segment_at(sample_count) < target)
      wait_samples(64);
    wait_position(500);
    sample_reset(lost_segment);
    if (lost_segment != target)
      fail($sformatf("skip_at_epoch: sample reset in segment %0d, the epoch's segment is %0d", lost_segment, target));
    wait_more_records(channels, 1, 5 * LANES, "after the skip at an epoch");
    foreach (channels[i])
      if (latest(channels[i]).last_segment <= lost_segment)
        fail($sformatf("channel %0d has no record after the lost segment", channels[i]));
    record = record_last[SKIP_EPOCH_CHANNEL];
    if (record[17:10] !== 8'd3 || record[6] !== 1'b1)
      fail($sformatf("skip_at_epoch: record after the skip has epoch count %0d and LOST %b, expected 3 and 1",
                     record[17:10], record[6]));
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b0)
      fail("skip_at_epoch: STATUS shows the sample reset after its release");
    expect_counters("skip_at_epoch", 0, 0, 0, 0, 0, channels.size(), 0);
    expect_irq_status("skip_at_epoch", 6'b000010);
    if (skips_inferred != channels.size())
      fail($sformatf("%0d channel segments skipped in records, expected %0d", skips_inferred, channels.size()));
  endtask

  // take grid
  // While an engine keeps up with the writer, the takes of the runs after its first run in a segment fall
  // RUN_CYCLES apart, at a fixed distance from the sample edge that completes the segment. The bench finds that
  // distance with rate writes and places each trial write at an offset from it, counted in hclk cycles. The
  // take edge itself is not visible at the ports, so every outcome is held to the model's two outcomes of a
  // write that lands before the edge or in it, and a trial is compared with a rate write placed at the same
  // offset of another take in the same segment.
  localparam int READ_OFFSET = 40;
  realtime segment_ref;
  int ref_segment = -1;
  real take_delay_ns = 480.0;

  typedef struct {
    int segment;
    int position;
    int channel;
    int offset;
    bit later;
    incarnation run;
  } probe_t;

  probe_t probes [$];

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // the sample edge that takes the last sample of the segment being written
  task automatic wait_segment_complete();
    int segment;
    longint target;
    segment = segment_at(sample_count);
    target = segment_base(segment) + SEGMENT_SAMPLES;
    while (sample_count < target)
      @(posedge smp_clk);
    ref_segment = segment;
    segment_ref = $realtime;
  endtask

  function automatic realtime slot_time(input int position, input int offset);
    return segment_ref + take_delay_ns + real'((position - 1) * RUN_CYCLES) * core_period + 20.0 * real'(offset);
  endfunction

  task automatic read_status(input int channel, output logic [3:0] status);
    logic [31:0] data;
    reg_read(channel_address(channel, CH_STATUS), data);
    if (data[31:4] !== 28'd0)
      fail($sformatf("CH_STATUS of channel %0d reads %h", channel, data));
    status = data[3:0];
  endtask

  // a carrier rate write at an offset from a take, told apart by RATE_PENDING once the take has passed
  task automatic rate_probe(input int channel, input int position, input int offset, output bit later);
    logic [3:0] status;
    int version;
    later = 1'b0;
    if ($realtime > slot_time(position, offset) - 10.0) begin
      fail($sformatf("rate probe of channel %0d at take %0d offset %0d issued late", channel, position, offset));
      return;
    end
    wait_until(slot_time(position, offset));
    write_rate(channel, 1'b0, shadow_carrier_rate[channel] + 32'd2_000 + 32'($urandom_range(0, 4_000)));
    version = latest(channel).carrier_rate.size() - 1;
    wait_until(slot_time(position, READ_OFFSET));
    read_status(channel, status);
    later = status[0];
    latest(channel).fixed_take[version] = ref_segment + int'(later);
    probes.push_back('{ref_segment, position, channel, offset, later, latest(channel)});
  endtask

  // the first offset from which every probe of a list is taken at the next segment, or a value out of range
  function automatic int probe_boundary(input int first, input int last, output bit monotone);
    int boundary;
    boundary = 1000;
    monotone = 1'b1;
    for (int i = first; i < last; i++)
      if (probes[i].later && probes[i].offset < boundary) begin
        boundary = probes[i].offset;
        for (int j = first; j < last; j++)
          if (!probes[j].later && probes[j].offset > boundary && probes[j].segment == probes[i].segment)
            monotone = 1'b0;
      end
    return boundary;
  endfunction

  // the channels of the take grid: engine 0 runs 8 channels, engine 1 six, so the two engines' last takes differ
  int window0 [$];
  int window1 [$];
  bit window_ready = 1'b0;

  function automatic channel_setup_t window_channel_setup(input int channel);
    channel_setup_t setup;
    setup = standard_setup(channel, 1'b0);
    setup.code_init = 10'(1010 - channel % 8);
    return setup;
  endfunction

  task automatic window_setup();
    int all [$];
    if (window_ready)
      return;
    replay_possible = 1'b1;
    channel_range(0, 7, window0);
    channel_range(CHANNELS_PER_ENGINE, CHANNELS_PER_ENGINE + 5, window1);
    all = {window0, window1};
    foreach (all[i])
      enable_channel(all[i], window_channel_setup(all[i]));
    wait_records(all, 1, 4, "take grid");
    window_ready = 1'b1;
  endtask

  // rate probes in the takes from position 1 on, engines alternating by position and segment
  task automatic probe_segment(input int offsets [$], input int positions [$]);
    bit later;
    wait_segment_complete();
    foreach (positions[i]) begin
      int position;
      int channel;
      position = positions[i];
      channel = ((position + ref_segment) % 2 == 0 || position > 5) ? window0[position] : window1[position];
      rate_probe(channel, position, offsets[i], later);
    end
  endtask

  // V1: rate writes from before to after the take, both engines
  task automatic run_rate_take_window();
    int offsets [$];
    int positions [$];
    int boundary;
    bit monotone;
    int first;
    window_setup();
    channel_range(2, 7, positions);

    // coarse search for the take edge, moved on if the range misses it
    for (int attempt = 0; attempt < 3; attempt++) begin
      first = probes.size();
      for (int half = 0; half < 2; half++) begin
        offsets.delete();
        for (int i = 0; i < 6; i++)
          offsets.push_back(-24 + 8 * i + 4 * half);
        probe_segment(offsets, positions);
      end
      boundary = probe_boundary(first, probes.size(), monotone);
      if (!monotone)
        fail("rate_take_window: a later rate write was taken at an earlier take");
      if (boundary > -24 && boundary < 1000)
        break;
      take_delay_ns += (boundary == -24) ? -800.0 : 800.0;
      note($sformatf("rate_take_window: take edge outside the range, delay now %0.1f ns", take_delay_ns));
    end
    if (boundary <= -24 || boundary >= 1000)
      fail("rate_take_window: the take edge was not found");
    else
      take_delay_ns += 20.0 * real'(boundary - 2);

    // fine sweep, every hclk cycle from three before the edge to three after it on both engines
    for (int round = 0; round < 2; round++) begin
      first = probes.size();
      offsets = '{-3, -2, -1, 0, 1, 2, 3};
      offsets.shuffle();
      offsets = offsets[0:5];
      probe_segment(offsets, positions);
      boundary = probe_boundary(first, probes.size(), monotone);
      if (!monotone)
        fail($sformatf("rate_take_window: a later rate write was taken at an earlier take in segment %0d",
                       ref_segment));
      if (boundary >= -3 && boundary <= 3)
        take_delay_ns += 20.0 * real'(boundary);
    end
    note($sformatf("rate_take_window: writes from %0.1f ns after the segment's last sample are taken at the next segment",
                   take_delay_ns));
    window_check("rate_take_window");
  endtask

  // records of the probed channels, which show each probe's rate in use from the take that RATE_PENDING gave
  task automatic window_check(input string what);
    int earlier;
    int later;
    earlier = 0;
    later = 0;
    foreach (probes[i])
      if (probes[i].offset >= -3 && probes[i].offset <= 3) begin
        if (probes[i].later)
          later++;
        else
          earlier++;
      end
    note($sformatf("%s: %0d rate writes, %0d near the take edge of which %0d taken at once and %0d at the next segment",
                   what, probes.size(), earlier + later, earlier, later));
    if (earlier == 0 || later == 0)
      fail($sformatf("%s: the writes near the take edge did not fall on both sides of it", what));
  endtask

  // window trials on an engine's last take, each beside a rate probe at the same offset of the take before
  typedef enum {
    TRIAL_DISABLE_RUN,
    TRIAL_ENABLE,
    TRIAL_DISABLE_RESTART,
    TRIAL_PHASE_RELOAD
  } trial_kind_t;

  typedef struct {
    trial_kind_t kind;
    int segment;
    int channel;
    int offset;
    bit probe_after;
    int old_index;
    int new_index;
  } phase_trial_t;

  phase_trial_t phase_trials [$];
  int trial_count [4];
  int trial_after [4];

  function automatic string trial_name(input trial_kind_t kind);
    case (kind)
      TRIAL_DISABLE_RUN: return "enable_take_window disable";
      TRIAL_ENABLE: return "enable_take_window enable";
      TRIAL_DISABLE_RESTART: return "disable_window";
      default: return "restart_replay_fields phase";
    endcase
  endfunction

  function automatic bank_channel_t status_channel(input logic [3:0] status, input bit enable);
    bank_channel_t channel;
    channel = bank_reset();
    channel.enable = enable;
    channel.rate_pending = status[0];
    channel.restart_pending = status[1];
    channel.active = status[3];
    return channel;
  endfunction

  // prepare the trial channel early in the segment, before the grid's takes
  task automatic prepare_trial(input trial_kind_t kind, input int channel, input int x_channel);
    case (kind)
      TRIAL_DISABLE_RUN: write_rate(channel, 1'b0, shadow_carrier_rate[channel] + 32'd1_500);
      TRIAL_ENABLE:
        if (channel_enabled[channel])
          disable_channel(channel);
      TRIAL_DISABLE_RESTART: restart_again(channel);
      default: begin
        reg_write(REG_INJECT, inject_word(x_channel, 0, 0, 0, 2, 0));
        restart_again(channel);
      end
    endcase
  endtask

  task automatic window_trial(input trial_kind_t kind, input int probe_channel, input int channel, input int position,
                              input int offset);
    logic [3:0] before_status;
    logic [3:0] after_status;
    logic [3:0] expect_before;
    logic [3:0] expect_after;
    logic [4:0] register;
    logic [31:0] data;
    bank_channel_t state;
    bank_channel_t next_before;
    bank_channel_t next_after;
    take_t take_before;
    take_t take_after;
    bit probe_after;
    bit later;
    int version;
    read_status(channel, before_status);
    state = status_channel(before_status, channel_enabled[channel]);
    case (kind)
      TRIAL_DISABLE_RUN: begin
        register = OFFSET_CTRL;
        data = 32'd0;
      end
      TRIAL_ENABLE: begin
        register = OFFSET_CTRL;
        data = ctrl_word(channel_setup[channel].prn, 1'b1);
      end
      TRIAL_DISABLE_RESTART: begin
        register = OFFSET_CTRL;
        data = 32'd0;
      end
      default: begin
        register = OFFSET_CARR_PHASE;
        data = channel_setup[channel].carrier_phase ^ 32'h5A5A_0000;
      end
    endcase
    take_before = take_with_write(state, 1'b0, 1'b0, register, data, 1'b1, next_before);
    take_after = take_with_write(state, 1'b0, 1'b0, register, data, 1'b0, next_after);
    expect_before = channel_status(next_before, 1'b0, take_before.outcome == TAKE_RESTART);
    expect_after = channel_status(next_after, 1'b0, take_after.outcome == TAKE_RESTART);

    rate_probe(probe_channel, position - 1, offset, probe_after);
    wait_until(slot_time(position, offset));
    version = -1;
    case (kind)
      TRIAL_DISABLE_RUN, TRIAL_DISABLE_RESTART: disable_channel(channel);
      TRIAL_ENABLE: begin
        channel_setup_t setup;
        setup = channel_setup[channel];
        setup.carrier_rate = shadow_carrier_rate[channel];
        setup.code_rate = shadow_code_rate[channel];
        supersede(channel);
        void'(add_incarnation(channel, setup, sample_count));
        reg_write(channel_address(channel, CH_CTRL), data);
        channel_enabled[channel] = 1'b1;
      end
      default: begin
        channel_setup_t setup;
        phase_trial_t trial;
        setup = channel_setup[channel];
        setup.carrier_rate = shadow_carrier_rate[channel];
        setup.code_rate = shadow_code_rate[channel];
        setup.carrier_phase = data;
        reg_write(channel_address(channel, CH_CARR_PHASE), data);
        channel_setup[channel] = setup;
        void'(add_incarnation(channel, setup, latest(channel).enable_start));
        trial.kind = kind;
        trial.segment = ref_segment;
        trial.channel = channel;
        trial.offset = offset;
        trial.probe_after = probe_after;
        trial.old_index = channel_runs[channel].size() - 2;
        trial.new_index = channel_runs[channel].size() - 1;
        phase_trials.push_back(trial);
      end
    endcase
    if (kind == TRIAL_DISABLE_RUN)
      version = latest(channel).carrier_rate.size() - 1;
    wait_until(slot_time(position, READ_OFFSET));
    read_status(channel, after_status);
    trial_count[kind]++;
    if (kind == TRIAL_PHASE_RELOAD)
      return;

    // both outcomes of the model, and the one that the rate write at the same offset says
    if (after_status !== expect_before && after_status !== expect_after) begin
      fail($sformatf("%s: channel %0d at offset %0d reads CH_STATUS %b, the model gives %b before the take edge and %b in it",
                     trial_name(kind), channel, offset, after_status, expect_before, expect_after));
      return;
    end
    later = (after_status === expect_after) && (expect_after !== expect_before);
    if (later)
      trial_after[kind]++;
    if (kind == TRIAL_ENABLE ? (probe_after && !later) : (probe_after != later))
      fail($sformatf("%s: channel %0d at offset %0d of segment %0d gives the outcome %s the take edge, the rate write at that offset %s",
                     trial_name(kind), channel, offset, ref_segment, later ? "in" : "before",
                     probe_after ? "in or after it" : "before it"));
    if (version >= 0)
      latest(channel).fixed_take[version] = ref_segment + int'(!later);
    note($sformatf("%s: channel %0d offset %0d segment %0d CH_STATUS %b -> %b, %s the take edge", trial_name(kind),
                   channel, offset, ref_segment, before_status, after_status, later ? "in" : "before"));
  endtask

  // V2, F4 and the take edge part of F1, on engine 0's take 7 and engine 1's take 5
  int trial_round = 0;

  task automatic run_window_trials(input int segments);
    trial_kind_t plan0 [$];
    trial_kind_t plan1 [$];
    int offsets [$];
    int extra [$];
    bit later;
    plan0 = '{TRIAL_DISABLE_RUN, TRIAL_ENABLE, TRIAL_DISABLE_RESTART, TRIAL_ENABLE};
    plan1 = '{TRIAL_DISABLE_RUN, TRIAL_ENABLE, TRIAL_PHASE_RELOAD, TRIAL_DISABLE_RESTART, TRIAL_DISABLE_RUN, TRIAL_ENABLE,
              TRIAL_ENABLE, TRIAL_PHASE_RELOAD};
    offsets = '{-2, 1, -1, 2, 0, 3, -3, 1, -1, 0};
    for (int count = 0; count < segments; count++) begin
      int round;
      trial_kind_t kind0;
      trial_kind_t kind1;
      int offset0;
      int offset1;
      round = trial_round++;
      kind0 = (round == 0) ? TRIAL_DISABLE_RUN : plan0[1 + (round - 1) % 3];
      kind1 = plan1[round % plan1.size()];
      offset0 = offsets[round % offsets.size()];
      offset1 = offsets[(round + 5) % offsets.size()];
      wait_segment_complete();
      for (int engine = 1; engine >= 0; engine--)
        prepare_trial(engine ? kind1 : kind0, engine ? window1[5] : window0[7], engine ? window1[4] : -1);
      rate_probe((round % 2 == 0) ? window0[2] : window1[2], 2, offsets[(round + 2) % offsets.size()], later);

      // engine 1's take 5 comes before engine 0's take 7
      for (int engine = 1; engine >= 0; engine--) begin
        window_trial(engine ? kind1 : kind0,
                     engine ? ((kind1 == TRIAL_PHASE_RELOAD) ? window1[3] : window1[4]) : window0[6],
                     engine ? window1[5] : window0[7], engine ? 5 : 7, engine ? offset1 : offset0);
        if (engine == 1 && kind1 == TRIAL_PHASE_RELOAD)
          wait_injection_done("restart_replay_fields reload");
      end
    end
    for (int kind = 0; kind < 3; kind++)
      note($sformatf("%s: %0d trials, %0d with the outcome of a write in the take edge", trial_name(trial_kind_t'(kind)),
                     trial_count[kind], trial_after[kind]));
  endtask

  // the phase trials, once their records have come: the record tells which phase the restart used
  task automatic check_phase_trials();
    foreach (phase_trials[i]) begin
      phase_trial_t trial;
      bit used_old;
      bit used_new;
      trial = phase_trials[i];
      used_old = channel_runs[trial.channel][trial.old_index].records > 0;
      used_new = channel_runs[trial.channel][trial.new_index].records > 0;
      if (used_old == used_new)
        fail($sformatf("restart_replay_fields: channel %0d restarted in segment %0d has %s", trial.channel,
                       trial.segment, used_old ? "records of both phases" : "no record of either phase"));
      else if (used_old != trial.probe_after)
        fail($sformatf("restart_replay_fields: CARR_PHASE written at offset %0d of segment %0d was %s by the restart, the rate write at that offset %s the take edge",
                       trial.offset, trial.segment, used_new ? "used" : "not used",
                       trial.probe_after ? "in or after" : "before"));
      else
        note($sformatf("restart_replay_fields: CARR_PHASE at offset %0d %s", trial.offset,
                       used_new ? "taken by the restart" : "left for the next restart"));
    end
  endtask


  // a record of each probed channel from the probe's take on, so that every probe's rate has been seen in use
  task automatic window_records();
    longint limit;
    int unseen;
    int left;
    limit = sample_count + 6 * SEGMENT_SAMPLES;
    do begin
      unseen = 0;
      left = 0;
      foreach (probes[i])
        if (probes[i].run.last_segment < probes[i].segment + int'(probes[i].later)) begin
          if (probes[i].run.disable_sample >= 0 || probes[i].run.stop_sample >= 0 || probes[i].run.dead)
            left++;
          else
            unseen++;
        end
      if (unseen > 0)
        wait_samples(256);
    end while (unseen > 0 && sample_count < limit);
    if (unseen > 0)
      fail($sformatf("take grid: %0d rate probes never seen in a record", unseen));
    note($sformatf("take grid: %0d rate probes, %0d of them on channels disabled or restarted before a record showed them",
                   probes.size(), left));
  endtask

  // every grid channel enabled again with no restart pending
  task automatic window_restore();
    int restarted;
    restarted = 0;
    foreach (window0[i])
      if (!channel_enabled[window0[i]]) begin
        restart_again(window0[i]);
        restarted++;
      end
    foreach (window1[i])
      if (!channel_enabled[window1[i]]) begin
        restart_again(window1[i]);
        restarted++;
      end
    wait_segment_complete();
    wait_segment_complete();
  endtask

  // F3: CH_STATUS read around the take of a stopped channel's restart shows the state before it or after it
  task automatic run_restart_status_read();
    int order [$];
    int positions [$];
    int offsets [$];
    int before_reads;
    int after_reads;
    window_setup();
    clear_counters();
    order = '{window1[1], window1[2], window1[3], window0[4], window0[5], window0[6]};
    positions = '{1, 2, 3, 4, 5, 6};
    before_reads = 0;
    after_reads = 0;
    // Two rounds, because the reads' core cycles around the take move with the phase of hclk. The offsets start
    // two hclk cycles early, since the read word is selected in W1, so a read with W0 in the take cycle already
    // returns the state after it.
    for (int round = 0; round < 2; round++) begin
      // W and C of each made uncorrectable at its commit, in commit order, so that the next load stops it
      wait_segment_complete();
      foreach (order[i]) begin
        reg_write(REG_INJECT, inject_word(order[i], 6, 0, 0, 0, 0));
        wait_injection_done("restart_status_read");
      end
      wait_segment_complete();
      wait_until(slot_time(9, 0));
      foreach (order[i]) begin
        logic [3:0] status;
        read_status(order[i], status);
        if (status !== 4'b1100)
          fail($sformatf("restart_status_read: channel %0d reads CH_STATUS %b after its stop, expected 1100", order[i],
                         status));
        latest(order[i]).stop_sample = sample_count;
      end
      expect_counters("restart_status_read stops", 0, 12, 0, -1, 6, 0, 0);
      clear_counters();
      foreach (order[i])
        restart_again(order[i]);

      offsets = '{-2, -1, 0, 1, 2, 3};
      offsets.shuffle();
      wait_segment_complete();
      foreach (order[i]) begin
        logic [3:0] status;
        bank_channel_t state;
        logic [3:0] expect_before;
        logic [3:0] expect_after;
        bank_channel_t next;
        take_t take;
        state = status_channel(4'b1010, 1'b1);
        expect_before = channel_status(state, 1'b1, 1'b0);
        take = bank_take(state, 1'b1, 1'b0, next);
        expect_after = channel_status(next, 1'b1, take.outcome == TAKE_RESTART);
        wait_until(slot_time(positions[i], offsets[i]));
        read_status(order[i], status);
        if (status === expect_before)
          before_reads++;
        else if (status === expect_after)
          after_reads++;
        else
          fail($sformatf("restart_status_read: channel %0d read at offset %0d of its restart's take gives CH_STATUS %b, neither %b before the take nor %b after it",
                         order[i], offsets[i], status, expect_before, expect_after));
      end
    end
    wait_segment_complete();
    expect_channel_status(order, 4'b1000, 4'b1111, "restart_status_read after the first commit");
    note($sformatf("restart_status_read: %0d reads before the take, %0d after it", before_reads, after_reads));
    if (before_reads == 0 || after_reads == 0)
      fail("restart_status_read: the reads did not fall on both sides of the take");
  endtask

  // F5: a counter clear and a W1C of IRQ_STATUS.MISMATCH around an injected mismatch
  task automatic run_csr_clear_event();
    int offsets [$];
    int max_kept [2];
    int min_cleared [2];
    localparam int FLIP_CYCLE = 20;
    window_setup();
    clear_counters();
    offsets = '{-60, -30, -16, -8, 0, 8};
    max_kept = '{-1000, -1000};
    min_cleared = '{1000, 1000};
    for (int trial = 0; trial < offsets.size(); trial++) begin
      int channel;
      int position;
      int kind;
      logic [31:0] count;
      logic [31:0] status;
      bit counted;
      kind = trial % 2;
      if (trial % 2 == 0) begin
        wait_segment_complete();
        channel = window1[4];
        position = 5;
      end else begin
        channel = window0[6];
        position = 7;
      end
      reg_write(REG_INJECT, inject_word(channel, 0, 0, 0, FLIP_CYCLE, 0));
      wait_until(slot_time(position, offsets[trial]) + real'(FLIP_CYCLE) * core_period);
      if (kind == 0)
        reg_write(REG_CNT_MISMATCH, 32'd0);
      else
        reg_write(REG_IRQ_STATUS, 32'h10);
      wait_injection_done("csr_clear_event");
      reg_read(REG_CNT_MISMATCH, count);
      reg_read(REG_IRQ_STATUS, status);
      if (kind == 0) begin
        if (count > 1)
          fail($sformatf("csr_clear_event: CNT_MISMATCH reads %0d after a clear near one mismatch", count));
        counted = (count == 1);
      end else begin
        if (count != 1)
          fail($sformatf("csr_clear_event: CNT_MISMATCH reads %0d after one mismatch", count));
        counted = status[IRQ_MISMATCH];
      end
      note($sformatf("csr_clear_event: %s at offset %0d, the mismatch %s", kind ? "W1C" : "counter clear",
                     offsets[trial], counted ? "kept" : "cleared"));
      if (counted && offsets[trial] > max_kept[kind])
        max_kept[kind] = offsets[trial];
      if (!counted && offsets[trial] < min_cleared[kind])
        min_cleared[kind] = offsets[trial];
      reg_write(REG_CNT_MISMATCH, 32'd0);
      reg_write(REG_CNT_REPLAY, 32'd0);
      reg_write(REG_IRQ_STATUS, 32'h3F);
    end
    // a later clear can only lose the event, give or take the crossing's cycle
    for (int kind = 0; kind < 2; kind++)
      if (min_cleared[kind] + 2 < max_kept[kind])
        fail($sformatf("csr_clear_event: %s at offset %0d cleared the mismatch, a later one at offset %0d did not",
                       kind ? "W1C" : "counter clear", min_cleared[kind], max_kept[kind]));
  endtask

  // an epoch position in the segments after a restart with these registers, found by moving CODE_PHASE
  function automatic channel_setup_t epoch_setup(input channel_setup_t setup, input int low, input int high,
                                                 input int residue);
    channel_setup_t trial;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      int offset;
      trial = setup;
      trial.code_phase = $urandom;
      offset = epoch_offset(restart_phase(trial.code_init, trial.code_phase, trial.carrier_phase), trial.code_rate,
                            2 * SEGMENT_SAMPLES);
      if (offset >= low && offset <= high && offset % LANES == residue)
        return trial;
    end
    fail("no code phase gives the epoch asked for");
    return setup;
  endfunction

  // a restart of one grid channel, written after its run in this segment has started
  task automatic restart_with(input int channel, input int position, input channel_setup_t setup);
    wait_segment_complete();
    wait_until(slot_time(position + 2, 0));
    disable_channel(channel);
    enable_channel(channel, setup);
  endtask

  task automatic expect_record_flags(input int channel, input logic [2:0] flags, input string what);
    int one [$];
    one.push_back(channel);
    wait_more_records(one, 1, 4, what);
    if (record_last[channel][8:6] !== flags)
      fail($sformatf("%s: record of channel %0d has FIRST, REPLAYED and LOST %b, expected %b", what, channel,
                     {record_last[channel][7], record_last[channel][8], record_last[channel][6]},
                     {flags[1], flags[2], flags[0]}));
  endtask

  // V4: a mismatch in the first run after a restart, whose replay starts from the kept start fields
  task automatic run_replay_first_run();
    channel_setup_t setup;
    int offset;
    logic [31:0] earlier [7];
    window_setup();
    read_counters();
    earlier = counter_value;
    setup = epoch_setup(window_channel_setup(window0[3]), 40, 900, 2);
    offset = epoch_offset(restart_phase(setup.code_init, setup.code_phase, setup.carrier_phase), setup.code_rate,
                          SEGMENT_SAMPLES);
    restart_with(window0[3], 3, setup);
    reg_write(REG_INJECT, inject_word(window0[3], 0, 0, 0, offset / LANES, 0));
    wait_injection_done("replay_first_run");
    expect_record_flags(window0[3], 3'b110, "replay_first_run");
    read_counters();
    if (counter_value[2] != earlier[2] + 1 || counter_value[3] != earlier[3] + 1)
      fail($sformatf("replay_first_run: CNT_MISMATCH %0d and CNT_REPLAY %0d, expected %0d and %0d", counter_value[2],
                     counter_value[3], earlier[2] + 1, earlier[3] + 1));
    note($sformatf("replay_first_run: channel %0d replayed in its first run, epoch at sample %0d", window0[3], offset));
  endtask

  // S6: the residue flipped in the group that holds an epoch between lanes, in a later run
  task automatic run_closed_sum_epoch();
    channel_setup_t setup;
    int offset;
    int flips [2];
    window_setup();
    flips = '{0, 4};
    for (int i = 0; i < 1; i++) begin
      int channel;
      channel = window0[2];
      setup = window_channel_setup(channel);
      setup.code_init = 10'(1023 - 255);
      setup = epoch_setup(setup, SEGMENT_SAMPLES + 20, SEGMENT_SAMPLES + 900, 1 + 2 * i);
      offset = epoch_offset(restart_phase(setup.code_init, setup.code_phase, setup.carrier_phase), setup.code_rate,
                            2 * SEGMENT_SAMPLES) - SEGMENT_SAMPLES;
      restart_with(channel, 2, setup);
      wait_segment_complete();
      wait_until(slot_time(4, 0));
      reg_write(REG_INJECT, inject_word(channel, 0, 0, 0, offset / LANES + flips[i], 0));
      wait_injection_done("closed_sum_epoch");
      expect_record_flags(channel, 3'b110, "closed_sum_epoch");
      note($sformatf("closed_sum_epoch: channel %0d epoch at sample %0d of its second segment, flip in run cycle %0d",
                     channel, offset, offset / LANES + flips[i]));
    end
  endtask

  // F1: a disable written in the first run after a restart and a mismatch after it, then the phase trials
  task automatic run_restart_replay_fields();
    channel_setup_t setup;
    int channel;
    window_setup();
    channel = window0[4];
    setup = window_channel_setup(channel);
    setup.prn = 27;
    restart_with(channel, 4, setup);
    reg_write(REG_INJECT, inject_word(channel, 0, 0, 0, 200, 0));
    wait_segment_complete();
    wait_until(slot_time(5, 0) + 40.0 * core_period);
    disable_channel(channel);
    wait_injection_done("restart_replay_fields");
    expect_record_flags(channel, 3'b110, "restart_replay_fields");
    restart_again(channel);
    if (phase_trials.size() == 0)
      fail("restart_replay_fields: the phase trials run in disable_window or enable_take_window");
    wait_segment_complete();
    check_phase_trials();
  endtask

  // F2: the rerun of a run aborted by the previous channel's late mismatch keeps its take
  task automatic run_take_once_rerun();
    int x_channel;
    int y_channel;
    int one [$];
    logic [3:0] status;
    int version;
    window_setup();
    x_channel = window1[4];
    y_channel = window1[5];
    one.push_back(y_channel);
    if (!channel_enabled[y_channel])
      restart_again(y_channel);

    // a disable, then a rate write, that lands after Y's take and before X's mismatch
    // Y is taken early in X's run, once the run before X has committed, and X's mismatch is registered 6 cycles
    // after its last group, so a write halfway through X's run lands between the two at any lane count.
    for (int part = 0; part < 2; part++) begin
      wait_segment_complete();
      restart_again(y_channel);
      reg_write(REG_INJECT, inject_word(x_channel, 0, 0, 0, RUN_CYCLES - 1, 0));
      wait_until(slot_time(5, 0) + real'(RUN_CYCLES / 2) * core_period);
      if (part == 0)
        disable_channel(y_channel);
      else begin
        write_rate(y_channel, 1'b0, shadow_carrier_rate[y_channel] + 32'd7_000);
        version = latest(y_channel).carrier_rate.size() - 1;
        latest(y_channel).fixed_take[version] = ref_segment + 1;
      end
      wait_injection_done("take_once_rerun");

      // the rerun's record, which may be in already
      if (latest(y_channel).records == 0)
        wait_more_records(one, 1, 4, "take_once_rerun");
      if (latest(y_channel).records != 1)
        fail($sformatf("take_once_rerun: channel %0d has %0d records from its restart, expected 1", y_channel,
                       latest(y_channel).records));
      else if (record_last[y_channel][8:6] !== 3'b110)
        fail($sformatf("take_once_rerun: record of channel %0d has FIRST, REPLAYED and LOST %b, expected 110",
                       y_channel, {record_last[y_channel][7], record_last[y_channel][8], record_last[y_channel][6]}));
      read_status(y_channel, status);
      if (part == 1 && status[0] !== 1'b1)
        fail($sformatf("take_once_rerun: channel %0d reads CH_STATUS %b after its rerun, RATE_PENDING expected",
                       y_channel, status));
    end
  endtask

  // F2: a rate write that lands after a run's take and before its mismatch is left for the next segment, and the
  // replay keeps the run's rates; two neighbouring grid positions on each engine, so that each run tag holds one
  // of the runs
  task automatic run_take_once_replay();
    window_setup();
    for (int trial = 0; trial < 4; trial++) begin
      int position;
      int channel;
      int version;
      logic [3:0] status;
      position = 3 + trial % 2;
      channel = (trial < 2) ? window0[position] : window1[position];
      wait_segment_complete();
      reg_write(REG_INJECT, inject_word(channel, 0, 0, 0, RUN_CYCLES - 40, 0));
      wait_until(slot_time(position, 8));
      write_rate(channel, 1'b0, shadow_carrier_rate[channel] + 32'd11_000, 1'b1);
      version = latest(channel).carrier_rate.size() - 1;
      latest(channel).fixed_take[version] = ref_segment + 1;
      wait_injection_done("take_once_replay");
      wait_until(slot_time(position + 2, 10));
      read_status(channel, status);
      if (status[0] !== 1'b1)
        fail($sformatf("take_once_replay: channel %0d reads CH_STATUS %b after its replay, RATE_PENDING expected",
                       channel, status));
    end
  endtask

  // The one-take rule when a channel Y is dropped at its take edge next to the abort of the channel X before it.
  // ENABLE written 0 lands just before Y's take, X's run fails from the edge of Y's drop to two cycles after it,
  // and ENABLE written 1 lands before the scheduler would come back to Y after X's replay. The restart must wait
  // for the next segment, so RESTART_PENDING still reads 1 late in the segment. Y has a rate pending, so a
  // CH_STATUS of 1011 shows Y dropped or passed over and 1010 shows its run taken before the disable landed.
  // X's run starts 33 cycles before Y's take and a carrier residue flipped in run cycle n aborts it at n + 5.
  task automatic run_drop_at_abort();
    real offsets [3];
    incarnation restarted [$];
    int restart_segment [$];
    window_setup();
    offsets = '{-25.0, -15.0, -5.0};
    for (int trial = 0; trial < 9; trial++) begin
      int position;
      int x_channel;
      int y_channel;
      int cycle;
      logic [3:0] status;
      channel_setup_t setup;
      position = (trial % 2 == 0) ? 5 : 2;
      x_channel = window0[position];
      y_channel = window0[position + 1];
      cycle = 29 + trial % 3;
      wait_segment_complete();
      reg_write(REG_INJECT, inject_word(x_channel, 1, 0, 0, cycle, 0));
      write_rate(y_channel, 1'b0, shadow_carrier_rate[y_channel] + 32'd3_000);
      wait_until(slot_time(position + 1, 0) + offsets[trial / 3]);
      disable_channel(y_channel);
      setup = channel_setup[y_channel];
      setup.carrier_rate = shadow_carrier_rate[y_channel];
      setup.code_rate = shadow_code_rate[y_channel];
      restarted.push_back(add_incarnation(y_channel, setup, sample_count));
      restart_segment.push_back(ref_segment);
      reg_write(channel_address(y_channel, CH_CTRL), ctrl_word(setup.prn, 1'b1));
      channel_enabled[y_channel] = 1'b1;
      wait_injection_done("drop_at_abort");
      wait_until(slot_time(position + 4, 0));
      read_status(y_channel, status);
      note($sformatf("drop_at_abort: channel %0d disabled at %0.0f ns from its take, channel %0d flipped in run cycle %0d, CH_STATUS %b",
                     y_channel, offsets[trial / 3], x_channel, cycle, status));
      if (status[1] !== 1'b1)
        fail($sformatf("drop_at_abort: channel %0d, disabled at %0.0f ns from its take in segment %0d and enabled again with channel %0d failing in run cycle %0d, reads CH_STATUS %b, so its restart was taken in that segment",
                       y_channel, offsets[trial / 3], ref_segment, x_channel, cycle, status));
    end

    // each restart's first record, from the segment after the one in which the channel was dropped
    foreach (restarted[i]) begin
      int one [$];
      one.push_back(restarted[i].channel);
      if (restarted[i].records == 0 && !restarted[i].dead)
        wait_records(one, 1, 4, "drop_at_abort");
      if (restarted[i].first_segment >= 0 && restarted[i].first_segment <= restart_segment[i])
        fail($sformatf("drop_at_abort: channel %0d restarted in segment %0d, in which it was dropped",
                       restarted[i].channel, restarted[i].first_segment));
    end
  endtask

  // V3: one enabled channel fails three times while the engine is behind the writer
  task automatic run_stop_behind();
    int engine0 [$];
    int victim_list [$];
    int victim;
    int epoch_segment;
    channel_setup_t setup;
    trajectory path;
    rate_plan plan;
    int records_at_stop;
    replay_possible = 1'b1;
    channel_range(0, CHANNELS_PER_ENGINE - 1, engine0);
    victim = CHANNELS_PER_ENGINE - 1;
    victim_list.push_back(victim);
    foreach (engine0[i]) begin
      setup = standard_setup(engine0[i], 1'b0);
      setup.code_init = 10'(1010 - engine0[i] % 8);
      enable_channel(engine0[i], setup);
    end
    wait_records(victim_list, 1, 4, "stop_behind");

    // the victim's next epoch at least two segments on, so that the stop falls in the segment before it
    plan = new();
    path = build_trajectory(latest(victim), plan, 16, 4);
    epoch_segment = -1;
    for (int e = 1; e < path.epoch_relative.size(); e++)
      if (epoch_segment < 0 && latest(victim).first_segment + path.epoch_relative[e] >= segment_at(sample_count) + 2)
        epoch_segment = latest(victim).first_segment + path.epoch_relative[e];
    if (epoch_segment < 0) begin
      fail("stop_behind: no epoch of the victim ahead");
      return;
    end
    do
      wait_segment_complete();
    while (ref_segment < epoch_segment - 2);

    // two failures of channels 13 and 14 each put the victim's run past the next segment's end
    wait_until(slot_time(15, 0));
    reg_write(REG_INJECT, inject_word(13, 0, 0, 0, RUN_CYCLES - 16, 1));
    wait_segment_complete();
    wait_injection_done("stop_behind channel 13");
    reg_write(REG_INJECT, inject_word(14, 0, 0, 0, RUN_CYCLES - 16, 1));
    for (int c = 0; c < victim; c++)
      disable_channel(c);
    wait_injection_done("stop_behind channel 14");
    reg_write(REG_INJECT, inject_word(victim, 0, 0, 0, RUN_CYCLES - 16, 2));
    wait_fault(victim, "stop_behind");
    records_at_stop = latest(victim).records;
    note($sformatf("stop_behind: victim stopped in segment %0d with segment %0d being written, its epoch in %0d",
                   ref_segment, segment_at(sample_count), epoch_segment));
    expect_counters("stop_behind", 0, 0, 7, 6, 1, 0, 0);
    wait_segments(1);
    if (latest(victim).records != records_at_stop)
      fail($sformatf("stop_behind: stopped channel %0d has %0d records after its stop, %0d before", victim,
                     latest(victim).records, records_at_stop));
    expect_channel_status(victim_list, 4'b1100, 4'b1111, "stop_behind before the restart");
    restart_again(victim);
    wait_records(victim_list, 1, 4, "stop_behind after the restart");
    expect_channel_status(victim_list, 4'b1000, 4'b1111, "stop_behind after the restart");
  endtask

  // Each of these tests runs in a process of its own, started from the test loop, which keeps the simulator's
  // code for one process small enough to compile in reasonable time.
  int requested = -1;

  function automatic int process_number(input string name);
    case (name)
      "rate_take_window": return 0;
      "window_trials": return 1;
      "restart_replay_fields": return 2;
      "take_once_rerun": return 3;
      "replay_first_run": return 4;
      "closed_sum_epoch": return 5;
      "restart_status_read": return 6;
      "csr_clear_event": return 7;
      "stop_behind": return 8;
      "take_once_replay": return 9;
      "drop_at_abort": return 10;
      "reload_in_spread": return 11;
      "reset_hclk_data_phase": return 12;
      "reset_hclk_slow_core": return 13;
      default: return -1;
    endcase
  endfunction

  task automatic run_process(input string name);
    requested = process_number(name);
    wait (requested < 0);
  endtask

  initial forever begin
    wait (requested == 0);
    run_rate_take_window();
    requested = -1;
  end

  initial forever begin
    wait (requested == 1);
    window_setup();
    run_window_trials(2);
    requested = -1;
  end

  initial forever begin
    wait (requested == 2);
    run_restart_replay_fields();
    requested = -1;
  end

  initial forever begin
    wait (requested == 3);
    run_take_once_rerun();
    requested = -1;
  end

  initial forever begin
    wait (requested == 4);
    run_replay_first_run();
    requested = -1;
  end

  initial forever begin
    wait (requested == 5);
    run_closed_sum_epoch();
    requested = -1;
  end

  initial forever begin
    wait (requested == 6);
    run_restart_status_read();
    requested = -1;
  end

  initial forever begin
    wait (requested == 7);
    run_csr_clear_event();
    requested = -1;
  end

  initial forever begin
    wait (requested == 8);
    run_stop_behind();
    requested = -1;
  end

  initial forever begin
    wait (requested == 9);
    run_take_once_replay();
    requested = -1;
  end

  initial forever begin
    wait (requested == 10);
    run_drop_at_abort();
    requested = -1;
  end

  initial forever begin
    wait (requested == 11);
    run_reload_in_spread();
    requested = -1;
  end

  initial forever begin
    wait (requested == 12);
    run_reset_hclk_data_phase();
    requested = -1;
  end

  initial forever begin
    wait (requested == 13);
    run_reset_hclk_slow_core();
    requested = -1;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // several tests in one run, separated by commas, each after a core reset unless it shares the take grid
  function automatic void split_tests(input string names, output string tests [$]);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        if (i > start)
          tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic bit window_test(input string name);
    return name inside {"rate_take_window", "disable_window", "enable_take_window", "restart_replay_fields",
                        "take_once_rerun", "replay_first_run", "closed_sum_epoch", "restart_status_read",
                        "csr_clear_event", "take_once_replay", "drop_at_abort"};
  endfunction

  task automatic fresh_core();
    logic [31:0] data;
    bit error;
    int tries;
    @(negedge hclk);
    rst_core_n = 1'b0;
    wait_samples(16);
    @(negedge hclk);
    rst_core_n = 1'b1;
    start_core_era();
    replay_possible = 1'b0;
    drops_allowed = 1'b0;
    skips_allowed = '{1'b0, 1'b0};
    window_ready = 1'b0;
    probes.delete();
    phase_trials.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      shadow_carrier_rate[c] = '0;
      shadow_code_rate[c] = '0;
    end
    tries = 0;
    do begin
      ahb_transfer(REG_ID, 1'b0, 32'd0, 3'b010, data, error);
      tries++;
    end while ((error || data !== ID_VALUE) && tries < 40);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID after the core reset between tests reads %h", data));
    reg_write(REG_IRQ_ENABLE, 32'h3F);
  endtask

  initial begin
    string tests [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    bring_up();
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (i > 0 && !(window_ready && window_test(tests[i])) && !(reset_test(tests[i - 1]) && reset_test(tests[i]))) begin
        if (window_ready)
          window_records();
        fresh_core();
      end
      note({"test ", tests[i]});
      case (tests[i])
        "workload": run_workload();
        "idle": run_idle();
        "inject": run_inject();
        "late": run_late();
        "overrun": run_overrun();
        "backpressure": run_backpressure();
        "rates": run_rates();
        "restart": run_restart();
        "reset_core": run_reset_core();
        "reset_hclk": run_reset_hclk();
        "reset_smp": run_reset_smp();
        "skip_at_epoch": run_skip_at_epoch();
        "rate_take_window", "restart_replay_fields", "take_once_rerun", "replay_first_run", "closed_sum_epoch",
        "restart_status_read", "csr_clear_event", "stop_behind", "take_once_replay", "drop_at_abort",
        "reload_in_spread", "reset_hclk_data_phase", "reset_hclk_slow_core":
          run_process(tests[i]);
        "disable_window", "enable_take_window": run_process("window_trials");
        default: fail({"unknown test ", tests[i]});
      endcase
    end
    if (window_ready)
      window_records();
    finish_run();
  end

endmodule
