module tsi_merge_egress (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic word_valid,
  input  logic word_sop,
  input  logic word_eop,
  input  logic [3:0] word_empty,
  input  logic [127:0] word_data,
  output logic agg_valid,
  output logic agg_sop,
  output logic agg_eop,
  output logic [3:0] agg_empty,
  output logic [127:0] agg_data,
  input  logic agg_ready,
  output logic moved,
  output logic empty,
  output logic frame_sent
);

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [15:0] read_select;
  logic [133:0] head_word;
  logic pointer_parity;
  logic idle;
  logic offered_eop;
  logic [133:0] entry [16];
  logic [133:0] word;
  logic [133:0] next_word;
  logic [127:0] next_data;
  logic [6:0] next_flags;
  logic offered;
  logic opening;
  logic ready_seen;
  logic ending_seen;
  logic from_bypass;
  logic from_entry;
  logic output_clk;
  logic reset_seen = 1'b0;

  assign word = {word_sop, word_eop, word_empty, word_data};

  // word storage
  // Every word is written at the write pointer, also one that goes straight to
  // the output flops, so the write side never depends on agg_ready.
  for (genvar index = 0; index < 16; index++) begin : gen_entry
    logic gated_clk;
    logic [133:0] stored;

    tsi_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && write_pointer[3:0] == 4'(index)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= word;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(word_valid);
    end
  end

  // read side and bypass
  // agg_ready arrives late, so it drives only one flop and the enable of the
  // output clock gate, which also clocks the read pointer. Synthesis then has
  // no logic after agg_ready to restructure.
  assign empty = write_pointer == read_pointer;
  assign offered = !empty || word_valid;
  assign opening = idle || reset;

  // The read pointer is also kept one-hot, to select the head entry with an
  // and-or tree instead of a multiplexer on four binary selects.
  always_comb begin
    head_word = '0;
    for (int index = 0; index < 16; index++) begin
      head_word |= {134{read_select[index]}} & entry[index];
    end
  end

  assign next_word = empty ? word : head_word;
  assign next_flags = reset || !offered ? 7'd0 : {1'b1, next_word[133:128]};

  // The data flops load zeros in reset and whenever no word is offered, so
  // agg_data is zero while agg_valid is low. The selects come from registers
  // and replace the bypass multiplexer, to keep the late word path short.
  assign from_bypass = empty && word_valid && !reset;
  assign from_entry = !empty && !reset;
  assign next_data = {128{from_bypass}} & word_data | {128{from_entry}} & head_word[127:0];

  // output flops and read pointer
  tsi_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (agg_ready || opening),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_pointer <= reset ? 5'd0 : read_pointer + 5'(offered);
    read_select <= reset ? 16'd1 : offered ? {read_select[14:0], read_select[15]} : read_select;
    {agg_valid, agg_sop, agg_eop, agg_empty} <= next_flags;
    agg_data <= next_data;
  end

  // Internal copies of the valid and eop flags keep the port flops free to
  // sit at their pins.
  always_ff @(posedge output_clk) begin
    idle <= !next_flags[6];
    offered_eop <= next_flags[6] && next_flags[4];
  end

  // moves and sent frames
  // The read pointer steps by one for each word that moves into the output
  // flops, so a change of its lowest bit marks a move. A frame counts as sent
  // one cycle after its eop word was offered with agg_ready high.
  always_ff @(posedge clk) begin
    pointer_parity <= read_pointer[0] && !reset;
    ready_seen <= agg_ready;
    ending_seen <= offered_eop && !reset;
  end

  assign moved = read_pointer[0] != pointer_parity;
  assign frame_sent = ready_seen && ending_seen;

  // checks
  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  select_match: assert property (@(posedge clk) disable iff (reset || !reset_seen) read_select == 16'd1 << read_pointer[3:0]);
  copies_match: assert property (@(posedge clk) disable iff (reset || !reset_seen) idle == !agg_valid && offered_eop == (agg_valid && agg_eop));
  no_overflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(word_valid && write_pointer - read_pointer == 5'd16));

endmodule
