module tsi_merge_holding (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic write,
  input  logic [127:0] write_data,
  input  logic take,
  output logic [127:0] line,
  output logic ready,
  output logic [2:0] count
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [127:0] entry [4];
  logic reset_seen = 1'b0;

  // line storage
  for (genvar index = 0; index < 4; index++) begin : gen_entry
    logic gated_clk;
    logic [127:0] stored;

    tsi_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      read_pointer <= read_pointer + 2'(take);
      count <= count + 3'(write) - 3'(take);
      ready <= write || count > 3'd1 || count == 3'd1 && !take;
    end
  end

  assign line = entry[read_pointer];

  // checks
  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // a full buffer has no read outstanding, so a write to it is a credit fault
  no_overflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(write && count == 3'd4));
  ready_flag: assert property (@(posedge clk) disable iff (reset || !reset_seen) ready == (count != 3'd0));
  no_underflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(take && count == 3'd0));

endmodule
