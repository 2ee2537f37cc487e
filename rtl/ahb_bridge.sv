module ahb_bridge (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        hclk_clear_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        csr_req,
  output logic        csr_write,
  output logic [9:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_unmapped
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    FAIL
  } state_t;

  state_t      state;
  logic        ready_next;
  logic        early;
  logic        pending_legal;
  logic        request;
  logic        pending_write;
  logic [9:0]  pending_addr;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_seen;
  logic        request_echo;
  logic        core_up;
  logic [1:0]  settle;
  logic        core_idle;
  logic        raise;
  logic        accept;
  logic        legal;

  logic        request_seen;
  logic        armed;
  logic        cut;
  logic        take;
  logic        middle;
  logic        finish;
  logic        acknowledge;
  logic        request_clock;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        response_clock;

  // hclk side
  // the request and acknowledge are levels, so a reset of either side only returns them to zero and never fakes an edge
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The core's view of the request, returned, tells when a request cut by hresetn has been seen low.
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_request_echo (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (request_seen),
    .q     (request_echo)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_core_up (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (armed),
    .q     (core_up)
  );

  assign accept = hsel && htrans[1] && hready;
  assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  // address phase accepted while the reset is released
  // hclk_rst_n rises two edges after hresetn, and a master may start in the first cycle after hresetn. Such an
  // address phase is held by early, with hreadyout low, until the state machine takes it. Both flip-flops are
  // cleared by hresetn itself, and their inputs equal their reset values at the edge that releases them, since
  // a master drives IDLE in reset.
  always_ff @(posedge hclk or negedge hclk_clear_n) begin
    if (!hclk_clear_n) begin
      early <= 1'b0;
      hreadyout <= 1'b1;
    end else if (!hclk_rst_n) begin
      early <= early || accept;
      hreadyout <= !(early || accept);
    end else begin
      early <= 1'b0;
      hreadyout <= ready_next;
    end
  end

  always_comb begin
    case (state)
      IDLE: ready_next = !(accept || early);
      DATA: ready_next = 1'b0;
      WAIT: ready_next = core_up && acknowledge_seen && !response_error;
      default: ready_next = 1'b1;
    endcase
  end

  // The synchronizers read the core only from the second edge after an hclk reset, and until then a transfer
  // waits in its data phase.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // A request is raised only when the core has seen the last one low and has dropped its acknowledge. After
  // an hresetn that cut a request, the core then no longer holds it, and it acknowledges no request that it
  // saw low before its end, so no acknowledge of the cut request reaches the next one.
  assign core_idle = !acknowledge_seen && !request_echo;
  assign raise = (state == DATA) && settle[1] && core_up && core_idle;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if ((accept && legal) || (early && pending_legal)) begin
            state <= DATA;
          end else if (accept || early) begin
            state <= FAIL;
            hresp <= 1'b1;
          end
        end

        // core_up is decided here and not in the address phase, because it is valid only two cycles after an hclk reset
        DATA: begin
          if (!settle[1]) begin
            state <= DATA;
          end else if (!core_up) begin
            state <= FAIL;
            hresp <= 1'b1;
          end else if (core_idle) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_up) begin
            state <= FAIL;
            request <= 1'b0;
            hresp <= 1'b1;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              state <= FAIL;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        FAIL: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held request and read data
  // The address phase is kept apart until the request is raised, since a request cut by hresetn can still be
  // taken by the core until it has seen the request low, and the held fields serve it until then. The
  // master holds hwdata through the data phase, so it is loaded in the edge that raises the request.
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      pending_write <= hwrite;
      pending_addr <= haddr[11:2];
      pending_legal <= legal;
    end
    if (raise) begin
      held_write <= pending_write;
      held_addr <= pending_addr;
      held_wdata <= hwdata;
    end
    if (state == WAIT && core_up && acknowledge_seen)
      hrdata <= response_rdata;
  end

  // core side
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // after a core reset a request is served only once the request has been seen low, so a transfer from before the reset is never executed
  // W0 is the cycle of csr_req, W1 of middle and W2 of finish, and no request is taken in any of them
  assign take = armed && request_seen && !acknowledge && !csr_req && !middle && !finish;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      cut <= 1'b0;
      csr_req <= 1'b0;
      middle <= 1'b0;
      finish <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen)
        armed <= 1'b1;
      csr_req <= take;
      middle <= csr_req;
      finish <= middle;
      // a request seen low after its take was cut by hresetn, and is performed but not acknowledged
      if (take)
        cut <= 1'b0;
      else if (!request_seen)
        cut <= 1'b1;
      if (finish && request_seen && !cut)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // The request fields and the write data are copied into the core domain, so that csr and the banks decode
  // their clock gate enables and write their registers from core flops only.
  clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    csr_write <= held_write;
    csr_addr <= held_addr;
    csr_wdata <= held_wdata;
  end

  clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= csr_rdata;
    response_error <= csr_unmapped;
  end

endmodule
