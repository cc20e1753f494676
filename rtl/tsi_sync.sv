module tsi_sync (
  input  logic clk,
  input  logic d,
  output logic first_stage,
  output logic q
);

  // no reset, so that the stages keep sampling through a reset
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
