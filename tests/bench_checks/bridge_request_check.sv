// F5: csr_req is asserted exactly once for each rising edge of the synchronized request, and the bridge takes no
// request in W0 or W1. Bound into ahb_bridge by the own bench targets, because sign-off's bench may not reach
// inside dut.
module bridge_request_check (
  input logic clk_core,
  input logic core_rst_n,
  input logic armed,
  input logic request_seen,
  input logic take,
  input logic csr_req,
  input logic finish
);

  logic request_before;
  logic open;
  int   high_cycles;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_before <= 1'b1;
      open <= 1'b0;
      high_cycles <= 0;
    end else begin
      request_before <= request_seen;
      high_cycles <= request_seen ? high_cycles + 1 : 0;

      if (take && (csr_req || finish))
        $error("bridge took a request in W%0d", finish ? 1 : 0);

      // a request opens at its rising edge and is closed by its one csr_req
      if (csr_req) begin
        if (!open)
          $error("csr_req asserted with no request open");
        open <= 1'b0;
      end
      if (request_seen && !request_before && armed) begin
        if (open && !csr_req)
          $error("request rose again before csr_req served the one before");
        open <= 1'b1;
      end

      // the take is in the first cycle of the request, so csr_req follows within two
      if (open && !csr_req && high_cycles >= 3)
        $error("request high for %0d cycles without csr_req", high_cycles);
    end
  end

endmodule

bind ahb_bridge bridge_request_check u_request_check (
  .clk_core     (clk_core),
  .core_rst_n   (core_rst_n),
  .armed        (armed),
  .request_seen (request_seen),
  .take         (take),
  .csr_req      (csr_req),
  .finish       (finish)
);
