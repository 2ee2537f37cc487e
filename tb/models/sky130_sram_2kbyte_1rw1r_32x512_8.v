module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0;

  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] dout1;

  wire write0;
  wire read0;
  wire read1;
  wire collision;

  assign write0 = !csb0_reg && !web0_reg;
  assign read0 = !csb0_reg && web0_reg;
  assign read1 = !csb1_reg;
  assign collision = write0 && read1 && (addr0_reg == addr1_reg);

  // port 0 input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // port 1 input registers
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // byte writes
  always @(negedge clk0) begin
    if (write0) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
  end

  // reads
  always @(negedge clk0) begin
    if (read0)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // a read of the address that port 0 writes in the same cycle is undefined in the macro
  always @(negedge clk1) begin
    if (read1 && collision)
      dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
    else if (read1)
      dout1 <= #(DELAY) mem[addr1_reg];
  end

endmodule
