module tsi_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic enable,
  input  logic [WIDTH-1:0] reset_value,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  tsi_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      q <= reset_value;
    end else begin
      q <= d;
    end
  end

endmodule
