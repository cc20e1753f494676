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
  logic [29:0] nanoseconds;
  logic [31:0] fraction;

  logic rate_previous;
  logic gap_delay1;
  logic gap_delay2;
  logic gap_now;
  logic gap_window;

  logic [41:0] gap25;
  logic [41:0] gap10;
  logic [41:0] gap_in_use;
  logic [63:0] gap_wide;

  logic [31:0] step_wide;
  logic [31:0] inc25_stepped;
  logic [31:0] inc10_stepped;
  logic step_next;
  logic [63:0] addend25;
  logic [63:0] addend10;
  logic [63:0] addend;

  logic fraction_carry;
  logic [32:0] fraction_sum;
  logic [31:0] ns_wide;
  logic [31:0] sum_same;
  logic [31:0] sum_less;
  logic [31:0] sum_more;
  logic [29:0] carried_nanoseconds;
  logic carried_second;
  logic carry_second;
  logic borrow_second;

  logic [47:0] armed_seconds;
  logic [31:0] armed_fraction;
  logic arm_delayed;
  logic [63:0] armed_wide;
  logic [63:0] load_same;
  logic [63:0] load_less;
  logic [47:0] loaded_seconds;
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
  logic [63:0] half_wide;
  logic [63:0] bus_wide;
  logic [63:0] capture_same;
  logic [63:0] capture_more;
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

  // 2.5 increments of each rate
  always_ff @(posedge clk) begin
    gap25 <= {1'b0, inc25_ns, inc25_fraction, 1'b0} + {3'b000, inc25_ns, inc25_fraction[31:1]};
    gap10 <= {1'b0, inc10_ns, inc10_fraction, 1'b0} + {3'b000, inc10_ns, inc10_fraction[31:1]};
  end

  assign gap_in_use = rate_previous ? gap10 : gap25;
  assign gap_wide = {22'd0, gap_in_use};

  // step requests, held over the first edge after a gap, which adds the gap constant alone
  assign step_next = (step_pending & gap_now) | step_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= step_next;
    end
  end

  // addend of each rate for the next edge, the gap constant on the rate not in use
  assign step_wide = {step_ns[30], step_ns};
  assign inc25_stepped = {24'd0, inc25_ns} + step_wide;
  assign inc10_stepped = {24'd0, inc10_ns} + step_wide;

  always_ff @(posedge clk) begin
    if (rate_10g) begin
      addend25 <= {22'd0, gap25};
      addend10 <= {step_next ? inc10_stepped : {24'd0, inc10_ns}, inc10_fraction};
    end else begin
      addend25 <= {step_next ? inc25_stepped : {24'd0, inc25_ns}, inc25_fraction};
      addend10 <= {22'd0, gap10};
    end
  end

  // accumulate
  // the fraction's carry is registered and enters the nanoseconds a cycle later,
  // which keeps the loop to a 32-bit add and a select. The time bus adds it back.
  assign addend = rate_10g ? addend10 : addend25;
  assign fraction_sum = {1'b0, fraction} + {1'b0, addend[31:0]};
  assign ns_wide = {2'b00, nanoseconds};
  assign sum_same = sum3_carry(ns_wide, addend[63:32], 32'd0, fraction_carry);
  assign sum_less = sum3_carry(ns_wide, addend[63:32], MINUS_SECOND_NS, fraction_carry);
  assign sum_more = sum3_carry(ns_wide, addend[63:32], SECOND_NS, fraction_carry);
  assign carry_second = ~sum_less[31];
  assign borrow_second = sum_same[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      seconds <= 48'd0;
      nanoseconds <= 30'd0;
      fraction <= 32'd0;
      fraction_carry <= 1'b0;
    end else if (load_fire) begin
      seconds <= loaded_seconds;
      nanoseconds <= loaded_nanoseconds;
      fraction <= loaded_fraction;
      fraction_carry <= 1'b0;
    end else begin
      fraction <= fraction_sum[31:0];
      fraction_carry <= fraction_sum[32];
      if (carry_second) begin
        seconds <= increment(seconds);
        nanoseconds <= sum_less[29:0];
      end else if (borrow_second) begin
        seconds <= decrement(seconds);
        nanoseconds <= sum_more[29:0];
      end else begin
        nanoseconds <= sum_same[29:0];
      end
    end
  end

  // time bus, with the pending fraction carry added back
  assign carried_nanoseconds = nanoseconds + 30'd1;
  assign carried_second = fraction_carry & (carried_nanoseconds == SECOND_NS[29:0]);

  always_ff @(posedge clk) begin
    if (carried_second) begin
      time_seconds <= increment(seconds);
      time_nanoseconds <= 30'd0;
    end else if (fraction_carry) begin
      time_seconds <= seconds;
      time_nanoseconds <= carried_nanoseconds;
    end else begin
      time_seconds <= seconds;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      arm_delayed <= 1'b0;
      load_armed <= 1'b0;
    end else begin
      arm_delayed <= arm;
      load_armed <= arm_delayed | (load_armed & ~load_fire);
    end
  end

  assign armed_wide = {2'b00, armed_nanoseconds, armed_fraction};
  assign load_same = armed_wide + gap_wide;
  assign load_less = sum3(armed_wide, gap_wide, {MINUS_SECOND_NS, 32'd0});

  always_ff @(posedge clk) begin
    if (load_less[63]) begin
      loaded_seconds <= armed_seconds;
      loaded_nanoseconds <= load_same[61:32];
    end else begin
      loaded_seconds <= increment(armed_seconds);
      loaded_nanoseconds <= load_less[61:32];
    end
    loaded_fraction <= load_same[31:0];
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
  assign inc_in_use = rate_previous ? {inc10_ns, inc10_fraction} : {inc25_ns, inc25_fraction};
  assign half_wide = {25'd0, inc_in_use[39:1]};
  assign bus_wide = {2'b00, time_nanoseconds, time_fraction};
  assign capture_same = bus_wide - half_wide;
  assign capture_more = sum3(bus_wide, ~half_wide, {SECOND_NS, 32'd1});

  always_comb begin
    if (capture_same[63]) begin
      capture_next_seconds = decrement(time_seconds);
      capture_next_nanoseconds = capture_more[61:32];
    end else begin
      capture_next_seconds = time_seconds;
      capture_next_nanoseconds = capture_same[61:32];
    end
  end

  tsi_gated_register #(.WIDTH(111)) u_capture (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (pps_rise),
    .reset_value (111'd0), .d ({gap_window, capture_next_seconds, capture_next_nanoseconds, capture_same[31:0]}),
    .q ({capture_invalid, capture_seconds, capture_nanoseconds, capture_fraction})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pps_rise;
    end
  end

endmodule
