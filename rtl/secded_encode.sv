module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // data bits that check bit bit_index covers, hamming positions 1..63 with the check bits at the powers of two
  function automatic logic [56:0] coverage(input logic [2:0] bit_index);
    logic [56:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = 1'(6'(position) >> bit_index);
        index++;
      end
    end
    return mask;
  endfunction

  logic [5:0] check;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & coverage(bit_index));
  end

  assign code = {^{check, data}, check, data};

endmodule
