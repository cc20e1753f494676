// request gates that read both synchronizer stages of the other branch, which
// change in opposite directions on one edge when the select turns back
module tsi_clock_switch (
  input  logic ref25_clk,
  input  logic ref10_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic rate_strap,
  input  logic rate_select,
  output logic core_clk,
  output logic rate_10g
);

  logic reset25_n;
  logic reset10_n;
  logic select25;
  logic select10;
  logic request25;
  logic request10;
  logic first25;
  logic first10;
  logic enable25;
  logic enable10;
  logic gated25;
  logic gated10;

  // core reset seen in each reference domain
  tsi_reset_sync u_reset_sync25 (
    .clk         (ref25_clk),
    .reset_n_in  (core_rst_n),
    .release_in  (1'b1),
    .test_mode   (test_mode),
    .reset_n_out (reset25_n)
  );

  tsi_reset_sync u_reset_sync10 (
    .clk         (ref10_clk),
    .reset_n_in  (core_rst_n),
    .release_in  (1'b1),
    .test_mode   (test_mode),
    .reset_n_out (reset10_n)
  );

  // the strap holds the request while the core is in reset
  assign select25 = reset25_n ? rate_select : rate_strap;
  assign select10 = reset10_n ? rate_select : rate_strap;

  // break before make, waiting for both stages of the other branch
  assign request25 = ~select25 & ~first10 & ~enable10;
  assign request10 = select10 & ~first25 & ~enable25;

  tsi_sync u_sync25 (
    .clk         (ref25_clk),
    .d           (request25),
    .first_stage (first25),
    .q           (enable25)
  );

  tsi_sync u_sync10 (
    .clk         (ref10_clk),
    .d           (request10),
    .first_stage (first10),
    .q           (enable10)
  );

  tsi_clock_gate u_gate25 (
    .clk         (ref25_clk),
    .enable      (enable25),
    .test_enable (1'b0),
    .gated_clk   (gated25)
  );

  tsi_clock_gate u_gate10 (
    .clk         (ref10_clk),
    .enable      (enable10),
    .test_enable (1'b0),
    .gated_clk   (gated10)
  );

  tsi_clock_or u_join (
    .clk_a   (gated25),
    .clk_b   (gated10),
    .clk_out (core_clk)
  );

  // stable for a full period before the first edge of either branch
  assign rate_10g = enable10;

endmodule
