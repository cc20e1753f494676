module tsi_time_counter
  import tsi_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic rate_10g,
  input  logic [7:0] inc25_ns,
  input  logic [31:0] inc25_fraction,
  input  logic [7:0] inc10_ns,
  input  logic [31:0] inc10_fraction,
  input  logic step_request,
  input  logic [30:0] step_ns,
  input  logic arm,
  input  logic [47:0] arm_seconds,
  input  logic [29:0] arm_nanoseconds,
  input  logic [31:0] arm_fraction,
  input  logic pps_in,
  input  logic time_load_in,
  output logic [47:0] time_seconds,
  output logic [29:0] time_nanoseconds,
  output logic [31:0] time_fraction,
  output logic [47:0] north_seconds,
  output logic [29:0] north_nanoseconds,
  output logic [15:0] north_fraction,
  output logic [47:0] south_seconds,
  output logic [29:0] south_nanoseconds,
  output logic [15:0] south_fraction,
  output logic step_pending,
  output logic load_armed,
  output logic [29:0] armed_nanoseconds,
  output logic load_done,
  output logic load_ignored,
  output logic capture_valid,
  output logic capture_invalid,
  output logic [47:0] capture_seconds,
  output logic [29:0] capture_nanoseconds,
  output logic [31:0] capture_fraction
);

  logic [47:0] seconds;
  logic [47:0] seconds_up;
  logic [47:0] seconds_down;
  logic second_up;
  logic second_down;
  logic [2:0] seconds_ones;
  logic [2:0] seconds_zeros;
  logic [2:0] seconds_up_ones;
  logic [2:0] seconds_up_zeros;
  logic [2:0] seconds_down_ones;
  logic [2:0] seconds_down_zeros;
  logic [53:0] seconds_up_next;
  logic [53:0] seconds_down_next;
  logic [53:0] seconds_now;
  logic [53:0] seconds_now_up;
  logic [53:0] seconds_now_down;
  logic [29:0] nanoseconds;
  logic [31:0] fraction;

  logic rate_previous;
  logic gap_delay1;
  logic gap_delay2;
  logic gap_now;
  logic gap_window;

  logic [7:0] inc25_ns_local;
  logic [31:0] inc25_fraction_local;
  logic [7:0] inc10_ns_local;
  logic [31:0] inc10_fraction_local;
  logic [30:0] step_ns_local;
  logic step_request_local;
  logic [63:0] gap25_sum;
  logic [63:0] gap10_sum;
  logic [41:0] gap25;
  logic [41:0] gap10;

  logic [31:0] step_wide;
  logic [63:0] inc25_stepped;
  logic [63:0] inc10_stepped;
  logic step_next;
  logic [63:0] addend25;
  logic [63:0] addend10;
  logic [63:0] addend;

  logic fraction_carry;
  logic [63:0] fraction_sum;
  logic [31:0] ns_wide;
  logic [31:0] sum_same;
  logic [31:0] sum_less;
  logic [31:0] sum_more;
  logic [47:0] nanoseconds_up;
  logic [29:0] carried_nanoseconds;
  logic carried_second;
  logic carry_second;
  logic borrow_second;

  logic [47:0] armed_seconds;
  logic [31:0] armed_fraction;
  logic arm_delayed;
  logic arm_delayed2;
  logic [63:0] armed_wide;
  logic [63:0] load_sum25_next;
  logic [63:0] load_sum10_next;
  logic [61:0] load_sum25;
  logic [61:0] load_sum10;
  logic [61:0] load_sum;
  logic [47:0] load_base;
  logic [63:0] load_less;
  logic load_carry;
  logic [2:0] base_ones;
  logic [2:0] base_zeros;
  logic [53:0] load_base_up;
  logic [53:0] load_base_up2;
  logic [53:0] load_base_down;
  logic [53:0] loaded_seconds;
  logic [53:0] loaded_up;
  logic [53:0] loaded_down;
  logic [29:0] loaded_nanoseconds;
  logic [31:0] loaded_fraction;

  logic pps_synced;
  logic pps_previous;
  logic pps_rise;
  logic load_synced;
  logic load_previous;
  logic load_rise;
  logic load_fire;

  logic [39:0] inc_in_use;
  logic pps_delay1;
  logic pps_delay2;
  logic pps_gap;
  logic [47:0] pps_seconds;
  logic [47:0] pps_seconds_down;
  logic [61:0] pps_time;
  logic [38:0] pps_half;
  logic [63:0] half_wide;
  logic [63:0] pps_wide;
  logic [63:0] capture_same;
  logic [63:0] capture_more;
  logic capture_borrow;
  logic [61:0] capture_same_held;
  logic [29:0] capture_more_held;
  logic [47:0] capture_next_seconds;
  logic [29:0] capture_next_nanoseconds;

  // rate switch gap, found at the first edge of the new reference
  assign gap_now = rate_10g ^ rate_previous;
  assign gap_window = gap_now | gap_delay1 | gap_delay2;

  always_ff @(posedge clk) begin
    rate_previous <= rate_10g;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_delay1 <= 1'b0;
      gap_delay2 <= 1'b0;
    end else begin
      gap_delay1 <= gap_now;
      gap_delay2 <= gap_delay1;
    end
  end

  // the increments and the step are copied beside the counter, and the step's
  // request is delayed to match
  always_ff @(posedge clk) begin
    inc25_ns_local <= inc25_ns;
    inc25_fraction_local <= inc25_fraction;
    inc10_ns_local <= inc10_ns;
    inc10_fraction_local <= inc10_fraction;
    step_ns_local <= step_ns;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_request_local <= 1'b0;
    end else begin
      step_request_local <= step_request;
    end
  end

  // 2.5 increments of each rate
  assign gap25_sum = fast_add({23'd0, inc25_ns_local, inc25_fraction_local, 1'b0},
                              {25'd0, inc25_ns_local, inc25_fraction_local[31:1]}, 1'b0);
  assign gap10_sum = fast_add({23'd0, inc10_ns_local, inc10_fraction_local, 1'b0},
                              {25'd0, inc10_ns_local, inc10_fraction_local[31:1]}, 1'b0);

  always_ff @(posedge clk) begin
    gap25 <= gap25_sum[41:0];
    gap10 <= gap10_sum[41:0];
  end

  // step requests, held over the first edge after a gap, which adds the gap constant alone
  assign step_next = (step_pending & gap_now) | step_request_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= step_next;
    end
  end

  // addend of each rate for the next edge, the gap constant on the rate not in use
  assign step_wide = {step_ns_local[30], step_ns_local};
  assign inc25_stepped = fast_add({56'd0, inc25_ns_local}, {32'd0, step_wide}, 1'b0);
  assign inc10_stepped = fast_add({56'd0, inc10_ns_local}, {32'd0, step_wide}, 1'b0);

  always_ff @(posedge clk) begin
    if (rate_10g) begin
      addend25 <= {22'd0, gap25};
      addend10 <= {step_next ? inc10_stepped[31:0] : {24'd0, inc10_ns_local}, inc10_fraction_local};
    end else begin
      addend25 <= {step_next ? inc25_stepped[31:0] : {24'd0, inc25_ns_local}, inc25_fraction_local};
      addend10 <= {22'd0, gap10};
    end
  end

  // accumulate
  // the fraction's carry is registered and enters the nanoseconds a cycle later,
  // which keeps the loop to a 32-bit add and a select. The time bus adds it back.
  // A second rollover is registered as a flag and reaches the seconds a cycle
  // later, where the seconds one up and one down are kept ready, so the loop
  // holds only the nanoseconds.
  assign addend = rate_10g ? addend10 : addend25;
  assign fraction_sum = fast_add({32'd0, fraction}, {32'd0, addend[31:0]}, 1'b0);
  assign ns_wide = {2'b00, nanoseconds};
  assign sum_same = sum3_carry(ns_wide, addend[63:32], 32'd0, fraction_carry);
  assign sum_less = sum3_carry(ns_wide, addend[63:32], MINUS_SECOND_NS, fraction_carry);
  assign sum_more = sum3_carry(ns_wide, addend[63:32], SECOND_NS, fraction_carry);
  assign carry_second = ~sum_less[31];
  assign borrow_second = sum_same[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      nanoseconds <= 30'd0;
      fraction <= 32'd0;
      fraction_carry <= 1'b0;
      second_up <= 1'b0;
      second_down <= 1'b0;
    end else if (load_fire) begin
      nanoseconds <= loaded_nanoseconds;
      fraction <= loaded_fraction;
      fraction_carry <= 1'b0;
      second_up <= 1'b0;
      second_down <= 1'b0;
    end else begin
      fraction <= fraction_sum[31:0];
      fraction_carry <= fraction_sum[32];
      second_up <= carry_second;
      second_down <= borrow_second;
      if (carry_second) begin
        nanoseconds <= sum_less[29:0];
      end else if (borrow_second) begin
        nanoseconds <= sum_more[29:0];
      end else begin
        nanoseconds <= sum_same[29:0];
      end
    end
  end

  // the counter's seconds are the register moved by the rollover flags
  assign seconds_up_next = increment_segmented(seconds_up, seconds_up_ones, seconds_up_zeros);
  assign seconds_down_next = decrement_segmented(seconds_down, seconds_down_ones, seconds_down_zeros);

  always_comb begin
    if (second_up) begin
      seconds_now = {seconds_up_ones, seconds_up_zeros, seconds_up};
      seconds_now_up = seconds_up_next;
      seconds_now_down = {seconds_ones, seconds_zeros, seconds};
    end else if (second_down) begin
      seconds_now = {seconds_down_ones, seconds_down_zeros, seconds_down};
      seconds_now_up = {seconds_ones, seconds_zeros, seconds};
      seconds_now_down = seconds_down_next;
    end else begin
      seconds_now = {seconds_ones, seconds_zeros, seconds};
      seconds_now_up = {seconds_up_ones, seconds_up_zeros, seconds_up};
      seconds_now_down = {seconds_down_ones, seconds_down_zeros, seconds_down};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      {seconds_ones, seconds_zeros, seconds} <= {3'b000, 3'b111, 48'd0};
      {seconds_up_ones, seconds_up_zeros, seconds_up} <= {3'b000, 3'b110, 48'd1};
      {seconds_down_ones, seconds_down_zeros, seconds_down} <= {3'b111, 3'b000, {48{1'b1}}};
    end else if (load_fire) begin
      {seconds_ones, seconds_zeros, seconds} <= loaded_seconds;
      {seconds_up_ones, seconds_up_zeros, seconds_up} <= loaded_up;
      {seconds_down_ones, seconds_down_zeros, seconds_down} <= loaded_down;
    end else begin
      {seconds_ones, seconds_zeros, seconds} <= seconds_now;
      {seconds_up_ones, seconds_up_zeros, seconds_up} <= seconds_now_up;
      {seconds_down_ones, seconds_down_zeros, seconds_down} <= seconds_now_down;
    end
  end

  // time bus, with the pending fraction carry added back
  assign nanoseconds_up = increment({18'd0, nanoseconds});
  assign carried_nanoseconds = nanoseconds_up[29:0];
  assign carried_second = fraction_carry & (nanoseconds == 30'd999_999_999);

  always_ff @(posedge clk) begin
    if (carried_second) begin
      time_seconds <= seconds_now_up[47:0];
      time_nanoseconds <= 30'd0;
    end else if (fraction_carry) begin
      time_seconds <= seconds_now[47:0];
      time_nanoseconds <= carried_nanoseconds;
    end else begin
      time_seconds <= seconds_now[47:0];
      time_nanoseconds <= nanoseconds;
    end
    time_fraction <= fraction;
    north_seconds <= time_seconds;
    north_nanoseconds <= time_nanoseconds;
    north_fraction <= time_fraction[31:16];
    south_seconds <= time_seconds;
    south_nanoseconds <= time_nanoseconds;
    south_fraction <= time_fraction[31:16];
  end

  // pin synchronizers
  tsi_sync u_pps_sync (
    .clk         (clk),
    .d           (pps_in),
    .first_stage (),
    .q           (pps_synced)
  );

  tsi_sync u_load_sync (
    .clk         (clk),
    .d           (time_load_in),
    .first_stage (),
    .q           (load_synced)
  );

  // a level already high when the reset ends is not an edge
  always_ff @(posedge clk) begin
    if (reset) begin
      pps_previous <= 1'b1;
      load_previous <= 1'b1;
    end else begin
      pps_previous <= pps_synced;
      load_previous <= load_synced;
    end
  end

  assign pps_rise = pps_synced & ~pps_previous;
  assign load_rise = load_synced & ~load_previous;

  // armed load value
  // the load lands on the third edge after the cycle of the pin edge, on average
  // 2.5 increments after it, which is the same constant as the mean switch gap
  tsi_gated_register #(.WIDTH(110)) u_armed (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (arm),
    .reset_value (110'd0), .d ({arm_seconds, arm_nanoseconds, arm_fraction}),
    .q ({armed_seconds, armed_nanoseconds, armed_fraction})
  );

  // the load value takes two stages after the arm, so the arm waits for them
  always_ff @(posedge clk) begin
    if (reset) begin
      arm_delayed <= 1'b0;
      arm_delayed2 <= 1'b0;
      load_armed <= 1'b0;
    end else begin
      arm_delayed <= arm;
      arm_delayed2 <= arm_delayed;
      load_armed <= arm_delayed2 | (load_armed & ~load_fire);
    end
  end

  // the sum is formed for both rates and the rate in use picks one a cycle later
  assign armed_wide = {2'b00, armed_nanoseconds, armed_fraction};
  assign load_sum25_next = fast_add(armed_wide, {22'd0, gap25}, 1'b0);
  assign load_sum10_next = fast_add(armed_wide, {22'd0, gap10}, 1'b0);

  always_ff @(posedge clk) begin
    load_sum25 <= load_sum25_next[61:0];
    load_sum10 <= load_sum10_next[61:0];
    load_base <= armed_seconds;
    for (int k = 0; k < 3; k++) begin
      base_ones[k] <= armed_seconds[16 * k +: 16] == 16'hFFFF;
      base_zeros[k] <= armed_seconds[16 * k +: 16] == 16'h0000;
    end
  end

  assign load_sum = rate_previous ? load_sum10 : load_sum25;

  // the armed seconds one and two up and one down, with their segment flags
  assign load_less = fast_add({34'd0, load_sum[61:32]}, {32'd0, MINUS_SECOND_NS}, 1'b0);
  assign load_carry = ~load_less[31];
  assign load_base_up = increment_segmented(load_base, base_ones, base_zeros);
  assign load_base_down = decrement_segmented(load_base, base_ones, base_zeros);

  assign load_base_up2 = increment_segmented(load_base_up[47:0], load_base_up[53:51], load_base_up[50:48]);

  always_ff @(posedge clk) begin
    if (load_carry) begin
      loaded_seconds <= load_base_up;
      loaded_up <= load_base_up2;
      loaded_down <= {base_ones, base_zeros, load_base};
      loaded_nanoseconds <= load_less[29:0];
    end else begin
      loaded_seconds <= {base_ones, base_zeros, load_base};
      loaded_up <= load_base_up;
      loaded_down <= load_base_down;
      loaded_nanoseconds <= load_sum[61:32];
    end
    loaded_fraction <= load_sum[31:0];
  end

  // load on the synchronized edge, unless the synchronizer spanned a gap
  assign load_fire = load_rise & load_armed & ~gap_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_done <= 1'b0;
      load_ignored <= 1'b0;
    end else begin
      load_done <= load_fire;
      load_ignored <= load_rise & load_armed & gap_window;
    end
  end

  // 1pps capture
  // the time bus lags the counter by a cycle, so it shows the cycle after the
  // edge, ahead of any load, and half an increment back is the edge's own time
  assign inc_in_use = rate_previous ? {inc10_ns_local, inc10_fraction_local} : {inc25_ns_local, inc25_fraction_local};

  always_ff @(posedge clk) begin
    if (reset) begin
      pps_delay1 <= 1'b0;
      pps_delay2 <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      pps_delay1 <= pps_rise;
      pps_delay2 <= pps_delay1;
      capture_valid <= pps_delay2;
    end
  end

  tsi_gated_register #(.WIDTH(150)) u_pps_time (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (pps_rise),
    .reset_value (150'd0), .d ({gap_window, time_seconds, time_nanoseconds, time_fraction, inc_in_use[39:1]}),
    .q ({pps_gap, pps_seconds, pps_time, pps_half})
  );

  assign half_wide = {25'd0, pps_half};
  assign pps_wide = {2'b00, pps_time};
  assign capture_same = fast_add(pps_wide, ~half_wide, 1'b1);
  assign capture_more = sum3(pps_wide, ~half_wide, {SECOND_NS, 32'd1});

  tsi_gated_register #(.WIDTH(141)) u_pps_difference (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (pps_delay1),
    .reset_value (141'd0), .d ({capture_same[63], capture_same[61:0], capture_more[61:32], decrement(pps_seconds)}),
    .q ({capture_borrow, capture_same_held, capture_more_held, pps_seconds_down})
  );

  always_comb begin
    if (capture_borrow) begin
      capture_next_seconds = pps_seconds_down;
      capture_next_nanoseconds = capture_more_held;
    end else begin
      capture_next_seconds = pps_seconds;
      capture_next_nanoseconds = capture_same_held[61:32];
    end
  end

  tsi_gated_register #(.WIDTH(111)) u_capture (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (pps_delay2),
    .reset_value (111'd0), .d ({pps_gap, capture_next_seconds, capture_next_nanoseconds, capture_same_held[31:0]}),
    .q ({capture_invalid, capture_seconds, capture_nanoseconds, capture_fraction})
  );

endmodule
