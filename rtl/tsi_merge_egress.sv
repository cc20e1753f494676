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
  logic [4:0] read_pointer_next;
  logic [133:0] entry [16];
  logic [133:0] word;
  logic [133:0] next_word;
  logic [127:0] next_data;
  logic load;
  logic offered;
  logic advance;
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

  // read side and bypass
  // agg_ready arrives late in the cycle, so it only selects between values
  // formed from registers: the gate enable of the output data and the step
  // of the read pointer.
  assign empty = write_pointer == read_pointer;
  assign read_pointer_next = read_pointer + 5'd1;
  assign load = !agg_valid || agg_ready;
  assign offered = !empty || word_valid;
  assign advance = load && offered;
  assign next_word = empty ? word : entry[read_pointer[3:0]];

  // The data flops load zeros in reset and whenever no word is offered, so
  // agg_data is zero while agg_valid is low. The selects come from registers
  // and replace the bypass multiplexer, to keep the late word path short.
  assign from_bypass = empty && word_valid && !reset;
  assign from_entry = !empty && !reset;
  assign next_data = {128{from_bypass}} & word_data | {128{from_entry}} & entry[read_pointer[3:0]][127:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      agg_valid <= 1'b0;
      agg_sop <= 1'b0;
      agg_eop <= 1'b0;
      agg_empty <= '0;
      moved <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(word_valid);
      read_pointer <= advance ? read_pointer_next : read_pointer;
      moved <= advance;
      frame_sent <= agg_valid && agg_ready && agg_eop;
      if (load) begin
        agg_valid <= offered;
        agg_sop <= offered && next_word[133];
        agg_eop <= offered && next_word[132];
        agg_empty <= offered ? next_word[131:128] : 4'd0;
      end
    end
  end

  // output data
  tsi_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    agg_data <= next_data;
  end

  // checks
  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(word_valid && write_pointer - read_pointer == 5'd16));

endmodule
