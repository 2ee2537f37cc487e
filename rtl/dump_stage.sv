module dump_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               epoch_write,
  input  logic               epoch_slot,
  input  logic [9:0]         epoch_index,
  input  logic [31:0]        epoch_code,
  input  logic [31:0]        epoch_carr,

  input  logic               acc_write,
  input  logic               acc_slot,
  input  logic [5:0][23:0]   acc_value,
  input  logic               check_slot,
  output logic [5:0][23:0]   check_acc,

  input  logic [1:0]         discard,

  input  logic               release_slot,
  input  logic               release_index,
  input  logic [5:0]         release_channel,
  input  logic [2:0]         release_flags,
  input  logic [7:0]         release_epoch,
  input  logic [15:0]        release_segment,
  output logic               rec_valid,
  output logic [255:0]       rec_data
);

  logic [1:0][9:0]        index_all;
  logic [1:0][31:0]       code_all;
  logic [1:0][31:0]       carr_all;
  logic [1:0][5:0][23:0]  acc_all;
  logic [1:0]             slot_full;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             epoch_clock;
    logic             acc_clock;
    logic [9:0]       index_q;
    logic [31:0]      code_q;
    logic [31:0]      carr_q;
    logic [5:0][23:0] acc_q;

    clock_gate u_epoch_gate (
      .clk         (clk),
      .enable      (epoch_write && epoch_slot == slot),
      .test_enable (test_enable),
      .gated_clock (epoch_clock)
    );

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_write && acc_slot == slot),
      .test_enable (test_enable),
      .gated_clock (acc_clock)
    );

    always_ff @(posedge epoch_clock) begin
      index_q <= epoch_index;
      code_q <= epoch_code;
      carr_q <= epoch_carr;
    end

    always_ff @(posedge acc_clock) begin
      acc_q <= acc_value;
    end

    assign index_all[slot] = index_q;
    assign code_all[slot] = code_q;
    assign carr_all[slot] = carr_q;
    assign acc_all[slot] = acc_q;

    // a slot is full from its epoch until its run commits or aborts
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[slot] <= 1'b0;
      end else if (discard[slot] || (release_slot && release_index == slot)) begin
        slot_full[slot] <= 1'b0;
      end else if (epoch_write && epoch_slot == slot) begin
        slot_full[slot] <= 1'b1;
      end
    end
  end

  assign check_acc = acc_all[check_slot];

  assign rec_valid = release_slot && slot_full[release_index];
  assign rec_data = {carr_all[release_index],
                     code_all[release_index],
                     acc_all[release_index][5],
                     acc_all[release_index][4],
                     acc_all[release_index][3],
                     acc_all[release_index][2],
                     acc_all[release_index][1],
                     acc_all[release_index][0],
                     4'd0,
                     release_segment,
                     index_all[release_index],
                     release_epoch,
                     1'b0,
                     release_flags,
                     release_channel};

endmodule
