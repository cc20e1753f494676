module tsi_descriptor_queue #(
  parameter int DESC_DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic reserve,
  input  logic cancel,
  output logic full,
  input  logic commit,
  input  logic [47:0] commit_seconds,
  input  logic [29:0] commit_nanoseconds,
  input  logic [15:0] commit_fraction,
  input  logic [11:0] commit_length,
  input  logic commit_fcs_good,
  output logic head_valid,
  output logic [47:0] head_seconds,
  output logic [29:0] head_nanoseconds,
  output logic [15:0] head_fraction,
  output logic [11:0] head_length,
  output logic head_fcs_good,
  input  logic head_pop
);

  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1);
  localparam int ENTRY_WIDTH = 107;

  logic [COUNT_WIDTH-1:0] used;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] stored_next;
  logic [DESC_DEPTH-1:0] write_select;
  logic [DESC_DEPTH-1:0] read_select;
  logic [DESC_DEPTH-1:0] read_select_after;
  logic load_empty;
  logic pop;
  logic [ENTRY_WIDTH-1:0] commit_entry;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [ENTRY_WIDTH-1:0] head_next;
  logic [ENTRY_WIDTH-1:0] head_entry;
  wire [DESC_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_values;

  // used counts reserved and committed entries, stored only committed ones
  assign pop = head_pop & head_valid;
  assign full = used == COUNT_WIDTH'(DESC_DEPTH);
  assign stored_next = stored + COUNT_WIDTH'(commit) - COUNT_WIDTH'(pop);
  assign read_select_after = {read_select[DESC_DEPTH-2:0], read_select[DESC_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      write_select <= DESC_DEPTH'(1);
      read_select <= DESC_DEPTH'(1);
    end else begin
      used <= used + COUNT_WIDTH'(reserve) - COUNT_WIDTH'(cancel) - COUNT_WIDTH'(pop);
      stored <= stored_next;
      head_valid <= stored_next != '0;
      if (commit) begin
        write_select <= {write_select[DESC_DEPTH-2:0], write_select[DESC_DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_select_after;
      end
    end
  end

  // entries, each behind its own clock gate
  assign commit_entry = {commit_seconds, commit_nanoseconds, commit_fraction, commit_length, commit_fcs_good};

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    tsi_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit & write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= commit_entry;
    end

    assign entry_values[i] = value;
  end

  // head of the ring, held in its own register so that the merges see flops
  // the entry behind the head is read ahead, so the pop only enables the load.
  // A commit to the head position, into an empty ring or the one being
  // emptied by the pop, is taken straight from the commit.
  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DESC_DEPTH; i++) begin
      next_entry = next_entry | (entry_values[i] & {ENTRY_WIDTH{read_select_after[i]}});
    end
  end

  assign load_empty = commit & (stored == '0);
  assign head_next = (load_empty | (commit & (write_select == read_select_after))) ? commit_entry : next_entry;

  tsi_gated_register #(.WIDTH(ENTRY_WIDTH)) u_head (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (pop | load_empty),
    .reset_value ('0), .d (head_next), .q (head_entry)
  );

  assign head_seconds = head_entry[106:59];
  assign head_nanoseconds = head_entry[58:29];
  assign head_fraction = head_entry[28:13];
  assign head_length = head_entry[12:1];
  assign head_fcs_good = head_entry[0];

endmodule
