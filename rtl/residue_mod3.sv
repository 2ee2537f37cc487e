module residue_mod3 #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int LEAVES = 1 << $clog2(DIGITS);

  // base-4 digits summed with end-around carry, because 4 mod 3 = 1
  logic [1:0] node [1:2*LEAVES-1];
  logic [2*LEAVES-1:0] padded;

  assign padded = {{(2*LEAVES-WIDTH){1'b0}}, value};

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign node[LEAVES+leaf] = padded[2*leaf+:2];
  end

  for (genvar index = LEAVES - 1; index >= 1; index--) begin : g_node
    logic [2:0] sum;
    assign sum = node[2*index] + node[2*index+1];
    assign node[index] = sum[1:0] + {1'b0, sum[2]};
  end

  assign residue = (node[1] == 2'd3) ? 2'd0 : node[1];

endmodule
