module tsi_merge_frame_queue #(
  parameter int WIDTH = 109
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [WIDTH-1:0] entry [4];
  logic reset_seen = 1'b0;

  // descriptor storage
  for (genvar index = 0; index < 4; index++) begin : gen_entry
    logic gated_clk;
    logic [WIDTH-1:0] stored;

    tsi_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      head_valid <= push || count > 3'd1 || count == 3'd1 && !pop;
    end
  end

  assign head_data = entry[read_pointer];

  // checks
  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // No full flag is needed. Every entry but the newest has issued all its
  // reads and holds at least five egress credits, so 16 credits leave room
  // for four entries at most.
  valid_flag: assert property (@(posedge clk) disable iff (reset || !reset_seen) head_valid == (count != 3'd0));
  no_overflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(push && count == 3'd4));

endmodule
