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
  logic second25;
  logic second10;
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

  // break before make, on the other branch's first stage alone.
  // A branch's gate opens only while both of its stages are high, so its first
  // stage is high from the edge that takes the request to the branch's last
  // pulse, and a select that turns back before the second stage follows leaves
  // the branch without a pulse.
  assign request25 = ~select25 & ~first10;
  assign request10 = select10 & ~first25;

  tsi_sync u_sync25 (
    .clk         (ref25_clk),
    .d           (request25),
    .first_stage (first25),
    .q           (second25)
  );

  tsi_sync u_sync10 (
    .clk         (ref10_clk),
    .d           (request10),
    .first_stage (first10),
    .q           (second10)
  );

  // each enable is a cell of its own, so that synthesis keeps the first stage's
  // fanout to the gate, the second stage and the other request, and the rate
  // status's fanout tree hangs after the enable
  AND2x2_ASAP7_75t_R u_enable25 (
    .A (first25),
    .B (second25),
    .Y (enable25)
  );

  AND2x2_ASAP7_75t_R u_enable10 (
    .A (first10),
    .B (second10),
    .Y (enable10)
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
