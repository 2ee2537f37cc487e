module corr_lane (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             step,
  input  logic             load,
  input  logic [31:0]      carr_step,
  input  logic [2:0]       carr_step_res,
  input  logic [31:0]      code_step,
  input  logic [2:0]       code_step_res,
  input  logic [9:0]       taps,

  input  logic [31:0]      init_carr,
  input  logic [2:0]       init_carr_res,
  input  logic [31:0]      init_code,
  input  logic [2:0]       init_code_res,
  input  logic [9:0]       init_chip,
  input  logic             init_carry,
  input  logic [3:0][19:0] init_gen,
  input  logic [9:0]       init_taps,

  input  logic [3:0]       sample,
  input  logic             prev_chip_1022,
  input  logic             inj_carr_res,
  input  logic             inj_code_res,

  output logic [31:0]      carr_phase,
  output logic [31:0]      code_frac,
  output logic [31:0]      carr_next,
  output logic [2:0]       carr_next_res,
  output logic [31:0]      code_next,
  output logic [2:0]       code_next_res,
  output logic [9:0]       chip_next,
  output logic             chip_1022,
  output logic             epoch,

  output logic [5:0][4:0]  product,
  output logic [5:0][1:0]  product_res,
  output logic             product_epoch,
  output logic             check_fail
);

  function automatic logic [2:0] add_mod7(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = a + b;
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  function automatic logic [19:0] gen_step(input logic [19:0] gen);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = gen[9:0];
    g2 = gen[19:10];
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9],
            g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic gen_chip(input logic [10:0] gen_out, input logic [9:0] tap_mask);
    return gen_out[0] ^ (^(gen_out[10:1] & tap_mask));
  endfunction

  function automatic logic [2:0] sample_res(input logic [1:0] code);
    return code[0] ? 3'd0 : (code[1] ? 3'd2 : 3'd1);
  endfunction

  // carrier phase
  logic [31:0] carr_q;
  logic [2:0]  carr_res_q;
  logic [32:0] carr_sum;
  logic [2:0]  carr_sum_res;

  assign carr_sum = {1'b0, carr_q} + {1'b0, carr_step};
  assign carr_sum_res = add_mod7(add_mod7(carr_res_q, carr_step_res), carr_sum[32] ? 3'd3 : 3'd0) ^ {2'b00, inj_carr_res};

  always_ff @(posedge clk) begin
    if (load) begin
      carr_q <= init_carr;
      carr_res_q <= init_carr_res;
    end else if (step) begin
      carr_q <= carr_sum[31:0];
      carr_res_q <= carr_sum_res;
    end
  end

  // code phase and chip index
  logic [31:0] code_q;
  logic [2:0]  code_res_q;
  logic [9:0]  chip_q;
  logic [32:0] code_sum;
  logic [2:0]  code_sum_res;
  logic [9:0]  chip_sum;

  assign code_sum = {1'b0, code_q} + {1'b0, code_step};
  assign code_sum_res = add_mod7(add_mod7(code_res_q, code_step_res), code_sum[32] ? 3'd3 : 3'd0) ^ {2'b00, inj_code_res};

  always_comb begin
    chip_sum = chip_q;
    if (code_sum[32]) begin
      chip_sum = (chip_q == 10'd1022) ? 10'd0 : chip_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      code_q <= init_code;
      code_res_q <= init_code_res;
      chip_q <= init_chip;
    end else if (step) begin
      code_q <= code_sum[31:0];
      code_res_q <= code_sum_res;
      chip_q <= chip_sum;
    end
  end

  assign carr_phase = carr_q;
  assign code_frac = code_q;
  assign carr_next = carr_sum[31:0];
  assign carr_next_res = carr_sum_res;
  assign code_next = code_sum[31:0];
  assign code_next_res = code_sum_res;
  assign chip_next = chip_sum;
  assign chip_1022 = (chip_q == 10'd1022);
  assign epoch = (chip_q == 10'd0) && prev_chip_1022;

  // gold code window: gen_q leads with chip J+1, then chips J and J-1
  logic [19:0] gen_q;
  logic        chip_cur_q;
  logic        chip_prev_q;
  logic        chip_lead;

  assign chip_lead = gen_chip(gen_q[19:9], taps);

  // generator states at the lane's chips J - 1, J and J + 1, one chip later when its code phase carried
  logic [10:0] load_prev_out;
  logic [10:0] load_cur_out;
  logic [19:0] load_lead_gen;

  assign load_prev_out = init_carry ? init_gen[1][19:9] : init_gen[0][19:9];
  assign load_cur_out = init_carry ? init_gen[2][19:9] : init_gen[1][19:9];
  assign load_lead_gen = init_carry ? init_gen[3] : init_gen[2];

  always_ff @(posedge clk) begin
    if (load) begin
      chip_prev_q <= gen_chip(load_prev_out, init_taps);
      chip_cur_q <= gen_chip(load_cur_out, init_taps);
      gen_q <= load_lead_gen;
    end else if (step && code_sum[32]) begin
      chip_prev_q <= chip_cur_q;
      chip_cur_q <= chip_lead;
      gen_q <= gen_step(gen_q);
    end
  end

  // L1: sample, carrier table and taps
  logic [1:0] sample_i_q;
  logic [1:0] sample_q_q;
  logic signed [2:0] cos_q;
  logic signed [2:0] sin_q;
  logic       chip_early_q;
  logic       chip_prompt_q;
  logic       chip_late_q;
  logic       epoch_l1_q;
  logic signed [2:0] cos_value;
  logic signed [2:0] sin_value;

  always_comb begin
    case (carr_q[31:29])
      3'd0: begin cos_value = 3'sd2;  sin_value = 3'sd1;  end
      3'd1: begin cos_value = 3'sd1;  sin_value = 3'sd2;  end
      3'd2: begin cos_value = -3'sd1; sin_value = 3'sd2;  end
      3'd3: begin cos_value = -3'sd2; sin_value = 3'sd1;  end
      3'd4: begin cos_value = -3'sd2; sin_value = -3'sd1; end
      3'd5: begin cos_value = -3'sd1; sin_value = -3'sd2; end
      3'd6: begin cos_value = 3'sd1;  sin_value = -3'sd2; end
      default: begin cos_value = 3'sd2; sin_value = -3'sd1; end
    endcase
  end

  always_ff @(posedge clk) begin
    sample_i_q <= sample[1:0];
    sample_q_q <= sample[3:2];
    cos_q <= cos_value;
    sin_q <= sin_value;
    chip_early_q <= code_q[31] ? chip_lead : chip_cur_q;
    chip_prompt_q <= chip_cur_q;
    chip_late_q <= code_q[31] ? chip_cur_q : chip_prev_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_l1_q <= 1'b0;
    end else begin
      epoch_l1_q <= step && epoch;
    end
  end

  // L2: wipe-off, with its residues from the factors' residues
  logic signed [4:0] sample_i_value;
  logic signed [4:0] sample_q_value;
  logic signed [4:0] wipe_i;
  logic signed [4:0] wipe_q;
  logic [2:0]        res_i;
  logic [2:0]        res_q;
  logic [2:0]        res_cos;
  logic [2:0]        res_sin;
  logic [4:0]        res_wipe_i_full;
  logic [4:0]        res_wipe_q_full;
  logic signed [4:0] wipe_i_q;
  logic signed [4:0] wipe_q_q;
  logic [1:0]        wipe_i_res_q;
  logic [1:0]        wipe_q_res_q;
  logic [2:0]        chips_l2_q;
  logic              epoch_l2_q;

  assign sample_i_value = sample_i_q[1] ? (sample_i_q[0] ? -5'sd3 : -5'sd1) : (sample_i_q[0] ? 5'sd3 : 5'sd1);
  assign sample_q_value = sample_q_q[1] ? (sample_q_q[0] ? -5'sd3 : -5'sd1) : (sample_q_q[0] ? 5'sd3 : 5'sd1);
  assign wipe_i = sample_i_value * cos_q + sample_q_value * sin_q;
  assign wipe_q = sample_q_value * cos_q - sample_i_value * sin_q;

  // +1 and -2 are 1 mod 3, -1 and +2 are 2 mod 3
  assign res_i = sample_res(sample_i_q);
  assign res_q = sample_res(sample_q_q);
  assign res_cos = (cos_q[2] ^ cos_q[0]) ? 3'd1 : 3'd2;
  assign res_sin = (sin_q[2] ^ sin_q[0]) ? 3'd1 : 3'd2;
  assign res_wipe_i_full = {2'b00, res_i} * {2'b00, res_cos} + {2'b00, res_q} * {2'b00, res_sin};
  assign res_wipe_q_full = {2'b00, res_q} * {2'b00, res_cos} + 5'd2 * {2'b00, res_i} * {2'b00, res_sin};

  always_ff @(posedge clk) begin
    wipe_i_q <= wipe_i;
    wipe_q_q <= wipe_q;
    wipe_i_res_q <= 2'(res_wipe_i_full % 5'd3);
    wipe_q_res_q <= 2'(res_wipe_q_full % 5'd3);
    chips_l2_q <= {chip_late_q, chip_prompt_q, chip_early_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_l2_q <= 1'b0;
    end else begin
      epoch_l2_q <= epoch_l1_q;
    end
  end

  // L3: products IE, QE, IP, QP, IL, QL
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 3; tap++) begin
      product[2*tap] <= chips_l2_q[tap] ? -wipe_i_q : wipe_i_q;
      product[2*tap+1] <= chips_l2_q[tap] ? -wipe_q_q : wipe_q_q;
      product_res[2*tap] <= (chips_l2_q[tap] && wipe_i_res_q != 2'd0) ? 2'd3 - wipe_i_res_q : wipe_i_res_q;
      product_res[2*tap+1] <= (chips_l2_q[tap] && wipe_q_res_q != 2'd0) ? 2'd3 - wipe_q_res_q : wipe_q_res_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_epoch <= 1'b0;
    end else begin
      product_epoch <= epoch_l2_q;
    end
  end

  // phase residue check
  logic [2:0] carr_check;
  logic [2:0] code_check;

  residue_mod7 #(.WIDTH(32)) u_carr_check (
    .value   (carr_q),
    .residue (carr_check)
  );

  residue_mod7 #(.WIDTH(32)) u_code_check (
    .value   (code_q),
    .residue (code_check)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_fail <= 1'b0;
    end else begin
      check_fail <= step && ((carr_check != carr_res_q) || (code_check != code_res_q));
    end
  end

endmodule
