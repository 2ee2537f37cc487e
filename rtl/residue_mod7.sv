module residue_mod7 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [2:0]       residue
);

  localparam int DIGITS = (WIDTH + 2) / 3;
  localparam int LEAVES = 1 << $clog2(DIGITS);

  // octal digits summed with end-around carry, because 8 mod 7 = 1
  logic [2:0] node [1:2*LEAVES-1];
  logic [3*LEAVES-1:0] padded;

  assign padded = {{(3*LEAVES-WIDTH){1'b0}}, value};

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign node[LEAVES+leaf] = padded[3*leaf+:3];
  end

  for (genvar index = LEAVES - 1; index >= 1; index--) begin : g_node
    logic [3:0] sum;
    assign sum = node[2*index] + node[2*index+1];
    assign node[index] = sum[2:0] + {2'b00, sum[3]};
  end

  assign residue = (node[1] == 3'd7) ? 3'd0 : node[1];

endmodule
