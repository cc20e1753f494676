`timescale 1ps/1ps

module switch_request_delay_tb;

  localparam int LIMIT_PS = 427;
  localparam int REF25_HIGH_PS = 427;
  localparam int REF25_LOW_PS = 427;
  localparam int REF10_HIGH_PS = 800;
  localparam int REF10_LOW_PS = 800;
  localparam int REF25_PERIOD_PS = REF25_HIGH_PS + REF25_LOW_PS;
  localparam int REF10_PERIOD_PS = REF10_HIGH_PS + REF10_LOW_PS;
  localparam int PHASE_STEP_PS = 10;
  localparam int CORE_RESET_PS = 64000;
  localparam int SETTLE_PS = 16000;
  localparam int EVENT_TIMEOUT_PS = 20000;
  localparam int RESET_POINTS = 7;
  localparam int PLAIN = RESET_POINTS;

  logic ref25_clk = 0;
  logic ref10_clk = 0;
  logic core_rst_n = 0;
  logic test_mode = 0;
  logic rate_strap = 0;
  logic rate_select = 0;
  wire core_clk;
  wire rate_10g;

  tsi_clock_switch dut (.*);

  // synchronizer stages of both branches, to place the resets
  wire first25 = dut.first25;
  wire first10 = dut.first10;
  wire enable25 = dut.enable25;
  wire enable10 = rate_10g;

  // gated branches at the inputs of u_join
  wire gated25 = dut.gated25;
  wire gated10 = dut.gated10;

  // ref25 never moves, and ref10 rises on its grid: each low phase is
  // stretched so that the next rise lands a whole number of periods from
  // ref10_grid
  longint ref10_grid = 0;

  initial forever begin
    #(REF25_LOW_PS) ref25_clk = 1;
    #(REF25_HIGH_PS) ref25_clk = 0;
  end

  initial begin
    longint stretch;
    forever begin
      ref10_clk = 0;
      stretch = (ref10_grid - longint'($time) - REF10_LOW_PS) % REF10_PERIOD_PS;
      if (stretch < 0)
        stretch += REF10_PERIOD_PS;
      #(REF10_LOW_PS + stretch) ref10_clk = 1;
      #(REF10_HIGH_PS);
    end
  end

  // phases at the switch output
  string label = "no delay";
  string level_name [2] = '{"low", "high"};
  string point_name [RESET_POINTS + 1] = '{
    "half an old period after the old enable fell",
    "0.1 new period after the new first stage rose",
    "0.3 new period after the new first stage rose",
    "0.5 new period after the new first stage rose",
    "0.7 new period after the new first stage rose",
    "0.9 new period after the new first stage rose",
    "1.5 new periods after the new first stage rose",
    "none"};
  string direction_name [2] = '{"25G to 10G", "10G to 25G"};

  bit measuring = 0;
  logic last_level;
  longint last_edge = -1;
  longint run_shortest;
  logic run_shortest_level;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $display("FAIL %s: %s", label, message);
  endfunction

  function automatic void note_phase(logic level, longint length);
    if (length < run_shortest) begin
      run_shortest = length;
      run_shortest_level = level;
    end
  endfunction

  always @(core_clk) begin
    if (measuring) begin
      if ($isunknown(core_clk)) begin
        fail($sformatf("core_clk is %b at %0t ps", core_clk, $time));
      end else if (last_edge >= 0) begin
        // woken without a change of level: a pulse of zero width has passed
        if (core_clk == last_level)
          note_phase(!core_clk, 0);
        else
          note_phase(last_level, $time - last_edge);
      end
      last_level = core_clk;
      last_edge = $time;
    end
  end

  // switch gap, from the last rise of the old branch to the first rise of the
  // new one at the switch output
  bit gap_armed = 0;
  bit gap_to_10g;
  longint old_rise = -1;
  longint gap;

  always @(posedge core_clk) begin
    if (gap_armed && (gap_to_10g ? gated10 : gated25) === 1'b1) begin
      if ((gap_to_10g ? gated25 : gated10) !== 1'b0)
        fail($sformatf("both branches high at the first new edge, %0t ps", $time));
      gap = $time - old_rise;
      gap_armed = 0;
    end else begin
      old_rise = $time;
    end
  end

  // results per direction
  int runs [2];
  int short_runs [2];
  longint shortest [2];
  logic shortest_level [2];
  int shortest_point [2];
  int shortest_phase [2];
  longint gap_shortest [2];
  longint gap_longest [2];
  longint gap_sum [2];
  int gaps [2];

  // The write waits for the first ref25 rise five ref10 periods on. The new
  // grid can take up to two and a half of them to reach ref10, and its
  // stretched low phase must lie well before the write.
  function automatic longint aligned_write(int phase);
    longint earliest = $time + 5 * REF10_PERIOD_PS;
    longint rise25 = REF25_LOW_PS + ((earliest - REF25_LOW_PS + REF25_PERIOD_PS - 1) / REF25_PERIOD_PS) * REF25_PERIOD_PS;
    ref10_grid = rise25 + phase;
    return rate_strap ? rise25 + phase : rise25;
  endfunction

  task automatic wait_event(int point, int to_10g, output bit found);
    found = 0;
    fork
      begin
        if (point == 0) begin
          if (to_10g)
            @(negedge enable25);
          else
            @(negedge enable10);
        end else begin
          if (to_10g)
            @(posedge first10);
          else
            @(posedge first25);
        end
        found = 1;
      end
      #(EVENT_TIMEOUT_PS);
    join_any
    disable fork;
  endtask

  // one switch away from the strap's rate, cut by a core reset at the given
  // point or left to complete and switched back
  task automatic run(int point, int phase);
    int way = rate_strap;
    int to_10g = !rate_strap;
    int new_period = to_10g ? REF10_PERIOD_PS : REF25_PERIOD_PS;
    int old_period = to_10g ? REF25_PERIOD_PS : REF10_PERIOD_PS;
    int offset [RESET_POINTS] = '{old_period / 2, new_period / 10, 3 * new_period / 10, new_period / 2,
                                  7 * new_period / 10, 9 * new_period / 10, 3 * new_period / 2};
    longint write_time;
    bit found;

    write_time = aligned_write(phase);
    run_shortest = 1 << 30;
    #(write_time - $time + 1) rate_select = to_10g;

    if (point == PLAIN) begin
      gap_to_10g = to_10g;
      gap_armed = 1;
      #(SETTLE_PS);
      if (rate_10g !== to_10g[0])
        fail($sformatf("%s at ref10 phase %0d ps ended with rate_10g %b", direction_name[way], phase, rate_10g));
      if (gap_armed) begin
        fail($sformatf("%s at ref10 phase %0d ps, no edge of the new branch", direction_name[way], phase));
        gap_armed = 0;
      end else begin
        gaps[way]++;
        gap_sum[way] += gap;
        if (gap < gap_shortest[way])
          gap_shortest[way] = gap;
        if (gap > gap_longest[way])
          gap_longest[way] = gap;
      end
      @(posedge core_clk);
      #1 rate_select = rate_strap;
    end else begin
      wait_event(point, to_10g, found);
      if (!found)
        fail($sformatf("%s at ref10 phase %0d ps, no event for the reset %s", direction_name[way], phase, point_name[point]));
      #(offset[point]) core_rst_n = 0;
      rate_select = rate_strap;
      #(CORE_RESET_PS) core_rst_n = 1;
    end
    #(SETTLE_PS);
    if (rate_10g !== rate_strap)
      fail($sformatf("%s at ref10 phase %0d ps, reset %s, left rate_10g %b",
                     direction_name[way], phase, point_name[point], rate_10g));

    runs[way]++;
    if (run_shortest < LIMIT_PS)
      short_runs[way]++;
    if (run_shortest < shortest[way]) begin
      shortest[way] = run_shortest;
      shortest_level[way] = run_shortest_level;
      shortest_point[way] = point;
      shortest_phase[way] = phase;
    end
  endtask

  initial begin
    string sdf_file;
    string gate;
    string gate_input;
    int delay;
    int total_runs;
    int total_short;

    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
    if ($value$plusargs("gate=%s", gate) && $value$plusargs("input=%s", gate_input) && $value$plusargs("delay=%d", delay))
      label = $sformatf("%s input %s delayed by %0d ps", gate, gate_input, delay);
    for (int way = 0; way < 2; way++) begin
      shortest[way] = 1 << 30;
      gap_shortest[way] = 1 << 30;
    end

    for (int strap = 0; strap < 2; strap++) begin
      // a core reset at the minimum length brings up the strap's rate
      measuring = 0;
      rate_strap = strap;
      rate_select = strap;
      core_rst_n = 0;
      #(CORE_RESET_PS) core_rst_n = 1;
      #(SETTLE_PS);
      last_edge = -1;
      measuring = 1;

      // The write follows a ref25 rise going to 10G and a ref10 rise going
      // to 25G, so the sweep covers the other reference's period.
      for (int phase = 0; phase < (strap ? REF25_PERIOD_PS : REF10_PERIOD_PS); phase += PHASE_STEP_PS)
        for (int point = 0; point <= PLAIN; point++)
          run(point, phase);
    end
    measuring = 0;

    for (int way = 0; way < 2; way++) begin
      $display("switch_request_delay: %s, %s: %0d runs, %0d with a phase under %0d ps, shortest %0d ps (%s phase, reset %s, ref10 phase %0d ps)",
               label, direction_name[way], runs[way], short_runs[way], LIMIT_PS, shortest[way],
               level_name[shortest_level[way]], point_name[shortest_point[way]], shortest_phase[way]);
      $display("switch_request_delay: %s, %s: gap from the last old rising edge to the first new one %0d / %0d / %0d ps (min / mean / max of %0d)",
               label, direction_name[way], gap_shortest[way], gap_sum[way] / (gaps[way] > 0 ? gaps[way] : 1),
               gap_longest[way], gaps[way]);
    end

    total_runs = runs[0] + runs[1];
    total_short = short_runs[0] + short_runs[1];
    if (total_short > 0) begin
      int way = shortest[1] < shortest[0];
      failures++;
      $display("FAIL %s: %0d of %0d runs with a phase under %0d ps, shortest %0d ps (%s phase, %s, reset %s, ref10 phase %0d ps)",
               label, total_short, total_runs, LIMIT_PS, shortest[way], level_name[shortest_level[way]],
               direction_name[way], point_name[shortest_point[way]], shortest_phase[way]);
    end else if (failures > 0) begin
      $display("FAIL %s: %0d failures in %0d runs", label, failures, total_runs);
    end
    if (failures == 0)
      $display("PASS %s: %0d runs, shortest phase %0d ps", label, total_runs, shortest[0] < shortest[1] ? shortest[0] : shortest[1]);
    $finish;
  end

endmodule
