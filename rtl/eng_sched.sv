module eng_sched #(
  parameter int LANES = 4,
  parameter int ENGINE = 0,
  localparam int CPE = 4 * LANES,
  localparam int CH_BITS = $clog2(CPE),
  localparam int RUN_CYCLES = 1024 / LANES,
  localparam int COUNT_BITS = $clog2(RUN_CYCLES),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [15:0]             wr_segment,
  input  logic [3:0]              slot_lost,
  input  logic                    any_enabled,
  output logic                    busy,

  output logic [CH_BITS-1:0]      cfg_channel,
  input  logic [CH_BITS-1:0]      view_channel,
  input  logic                    view_enable,
  input  logic                    view_restart,

  output logic                    take,
  output logic                    take_tag,
  output logic                    take_skip,
  output logic [CPE-1:0]          stopped,
  input  logic                    taken_drop,
  input  logic                    taken_restart,
  input  logic                    taken_rates,
  input  logic [31:0]             taken_carr_rate,
  input  logic [31:0]             taken_code_rate,
  input  logic [1:0][4:0]         kept_prn,
  input  logic [1:0][9:0]         kept_code_init,
  input  logic [1:0][31:0]        kept_code_phase,
  input  logic [1:0][31:0]        kept_carr_phase,

  output logic                    commit,
  output logic [CH_BITS-1:0]      commit_channel,
  output logic                    cnt_corrected,
  output logic                    cnt_uncorrectable,
  output logic                    cnt_mismatch,
  output logic                    cnt_replay,
  output logic                    cnt_stopped,
  output logic                    cnt_lost,
  output logic [15:0]             seg_cycles,
  output logic                    seg_cycles_valid,

  input  logic                    inj_armed,
  input  logic [CH_BITS-1:0]      inj_channel,
  input  logic [2:0]              inj_target,
  input  logic [2:0]              inj_word,
  input  logic [5:0]              inj_bit,
  input  logic [7:0]              inj_cycle,
  output logic                    inj_fired,

  output logic                    ring_read,
  output logic [8:0]              ring_read_addr,
  output logic [COUNT_BITS-1:0]   run_cycle,

  output logic                    lane_step,
  output logic                    lane_load,
  output logic [31:0]             carr_step,
  output logic [2:0]              carr_step_res,
  output logic [31:0]             code_step,
  output logic [2:0]              code_step_res,
  output logic [9:0]              taps,
  output logic [LANES-1:0][31:0]  init_carr,
  output logic [LANES-1:0][2:0]   init_carr_res,
  output logic [LANES-1:0][31:0]  init_code,
  output logic [LANES-1:0][2:0]   init_code_res,
  output logic [LANES-1:0][9:0]   init_chip,
  output logic [LANES-1:0]        init_carry,
  output logic [3:0][19:0]        init_gen,
  output logic [9:0]              init_taps,
  output logic                    prev_chip_1022,
  output logic                    inj_carr_res,
  output logic                    inj_code_res,
  input  logic [LANES-1:0][31:0]  lane_carr,
  input  logic [LANES-1:0][31:0]  lane_code,
  input  logic [LANES-1:0]        lane_epoch,
  input  logic [LANES-1:0]        lane_check_fail,
  input  logic [31:0]             next_carr,
  input  logic [2:0]              next_carr_res,
  input  logic [31:0]             next_code,
  input  logic [2:0]              next_code_res,
  input  logic [9:0]              next_chip,
  input  logic                    last_chip_1022,

  output logic                    tree_valid,
  output logic                    acc_valid,
  output logic                    acc_first,
  output logic [5:0][23:0]        load_acc,
  output logic [5:0][1:0]         load_res,
  output logic                    inj_ip_res,
  input  logic [5:0][23:0]        acc_next,
  input  logic [5:0][1:0]         acc_next_res,
  input  logic                    acc_check_fail,

  output logic                    epoch_write,
  output logic                    epoch_slot,
  output logic [9:0]              epoch_index,
  output logic [31:0]             epoch_code,
  output logic [31:0]             epoch_carr,
  output logic                    acc_slot,
  output logic                    check_slot,
  output logic [1:0]              discard,
  output logic                    release_slot,
  output logic                    release_index,
  output logic [5:0]              release_channel,
  output logic [2:0]              release_flags,
  output logic [7:0]              release_epoch,
  output logic [15:0]             release_segment,

  output logic                    state_write,
  output logic [8:0]              state_write_addr,
  output logic [56:0]             state_write_data,
  output logic [63:0]             state_write_flip,
  output logic                    state_read,
  output logic [8:0]              state_read_addr,
  input  logic                    state_read_valid,
  input  logic [56:0]             state_read_data,
  input  logic                    state_read_corrected,
  input  logic                    state_read_uncorrectable
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  localparam logic [COUNT_BITS-1:0] LAST_CYCLE = COUNT_BITS'(RUN_CYCLES - 1);
  localparam int WORD_CYCLES = 8 / LANES;
  localparam int ADDR_PAD = 9 - CH_BITS - 4;

  function automatic logic [2:0] add_mod7(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // multiply a residue by 2^shift mod 7, a rotation because 2^3 mod 7 = 1
  function automatic logic [2:0] scale_mod7(input logic [2:0] value, input int shift);
    case (shift % 3)
      0: return value;
      1: return {value[1:0], value[2]};
      default: return {value[0], value[2:1]};
    endcase
  endfunction

  function automatic logic [2:0] triple_mod7(input logic [2:0] value);
    return add_mod7(add_mod7(value, value), value);
  endfunction

  // residue of LANES x rate mod 2^32, less 2^32 mod 7 for each multiple of 2^32 shifted out
  function automatic logic [2:0] step_mod7(input logic [31:0] rate, input logic [2:0] residue);
    logic [2:0] shifted_out;
    shifted_out = 3'(rate >> (32 - LANE_BITS));
    if (shifted_out == 3'd7) begin
      shifted_out = 3'd0;
    end
    return add_mod7(scale_mod7(residue, LANE_BITS), triple_mod7(shifted_out));
  endfunction

  function automatic logic [19:0] gen_step(input logic [19:0] gen);
    return {gen[18:10], gen[11] ^ gen[12] ^ gen[15] ^ gen[17] ^ gen[18] ^ gen[19],
            gen[8:0], gen[2] ^ gen[9]};
  endfunction

  // The table is written as masks of a one-hot PRN, because a case table becomes a ROM in synthesis, which
  // then moves the PRN register behind it and leaves registers that the RTL does not have.
  function automatic logic [9:0] prn_taps(input logic [4:0] prn);
    logic [31:0] selected;
    selected = 32'd1 << prn;
    return {
      |(selected & 32'h08008120),
      |(selected & 32'h8420c098),
      |(selected & 32'h4a106044),
      |(selected & 32'h25083002),
      |(selected & 32'h12a41801),
      |(selected & 32'h01120808),
      |(selected & 32'h80890404),
      |(selected & 32'h40440702),
      |(selected & 32'h200202a1),
      |(selected & 32'h10410050)
    };
  endfunction

  // segment tracking
  logic [15:0] written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 16'd0;
    end else begin
      written_q <= wr_segment;
    end
  end

  // contexts, one per run tag
  logic [1:0][1:0]         ctx_state;
  logic [1:0][CH_BITS-1:0] ctx_channel;
  logic [1:0][15:0]        ctx_segment;
  logic [1:0]              ctx_restart;
  logic [1:0]              ctx_checked;
  logic [1:0]              ctx_skip;
  logic [1:0]              ctx_taken;
  logic [1:0]              ctx_held;
  logic [1:0]              ctx_due;
  logic [1:0][1:0]         ctx_failures;
  logic [1:0]              ctx_replayed;
  logic [1:0]              ctx_last;

  logic [1:0] ctx_over;
  logic [1:0] ctx_bad;

  for (genvar tag = 0; tag < 2; tag++) begin : g_distance
    assign ctx_bad[tag] = ctx_over[tag] || slot_lost[ctx_segment[tag][1:0]];
  end

  // held rates, one set per run tag
  logic [1:0][31:0] held_carr_rate;
  logic [1:0][2:0]  held_carr_res;
  logic [1:0][31:0] held_code_rate;
  logic [1:0][2:0]  held_code_res;

  // cursor
  logic [CH_BITS-1:0] cur_channel;
  logic [15:0]        cur_segment;
  logic               cur_on;
  logic               cur_tag;
  logic               recent_tag;
  logic               older_tag;
  logic [15:0]        cur_distance;
  logic               cur_complete;
  logic               cur_bad;
  logic               cur_at_tag;

  assign cfg_channel = cur_channel;
  assign cur_distance = written_q - cur_segment;
  assign cur_complete = (cur_distance != 16'd0);
  assign cur_bad = (cur_distance > 16'd3) || slot_lost[cur_segment[1:0]];

  // The cursor only moves forward. An abort hands the loader back to a taken run without moving it, so the
  // cursor stays ahead of that run and no channel it has passed or dropped is selected again in the segment.
  assign cur_at_tag = (cur_channel == ctx_channel[cur_tag]) && (cur_segment == ctx_segment[cur_tag]);

  // run pipeline from the ring read (R0) to the compare
  logic                  fr_active;
  logic [COUNT_BITS-1:0] fr_count;
  logic                  fr_tag;
  logic                  d1_valid;
  logic [COUNT_BITS-1:0] d1_count;
  logic                  d1_tag;
  logic                  l1_valid;
  logic [COUNT_BITS-1:0] l1_count;
  logic                  l1_tag;
  logic [6:1]            pipe_valid;
  logic [6:1]            pipe_tag;
  logic [6:1]            pipe_first;
  logic [6:1]            pipe_last;
  logic [4:1]            pipe_inject;
  logic                  l1_first;
  logic                  l1_last;

  assign l1_first = (l1_count == '0);
  assign l1_last = (l1_count == LAST_CYCLE);

  // committer
  logic       cm_active;
  logic [1:0] cm_phase;
  logic [3:0] cm_word;
  logic       cm_tag;
  logic       cm_flip_ip;
  logic       cm_inject;
  logic       verify_fail_q;

  // skip
  logic sk_phase;
  logic sk_tag;

  // loader
  logic       ld_busy;
  logic       ld_ready;
  logic       ld_config;
  logic       ld_rates_words;
  logic [2:0] ld_issue;
  logic [6:0] ld_have;
  logic [3:0] res_todo;
  logic       res_live;
  logic       spread_on;
  logic       spread_done;
  logic [LANE_BITS-1:0] spread_count;
  logic       jump_wait;
  logic [1:0] ret_live;
  logic [1:0][2:0] ret_word;

  // load buffer
  logic [LANES-1:0][31:0] lb_carr;
  logic [LANES-1:0][2:0]  lb_carr_res;
  logic [LANES-1:0][31:0] lb_code;
  logic [LANES-1:0][2:0]  lb_code_res;
  logic [LANES-1:0]       lb_carry;
  logic [9:0]             lb_chip;
  logic [4:0]             lb_prn;
  logic                   lb_prev;
  logic [7:0]             lb_epoch;
  logic                   lb_lost;
  logic                   lb_first;
  logic [5:0][23:0]       lb_acc;
  logic [5:0][1:0]        lb_acc_res;

  // run registers of the channel in the lanes
  logic [4:0] run_prn;
  logic [7:0] run_epoch;
  logic       run_lost;
  logic       run_first;
  logic       run_seen;
  logic       run_prev;

  // write-back buffer
  logic [31:0]      wb_carr;
  logic [2:0]       wb_carr_res;
  logic [31:0]      wb_code;
  logic [2:0]       wb_code_res;
  logic [9:0]       wb_chip;
  logic             wb_prev;
  logic [4:0]       wb_prn;
  logic [7:0]       wb_epoch;
  logic             wb_lost;
  logic             wb_first;
  logic             wb_seen;
  logic [5:0][23:0] wb_acc;
  logic [5:0][1:0]  wb_acc_res;
  logic [10:0]      wb_carr_wraps;
  logic [10:0]      wb_chips;

  // take outcome waiting to be recorded
  logic rec_pending;
  logic rec_tag;
  logic rec_drop;

  // mismatch attribution and abort
  logic       lane_fail;
  logic       acc_fail;
  logic       verify_fail;
  logic [1:0] mismatch;
  logic [1:0] in_front;
  logic [1:0] fail;
  logic       abort_any;
  logic       abort_tag;
  logic       abort_other;
  logic       abort_mismatch;
  logic       abort_stop;
  logic       abort_replay;
  logic       kill_other;
  logic [1:0] kill;
  logic       loader_reset;

  assign lane_fail = pipe_valid[1] && (lane_check_fail != '0);
  assign acc_fail = pipe_valid[6] && acc_check_fail;
  assign verify_fail = cm_active && (cm_phase == 2'd0) && verify_fail_q;

  for (genvar tag = 0; tag < 2; tag++) begin : g_fail
    assign mismatch[tag] = (lane_fail && pipe_tag[1] == tag)
                        || (acc_fail && pipe_tag[6] == tag)
                        || (verify_fail && cm_tag == tag);
    assign in_front[tag] = (fr_active && fr_tag == tag)
                        || (d1_valid && d1_tag == tag)
                        || (l1_valid && l1_tag == tag);
    assign fail[tag] = (ctx_state[tag] == RUN)
                    && (mismatch[tag] || (in_front[tag] && ctx_over[tag]));
  end

  assign abort_any = fail[0] || fail[1];
  assign abort_tag = fail[older_tag] ? older_tag : !older_tag;
  assign abort_other = !abort_tag;
  assign abort_mismatch = mismatch[abort_tag];
  assign abort_stop = abort_mismatch && (ctx_failures[abort_tag] == 2'd2);
  assign abort_replay = abort_mismatch && !abort_stop && !ctx_bad[abort_tag] && !ctx_skip[abort_tag];
  assign kill_other = (ctx_state[abort_other] == RUN) && (older_tag == abort_tag);
  assign kill[0] = abort_any && (abort_tag == 1'b0 || kill_other);
  assign kill[1] = abort_any && (abort_tag == 1'b1 || kill_other);
  assign loader_reset = abort_any && (!abort_stop || kill_other);

  // the load buffer holds until the run that took it has made its first accumulate
  logic lb_hold;

  assign lb_hold = (fr_active && fr_count == '0)
                || (d1_valid && d1_count == '0)
                || (l1_valid && l1_first)
                || ((pipe_valid[4:1] & pipe_first[4:1]) != '0);

  // commit end, reported to the bank for ACTIVE
  logic commit_end;
  logic commit_event;

  assign commit_end = cm_active && (cm_phase == 2'd2) && (cm_word == 4'd6);
  assign commit_event = commit_end && !ctx_skip[cm_tag];
  assign commit = commit_event;
  assign commit_channel = ctx_channel[cm_tag];

  // cursor scan and context allocation
  logic view_here;
  logic runnable;
  logic want_alloc;
  logic alloc_tag;
  logic alloc_ok;
  logic scan_step;
  logic do_alloc;
  logic do_advance;
  logic follow;

  // the view is registered from the cursor, so it is used only once it shows the cursor's channel
  assign view_here = (view_channel == cur_channel);
  assign runnable = view_enable && (view_restart || !stopped[cur_channel]);
  assign want_alloc = runnable && !(view_restart && cur_bad);
  assign alloc_tag = (ctx_state[0] == FREE) ? 1'b0 : 1'b1;
  assign alloc_ok = (ctx_state[alloc_tag] == FREE)
                 && !(ctx_state[!alloc_tag] != FREE && ctx_channel[!alloc_tag] == cur_channel);
  assign follow = !any_enabled && !cur_on && (ctx_state[0] == FREE) && (ctx_state[1] == FREE);
  assign scan_step = !cur_on && cur_complete && !follow && !abort_any && view_here;
  assign do_alloc = scan_step && want_alloc && alloc_ok;
  assign do_advance = scan_step && !want_alloc;

  // The overrun distance of each context is registered from the values that the written segment and the
  // context segment take at the same edge, so that the subtraction is off the abort path.
  for (genvar tag = 0; tag < 2; tag++) begin : g_over
    logic over_kept;
    logic over_taken;

    assign over_kept = (wr_segment - ctx_segment[tag]) > 16'd3;
    assign over_taken = (wr_segment - cur_segment) > 16'd3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_over[tag] <= 1'b0;
      end else begin
        ctx_over[tag] <= (do_alloc && alloc_tag == 1'(tag)) ? over_taken : over_kept;
      end
    end
  end

  // loader control
  logic cur_loading;
  logic ld_start;
  logic ret_take;
  logic ret_bad;
  logic [2:0] ret_index;
  logic [2:0] read_word;
  logic ld_stop;
  logic ld_retry;
  logic spread_start;
  logic spread_step;
  logic jump_start;
  logic jump_busy;
  logic ld_complete;

  assign cur_loading = cur_on && (ctx_state[cur_tag] == LOAD);

  // One take per context, the cycle after its allocation or when it is resumed untaken. Replays, reruns and
  // loads started again keep the outcome recorded from it.
  assign take = cur_loading && !ctx_taken[cur_tag] && !rec_pending && !abort_any;
  assign take_tag = cur_tag;
  assign take_skip = ctx_skip[cur_tag] || ctx_bad[cur_tag];
  assign rec_drop = rec_pending && taken_drop;

  assign ld_start = cur_loading && ctx_taken[cur_tag] && !ld_busy && !ld_ready && !lb_hold && !abort_any;

  assign ret_take = ret_live[1] && state_read_valid && !loader_reset;
  assign ret_index = ret_word[1];
  assign ret_bad = ret_take && state_read_uncorrectable;
  assign ld_stop = ret_bad && (ctx_checked[cur_tag] || ctx_failures[cur_tag] == 2'd2);
  assign ld_retry = ret_bad && !ld_stop;

  assign spread_start = ld_busy && ld_have[0] && ld_have[1] && ctx_held[cur_tag]
                     && (res_todo == 4'd0) && !res_live && !spread_on && !spread_done && !ret_bad;
  assign spread_step = spread_on && !loader_reset;
  assign jump_start = ld_busy && ld_have[0] && !jump_wait && !ret_bad && !loader_reset;
  assign ld_complete = ld_busy && (ld_have == 7'h7f) && (res_todo == 4'd0) && !res_live && spread_done
                    && jump_wait && !jump_busy && !ret_bad && !loader_reset;

  // run start and skip
  logic front_free;
  logic quiet;
  logic load_done;
  logic start_run;
  logic skip_go;
  logic cur_leave;
  logic leave_tag;

  assign front_free = !fr_active || (fr_count == LAST_CYCLE);
  assign quiet = !cm_active && !sk_phase && (ctx_state[!cur_tag] != RUN)
              && !fr_active && !d1_valid && !l1_valid && (pipe_valid == '0);
  assign load_done = ld_ready || ld_complete;
  assign start_run = cur_loading && load_done && !ctx_skip[cur_tag] && !ctx_bad[cur_tag]
                  && front_free && !abort_any;
  assign skip_go = cur_loading && ld_ready && (ctx_skip[cur_tag] || ctx_bad[cur_tag])
                && quiet && !abort_any;
  assign cur_leave = start_run || skip_go || ld_stop || (rec_drop && cur_on && cur_tag == rec_tag);
  assign leave_tag = cur_tag;

  // write-back captures and commit start
  logic wb_take_lanes;
  logic wb_take_acc;
  logic commit_start;

  assign wb_take_lanes = l1_valid && l1_last && !kill[l1_tag];
  assign wb_take_acc = pipe_valid[4] && pipe_last[4] && !kill[pipe_tag[4]];
  assign commit_start = pipe_valid[6] && pipe_last[6] && !kill[pipe_tag[6]];

  // run-time injection
  logic inj_run_hit;

  assign inj_run_hit = inj_armed && l1_valid && (inj_channel == ctx_channel[l1_tag])
                    && (32'(l1_count) == 32'(inj_cycle)) && (inj_target <= 3'd2);
  assign inj_carr_res = inj_run_hit && (inj_target == 3'd1);
  assign inj_code_res = inj_run_hit && (inj_target == 3'd2);

  logic inj_commit_ip;
  logic inj_commit_word;
  logic decide;

  assign decide = cm_active && (cm_phase == 2'd0) && (cm_word == 4'd8) && !verify_fail_q;
  assign inj_commit_ip = commit_start && inj_armed && (inj_channel == ctx_channel[pipe_tag[6]])
                      && (inj_target == 3'd7);
  assign inj_commit_word = decide && !ctx_skip[cm_tag] && inj_armed && (inj_channel == ctx_channel[cm_tag])
                        && (inj_target >= 3'd3) && (inj_target <= 3'd6);
  assign inj_fired = inj_run_hit || inj_commit_ip || inj_commit_word;

  // segment cycle measurement
  logic [15:0] pass_segment;
  logic [15:0] pass_count;
  logic        pass_clean;
  logic [15:0] measure;
  logic        measure_ok;
  logic        measure_tag;
  logic        mark_dirty;
  logic [15:0] dirty_segment;

  assign mark_dirty = (abort_any && ctx_state[abort_tag] == RUN) || skip_go;
  assign dirty_segment = skip_go ? ctx_segment[cur_tag] : ctx_segment[abort_tag];

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_state <= '0;
      ctx_channel <= '0;
      ctx_segment <= '0;
      ctx_restart <= '0;
      ctx_checked <= '0;
      ctx_skip <= '0;
      ctx_taken <= '0;
      ctx_held <= '0;
      ctx_due <= '0;
      ctx_failures <= '0;
      ctx_replayed <= '0;
      ctx_last <= '0;
      cur_channel <= '0;
      cur_segment <= 16'd0;
      cur_on <= 1'b0;
      cur_tag <= 1'b0;
      recent_tag <= 1'b0;
      older_tag <= 1'b0;
      ld_busy <= 1'b0;
      ld_ready <= 1'b0;
      ld_config <= 1'b0;
      ld_rates_words <= 1'b0;
      ld_issue <= 3'd7;
      ld_have <= '0;
      res_todo <= '0;
      spread_on <= 1'b0;
      spread_done <= 1'b0;
      spread_count <= '0;
      jump_wait <= 1'b0;
      ret_live <= '0;
      ret_word <= '0;
      rec_pending <= 1'b0;
      rec_tag <= 1'b0;
      stopped <= '0;
    end else begin
      ret_live <= (loader_reset || ret_bad) ? 2'b00 : {ret_live[0], state_read};
      ret_word <= {ret_word[0], read_word};

      // scan
      if (follow) begin
        cur_segment <= wr_segment;
        cur_channel <= '0;
      end

      if (do_advance) begin
        if (cur_channel == CH_BITS'(CPE - 1)) begin
          cur_channel <= '0;
          cur_segment <= cur_segment + 16'd1;
          if (ctx_state[recent_tag] != FREE && ctx_segment[recent_tag] == cur_segment) begin
            ctx_last[recent_tag] <= 1'b1;
          end
        end else begin
          cur_channel <= cur_channel + 1'b1;
        end
      end

      if (do_alloc) begin
        ctx_state[alloc_tag] <= LOAD;
        ctx_channel[alloc_tag] <= cur_channel;
        ctx_segment[alloc_tag] <= cur_segment;
        ctx_restart[alloc_tag] <= 1'b0;
        ctx_checked[alloc_tag] <= 1'b0;
        ctx_skip[alloc_tag] <= cur_bad;
        ctx_taken[alloc_tag] <= 1'b0;
        ctx_held[alloc_tag] <= 1'b0;
        ctx_due[alloc_tag] <= 1'b0;
        ctx_failures[alloc_tag] <= 2'd0;
        ctx_replayed[alloc_tag] <= 1'b0;
        ctx_last[alloc_tag] <= 1'b0;
        cur_on <= 1'b1;
        cur_tag <= alloc_tag;
      end

      // take outcome, recorded in the cycle after the take edge
      if (take) begin
        rec_tag <= cur_tag;
      end
      rec_pending <= take;

      if (rec_pending) begin
        ctx_taken[rec_tag] <= 1'b1;
        ctx_restart[rec_tag] <= taken_restart;
        if (taken_restart || taken_rates) begin
          ctx_held[rec_tag] <= 1'b1;
          ctx_due[rec_tag] <= 1'b1;
        end
      end

      // load sequence
      if (ld_start) begin
        ld_busy <= 1'b1;
        ld_config <= ctx_restart[cur_tag];
        ld_rates_words <= !ctx_restart[cur_tag] && !ctx_held[cur_tag];
        ld_have <= ctx_restart[cur_tag] ? 7'h7f : 7'h00;
        ld_issue <= ctx_restart[cur_tag] ? 3'd7 : 3'd1;
        spread_on <= 1'b0;
        spread_done <= 1'b0;
        jump_wait <= 1'b0;
        res_todo <= {ctx_due[cur_tag], ctx_due[cur_tag], ctx_restart[cur_tag], ctx_restart[cur_tag]};
      end else if (ld_busy && ld_issue != 3'd7) begin
        ld_issue <= ld_issue + 3'd1;
      end

      if (ld_busy && res_todo != 4'd0) begin
        res_todo <= res_todo & (res_todo - 4'd1);
      end

      if (ret_take && !ret_bad) begin
        ld_have[ret_index] <= 1'b1;
        if (ret_index == 3'd3 && ld_rates_words) begin
          ctx_held[cur_tag] <= 1'b1;
        end
      end

      // the residues of taken rates stay due until both are written, also across an aborted load
      if (res_live && res_target == 2'd3) begin
        ctx_due[res_tag] <= 1'b0;
      end

      if (spread_start) begin
        spread_on <= (LANES > 1);
        spread_done <= (LANES == 1);
        spread_count <= '0;
      end else if (spread_step) begin
        spread_count <= spread_count + 1'b1;
        if (spread_count == LANE_BITS'(LANES - 2)) begin
          spread_on <= 1'b0;
          spread_done <= 1'b1;
        end
      end

      if (jump_start) begin
        jump_wait <= 1'b1;
      end

      if (ld_complete) begin
        ld_busy <= 1'b0;
        ld_ready <= !start_run;
      end

      // uncorrectable word at a load
      // A load that ends here also ends its spread, after the step above, so that a load starting in the next
      // cycle finds the spread neither running nor done. The code jump and the residues of taken rates need
      // no such end: the next load's start clears jump_wait and sets res_todo, and neither jump_start nor the
      // residue step can act in a cycle without ld_busy.
      if (ld_retry) begin
        ctx_checked[cur_tag] <= 1'b1;
        ctx_replayed[cur_tag] <= !ctx_skip[cur_tag];
        ctx_failures[cur_tag] <= ctx_failures[cur_tag] + 2'd1;
        ld_busy <= 1'b0;
        ld_issue <= 3'd7;
        spread_on <= 1'b0;
        spread_done <= 1'b0;
      end

      if (ld_stop) begin
        ctx_state[cur_tag] <= FREE;
        ld_busy <= 1'b0;
        ld_issue <= 3'd7;
        spread_on <= 1'b0;
        spread_done <= 1'b0;
      end

      // run start, skip start and the cursor moving on
      if (start_run || skip_go) begin
        ctx_state[cur_tag] <= RUN;
        ctx_skip[cur_tag] <= skip_go;
        recent_tag <= cur_tag;
        older_tag <= (ctx_state[!cur_tag] == RUN) ? !cur_tag : cur_tag;
        ld_ready <= 1'b0;
      end

      if (cur_leave) begin
        if (ctx_state[!leave_tag] == WAIT) begin
          ctx_state[!leave_tag] <= LOAD;
          cur_tag <= !leave_tag;
        end else begin
          cur_on <= 1'b0;
          if (cur_at_tag && cur_channel == CH_BITS'(CPE - 1)) begin
            cur_channel <= '0;
            cur_segment <= cur_segment + 16'd1;
            if (start_run || skip_go) begin
              ctx_last[leave_tag] <= 1'b1;
            end else if (ctx_state[recent_tag] != FREE && ctx_segment[recent_tag] == cur_segment) begin
              ctx_last[recent_tag] <= 1'b1;
            end
          end else if (cur_at_tag) begin
            cur_channel <= cur_channel + 1'b1;
          end
        end
      end

      // commit releases the context
      if (commit_end) begin
        ctx_state[cm_tag] <= FREE;
      end

      // an aborted run is replayed from the checked copy, stopped, or skipped after an overrun
      if (abort_any) begin
        if (abort_mismatch) begin
          ctx_failures[abort_tag] <= ctx_failures[abort_tag] + 2'd1;
        end
        if (abort_stop) begin
          ctx_state[abort_tag] <= FREE;
        end else begin
          ctx_state[abort_tag] <= LOAD;
          if (abort_mismatch) begin
            ctx_replayed[abort_tag] <= 1'b1;
            ctx_checked[abort_tag] <= !ctx_restart[abort_tag];
          end
          if (!abort_replay) begin
            ctx_skip[abort_tag] <= 1'b1;
          end
        end

        if (kill_other) begin
          ctx_state[abort_other] <= abort_stop ? LOAD : WAIT;
          ctx_replayed[abort_other] <= 1'b1;
        end else if (!abort_stop && ctx_state[abort_other] == LOAD) begin
          ctx_state[abort_other] <= WAIT;
        end

        if (!abort_stop || kill_other) begin
          cur_on <= 1'b1;
          cur_tag <= abort_stop ? abort_other : abort_tag;
          ld_busy <= 1'b0;
          ld_ready <= 1'b0;
          ld_issue <= 3'd7;
          res_todo <= '0;
          spread_on <= 1'b0;
          spread_done <= 1'b0;
          jump_wait <= 1'b0;
        end
      end

      // a dropped channel frees its context, also when an abort would have made it wait
      if (rec_drop) begin
        ctx_state[rec_tag] <= FREE;
      end

      // stopped bits, set at the stop and cleared in the cycle after a restart's take edge
      if (abort_any && abort_stop) begin
        stopped[ctx_channel[abort_tag]] <= 1'b1;
      end
      if (ld_stop) begin
        stopped[ctx_channel[cur_tag]] <= 1'b1;
      end
      if (rec_pending && taken_restart) begin
        stopped[ctx_channel[rec_tag]] <= 1'b0;
      end
    end
  end

  assign cnt_corrected = ret_take && state_read_corrected;
  assign cnt_uncorrectable = ret_bad;
  assign cnt_mismatch = abort_any && abort_mismatch;
  assign cnt_replay = (abort_any && abort_replay) || (ld_retry && !ctx_skip[cur_tag]);
  assign cnt_stopped = (abort_any && abort_stop) || ld_stop;
  assign cnt_lost = commit_end && ctx_skip[cm_tag];

  // state reads
  assign read_word = ld_start ? 3'd0 : ld_issue;
  assign state_read = (ld_busy && !ld_config && (ld_issue != 3'd7) && !loader_reset && !ret_bad)
                   || (ld_start && !ctx_restart[cur_tag]);
  assign state_read_addr = 9'({{ADDR_PAD{1'b0}}, ctx_channel[cur_tag], ctx_checked[cur_tag], read_word});

  // pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_active <= 1'b0;
      fr_count <= '0;
      fr_tag <= 1'b0;
      d1_valid <= 1'b0;
      d1_count <= '0;
      d1_tag <= 1'b0;
      l1_valid <= 1'b0;
      l1_count <= '0;
      l1_tag <= 1'b0;
      pipe_valid <= '0;
      pipe_tag <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      pipe_inject <= '0;
    end else begin
      if (start_run) begin
        fr_active <= 1'b1;
        fr_count <= '0;
        fr_tag <= cur_tag;
      end else if (fr_active) begin
        fr_active <= !kill[fr_tag] && (fr_count != LAST_CYCLE);
        fr_count <= fr_count + 1'b1;
      end

      d1_valid <= fr_active && !kill[fr_tag];
      d1_count <= fr_count;
      d1_tag <= fr_tag;
      l1_valid <= d1_valid && !kill[d1_tag];
      l1_count <= d1_count;
      l1_tag <= d1_tag;

      pipe_valid[1] <= l1_valid && !kill[l1_tag];
      pipe_tag[1] <= l1_tag;
      pipe_first[1] <= l1_first;
      pipe_last[1] <= l1_last;
      pipe_inject[1] <= inj_run_hit && (inj_target == 3'd0);
      for (int stage = 2; stage <= 6; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1] && !kill[pipe_tag[stage-1]];
        pipe_tag[stage] <= pipe_tag[stage-1];
        pipe_first[stage] <= pipe_first[stage-1];
        pipe_last[stage] <= pipe_last[stage-1];
      end
      for (int stage = 2; stage <= 4; stage++) begin
        pipe_inject[stage] <= pipe_inject[stage-1];
      end
    end
  end

  assign ring_read = fr_active && ((32'(fr_count) % WORD_CYCLES) == 0);
  assign ring_read_addr = {ctx_segment[fr_tag][1:0], fr_count[COUNT_BITS-1 -: 7]};
  assign run_cycle = l1_count;

  assign lane_step = l1_valid;
  assign lane_load = d1_valid && (d1_count == '0);
  assign tree_valid = pipe_valid[3];
  assign acc_valid = pipe_valid[4];
  assign acc_first = pipe_first[4];
  assign inj_ip_res = pipe_inject[4];
  assign acc_slot = pipe_tag[4];
  assign check_slot = pipe_tag[5];

  // steps of the run in the lanes, LANES times its held rates
  assign carr_step = held_carr_rate[l1_tag] << LANE_BITS;
  assign carr_step_res = step_mod7(held_carr_rate[l1_tag], held_carr_res[l1_tag]);
  assign code_step = held_code_rate[l1_tag] << LANE_BITS;
  assign code_step_res = step_mod7(held_code_rate[l1_tag], held_code_res[l1_tag]);

  // committer
  logic [6:0][56:0] wb_word;
  logic [56:0]      cm_data;
  logic [51:0]      verify_data;
  logic             verify_take;
  logic             verify_clock;
  logic             verify_live;
  logic             verify_lane;
  logic [51:0]      verify_word;
  logic [2:0]       verify_carr_res;
  logic [1:0]       verify_low_res;
  logic [1:0]       verify_high_res;
  logic             verify_bad;
  logic [63:0]      flip_mask;
  logic             flip_w;
  logic             flip_c;
  logic             wb_state_lost;
  logic             wb_state_first;

  assign wb_state_lost = wb_lost && !wb_seen;
  assign wb_state_first = wb_first && !wb_seen;

  // state words: lane words first, accumulators last
  assign wb_word[0] = {6'd0, wb_prev, wb_prn, wb_chip, wb_carr_res, wb_carr};
  assign wb_word[1] = {12'd0, wb_state_first, wb_state_lost, wb_epoch, wb_code_res, wb_code};
  assign wb_word[2] = {22'd0, held_carr_res[cm_tag], held_carr_rate[cm_tag]};
  assign wb_word[3] = {22'd0, held_code_res[cm_tag], held_code_rate[cm_tag]};
  assign wb_word[4] = {5'd0, wb_acc_res[1], wb_acc[1], wb_acc_res[0], wb_acc[0]};
  assign wb_word[5] = {5'd0, wb_acc_res[3], wb_acc[3], wb_acc_res[2], wb_acc[2]};
  assign wb_word[6] = {5'd0, wb_acc_res[5], wb_acc[5], wb_acc_res[4], wb_acc[4]};

  // word select with and-or terms, and zero beyond the last word
  always_comb begin
    cm_data = '0;
    for (int word = 0; word < 7; word++) begin
      cm_data |= {57{cm_word == 4'(word)}} & wb_word[word];
    end
  end

  assign verify_data = cm_data[51:0] ^ ((cm_flip_ip && cm_word == 4'd5) ? (52'd1 << inj_bit) : 52'd0);

  // verify stage, the selected word is registered ahead of the residue trees
  assign verify_take = cm_active && (cm_phase == 2'd0) && (cm_word <= 4'd6);

  clock_gate u_verify_gate (
    .clk         (clk),
    .enable      (verify_take),
    .test_enable (test_enable),
    .gated_clock (verify_clock)
  );

  always_ff @(posedge verify_clock) begin
    verify_word <= verify_data;
    verify_lane <= (cm_word <= 4'd3);
  end

  residue_mod7 #(.WIDTH(32)) u_verify_phase (
    .value   (verify_word[31:0]),
    .residue (verify_carr_res)
  );

  residue_mod3 #(.WIDTH(24)) u_verify_low (
    .value   (verify_word[23:0]),
    .residue (verify_low_res)
  );

  residue_mod3 #(.WIDTH(24)) u_verify_high (
    .value   (verify_word[49:26]),
    .residue (verify_high_res)
  );

  assign verify_bad = verify_lane ? (verify_carr_res != verify_word[34:32])
                                  : ((verify_low_res != verify_word[25:24]) || (verify_high_res != verify_word[51:50]));

  assign flip_mask = (64'd1 << inj_bit) | ((inj_target == 3'd3) ? 64'd0 : (64'd1 << (inj_bit ^ 6'd1)));
  assign flip_w = cm_inject && (cm_word[2:0] == inj_word) && (inj_target == 3'd3 || inj_target == 3'd4 || inj_target == 3'd6);
  assign flip_c = cm_inject && (cm_word[2:0] == inj_word) && (inj_target == 3'd5 || inj_target == 3'd6);

  assign state_write = cm_active && (cm_phase != 2'd0);
  assign state_write_addr = 9'({{ADDR_PAD{1'b0}}, ctx_channel[cm_tag], cm_phase == 2'd2, cm_word[2:0]});
  assign state_write_data = cm_data;
  assign state_write_flip = ((cm_phase == 2'd1) ? flip_w : flip_c) ? flip_mask : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_active <= 1'b0;
      cm_phase <= 2'd0;
      cm_word <= 4'd0;
      cm_tag <= 1'b0;
      cm_flip_ip <= 1'b0;
      cm_inject <= 1'b0;
      verify_live <= 1'b0;
      verify_fail_q <= 1'b0;
      sk_phase <= 1'b0;
      sk_tag <= 1'b0;
    end else begin
      verify_live <= verify_take && !kill[cm_tag];
      verify_fail_q <= verify_live && verify_bad && !kill[cm_tag];

      sk_phase <= skip_go;
      if (skip_go) begin
        sk_tag <= cur_tag;
      end

      if (commit_start || sk_phase) begin
        cm_active <= 1'b1;
        cm_phase <= 2'd0;
        cm_word <= 4'd0;
        cm_tag <= sk_phase ? sk_tag : pipe_tag[6];
        cm_flip_ip <= inj_commit_ip;
        cm_inject <= 1'b0;
      end else if (cm_active) begin
        if (kill[cm_tag] && cm_phase == 2'd0) begin
          cm_active <= 1'b0;
        end else if (cm_phase == 2'd0) begin
          if (cm_word == 4'd8) begin
            cm_phase <= 2'd1;
            cm_word <= 4'd0;
            cm_inject <= inj_commit_word;
          end else begin
            cm_word <= cm_word + 4'd1;
          end
        end else if (cm_word == 4'd6) begin
          cm_word <= 4'd0;
          if (cm_phase == 2'd2) begin
            cm_active <= 1'b0;
          end else begin
            cm_phase <= 2'd2;
          end
        end else begin
          cm_word <= cm_word + 4'd1;
        end
      end
    end
  end

  // records
  logic [LANE_BITS-1:0] epoch_lane;

  always_comb begin
    epoch_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_epoch[lane]) begin
        epoch_lane = LANE_BITS'(lane);
      end
    end
  end

  assign epoch_write = l1_valid && (lane_epoch != '0);
  assign epoch_slot = l1_tag;
  assign epoch_index = 10'({l1_count, epoch_lane});
  assign epoch_code = lane_code[epoch_lane];
  assign epoch_carr = lane_carr[epoch_lane];
  assign discard = kill;

  assign release_slot = commit_event;
  assign release_index = cm_tag;
  assign release_channel = 6'(ENGINE * CPE) + 6'(ctx_channel[cm_tag]);
  assign release_flags = {ctx_replayed[cm_tag], wb_first, wb_lost};
  assign release_epoch = wb_epoch;
  assign release_segment = ctx_segment[cm_tag];

  // loader datapath
  logic [2:0]  res_value;
  logic [31:0] res_operand;
  logic [1:0]  res_select;
  logic        res_write;
  logic        res_clock;
  logic [31:0] res_word;
  // Kept in its RTL encoding: FSM extraction would recode it and leave its register without a partner
  // in the RTL comparison (runs/route-1.rst).
  (* fsm_encoding = "none" *) logic [1:0] res_target;
  logic        res_tag;

  always_comb begin
    res_select = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (res_todo[index]) begin
        res_select = 2'(index);
      end
    end
    case (res_select)
      2'd0: res_operand = lb_carr[LANES-1];
      2'd1: res_operand = lb_code[LANES-1];
      2'd2: res_operand = held_carr_rate[cur_tag];
      default: res_operand = held_code_rate[cur_tag];
    endcase
  end

  // the selected word is registered ahead of the residue tree, and its residue is written a cycle later
  assign res_write = ld_busy && (res_todo != 4'd0);

  clock_gate u_res_gate (
    .clk         (clk),
    .enable      (res_write),
    .test_enable (test_enable),
    .gated_clock (res_clock)
  );

  always_ff @(posedge res_clock) begin
    res_word <= res_operand;
    res_target <= res_select;
    res_tag <= cur_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_live <= 1'b0;
    end else begin
      res_live <= res_write && !loader_reset;
    end
  end

  residue_mod7 #(.WIDTH(32)) u_load_residue (
    .value   (res_word),
    .residue (res_value)
  );

  logic        cfg_load;
  logic [32:0] spread_carr_sum;
  logic [32:0] spread_code_sum;
  logic [2:0]  spread_carr_res;
  logic [2:0]  spread_code_res;
  logic        word_take;

  assign cfg_load = ld_start && ctx_restart[cur_tag];
  assign word_take = ret_take && !ret_bad;
  assign spread_carr_sum = {1'b0, lb_carr[LANES-1]} + {1'b0, held_carr_rate[cur_tag]};
  assign spread_code_sum = {1'b0, lb_code[LANES-1]} + {1'b0, held_code_rate[cur_tag]};
  assign spread_carr_res = add_mod7(add_mod7(lb_carr_res[LANES-1], held_carr_res[cur_tag]),
                                    spread_carr_sum[32] ? 3'd3 : 3'd0);
  assign spread_code_res = add_mod7(add_mod7(lb_code_res[LANES-1], held_code_res[cur_tag]),
                                    spread_code_sum[32] ? 3'd3 : 3'd0);

  // lane part of the load buffer
  logic lane_buffer_enable;
  logic lane_buffer_clock;

  assign lane_buffer_enable = cfg_load || (word_take && ret_index <= 3'd1) || spread_step
                           || (res_live && res_target <= 2'd1);

  clock_gate u_lane_buffer_gate (
    .clk         (clk),
    .enable      (lane_buffer_enable),
    .test_enable (test_enable),
    .gated_clock (lane_buffer_clock)
  );

  always_ff @(posedge lane_buffer_clock) begin
    if (cfg_load) begin
      lb_carr[LANES-1] <= kept_carr_phase[cur_tag];
      lb_code[LANES-1] <= kept_code_phase[cur_tag];
      lb_carry[LANES-1] <= 1'b0;
    end else if (word_take && ret_index == 3'd0) begin
      lb_carr[LANES-1] <= state_read_data[31:0];
      lb_carr_res[LANES-1] <= state_read_data[34:32];
    end else if (word_take && ret_index == 3'd1) begin
      lb_code[LANES-1] <= state_read_data[31:0];
      lb_code_res[LANES-1] <= state_read_data[34:32];
      lb_carry[LANES-1] <= 1'b0;
    end else if (spread_step) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        lb_carr[lane] <= lb_carr[lane+1];
        lb_carr_res[lane] <= lb_carr_res[lane+1];
        lb_code[lane] <= lb_code[lane+1];
        lb_code_res[lane] <= lb_code_res[lane+1];
        lb_carry[lane] <= lb_carry[lane+1];
      end
      lb_carr[LANES-1] <= spread_carr_sum[31:0];
      lb_carr_res[LANES-1] <= spread_carr_res;
      lb_code[LANES-1] <= spread_code_sum[31:0];
      lb_code_res[LANES-1] <= spread_code_res;
      lb_carry[LANES-1] <= lb_carry[LANES-1] || spread_code_sum[32];
    end else if (res_target == 2'd0) begin
      lb_carr_res[LANES-1] <= res_value;
    end else begin
      lb_code_res[LANES-1] <= res_value;
    end
  end

  // shared part of the load buffer
  logic shared_buffer_enable;
  logic shared_buffer_clock;

  assign shared_buffer_enable = cfg_load || (word_take && ret_index <= 3'd1);

  clock_gate u_shared_buffer_gate (
    .clk         (clk),
    .enable      (shared_buffer_enable),
    .test_enable (test_enable),
    .gated_clock (shared_buffer_clock)
  );

  always_ff @(posedge shared_buffer_clock) begin
    if (cfg_load) begin
      lb_chip <= (kept_code_init[cur_tag] == 10'd1023) ? 10'd0 : kept_code_init[cur_tag];
      lb_prn <= kept_prn[cur_tag];
      lb_prev <= 1'b0;
      lb_epoch <= 8'd0;
      lb_lost <= 1'b0;
      lb_first <= 1'b1;
    end else if (ret_index == 3'd0) begin
      lb_chip <= state_read_data[44:35];
      lb_prn <= state_read_data[49:45];
      lb_prev <= state_read_data[50];
    end else begin
      lb_epoch <= state_read_data[42:35];
      lb_lost <= state_read_data[43];
      lb_first <= state_read_data[44];
    end
  end

  // accumulator part of the load buffer
  logic acc_buffer_enable;
  logic acc_buffer_clock;

  assign acc_buffer_enable = cfg_load || (word_take && ret_index >= 3'd4);

  clock_gate u_acc_buffer_gate (
    .clk         (clk),
    .enable      (acc_buffer_enable),
    .test_enable (test_enable),
    .gated_clock (acc_buffer_clock)
  );

  always_ff @(posedge acc_buffer_clock) begin
    for (int pair = 0; pair < 3; pair++) begin
      if (cfg_load) begin
        lb_acc[2*pair] <= 24'd0;
        lb_acc_res[2*pair] <= 2'd0;
        lb_acc[2*pair+1] <= 24'd0;
        lb_acc_res[2*pair+1] <= 2'd0;
      end else if (ret_index == 3'(pair + 4)) begin
        lb_acc[2*pair] <= state_read_data[23:0];
        lb_acc_res[2*pair] <= state_read_data[25:24];
        lb_acc[2*pair+1] <= state_read_data[49:26];
        lb_acc_res[2*pair+1] <= state_read_data[51:50];
      end
    end
  end

  assign load_acc = lb_acc;
  assign load_res = lb_acc_res;

  // held rates
  for (genvar tag = 0; tag < 2; tag++) begin : g_held
    logic take_here;
    logic word_here;
    logic res_here;
    logic held_clock;

    assign take_here = rec_pending && (taken_restart || taken_rates) && rec_tag == tag;
    assign word_here = word_take && ld_rates_words && cur_tag == tag && (ret_index == 3'd2 || ret_index == 3'd3);
    assign res_here = res_live && res_target >= 2'd2 && res_tag == tag;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (take_here || word_here || res_here),
      .test_enable (test_enable),
      .gated_clock (held_clock)
    );

    logic [31:0] carr_rate;
    logic [2:0]  carr_res;
    logic [31:0] code_rate;
    logic [2:0]  code_res;

    always_ff @(posedge held_clock) begin
      if (take_here) begin
        carr_rate <= taken_carr_rate;
        code_rate <= taken_code_rate;
      end else if (word_here && ret_index == 3'd2) begin
        carr_rate <= state_read_data[31:0];
        carr_res <= state_read_data[34:32];
      end else if (word_here) begin
        code_rate <= state_read_data[31:0];
        code_res <= state_read_data[34:32];
      end else if (res_target == 2'd2) begin
        carr_res <= res_value;
      end else begin
        code_res <= res_value;
      end
    end

    assign held_carr_rate[tag] = carr_rate;
    assign held_carr_res[tag] = carr_res;
    assign held_code_rate[tag] = code_rate;
    assign held_code_res[tag] = code_res;
  end

  // the top bits of a state word are always zero
  logic unused_data;

  assign unused_data = ^state_read_data[56:52];

  // code generator state at the chip before the loaded one
  logic [9:0]  jump_chip;
  logic [19:0] jump_gen;

  assign jump_chip = (lb_chip == 10'd0) ? 10'd1022 : lb_chip - 10'd1;

  code_jump u_jump (
    .clk   (clk),
    .rst_n (rst_n),
    .start (jump_start),
    .chip  (jump_chip),
    .busy  (jump_busy),
    .gen   (jump_gen)
  );

  assign init_gen[0] = jump_gen;
  assign init_gen[1] = gen_step(jump_gen);
  assign init_gen[2] = gen_step(init_gen[1]);
  assign init_gen[3] = gen_step(init_gen[2]);

  logic [9:0] lb_chip_next;

  assign lb_chip_next = (lb_chip == 10'd1022) ? 10'd0 : lb_chip + 10'd1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_init
    assign init_carr[lane] = lb_carr[lane];
    assign init_carr_res[lane] = lb_carr_res[lane];
    assign init_code[lane] = lb_code[lane];
    assign init_code_res[lane] = lb_code_res[lane];
    assign init_carry[lane] = lb_carry[lane];
    assign init_chip[lane] = lb_carry[lane] ? lb_chip_next : lb_chip;
  end

  assign init_taps = prn_taps(lb_prn);
  assign taps = prn_taps(run_prn);
  assign prev_chip_1022 = run_prev;

  // run registers follow the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prn <= 5'd0;
      run_epoch <= 8'd0;
      run_lost <= 1'b0;
      run_first <= 1'b0;
      run_seen <= 1'b0;
      run_prev <= 1'b0;
    end else if (lane_load) begin
      run_prn <= lb_prn;
      run_epoch <= lb_epoch;
      run_lost <= lb_lost;
      run_first <= lb_first;
      run_seen <= 1'b0;
      run_prev <= lb_prev;
    end else if (lane_step) begin
      run_prev <= last_chip_1022;
      if (lane_epoch != '0) begin
        run_seen <= 1'b1;
      end
    end
  end

  // a skip moves the state on by 1,024 samples at the held rates
  logic [42:0] skip_carr_sum;
  logic [42:0] skip_code_sum;
  logic [2:0]  skip_carr_wraps_res;
  logic [2:0]  skip_chips_res;
  logic        skip_carry_last;
  logic [10:0] skip_total;
  logic [10:0] skip_chip;
  logic        skip_epoch;
  logic        skip_prev;

  assign skip_carr_sum = {11'd0, lb_carr[0]} + {1'b0, held_carr_rate[cur_tag], 10'd0};
  assign skip_code_sum = {11'd0, lb_code[0]} + {1'b0, held_code_rate[cur_tag], 10'd0};

  residue_mod7 #(.WIDTH(11)) u_skip_carr_wraps (
    .value   (wb_carr_wraps),
    .residue (skip_carr_wraps_res)
  );

  residue_mod7 #(.WIDTH(11)) u_skip_chips (
    .value   (wb_chips),
    .residue (skip_chips_res)
  );

  assign skip_carry_last = (wb_code < held_code_rate[sk_tag]);
  assign skip_total = {1'b0, wb_chip} + wb_chips;
  assign skip_chip = (skip_total >= 11'd1023) ? skip_total - 11'd1023 : skip_total;
  assign skip_epoch = (wb_chip == 10'd0 && wb_prev) || ((skip_total - 11'(skip_carry_last)) >= 11'd1023);
  assign skip_prev = skip_carry_last ? (skip_chip == 11'd0) : (skip_chip == 11'd1022);

  // write-back buffer
  logic wb_enable;
  logic wb_clock;

  assign wb_enable = wb_take_lanes || wb_take_acc || skip_go || sk_phase;

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_enable),
    .test_enable (test_enable),
    .gated_clock (wb_clock)
  );

  // the skip residues use 2^10 mod 7 = 2 for the rate and -2^32 mod 7 = 3 for each wrap
  always_ff @(posedge wb_clock) begin
    if (skip_go) begin
      wb_carr <= skip_carr_sum[31:0];
      wb_carr_wraps <= skip_carr_sum[42:32];
      wb_carr_res <= add_mod7(lb_carr_res[0], scale_mod7(held_carr_res[cur_tag], 1));
      wb_code <= skip_code_sum[31:0];
      wb_chips <= skip_code_sum[42:32];
      wb_code_res <= add_mod7(lb_code_res[0], scale_mod7(held_code_res[cur_tag], 1));
      wb_chip <= lb_chip;
      wb_prev <= lb_prev;
      wb_prn <= lb_prn;
      wb_epoch <= lb_epoch;
      wb_lost <= 1'b1;
      wb_first <= lb_first;
      wb_seen <= 1'b0;
      wb_acc <= lb_acc;
      wb_acc_res <= lb_acc_res;
    end else if (sk_phase) begin
      wb_carr_res <= add_mod7(wb_carr_res, triple_mod7(skip_carr_wraps_res));
      wb_code_res <= add_mod7(wb_code_res, triple_mod7(skip_chips_res));
      wb_chip <= skip_chip[9:0];
      wb_prev <= skip_prev;
      wb_epoch <= wb_epoch + 8'(skip_epoch);
      if (skip_epoch) begin
        wb_acc <= '0;
        wb_acc_res <= '0;
      end
    end else begin
      if (wb_take_lanes) begin
        wb_carr <= next_carr;
        wb_carr_res <= next_carr_res;
        wb_code <= next_code;
        wb_code_res <= next_code_res;
        wb_chip <= next_chip;
        wb_prev <= last_chip_1022;
        wb_prn <= run_prn;
        wb_epoch <= run_epoch + 8'(run_seen || lane_epoch != '0);
        wb_lost <= run_lost;
        wb_first <= run_first;
        wb_seen <= run_seen || (lane_epoch != '0);
      end
      if (wb_take_acc) begin
        wb_acc <= acc_next;
        wb_acc_res <= acc_next_res;
      end
    end
  end

  // segment cycles from the first to the last accumulate of a pass with nothing run twice or skipped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_segment <= 16'd0;
      pass_count <= 16'd0;
      pass_clean <= 1'b0;
      measure <= 16'd0;
      measure_ok <= 1'b0;
      measure_tag <= 1'b0;
      seg_cycles <= 16'd0;
      seg_cycles_valid <= 1'b0;
    end else begin
      if (pass_count != 16'hffff) begin
        pass_count <= pass_count + 16'd1;
      end

      if (acc_valid && acc_first && ctx_segment[acc_slot] != pass_segment) begin
        pass_segment <= ctx_segment[acc_slot];
        pass_count <= 16'd1;
        pass_clean <= !ctx_replayed[acc_slot];
      end else if (acc_valid && acc_first && ctx_replayed[acc_slot]) begin
        pass_clean <= 1'b0;
      end

      if (mark_dirty) begin
        pass_segment <= dirty_segment;
        pass_clean <= 1'b0;
      end

      if (acc_valid && pipe_last[4] && ctx_last[acc_slot] && ctx_segment[acc_slot] == pass_segment) begin
        measure <= pass_count + 16'd1;
        measure_ok <= pass_clean && !ctx_replayed[acc_slot] && !mark_dirty;
        measure_tag <= acc_slot;
      end else if (abort_any && kill[measure_tag]) begin
        measure_ok <= 1'b0;
      end

      seg_cycles_valid <= commit_event && ctx_last[cm_tag] && measure_ok && measure_tag == cm_tag;
      if (commit_event && ctx_last[cm_tag] && measure_ok && measure_tag == cm_tag) begin
        seg_cycles <= measure;
        measure_ok <= 1'b0;
      end
    end
  end

  // replay start bound and accumulate count, checked in simulation
  logic       replay_watch;
  logic       replay_tag;
  logic [4:0] replay_age;
  logic [1:0][COUNT_BITS:0] acc_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_watch <= 1'b0;
      replay_tag <= 1'b0;
      replay_age <= 5'd0;
      acc_cycles <= '0;
    end else begin
      if (replay_age != 5'd31) begin
        replay_age <= replay_age + 5'd1;
      end
      if (abort_any && abort_replay) begin
        replay_watch <= 1'b1;
        replay_tag <= abort_tag;
        replay_age <= 5'd1;
      end else if (replay_watch && (skip_go || ld_stop || (l1_valid && l1_first && l1_tag == replay_tag))) begin
        replay_watch <= 1'b0;
      end

      for (int tag = 0; tag < 2; tag++) begin
        if (acc_valid && acc_slot == 1'(tag)) begin
          acc_cycles[tag] <= acc_first ? (COUNT_BITS+1)'(1) : acc_cycles[tag] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      assert (cur_at_tag)
        else $error("take of channel %0d with the cursor at channel %0d", ctx_channel[cur_tag], cur_channel);
    end
    if (replay_watch && l1_valid && l1_first && l1_tag == replay_tag) begin
      assert (replay_age <= 5'd16)
        else $error("replay started %0d cycles after the registered mismatch", replay_age);
    end
    if (commit_start) begin
      assert (acc_cycles[pipe_tag[6]] == (COUNT_BITS+1)'(RUN_CYCLES))
        else $error("run committed after %0d accumulate cycles", acc_cycles[pipe_tag[6]]);
    end
  end

  assign busy = cur_on || (ctx_state[0] != FREE) || (ctx_state[1] != FREE)
             || fr_active || d1_valid || l1_valid || (pipe_valid != '0)
             || cm_active || sk_phase || rec_pending
             || (cur_segment != wr_segment) || (cur_channel != '0);

endmodule
