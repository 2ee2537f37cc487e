module code_jump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  chip,
  output logic        busy,
  output logic [19:0] gen
);

  // characteristic polynomials of the G1 and G2 registers, x^10 term implied
  localparam logic [9:0] G1_POLY = 10'h081;
  localparam logic [9:0] G2_POLY = 10'h197;

  function automatic logic [9:0] times_x(input logic [9:0] value, input logic [9:0] poly);
    return {value[8:0], 1'b0} ^ (value[9] ? poly : 10'd0);
  endfunction

  function automatic logic [9:0] square(input logic [9:0] value, input logic [9:0] poly);
    logic [9:0] power;
    logic [9:0] result;
    power = 10'd1;
    result = 10'd0;
    for (int index = 0; index < 10; index++) begin
      if (value[index]) begin
        result = result ^ power;
      end
      power = times_x(times_x(power, poly), poly);
    end
    return result;
  endfunction

  function automatic logic [9:0] two_bits(input logic [9:0] value, input logic [1:0] bits, input logic [9:0] poly);
    logic [9:0] result;
    result = square(value, poly);
    if (bits[1]) begin
      result = times_x(result, poly);
    end
    result = square(result, poly);
    if (bits[0]) begin
      result = times_x(result, poly);
    end
    return result;
  endfunction

  function automatic logic [9:0] g1_step(input logic [9:0] g1);
    return {g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic [9:0] g2_step(input logic [9:0] g2);
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  endfunction

  // x^chip mod p, two chip bits per cycle from the top
  logic [9:0] g1_power_q;
  logic [9:0] g2_power_q;
  logic [7:0] bits_q;
  logic [2:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else if (start) begin
      count_q <= 3'd5;
    end else if (count_q != 3'd0) begin
      count_q <= count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      g1_power_q <= two_bits(10'd1, chip[9:8], G1_POLY);
      g2_power_q <= two_bits(10'd1, chip[9:8], G2_POLY);
      bits_q <= chip[7:0];
    end else if (count_q > 3'd1) begin
      g1_power_q <= two_bits(g1_power_q, bits_q[7:6], G1_POLY);
      g2_power_q <= two_bits(g2_power_q, bits_q[7:6], G2_POLY);
      bits_q <= {bits_q[5:0], 2'b00};
    end
  end

  assign busy = (count_q > 3'd1);

  // the state after x^chip, as a sum of the first ten states from all ones
  always_comb begin
    logic [9:0] g1_state;
    logic [9:0] g2_state;
    g1_state = 10'h3ff;
    g2_state = 10'h3ff;
    gen = 20'd0;
    for (int index = 0; index < 10; index++) begin
      if (g1_power_q[index]) begin
        gen[9:0] = gen[9:0] ^ g1_state;
      end
      if (g2_power_q[index]) begin
        gen[19:10] = gen[19:10] ^ g2_state;
      end
      g1_state = g1_step(g1_state);
      g2_state = g2_step(g2_state);
    end
  end

endmodule
