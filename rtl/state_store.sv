module state_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [56:0] write_data,
  input  logic [63:0] write_flip,

  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic        read_valid,
  output logic [56:0] read_data,
  output logic        read_corrected,
  output logic        read_uncorrectable
);

  logic [63:0] write_code;
  logic [63:0] write_word;

  secded_encode u_encode (
    .data (write_data),
    .code (write_code)
  );

  assign write_word = write_code ^ write_flip;

  logic [31:0] read_lo;
  logic [31:0] read_hi;
  logic [31:0] unused_lo;
  logic [31:0] unused_hi;

  sram_512x32 u_lo (
    .clk0   (clk),
    .csb0   (!write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_word[31:0]),
    .dout0  (unused_lo),
    .clk1   (clk),
    .csb1   (!read),
    .addr1  (read_addr),
    .dout1  (read_lo)
  );

  sram_512x32 u_hi (
    .clk0   (clk),
    .csb0   (!write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_word[63:32]),
    .dout0  (unused_hi),
    .clk1   (clk),
    .csb1   (!read),
    .addr1  (read_addr),
    .dout1  (read_hi)
  );

  // read data is taken at the rising edge after the read, on a clock opened only for it
  logic        read_pending_q;
  logic        read_clock;
  logic [63:0] read_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending_q <= read;
      read_valid <= read_pending_q;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word_q <= {read_hi, read_lo};
  end

  secded_decode u_decode (
    .code          (read_word_q),
    .data          (read_data),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

endmodule
