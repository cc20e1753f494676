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
  output logic returned,
  output logic empty,
  output logic frame_sent
);

  localparam int COPIES = 17;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [15:0] read_select;
  logic [133:0] entry [16];
  logic [133:0] word;
  logic [133:0] head_word;
  logic [133:0] fill_word;
  logic from_bypass;
  logic from_entry;
  logic [COPIES-1:0] advance;
  logic [COPIES-1:0] loading;
  logic [133:0] next_word;
  logic next_valid;
  logic port_valid;
  logic [133:0] skid_word;
  logic skid_valid;
  logic [133:0] offered_word;
  logic pop;
  logic reset_seen = 1'b0;

  assign word = {word_sop, word_eop, word_empty, word_data};

  // word storage
  // Every word is written at the write pointer, also one that next takes
  // straight from the aligner, so the write side never depends on agg_ready.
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

  // head selection
  // The read pointer is also kept one-hot, to select the head entry with an
  // and-or tree instead of a multiplexer on four binary selects.
  assign empty = write_pointer == read_pointer;

  always_comb begin
    head_word = '0;
    for (int index = 0; index < 16; index++) begin
      head_word |= {134{read_select[index]}} & entry[index];
    end
  end

  // zeros when no word is there
  assign from_entry = !empty;
  assign from_bypass = empty && word_valid;
  assign fill_word = {134{from_entry}} & head_word | {134{from_bypass}} & word;

  // advance copies
  // agg_ready reaches nothing but these flops. Each copy feeds back its own
  // output, so synthesis sees different inputs and keeps all of them, and
  // each drives the selects of one slice of the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= '1;
    end else begin
      advance <= {COPIES{agg_ready}} | advance & {COPIES{!next_valid}};
    end
  end

  assign loading = advance | {COPIES{!next_valid}};

  // next and skid, a slice per copy
  // Copies 0 to 15 take eight data bits each, and the last copy takes the
  // flags and the valid bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_word <= '0;
      next_valid <= 1'b0;
      skid_word <= '0;
      skid_valid <= 1'b0;
    end else begin
      for (int slice = 0; slice < 16; slice++) begin
        if (loading[slice]) begin
          next_word[8 * slice +: 8] <= fill_word[8 * slice +: 8];
        end
        if (advance[slice]) begin
          skid_word[8 * slice +: 8] <= next_word[8 * slice +: 8];
        end
      end
      if (loading[16]) begin
        next_word[133:128] <= fill_word[133:128];
        next_valid <= from_entry || from_bypass;
      end
      if (advance[16]) begin
        skid_word[133:128] <= next_word[133:128];
        skid_valid <= next_valid;
      end
    end
  end

  // valid copy for the port select
  // The port's valid select is the only load of this copy, away from the wide fanout of
  // next_valid. Its enable is written as logic with its own feedback, so synthesis keeps it
  // apart from next_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= loading[16] & (from_entry | from_bypass) | !loading[16] & port_valid;
    end
  end

  // port select
  always_comb begin
    for (int slice = 0; slice < 16; slice++) begin
      offered_word[8 * slice +: 8] = advance[slice] ? next_word[8 * slice +: 8] : skid_word[8 * slice +: 8];
    end
    offered_word[133:128] = advance[16] ? next_word[133:128] : skid_word[133:128];
  end

  assign agg_valid = advance[16] ? port_valid : skid_valid;
  assign {agg_sop, agg_eop, agg_empty, agg_data} = offered_word;

  // pops and credit return
  // A word that next loads straight from the aligner was written in the same
  // cycle, so it pops too and both pointers step together.
  assign pop = loading[16] && (from_entry || from_bypass);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_select <= 16'd1;
      returned <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 5'(pop);
      read_select <= pop ? {read_select[14:0], read_select[15]} : read_select;
      returned <= pop;
    end
  end

  // Skid holds the word offered in the cycle before, which has moved once
  // advance is set again.
  assign frame_sent = advance[16] && skid_valid && skid_word[132];

  // checks
  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  select_match: assert property (@(posedge clk) disable iff (reset || !reset_seen) read_select == 16'd1 << read_pointer[3:0]);
  no_overflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(word_valid && write_pointer - read_pointer == 5'd16));
  valid_copy: assert property (@(posedge clk) disable iff (reset || !reset_seen) port_valid == next_valid);
  advance_copies: assert property (@(posedge clk) disable iff (reset || !reset_seen) advance == '0 || advance == '1);
  stage_drained: assert property (@(posedge clk) disable iff (reset || !reset_seen) !advance[0] || next_valid || empty);
  skid_stalled: assert property (@(posedge clk) disable iff (reset || !reset_seen) advance[0] || skid_valid);
  idle_zero: assert property (@(posedge clk) disable iff (reset || !reset_seen) agg_valid || {agg_sop, agg_eop, agg_empty, agg_data} == 134'd0);
  offered_hold: assert property (@(posedge clk) disable iff (reset || !reset_seen) agg_valid && !agg_ready |=> agg_valid && $stable({agg_sop, agg_eop, agg_empty, agg_data}));

endmodule
