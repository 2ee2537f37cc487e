module irq_out (
  input  logic clk,
  input  logic rst_n,
  input  logic irq_level,
  output logic irq
);

  // the core clears irq_level in its own reset, so irq falls two hclk cycles after a core reset asserts
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_irq (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_level),
    .q     (irq)
  );

endmodule
