`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int REPORTS = 4;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  tarsier_tsi dut (
    .ing0_valid   (1'b0),
    .ing0_sop     (1'b0),
    .ing0_eop     (1'b0),
    .ing0_empty   (2'b0),
    .ing0_data    (32'b0),
    .ing1_valid   (1'b0),
    .ing1_sop     (1'b0),
    .ing1_eop     (1'b0),
    .ing1_empty   (2'b0),
    .ing1_data    (32'b0),
    .ing2_valid   (1'b0),
    .ing2_sop     (1'b0),
    .ing2_eop     (1'b0),
    .ing2_empty   (2'b0),
    .ing2_data    (32'b0),
    .ing3_valid   (1'b0),
    .ing3_sop     (1'b0),
    .ing3_eop     (1'b0),
    .ing3_empty   (2'b0),
    .ing3_data    (32'b0),
    .ing4_valid   (1'b0),
    .ing4_sop     (1'b0),
    .ing4_eop     (1'b0),
    .ing4_empty   (2'b0),
    .ing4_data    (32'b0),
    .ing5_valid   (1'b0),
    .ing5_sop     (1'b0),
    .ing5_eop     (1'b0),
    .ing5_empty   (2'b0),
    .ing5_data    (32'b0),
    .ing6_valid   (1'b0),
    .ing6_sop     (1'b0),
    .ing6_eop     (1'b0),
    .ing6_empty   (2'b0),
    .ing6_data    (32'b0),
    .ing7_valid   (1'b0),
    .ing7_sop     (1'b0),
    .ing7_eop     (1'b0),
    .ing7_empty   (2'b0),
    .ing7_data    (32'b0),
    .agg0_valid   (),
    .agg0_sop     (),
    .agg0_eop     (),
    .agg0_empty   (),
    .agg0_data    (),
    .agg0_ready   (1'b0),
    .agg1_valid   (),
    .agg1_sop     (),
    .agg1_eop     (),
    .agg1_empty   (),
    .agg1_data    (),
    .agg1_ready   (1'b0),
    .hclk         (1'b0),
    .hresetn      (1'b0),
    .hsel         (1'b0),
    .haddr        (12'b0),
    .htrans       (2'b0),
    .hwrite       (1'b0),
    .hsize        (3'b0),
    .hwdata       (32'b0),
    .hready       (1'b0),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .pps_in       (1'b0),
    .time_load_in (1'b0),
    .ref25_clk    (1'b0),
    .ref10_clk    (1'b0),
    .core_rst_n   (1'b0),
    .rate_strap   (1'b0),
    .scan_clk     (scan_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int failures [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];
  int cycles;
  int extra;
  int seed;

  // pattern found at another depth or polarity, for the report
  task automatic search(input int chain);
    for (int depth = 0; depth + 32 <= cycles; depth++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = depth; cycle <= cycles && match; cycle++) begin
          logic [CHAINS-1:0] output_bits;
          logic [CHAINS-1:0] input_bits;
          output_bits = seen[cycle];
          input_bits = pattern[cycle - depth];
          if (output_bits[chain] !== (input_bits[chain] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match && polarity == 1) begin
          $display("chain %0d: the pattern arrives after %0d cycles, inverted", chain, depth);
          return;
        end
        if (match) begin
          $display("chain %0d: the pattern arrives after %0d cycles, true", chain, depth);
          return;
        end
      end
    end
    $display("chain %0d: the pattern is not seen at scan_out at any depth", chain);
  endtask

  initial begin
    string path;
    string header;
    int file;
    int chain;
    int flops;
    int latches;
    int invert;
    string start;
    int longest;
    int total;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no chain list given (+chains=FILE)");
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    void'($fgets(header, file));
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d %s", chain, flops, latches, invert, start) != 5 || chain != index) begin
        $display("FAIL chain list %s has no line for chain %0d", path, index);
        $finish;
      end
      length[index] = flops;
      inverted[index] = invert[0];
    end
    $fclose(file);

    longest = 0;
    foreach (length[index]) longest = (length[index] > longest) ? length[index] : longest;
    cycles = longest + extra;
    pattern = new[cycles + 1];
    seen = new[cycles + 1];
    void'($urandom(seed));
    foreach (pattern[index]) pattern[index] = $urandom;
    $display("shifting %0d cycles, longest chain %0d scan flops", cycles, longest);

    // a bit enters at each falling edge and leaves one rising edge per scan flop later
    scan_in = pattern[0];
    seen[0] = 'x;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge scan_clk);
      #2;
      seen[cycle] = scan_out;
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index]) begin
          logic [CHAINS-1:0] input_bits;
          logic expected;
          input_bits = pattern[cycle - length[index]];
          expected = input_bits[index] ^ inverted[index];
          if (scan_out[index] !== expected) begin
            failures[index]++;
            if (failures[index] <= REPORTS) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
            end
          end
        end
      end
      @(negedge scan_clk);
      scan_in = pattern[cycle];
    end

    total = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (failures[index] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong", index, failures[index], cycles - length[index] + 1);
        search(index);
      end
      total += failures[index];
    end
    $display("scan shift finished: %0d cycles, %0d wrong bits", cycles, total);
    $finish;
  end
endmodule
