module dump_out (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [1:0]          rec_valid,
  input  logic [1:0][255:0]   rec_data,
  input  logic                dump_ready,
  output logic                dump_valid,
  output logic [63:0]         dump_data,
  output logic [1:0]          dropped
);

  logic [1:0]          hold_full;
  logic [1:0][255:0]   hold_data;
  logic [1:0]          hold_clock;
  logic [3:0][255:0]   slot_data;
  logic [3:0]          slot_clock;
  logic [1:0]          write_slot;
  logic [1:0]          read_slot;
  logic [1:0]          word_index;
  logic [2:0]          count;
  logic                last_engine;
  logic                select;
  logic                push;
  logic [1:0]          move;
  logic [1:0]          capture;
  logic                load;
  logic                take;
  logic                pop;
  logic [63:0]         head_word;

  // engine arbitration, alternating when both holding registers are full
  assign select = (hold_full == 2'b11) ? !last_engine : hold_full[1];
  assign push = (hold_full != 2'b00) && !count[2];
  assign move[0] = push && !select;
  assign move[1] = push && select;

  // holding registers
  for (genvar engine = 0; engine < 2; engine++) begin : g_hold
    assign capture[engine] = rec_valid[engine] && (!hold_full[engine] || move[engine]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[engine]),
      .test_enable (test_enable),
      .gated_clock (hold_clock[engine])
    );

    logic [255:0] record;

    always_ff @(posedge hold_clock[engine]) begin
      record <= rec_data[engine];
    end

    assign hold_data[engine] = record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 2'b00;
      dropped <= 2'b00;
      last_engine <= 1'b0;
    end else begin
      hold_full <= capture | (hold_full & ~move);
      dropped <= rec_valid & ~capture;
      if (push)
        last_engine <= select;
    end
  end

  // record slots
  for (genvar index = 0; index < 4; index++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_slot == 2'(index))),
      .test_enable (test_enable),
      .gated_clock (slot_clock[index])
    );

    logic [255:0] record;

    always_ff @(posedge slot_clock[index]) begin
      record <= hold_data[select];
    end

    assign slot_data[index] = record;
  end

  // output word, kept short behind dump_ready
  // The slot and word are decoded to sixteen select lines with and-or terms, which need fewer cells than two
  // multiplexer trees.
  always_comb begin
    head_word = '0;
    for (int index = 0; index < 4; index++) begin
      for (int word = 0; word < 4; word++) begin
        head_word |= {64{read_slot == 2'(index) && word_index == 2'(word)}} & slot_data[index][64*word +: 64];
      end
    end
  end

  assign load = !dump_valid || dump_ready;
  assign take = load && (count != 3'd0);
  assign pop = take && (word_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      word_index <= 2'd0;
      count <= 3'd0;
      dump_valid <= 1'b0;
    end else begin
      if (push)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
      if (take)
        word_index <= word_index + 2'd1;
      count <= count + {2'b00, push} - {2'b00, pop};
      if (load)
        dump_valid <= (count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      dump_data <= head_word;
  end

endmodule
