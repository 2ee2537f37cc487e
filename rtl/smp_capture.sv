module smp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  output logic [31:0] word,
  output logic        flag,
  output logic        running
);

  logic [3:0]  sample;
  logic [27:0] pack;
  logic [2:0]  count;

  // sample and packing registers
  always_ff @(posedge clk) begin
    sample <= {smp_q, smp_i};
    pack <= {sample, pack[27:4]};
  end

  // the first edge after reset loads sample with no valid sample behind it, so counting starts one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= 3'd0;
      flag <= 1'b0;
    end else begin
      running <= 1'b1;
      if (running)
        count <= count + 3'd1;
      if (count == 3'd7)
        flag <= ~flag;
    end
  end

  always_ff @(posedge clk) begin
    if (count == 3'd7)
      word <= {sample, pack};
  end

endmodule
