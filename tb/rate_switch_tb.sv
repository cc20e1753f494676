`timescale 1ps/1ps

`include "probes.svh"

module rate_switch_tb;

  localparam int HCLK_PS = 4000;
  localparam int CORE_RESET_PS = 64000;
  localparam int HCLK_RESET_CYCLES = 8;
  localparam int LIMIT_PS = 427;
  localparam int GLITCH_PS = 50;
  localparam int POLL_LIMIT = 64;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RATE_CTRL = 12'h008;
  localparam logic [11:0] RATE_STATUS = 12'h00C;
  localparam logic [11:0] INC25_FRAC = 12'h014;

  // 0.854 ns, the drawn ref25 period
  localparam logic [31:0] INC25_FRAC_DRAWN = 32'hDA9FBE77;

  localparam int SWITCH_OUTPUT = 0;
  localparam int REGISTER_CLOCK = 1;
  localparam int AFTER_RESET = 0;
  localparam int TO_10G = 1;
  localparam int TO_25G = 2;
  localparam int RESET_IN_SWITCH = 3;

  // ingress
  logic ing0_valid = 0, ing0_sop = 0, ing0_eop = 0;
  logic ing1_valid = 0, ing1_sop = 0, ing1_eop = 0;
  logic ing2_valid = 0, ing2_sop = 0, ing2_eop = 0;
  logic ing3_valid = 0, ing3_sop = 0, ing3_eop = 0;
  logic ing4_valid = 0, ing4_sop = 0, ing4_eop = 0;
  logic ing5_valid = 0, ing5_sop = 0, ing5_eop = 0;
  logic ing6_valid = 0, ing6_sop = 0, ing6_eop = 0;
  logic ing7_valid = 0, ing7_sop = 0, ing7_eop = 0;
  logic [1:0] ing0_empty = 0, ing1_empty = 0, ing2_empty = 0, ing3_empty = 0;
  logic [1:0] ing4_empty = 0, ing5_empty = 0, ing6_empty = 0, ing7_empty = 0;
  logic [31:0] ing0_data = 0, ing1_data = 0, ing2_data = 0, ing3_data = 0;
  logic [31:0] ing4_data = 0, ing5_data = 0, ing6_data = 0, ing7_data = 0;

  // aggregation
  wire agg0_valid, agg0_sop, agg0_eop;
  wire agg1_valid, agg1_sop, agg1_eop;
  wire [3:0] agg0_empty, agg1_empty;
  wire [127:0] agg0_data, agg1_data;
  logic agg0_ready = 1, agg1_ready = 1;

  // ahb, with the slave alone on the bus
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [31:0] hwdata = 0;
  wire hreadyout, hresp;
  wire hready = hreadyout;
  wire [31:0] hrdata;

  // clocks, resets, time and test
  logic pps_in = 0, time_load_in = 0;
  logic ref25_clk = 0, ref10_clk = 0;
  logic core_rst_n = 0;
  logic rate_strap = 0;
  logic scan_clk = 0, test_mode = 0, scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  tarsier_tsi dut (.*);

  // references
  int ref25_high = 427;
  int ref25_low = 427;
  int ref10_high = 800;
  int ref10_low = 800;
  int ref25_shift = 0;
  int ref10_shift = 0;

  initial begin
    int delay;
    void'($value$plusargs("ref25_high=%d", ref25_high));
    void'($value$plusargs("ref25_low=%d", ref25_low));
    forever begin
      ref25_clk = 0;
      delay = ref25_low + ref25_shift;
      ref25_shift = 0;
      #(delay);
      ref25_clk = 1;
      #(ref25_high);
    end
  end

  initial begin
    int delay;
    void'($value$plusargs("ref10_high=%d", ref10_high));
    void'($value$plusargs("ref10_low=%d", ref10_low));
    forever begin
      ref10_clk = 0;
      delay = ref10_low + ref10_shift;
      ref10_shift = 0;
      #(delay);
      ref10_clk = 1;
      #(ref10_high);
    end
  end

  always #(HCLK_PS / 2) hclk = ~hclk;

  // phase measurement
  wire switch_clock = `SWITCH_OUTPUT_CLOCK;
  wire register_clock = `CORE_REGISTER_CLOCK;

  string point_name [2] = '{"switch output", "register clock"};
  string direction_name [4] = '{"after reset", "to 10G", "to 25G", "core reset"};
  string level_name [2] = '{"low", "high"};

  bit measuring = 0;
  bit judging = 1;
  int direction = AFTER_RESET;
  int failures = 0;
  int glitches = 0;
  int short_phases [2] = '{0, 0};
  logic last_level [2];
  longint last_edge [2] = '{-1, -1};
  longint last_phase [2][2];
  longint shortest [2][4][2];
  longint shortest_at [2][4][2];
  int phases [2][4];
  longint switch_started;
  longint switch_gap;
  longint gap_shortest [4] = '{0, 1 << 30, 1 << 30, 1 << 30};
  longint gap_longest [4] = '{0, 0, 0, 0};
  longint window_start = 1 << 30;
  longint window_end = 0;
  int switches_done [4] = '{0, 0, 0, 0};

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s", message);
  endfunction

  function automatic void note_phase(int point, logic level, longint length);
    phases[point][direction]++;
    last_phase[point][level] = length;
    if (length < shortest[point][direction][level]) begin
      shortest[point][direction][level] = length;
      shortest_at[point][direction][level] = $time;
    end
    if (point == SWITCH_OUTPUT && level == 1'b0 && length > switch_gap)
      switch_gap = length;

    // where the gap of a switch to 10G falls after the start of its write
    if (point == SWITCH_OUTPUT && level == 1'b0 && direction == TO_10G && length > 1000) begin
      if ($time - length - switch_started < window_start)
        window_start = $time - length - switch_started;
      if ($time - switch_started > window_end)
        window_end = $time - switch_started;
    end
    if (length < LIMIT_PS)
      short_phases[point]++;
    if (length < GLITCH_PS) begin
      glitches++;
      fail($sformatf("glitch at the %s, %s phase of %0d ps ending at %0t ps, %s",
                     point_name[point], level_name[level], length, $time, direction_name[direction]));
    end else if (judging && length < LIMIT_PS) begin
      fail($sformatf("%s phase of %0d ps at the %s ending at %0t ps, %s, under the limit of %0d ps",
                     level_name[level], length, point_name[point], $time, direction_name[direction], LIMIT_PS));
    end
  endfunction

  function automatic void record(int point, logic level);
    if (!measuring)
      return;
    if ($isunknown(level)) begin
      fail($sformatf("%s is %b at %0t ps", point_name[point], level, $time));
      return;
    end
    if (last_edge[point] < 0) begin
      last_level[point] = level;
      last_edge[point] = $time;
      return;
    end
    // woken without a change of level: a pulse of zero width has passed
    if (level == last_level[point])
      note_phase(point, !level, 0);
    else
      note_phase(point, last_level[point], $time - last_edge[point]);
    last_level[point] = level;
    last_edge[point] = $time;
  endfunction

  always @(switch_clock)
    record(SWITCH_OUTPUT, switch_clock);

  always @(register_clock)
    record(REGISTER_CLOCK, register_clock);

  // ahb master
  task automatic ahb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            input bit error_allowed = 0);
    int waits = 0;
    @(posedge hclk);
    #(HCLK_PS / 4);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    @(posedge hclk);
    #(HCLK_PS / 4);
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'd0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 1000);
    read_data = hrdata;
    if (hreadyout !== 1'b1)
      fail($sformatf("AHB access to 0x%03h has no end at %0t ps", address, $time));
    else if (hresp !== 1'b0 && !error_allowed)
      fail($sformatf("AHB %s of 0x%03h ended with ERROR at %0t ps", write ? "write" : "read", address, $time));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'd0, data);
  endtask

  // software's wait for the switch, and the phases that it leaves
  task automatic settle(int to_10g);
    logic [31:0] status;
    int polls = 0;
    int drawn_high = to_10g ? ref10_high : ref25_high;
    int drawn_low = to_10g ? ref10_low : ref25_low;

    do begin
      ahb_read(RATE_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < POLL_LIMIT);

    if (status[1:0] !== {1'b0, to_10g[0]}) begin
      fail($sformatf("RATE_STATUS 0x%08h after %0d polls, %s at %0t ps",
                     status, polls, direction_name[direction], $time));
      return;
    end
    switches_done[direction]++;
    if (switch_gap < gap_shortest[direction])
      gap_shortest[direction] = switch_gap;
    if (switch_gap > gap_longest[direction])
      gap_longest[direction] = switch_gap;

    // zero delay: the output must now carry the drawn reference
    if (judging && (last_phase[SWITCH_OUTPUT][1] != drawn_high || last_phase[SWITCH_OUTPUT][0] != drawn_low))
      fail($sformatf("switch output runs at %0d/%0d ps after %s at %0t ps",
                     last_phase[SWITCH_OUTPUT][1], last_phase[SWITCH_OUTPUT][0], direction_name[direction], $time));
  endtask

  task automatic switch_rate(int to_10g);
    direction = to_10g ? TO_10G : TO_25G;
    switch_gap = 0;
    switch_started = $time;
    ahb_write(RATE_CTRL, to_10g);
    settle(to_10g);
  endtask

  // a core reset that cuts a switch to 10G sends the select back to the strap
  task automatic reset_in_switch(longint delay);
    logic [31:0] ignored;
    direction = RESET_IN_SWITCH;
    switch_gap = 0;
    fork
      ahb_access(1'b1, RATE_CTRL, 32'd1, ignored, 1);
      begin
        #(delay) core_rst_n = 0;
        #(CORE_RESET_PS) core_rst_n = 1;
      end
    join
    repeat (10) @(posedge hclk);
    settle(rate_strap);
    ahb_write(INC25_FRAC, INC25_FRAC_DRAWN);
  endtask

  initial begin
    int switches;
    int resets;
    int seed;
    string sdf_file;
    string timing;
    logic [31:0] data;

    for (int point = 0; point < 2; point++)
      for (int way = 0; way < 4; way++)
        for (int level = 0; level < 2; level++)
          shortest[point][way][level] = 1 << 30;
    if (!$value$plusargs("switches=%d", switches))
      switches = 64;
    if (!$value$plusargs("resets=%d", resets))
      resets = 16;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    timing = "zero delay";

    // the SDF's delays are already in the netlist, and its phases are reported only
`ifdef SDF
    if (!$value$plusargs("sdf=%s", sdf_file))
      sdf_file = "without a name";
    judging = 0;
    timing = {"SDF ", sdf_file};
`endif

    // resets at their minimum lengths
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #(HCLK_PS / 4) hresetn = 1;
    #(CORE_RESET_PS - $time) core_rst_n = 1;
    measuring = 1;

    // past cycle 0 and the slave's window after a core reset
    repeat (10) @(posedge hclk);

    ahb_read(ID, data);
    if (data !== 32'h54534901)
      fail($sformatf("ID reads 0x%08h", data));
    ahb_write(INC25_FRAC, INC25_FRAC_DRAWN);

    // each switch moves the idle reference by a random part of its period,
    // so the two references meet at a new phase offset every time
    for (int k = 0; k < switches; k++) begin
      ref10_shift = $unsigned($random(seed)) % (ref10_high + ref10_low);
      repeat ($unsigned($random(seed)) % 8) @(posedge hclk);
      switch_rate(1);
      ref25_shift = $unsigned($random(seed)) % (ref25_high + ref25_low);
      repeat ($unsigned($random(seed)) % 8) @(posedge hclk);
      switch_rate(0);
    end

    // resets spread over the window in which the switches to 10G had their gap
    for (int k = 0; k < resets && window_end > 0; k++) begin
      ref10_shift = $unsigned($random(seed)) % (ref10_high + ref10_low);
      repeat ($unsigned($random(seed)) % 8) @(posedge hclk);
      reset_in_switch(window_start - 2000 + $unsigned($random(seed)) % (window_end - window_start + 4000));
    end
    repeat (4) @(posedge hclk);
    measuring = 0;

    $display("rate_switch: %s, %0d switches to 10G, %0d to 25G and %0d core resets in a switch, references %0d/%0d and %0d/%0d ps",
             timing, switches_done[TO_10G], switches_done[TO_25G], switches_done[RESET_IN_SWITCH],
             ref25_high, ref25_low, ref10_high, ref10_low);
    $display("rate_switch: register clock probe %s", `CORE_REGISTER_NAME);
    $display("rate_switch: %-16s %-12s %8s %10s %8s %10s %8s", "point", "direction", "high ps", "at ps", "low ps", "at ps", "phases");
    for (int point = 0; point < 2; point++)
      for (int way = 0; way < 4; way++)
        $display("rate_switch: %-16s %-12s %8d %10d %8d %10d %8d", point_name[point], direction_name[way],
                 shortest[point][way][1], shortest_at[point][way][1],
                 shortest[point][way][0], shortest_at[point][way][0], phases[point][way]);
    for (int way = TO_10G; way <= RESET_IN_SWITCH; way++)
      $display("rate_switch: longest low phase at the switch output, %s, from %0d to %0d ps", direction_name[way],
               gap_shortest[way], gap_longest[way]);
    $display("rate_switch: core resets from %0d to %0d ps after the write to RATE_CTRL", window_start - 2000, window_end + 2000);
    $display("rate_switch: phases under %0d ps: %0d at the switch output, %0d at the register clock, %0d of them under %0d ps",
             LIMIT_PS, short_phases[SWITCH_OUTPUT], short_phases[REGISTER_CLOCK], glitches, GLITCH_PS);

    for (int way = TO_10G; way <= TO_25G; way++)
      if (switches_done[way] < switches)
        fail($sformatf("%0d of %0d switches %s completed", switches_done[way], switches, direction_name[way]));
    if (switches_done[RESET_IN_SWITCH] < resets)
      fail($sformatf("%0d of %0d core resets in a switch ended at the strap's rate", switches_done[RESET_IN_SWITCH], resets));
    for (int point = 0; point < 2; point++)
      for (int way = 0; way < 4; way++)
        if ((way != RESET_IN_SWITCH || resets > 0) && phases[point][way] == 0)
          fail($sformatf("no phase seen at the %s %s", point_name[point], direction_name[way]));

    if (failures == 0)
      $display("PASS rate_switch");
    else
      $display("FAIL rate_switch with %0d failures", failures);
    $finish;
  end

endmodule
