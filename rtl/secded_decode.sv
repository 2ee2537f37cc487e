module secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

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

  function automatic logic [5:0] position_of(input int data_index);
    int index;
    logic [5:0] result;
    index = 0;
    result = '0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_index) begin
          result = 6'(position);
        end
        index++;
      end
    end
    return result;
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_syndrome
    assign syndrome[bit_index] = code[57+bit_index] ^ (^(code[56:0] & coverage(bit_index)));
  end

  assign parity_error = ^code;

  for (genvar index = 0; index < 57; index++) begin : g_correct
    assign data[index] = code[index] ^ (parity_error && syndrome == position_of(index));
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != 6'd0);

endmodule
