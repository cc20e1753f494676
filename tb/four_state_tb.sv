`timescale 1ps/1fs

module four_state_tb;

  localparam real REF25_PS = 853.333;
  localparam real REF10_PS = 1600.0;
  localparam real HCLK_PS = 4000.0;
  localparam real CORE_RESET_PS = 64000.0;
  localparam int HCLK_RESET_CYCLES = 8;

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

  // ahb
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [31:0] hwdata = 0;
  logic hready = 1;
  wire hreadyout, hresp;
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

  always #(REF25_PS / 2) ref25_clk = ~ref25_clk;
  always #(REF10_PS / 2) ref10_clk = ~ref10_clk;
  always #(HCLK_PS / 2) hclk = ~hclk;

  // core clock at the root of the core tree
  wire core_clk = dut.\u_core_test_mux.u_cell .Y;

  bit checking = 0;
  int failures = 0;
  int core_edges = 0;

  function automatic string unknown_control();
    if ($isunknown(agg0_valid)) return "agg0_valid";
    if ($isunknown(agg0_sop)) return "agg0_sop";
    if ($isunknown(agg0_eop)) return "agg0_eop";
    if ($isunknown(agg1_valid)) return "agg1_valid";
    if ($isunknown(agg1_sop)) return "agg1_sop";
    if ($isunknown(agg1_eop)) return "agg1_eop";
    if ($isunknown(hreadyout)) return "hreadyout";
    if ($isunknown(hresp)) return "hresp";
    return "";
  endfunction

  function automatic int unknown_bits(logic [127:0] bits);
    int count = 0;
    for (int i = 0; i < 128; i++)
      if ($isunknown(bits[i]))
        count++;
    return count;
  endfunction

  task automatic check_controls();
    string name = unknown_control();
    if (name != "") begin
      failures++;
      if (failures <= 10)
        $display("FAIL %s is unknown at %0.0f ps", name, $realtime);
    end
  endtask

  // every change and every core edge in the window
  always @(agg0_valid, agg0_sop, agg0_eop, agg1_valid, agg1_sop, agg1_eop, hreadyout, hresp)
    if (checking)
      check_controls();

  always @(posedge core_clk) begin
    if (checking) begin
      core_edges++;
      check_controls();
    end
  end

  initial begin
    int check_cycles;
    real core_ps;
    real start_ps;
    int data_counts [6];
    int data_unknown;

    if (!$value$plusargs("rate_strap=%d", rate_strap))
      rate_strap = 0;
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 1000;
    core_ps = rate_strap ? REF10_PS : REF25_PS;

    // resets at their minimum lengths
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #(HCLK_PS / 4) hresetn = 1;
    #(CORE_RESET_PS - $realtime) core_rst_n = 1;

    // the switch reached the strap's reference inside the reset, and cycle 0
    // follows the fourth core edge after the release
    #(4 * core_ps);
    start_ps = $realtime;
    checking = 1;
    check_controls();
    #(check_cycles * core_ps);
    checking = 0;

    // data outputs, reported only
    data_counts = '{unknown_bits(agg0_data), unknown_bits(agg0_empty), unknown_bits(agg1_data),
                    unknown_bits(agg1_empty), unknown_bits(hrdata), unknown_bits(scan_out)};
    data_unknown = 0;
    foreach (data_counts[i])
      data_unknown += data_counts[i];
    $display("four_state: rate_strap %0d, %0d core cycles checked from %0.0f to %0.0f ps, %0d core edges seen",
             rate_strap, check_cycles, start_ps, $realtime, core_edges);
    $display("four_state: data output bits unknown at the end: %0d of 312 (agg0_data %0d, agg0_empty %0d, agg1_data %0d, agg1_empty %0d, hrdata %0d, scan_out %0d)",
             data_unknown, data_counts[0], data_counts[1], data_counts[2], data_counts[3], data_counts[4], data_counts[5]);

    // the core clock must run from the strap's reference
    if (core_edges < check_cycles - 2 || core_edges > check_cycles + 2) begin
      failures++;
      $display("FAIL core clock gave %0d edges against %0d of the %s reference at %0.0f ps",
               core_edges, check_cycles, rate_strap ? "10G" : "25G", $realtime);
    end

    if (failures == 0)
      $display("PASS four_state rate_strap %0d", rate_strap);
    else
      $display("FAIL four_state rate_strap %0d with %0d failures", rate_strap, failures);
    $finish;
  end

endmodule
