module tarsier_tsi_tb;

  import tsi_model_pkg::*;
  import tsi_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int     RING = 16384;
  localparam int     HCLK_PS = 4000;
  localparam int     AHB_WAIT_LIMIT = 400;
  localparam longint CORE_RESET_PS = 64000;
  localparam int     HRESET_CYCLES = 8;
  localparam longint EDGE_SLACK_PS = 2;
  localparam int     LATENCY_LIMIT_CYCLES = 20;

  // stamp error limits of a rate switch, and the plain switch pairs that sweep the reference phases
  localparam real    SWITCH_TO10_LIMIT_PS = 800.0;
  localparam real    SWITCH_TO25_LIMIT_PS = 430.0;
  localparam real    SWITCH_PAIR_LIMIT_PS = 2000.0;
  localparam int     SWEEP_PAIRS = 8;

  // the RATE_CTRL write of a switch to 10G has its address phase this long before a ref25 edge, so that
  // the select reaches the switch at the same ref25 edge after it in every switch of the sweep
  localparam longint SWEEP_PHASE25_PS = 427;

  // a stall this long lets the merge fill its egress FIFO behind the held word (16 reads at no less than
  // half rate against ingress writes, through a credit loop of at most 13 cycles, take under 48); the
  // shorter one covers the read and the aligner for the word after the held one
  localparam int     FILL_STALL_CYCLES = 64;
  localparam int     NEXT_STALL_CYCLES = 24;

  // pin edges swept over one register read, in quarter core periods from the core edge that performs it:
  // 6 periods before it cover the synchronizer and the capture or load stages behind it
  localparam int     RACE_QUARTERS_BEFORE = 24;
  localparam int     RACE_QUARTERS_AFTER = 8;

  typedef enum int {
    PATTERN_FULL,
    PATTERN_LINE,
    PATTERN_HALF,
    PATTERN_RANDOM
  } pattern_e;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_PERIODIC,
    READY_EOP,
    READY_STOP_IN_FRAME,
    READY_STOP_AT_EOP
  } ready_e;

  typedef enum int {
    WINDOW_NORMAL,
    WINDOW_ERROR,
    WINDOW_LOST,
    WINDOW_EITHER
  } reset_window_e;

  typedef enum int {
    SEQUENCE_NONE,
    SEQUENCE_DROPS_NEXT,
    SEQUENCE_STATUS_RACES
  } sequence_e;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic        eop;
    logic [1:0]  empty;
    logic [31:0] data;
  } word_t;

  // pins

  logic ref25_clk = 1'b0;
  logic ref10_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rate_strap = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic pps_in = 1'b0;
  logic time_load_in = 1'b0;

  logic [7:0]       ing_valid = '0;
  logic [7:0]       ing_sop = '0;
  logic [7:0]       ing_eop = '0;
  logic [7:0][1:0]  ing_empty = '0;
  logic [7:0][31:0] ing_data = '0;

  wire  [1:0]        agg_valid;
  wire  [1:0]        agg_sop;
  wire  [1:0]        agg_eop;
  wire  [1:0][3:0]   agg_empty;
  wire  [1:0][127:0] agg_data;
  logic [1:0]        agg_ready = '0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  tarsier_tsi dut (
    .ing0_valid   (ing_valid[0]),
    .ing0_sop     (ing_sop[0]),
    .ing0_eop     (ing_eop[0]),
    .ing0_empty   (ing_empty[0]),
    .ing0_data    (ing_data[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_sop     (ing_sop[1]),
    .ing1_eop     (ing_eop[1]),
    .ing1_empty   (ing_empty[1]),
    .ing1_data    (ing_data[1]),
    .ing2_valid   (ing_valid[2]),
    .ing2_sop     (ing_sop[2]),
    .ing2_eop     (ing_eop[2]),
    .ing2_empty   (ing_empty[2]),
    .ing2_data    (ing_data[2]),
    .ing3_valid   (ing_valid[3]),
    .ing3_sop     (ing_sop[3]),
    .ing3_eop     (ing_eop[3]),
    .ing3_empty   (ing_empty[3]),
    .ing3_data    (ing_data[3]),
    .ing4_valid   (ing_valid[4]),
    .ing4_sop     (ing_sop[4]),
    .ing4_eop     (ing_eop[4]),
    .ing4_empty   (ing_empty[4]),
    .ing4_data    (ing_data[4]),
    .ing5_valid   (ing_valid[5]),
    .ing5_sop     (ing_sop[5]),
    .ing5_eop     (ing_eop[5]),
    .ing5_empty   (ing_empty[5]),
    .ing5_data    (ing_data[5]),
    .ing6_valid   (ing_valid[6]),
    .ing6_sop     (ing_sop[6]),
    .ing6_eop     (ing_eop[6]),
    .ing6_empty   (ing_empty[6]),
    .ing6_data    (ing_data[6]),
    .ing7_valid   (ing_valid[7]),
    .ing7_sop     (ing_sop[7]),
    .ing7_eop     (ing_eop[7]),
    .ing7_empty   (ing_empty[7]),
    .ing7_data    (ing_data[7]),
    .agg0_valid   (agg_valid[0]),
    .agg0_sop     (agg_sop[0]),
    .agg0_eop     (agg_eop[0]),
    .agg0_empty   (agg_empty[0]),
    .agg0_data    (agg_data[0]),
    .agg0_ready   (agg_ready[0]),
    .agg1_valid   (agg_valid[1]),
    .agg1_sop     (agg_sop[1]),
    .agg1_eop     (agg_eop[1]),
    .agg1_empty   (agg_empty[1]),
    .agg1_data    (agg_data[1]),
    .agg1_ready   (agg_ready[1]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .pps_in       (pps_in),
    .time_load_in (time_load_in),
    .ref25_clk    (ref25_clk),
    .ref10_clk    (ref10_clk),
    .core_rst_n   (core_rst_n),
    .rate_strap   (rate_strap),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state

  string    test_name = "single";
  int       errors = 0;
  int       error_limit = 3;
  bit       trace = 0;
  bit       bench_running = 0;
  bit       checking = 0;
  bit       ahb_checking = 0;
  tsi_model model;
  sequence_e apart_request = SEQUENCE_NONE;

  int       period25_ps = 853;
  int       high25_ps = 427;
  int       period10_ps = 1600;
  int       high10_ps = 800;
  int       phase25_ps = 0;
  int       phase10_ps = 0;
  int       phaseh_ps = 0;
  longint   rise25_ps = 0;
  longint   rise10_ps = 0;
  longint   watchdog_ps = 400_000_000;

  // core clock as the testbench expects it: the reference of the rate in use
  logic     tb_rate = 1'b0;
  wire      core_ref = tb_rate ? ref10_clk : ref25_clk;
  longint   core_cycle = 0;
  longint   edge_ring [RING];

  bit       core_in_reset = 1;
  bit       core_released = 0;
  bit       core_reset_reached = 0;
  longint   core_start_cycle = 0;
  longint   core_reset_on_ps = 0;
  longint   core_cycle0_ps = 0;
  int       reset_epoch = 0;
  longint   hreset_release_ps = 0;

  // ingress lanes
  word_t    lane_words [PORTS][$];
  tsi_frame lane_owner [PORTS][$];
  bit       lane_throttle [PORTS];
  int       lane_phase [PORTS];
  int       lane_seq [PORTS];
  tsi_frame stamp_queue [$];

  // aggregation ports
  ready_e       ready_mode [MERGES];
  bit           ready_state [MERGES];
  int           ready_left [MERGES];
  int           ready_high_max [MERGES];
  int           ready_low_max [MERGES];
  bit           monitor_in_frame [MERGES];
  logic [127:0] monitor_words [MERGES][$];
  longint       monitor_first_cycle [MERGES];
  longint       monitor_first_move [MERGES];
  longint       monitor_since [MERGES];
  bit           monitor_hold [MERGES];
  logic [133:0] monitor_held [MERGES];
  int           stall_cycles [MERGES];
  int           frame_total [MERGES];
  int           resident [MERGES];
  int           resident_windows [MERGES];
  int           resident_words [MERGES];
  int           eop_stalls [MERGES];
  int           idle_rises [MERGES];
  bit           allow_loss = 0;
  int           frames_lost = 0;

  // AHB master
  tsi_ahb_request ahb_queue [$];
  tsi_ahb_request ahb_bus;
  tsi_ahb_request ahb_data;
  bit             ahb_error_started = 0;
  logic           other_ready = 1'b1;
  logic           other_dphase = 1'b0;
  logic           bus_other = 1'b0;
  int             other_left = 0;
  int             hreset_low_cycles = 0;
  int             ahb_transfers = 0;

  // registers as software sees them
  logic [31:0] reg_value [logic [11:0]];
  logic [31:0] reg_alternative [logic [11:0]];
  bit          counters_exact = 0;
  bit          rate_status_free = 0;
  bit          time_armed = 0;
  bit          time_loaded = 0;
  bit          time_ignored = 0;
  bit          loaded_since_reset = 0;
  bit          time_status_free = 0;
  tval_t       armed_value = 0;
  longint      step_write_ps = -1_000_000;
  bit          time_shadow_known = 1;
  tval_t       time_shadow = 0;
  tsi_ahb_request time_read_request;
  bit          pps_shadow_known = 1;
  tval_t       pps_shadow = 0;
  longint      pps_last_ps = -1;
  longint      load_edge_ps = -1;

  logic [11:0] reg_list [] = '{REG_UNIT, REG_RATE_CTRL, REG_INC25_NS, REG_INC25_FRAC, REG_INC10_NS, REG_INC10_FRAC,
                               REG_STEP, REG_LOAD_SEC_LO, REG_LOAD_SEC_HI, REG_LOAD_FRAC, REG_LOAD_NS};

  assign hready = other_dphase ? other_ready : hreadyout;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0t ps, core cycle %0d)", test_name, message, $time, core_cycle);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  // clocks

  // a reference that is not driving the core can be moved to a later phase by pushing its next rising edge
  initial begin : clock25
    #1;
    rise25_ps = $time + phase25_ps;
    forever begin
      while ($time < rise25_ps)
        #(rise25_ps - $time);
      ref25_clk = 1'b1;
      #(high25_ps);
      ref25_clk = 1'b0;
      rise25_ps += period25_ps;
    end
  end

  initial begin : clock10
    #1;
    rise10_ps = $time + phase10_ps;
    forever begin
      while ($time < rise10_ps)
        #(rise10_ps - $time);
      ref10_clk = 1'b1;
      #(high10_ps);
      ref10_clk = 1'b0;
      rise10_ps += period10_ps;
    end
  end

  initial begin : clockh
    #1;
    #(phaseh_ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_PS / 2);
      hclk = 1'b0;
      #(HCLK_PS / 2);
    end
  end

  function automatic longint core_period();
    return tb_rate ? period10_ps : period25_ps;
  endfunction

  // The first quarter of a race sweep whose pin edge still lies ahead once the acceptance of the read
  // has been seen, which can be half an hclk period after it.
  function automatic int first_race_quarter(longint delay_ps);
    longint quarters;
    quarters = (delay_ps - HCLK_PS / 2 - 500) * 4 / core_period();
    return quarters < RACE_QUARTERS_BEFORE ? -int'(quarters) : -RACE_QUARTERS_BEFORE;
  endfunction

  // offset from a time to the next edge of a grid that has an edge at rise_ps
  function automatic longint phase_after(longint rise_ps, longint period_ps, longint from_ps);
    longint offset;
    offset = (rise_ps - from_ps) % period_ps;
    return offset < 0 ? offset + period_ps : offset;
  endfunction

  // delays the next rising edge of a reference so that its edges fall on edge_ps, for a reference that is
  // not driving the core
  function automatic void move_reference(bit ten, longint edge_ps);
    if (ten)
      rise10_ps += phase_after(edge_ps, period10_ps, rise10_ps);
    else
      rise25_ps += phase_after(edge_ps, period25_ps, rise25_ps);
  endfunction

  function automatic longint edge_time(longint cycle);
    if (cycle > core_cycle)
      return edge_ring[int'(core_cycle & (RING - 1))] + (cycle - core_cycle) * core_period();
    return edge_ring[int'(cycle & (RING - 1))];
  endfunction

  // every core register takes its reset value at the first core edge after core_rst_n falls
  always @(posedge core_ref) begin
    core_cycle = core_cycle + 1;
    edge_ring[int'(core_cycle & (RING - 1))] = $time;
    if (bench_running && core_in_reset && !core_reset_reached && $time > core_reset_on_ps) begin
      core_reset_reached = 1;
      reset_model_state();
    end
  end

  always @(negedge core_ref)
    if (bench_running)
      core_tick();

  always @(negedge hclk)
    if (bench_running)
      ahb_tick();

  always @(posedge hclk)
    if (!hresetn)
      other_dphase <= 1'b0;
    else if (hready)
      other_dphase <= bus_other;

  // one core cycle, at the middle of the cycle

  function automatic void core_tick();
    if (core_in_reset && core_released && core_cycle >= core_start_cycle)
      core_in_reset = 0;
    for (int m = 0; m < MERGES; m++)
      drive_ready(m);
    for (int m = 0; m < MERGES; m++)
      monitor(m);
    drive_lanes();
  endfunction

  // aggregation ready

  // the stop modes hold ready high until the port offers the word they wait for, then turn to READY_LOW
  function automatic void drive_ready(int m);
    logic value;
    logic fresh_eop;
    fresh_eop = agg_valid[m] && agg_eop[m] && !monitor_hold[m];
    case (ready_mode[m])
      READY_HIGH: value = 1'b1;
      READY_LOW:  value = 1'b0;
      READY_PERIODIC: begin
        if (ready_left[m] <= 0) begin
          ready_state[m] = !ready_state[m];
          ready_left[m] = ready_state[m] ? ready_high_max[m] : ready_low_max[m];
        end
        ready_left[m]--;
        value = ready_state[m];
      end
      // low for a while from the first cycle of each eop word, random while the port offers nothing
      READY_EOP: begin
        if (ready_left[m] > 0) begin
          ready_left[m]--;
          value = 1'b0;
        end else if (fresh_eop) begin
          eop_stalls[m]++;
          ready_left[m] = $urandom_range(ready_low_max[m], 1) - 1;
          value = 1'b0;
        end else if (!agg_valid[m]) begin
          value = 1'($urandom);
          if (value && !agg_ready[m])
            idle_rises[m]++;
        end else begin
          value = 1'b1;
        end
      end
      READY_STOP_IN_FRAME: begin
        value = 1'b1;
        if (agg_valid[m] && monitor_in_frame[m] && !agg_eop[m]) begin
          ready_mode[m] = READY_LOW;
          value = 1'b0;
        end
      end
      READY_STOP_AT_EOP: begin
        value = 1'b1;
        if (fresh_eop) begin
          eop_stalls[m]++;
          ready_mode[m] = READY_LOW;
          value = 1'b0;
        end
      end
      default: begin
        if (ready_left[m] <= 0) begin
          ready_state[m] = !ready_state[m];
          ready_left[m] = ready_state[m] ? $urandom_range(ready_high_max[m], 1) : $urandom_range(ready_low_max[m], 1);
        end
        ready_left[m]--;
        value = ready_state[m];
      end
    endcase
    agg_ready[m] = value;
    if (!value) begin
      model.merges[m].ready_low_cycle = core_cycle;
      model.merges[m].ready_held = 0;
    end
  endfunction

  // aggregation monitor

  function automatic void monitor(int m);
    logic         valid;
    logic         ready;
    logic [133:0] word;
    valid = agg_valid[m];
    ready = agg_ready[m];
    word = {agg_sop[m], agg_eop[m], agg_empty[m], agg_data[m]};
    if (!checking) begin
      monitor_hold[m] = 0;
      forget_stall(m);
      return;
    end
    if (!valid && word != '0)
      fail($sformatf("agg%0d sop %0d, eop %0d, empty %0d, data %032h while valid is low", m, word[133], word[132], word[131:128], word[127:0]));
    if (valid && core_in_reset && core_reset_reached)
      fail($sformatf("agg%0d valid while the core is in reset", m));
    if (monitor_hold[m] && !core_in_reset && (!valid || word != monitor_held[m]))
      fail($sformatf("agg%0d offered word not held while ready was low", m));
    if (valid && !monitor_hold[m])
      monitor_since[m] = core_cycle;
    monitor_hold[m] = valid && !ready;
    monitor_held[m] = word;
    if (!valid && resident[m] > 0)
      fail($sformatf("agg%0d offered no word (ready %0d) while %0d words of its frame were waiting behind a stall", m, ready,
                     resident[m]));
    if (valid && ready) begin
      egress_word(m, word[133], word[132], word[131:128], word[127:0]);
      count_resident(m, word[133], word[132], word[127:0]);
    end
    stall_cycles[m] = (valid && !ready) ? stall_cycles[m] + 1 : 0;
    if (ready && !valid && !monitor_in_frame[m] && model.merges[m].pending() == 0 && model.merges[m].undecided() == 0)
      model.merges[m].ready_held = 1;
  endfunction

  function automatic void egress_word(int m, logic sop, logic eop, logic [3:0] empty, logic [127:0] data);
    bytes_t got;
    string  message;
    if (sop) begin
      if (monitor_in_frame[m])
        fail($sformatf("agg%0d sop inside a frame", m));
      monitor_in_frame[m] = 1;
      monitor_words[m].delete();
      monitor_first_cycle[m] = monitor_since[m];
      monitor_first_move[m] = core_cycle;
    end else if (!monitor_in_frame[m]) begin
      fail($sformatf("agg%0d word moved outside a frame", m));
      return;
    end
    if (trace)
      note($sformatf("cycle %0d agg%0d sop %0d eop %0d empty %0d %032h", core_cycle, m, sop, eop, empty, data));
    if (!eop && empty != 0)
      fail($sformatf("agg%0d empty %0d on a word other than the last", m, empty));
    if (eop && empty != 0 && (data & ((128'd1 << (8 * empty)) - 1)) != 0)
      fail($sformatf("agg%0d unused bytes of the eop word are not zero (empty %0d, data %032h)", m, empty, data));
    monitor_words[m].push_back(data);
    if (eop) begin
      for (int i = 0; i < monitor_words[m].size(); i++)
        for (int b = 15; b >= 0; b--)
          got.push_back(monitor_words[m][i][8*b +: 8]);
      for (int i = 0; i < empty; i++)
        void'(got.pop_back());
      if (allow_loss)
        frames_lost += skip_lost(m, got);
      message = model.merges[m].check_frame(got, monitor_words[m].size(), empty, monitor_first_cycle[m], monitor_first_move[m],
                                            core_cycle);
      if (message != "")
        fail(message);
      monitor_in_frame[m] = 0;
    end else if (monitor_words[m].size() > 130) begin
      fail($sformatf("agg%0d frame longer than %0d bytes", m, MAX_LENGTH + TRAILER_BYTES));
      monitor_in_frame[m] = 0;
    end
  endfunction

  // words of the frame in flight that must already wait in the stage and the FIFO: the next one after a
  // stall of NEXT_STALL_CYCLES, the next 17 after one of FILL_STALL_CYCLES, and the port must offer a word
  // in every cycle until they have moved
  function automatic void count_resident(int m, logic sop, logic eop, logic [127:0] data);
    int left;
    int known;
    if (resident[m] > 0) begin
      resident[m]--;
      resident_words[m]++;
    end
    if (sop)
      frame_total[m] = frame_words(m, data);
    if (stall_cycles[m] > 0 && !eop && frame_total[m] > 0) begin
      left = frame_total[m] - monitor_words[m].size();
      known = (stall_cycles[m] >= FILL_STALL_CYCLES) ? EGRESS_FIFO_WORDS + 1 : (stall_cycles[m] >= NEXT_STALL_CYCLES) ? 1 : 0;
      if (known > left)
        known = left;
      if (known > resident[m])
        resident[m] = known;
      if (known == EGRESS_FIFO_WORDS + 1)
        resident_windows[m]++;
    end
    if (eop) begin
      resident[m] = 0;
      frame_total[m] = 0;
    end
  endfunction

  function automatic void forget_stall(int m);
    stall_cycles[m] = 0;
    resident[m] = 0;
    frame_total[m] = 0;
  endfunction

  // egress words of the committed frame that a sop word starts, from the header that every generated frame
  // carries; 0 when no waiting frame matches
  function automatic int frame_words(int m, logic [127:0] data);
    int port;
    int seq;
    tsi_frame frame;
    if ((data[127:120] & 8'hF8) != FRAME_TAG)
      return 0;
    port = data[122:120];
    if (port / PORTS_PER_MERGE != m)
      return 0;
    seq = data[119:104];
    frame = model.ports[port].find(seq);
    if (frame == null)
      return 0;
    return egress_words(frame.length());
  endfunction

  // with losses allowed, frames that a later frame of the same port overtook count as lost
  function automatic int skip_lost(int m, bytes_t got);
    int port;
    int seq;
    int lost;
    tsi_port_model source;
    lost = 0;
    if (got.size() < 3 || (got[0] & 8'hF8) != FRAME_TAG)
      return 0;
    port = got[0] & 8'h07;
    seq = {got[1], got[2]};
    if (port / PORTS_PER_MERGE != m)
      return 0;
    source = model.ports[port];
    while (source.expected.size() > 0 && (source.expected[0].seq & 16'hFFFF) != seq) begin
      if (lost < 4)
        note($sformatf("%s lost", source.expected[0].describe()));
      source.pending_lines -= source.expected[0].lines();
      void'(source.expected.pop_front());
      lost++;
    end
    return lost;
  endfunction

  // ingress lanes

  function automatic void drive_lanes();
    tsi_frame frame;
    while (stamp_queue.size() > 0 && stamp_queue[0].sop_cycle < core_cycle) begin
      frame = stamp_queue.pop_front();
      frame.take_ps = edge_time(frame.sop_cycle + 1);
      model.stamp_frame(frame);
    end
    for (int p = 0; p < PORTS; p++)
      drive_lane(p);
  endfunction

  function automatic void drive_idle(int p);
    ing_valid[p] = 1'b0;
    ing_sop[p] = 1'($urandom);
    ing_eop[p] = 1'($urandom);
    ing_empty[p] = 2'($urandom);
    ing_data[p] = $urandom;
  endfunction

  function automatic bit has_room(int p, tsi_frame owner);
    if (owner == null)
      return 1;
    return model.ports[p].room_for(owner.lines());
  endfunction

  function automatic void drive_lane(int p);
    word_t    word;
    tsi_frame owner;
    if (lane_words[p].size() == 0) begin
      drive_idle(p);
      return;
    end
    word = lane_words[p][0];
    owner = lane_owner[p][0];
    if (word.valid && word.sop && lane_throttle[p] && !has_room(p, owner)) begin
      drive_idle(p);
      return;
    end
    void'(lane_words[p].pop_front());
    void'(lane_owner[p].pop_front());
    ing_valid[p] = word.valid;
    ing_sop[p] = word.sop;
    ing_eop[p] = word.eop;
    ing_empty[p] = word.empty;
    ing_data[p] = word.data;
    if (trace && word.valid)
      note($sformatf("cycle %0d ing%0d sop %0d eop %0d empty %0d %08h", core_cycle, p, word.sop, word.eop, word.empty, word.data));
    if (word.valid)
      take_word(p, word, owner);
  endfunction

  // the port's view of a taken word
  function automatic void take_word(int p, word_t word, tsi_frame owner);
    tsi_port_model port;
    port = model.ports[p];
    if (core_in_reset) begin
      if (owner != null) begin
        owner.fate = FATE_DISCARD;
        if (word.sop)
          owner.sop_cycle = core_cycle;
      end
      port.open_frame = null;
      return;
    end
    if (word.sop) begin
      if (port.open_frame != null) begin
        port.open_frame.cut = 1;
        port.decide(port.open_frame);
        port.open_frame = null;
      end
      if (owner == null) begin
        fail($sformatf("testbench: sop word on port %0d without a frame", p));
        return;
      end
      owner.sop_cycle = core_cycle;
      if (word.eop) begin
        owner.single_word = 1;
        owner.eop_cycle = core_cycle;
        port.decide(owner);
      end else begin
        port.open_frame = owner;
        stamp_queue.push_back(owner);
      end
    end else if (port.open_frame != null) begin
      if (owner != port.open_frame) begin
        fail($sformatf("testbench: port %0d word of another frame", p));
        return;
      end
      if (word.eop) begin
        owner.eop_cycle = core_cycle;
        port.open_frame = null;
        if (owner.stamp_center.size() == 0)
          model.stamp_frame(owner);
        port.decide(owner);
      end
    end
  endfunction

  function automatic word_t idle_word();
    word_t word;
    word.valid = 1'b0;
    word.sop = 1'($urandom);
    word.eop = 1'($urandom);
    word.empty = 2'($urandom);
    word.data = $urandom;
    return word;
  endfunction

  function automatic void push_entry(int p, word_t word, tsi_frame owner);
    lane_words[p].push_back(word);
    lane_owner[p].push_back(owner);
  endfunction

  function automatic void push_idle(int p, int cycles);
    for (int i = 0; i < cycles; i++)
      push_entry(p, idle_word(), null);
  endfunction

  // one word slot in the lane's pattern, idle cycles ahead of it as the pattern needs
  function automatic void push_slot(int p, word_t word, tsi_frame owner, pattern_e pattern);
    case (pattern)
      PATTERN_LINE: begin
        while (lane_phase[p] % 3 == 2) begin
          push_entry(p, idle_word(), null);
          lane_phase[p]++;
        end
      end
      PATTERN_HALF: begin
        while (lane_phase[p] % 2 == 1) begin
          push_entry(p, idle_word(), null);
          lane_phase[p]++;
        end
      end
      PATTERN_RANDOM: begin
        while ($urandom_range(99, 0) < 30)
          push_entry(p, idle_word(), null);
      end
      default: ;
    endcase
    push_entry(p, word, owner);
    lane_phase[p]++;
  endfunction

  function automatic void push_gap(int p, int slots, pattern_e pattern);
    for (int i = 0; i < slots; i++)
      push_slot(p, idle_word(), null, pattern);
  endfunction

  function automatic tsi_frame new_frame(int p, int length, bit good);
    tsi_frame frame;
    int       payload;
    int       position;
    frame = new(p, lane_seq[p]);
    lane_seq[p]++;
    payload = (length >= 4) ? length - 4 : length;
    for (int i = 0; i < payload; i++) begin
      case (i)
        0:       frame.data.push_back(FRAME_TAG | 8'(p));
        1:       frame.data.push_back(8'(frame.seq >> 8));
        2:       frame.data.push_back(8'(frame.seq));
        default: frame.data.push_back(8'($urandom));
      endcase
    end
    if (length >= 4) begin
      append_fcs(frame.data);
      if (!good) begin
        position = length - 1 - $urandom_range(3, 0);
        frame.data[position] = frame.data[position] ^ (8'd1 << $urandom_range(7, 0));
      end
    end
    frame.fcs_ok = fcs_good(frame.data);
    return frame;
  endfunction

  // with a limit, only the first words of the frame and no eop
  function automatic void push_frame(int p, tsi_frame frame, pattern_e pattern, bit with_eop = 1, int limit = 0);
    int    words;
    word_t word;
    int    index;
    words = (frame.length() + 3) / 4;
    if (limit > 0) begin
      words = limit;
      with_eop = 0;
    end
    for (int i = 0; i < words; i++) begin
      word.valid = 1'b1;
      word.sop = (i == 0);
      word.eop = with_eop && (i == words - 1);
      word.empty = word.eop ? 2'(4 * words - frame.length()) : 2'($urandom);
      for (int b = 0; b < 4; b++) begin
        index = 4 * i + b;
        word.data[31 - 8*b -: 8] = (index < frame.length()) ? frame.data[index] : 8'($urandom);
      end
      push_slot(p, word, frame, pattern);
    end
  endfunction

  function automatic tsi_frame send(int p, int length, bit good = 1, pattern_e pattern = PATTERN_FULL, int gap = 0);
    tsi_frame frame;
    frame = new_frame(p, length, good);
    push_frame(p, frame, pattern);
    push_gap(p, gap, pattern);
    return frame;
  endfunction

  function automatic void push_junk(int p, int count, bit with_eop);
    word_t word;
    for (int i = 0; i < count; i++) begin
      word = idle_word();
      word.valid = 1'b1;
      word.sop = 1'b0;
      word.eop = with_eop ? 1'($urandom) : 1'b0;
      push_entry(p, word, null);
    end
  endfunction

  function automatic pattern_e any_pattern();
    case ($urandom_range(3, 0))
      0:       return PATTERN_FULL;
      1:       return PATTERN_LINE;
      2:       return PATTERN_HALF;
      default: return PATTERN_RANDOM;
    endcase
  endfunction

  function automatic int any_length();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 55)
      return $urandom_range(128, MIN_LENGTH);
    if (pick < 90)
      return $urandom_range(600, 129);
    return $urandom_range(MAX_LENGTH, 601);
  endfunction

  function automatic bit lanes_empty();
    for (int p = 0; p < PORTS; p++)
      if (lane_words[p].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void set_throttle(bit on);
    for (int p = 0; p < PORTS; p++)
      lane_throttle[p] = on;
  endfunction

  function automatic void set_ready(int m, ready_e mode, int high_max = 8, int low_max = 8);
    ready_mode[m] = mode;
    ready_high_max[m] = high_max;
    ready_low_max[m] = low_max;
    ready_left[m] = 0;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_ref);
  endtask

  task automatic wait_lanes();
    while (!lanes_empty())
      @(negedge core_ref);
  endtask

  // every frame sent and every lane empty; a merge that stops with frames waiting has hung
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!lanes_empty() || model.pending() != 0 || monitor_in_frame[0] || monitor_in_frame[1]) begin
      @(negedge core_ref);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (model.ports[p].expected.size() != 0)
            note($sformatf("still waiting: %s", model.ports[p].expected[0].describe()));
        fail($sformatf("frames not delivered after %0d cycles: %0d waiting, merges hung", limit, model.pending()));
        $finish;
      end
    end
    if (model.undecided() != 0) begin
      waited = 0;
      while (waited < 300) begin
        @(negedge core_ref);
        waited = (agg_valid != 0 || monitor_in_frame[0] || monitor_in_frame[1]) ? 0 : waited + 1;
      end
      model.settle_all();
    end
    wait_cycles(4);
  endtask

  // AHB master, at the middle of each hclk cycle

  function automatic void bus_idle();
    hsel = 1'($urandom);
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    bus_other = 1'b0;
  endfunction

  function automatic void bus_drive(tsi_ahb_request request);
    case (request.kind)
      AHB_ACCESS: begin
        hsel = 1'b1;
        htrans = request.sequential ? 2'b11 : 2'b10;
        haddr = request.address;
        hwrite = request.write;
        hsize = request.size;
        bus_other = 1'b0;
      end
      AHB_IDLE, AHB_BUSY: begin
        hsel = 1'b1;
        htrans = (request.kind == AHB_BUSY) ? 2'b01 : 2'b00;
        haddr = request.address;
        hwrite = request.write;
        hsize = request.size;
        bus_other = 1'b0;
      end
      default: begin
        hsel = 1'b0;
        htrans = 2'b10;
        haddr = request.address;
        hwrite = request.write;
        hsize = 3'd2;
        bus_other = 1'b1;
      end
    endcase
  endfunction

  function automatic void ahb_complete(tsi_ahb_request request, ahb_resp_e resp, logic [31:0] data);
    ahb_transfers++;
    request.resp = resp;
    request.rdata = data;
    request.done = 1;
    request.done_ps = $time;
    request.done_cycle = core_cycle;
    if (resp == RESP_CUT)
      register_cut(request);
    else if (request.kind == AHB_ACCESS)
      register_access(request);
  endfunction

  function automatic logic ahb_own_phase(tsi_ahb_request request);
    case ({hreadyout, hresp})
      2'b00: begin
        if (ahb_error_started)
          fail("AHB ERROR response without its second cycle");
        if (hrdata != 0)
          fail($sformatf("hrdata %08h during a wait state", hrdata));
        request.waits++;
        if (request.waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB access to %03h not ended after %0d cycles", request.address, request.waits));
          $finish;
        end
        return 1'b0;
      end
      2'b01: begin
        if (ahb_error_started)
          fail("AHB ERROR response with hreadyout low for two cycles");
        if (hrdata != 0)
          fail($sformatf("hrdata %08h in the first ERROR cycle", hrdata));
        ahb_error_started = 1;
        request.waits++;
        return 1'b0;
      end
      2'b11: begin
        if (!ahb_error_started)
          fail("AHB ERROR response of one cycle");
        ahb_complete(request, RESP_ERROR, hrdata);
        return 1'b1;
      end
      default: begin
        if (ahb_error_started)
          fail("AHB ERROR response ended as OKAY");
        if (request.write && hrdata != 0)
          fail($sformatf("hrdata %08h on a write", hrdata));
        if (request.waits == 0)
          fail($sformatf("AHB access to %03h ended without a wait state", request.address));
        ahb_complete(request, RESP_OKAY, hrdata);
        return 1'b1;
      end
    endcase
  endfunction

  // the kind of a transfer still in its data phase
  function automatic ahb_kind_e pending_kind(tsi_ahb_request request);
    if (request == null)
      return AHB_NONE;
    if (request.done)
      return AHB_NONE;
    return request.kind;
  endfunction

  function automatic void ahb_tick();
    logic ready_now;
    if (!hresetn) begin
      hreset_low_cycles++;
      // the second negedge follows the first rising edge that samples hresetn low
      if (ahb_checking && hreset_low_cycles >= 2 && (hreadyout != 1'b1 || hresp != 1'b0 || hrdata != 0))
        fail("AHB slave not idle with OKAY during hresetn");
      if (ahb_bus != null)
        ahb_complete(ahb_bus, RESP_CUT, 0);
      if (pending_kind(ahb_data) != AHB_NONE)
        ahb_complete(ahb_data, RESP_CUT, 0);
      ahb_bus = null;
      ahb_data = null;
      ahb_error_started = 0;
      other_ready = 1'b1;
      bus_idle();
      return;
    end
    hreset_low_cycles = 0;
    if (!ahb_checking) begin
      bus_idle();
      return;
    end

    hwdata = $urandom;
    if (pending_kind(ahb_data) == AHB_ACCESS)
      if (ahb_data.write)
        hwdata = ahb_data.wdata;

    ready_now = 1'b1;
    if (pending_kind(ahb_data) == AHB_ACCESS) begin
      ready_now = ahb_own_phase(ahb_data);
    end else begin
      if (hreadyout != 1'b1 || hresp != 1'b0)
        fail("AHB slave not ready with OKAY outside its own data phase");
      if (hrdata != 0)
        fail($sformatf("hrdata %08h outside a read's last data cycle", hrdata));
      other_ready = 1'b1;
      if (pending_kind(ahb_data) == AHB_OTHER && other_left > 0) begin
        other_ready = 1'b0;
        other_left--;
        ready_now = 1'b0;
      end
      if (ready_now && pending_kind(ahb_data) != AHB_NONE)
        ahb_complete(ahb_data, RESP_OKAY, 0);
    end

    if (ahb_bus == null && ahb_queue.size() > 0) begin
      ahb_bus = ahb_queue.pop_front();
      bus_drive(ahb_bus);
    end else if (ahb_bus == null) begin
      bus_idle();
    end

    if (ready_now) begin
      ahb_data = ahb_bus;
      ahb_bus = null;
      ahb_error_started = 0;
      if (ahb_data != null) begin
        ahb_data.accepted = 1;
        ahb_data.accept_ps = $time + HCLK_PS / 2;
        ahb_data.accept_cycle = core_cycle;
        if (ahb_data.kind == AHB_OTHER)
          other_left = ahb_data.other_waits;
        else if (ahb_data.kind == AHB_ACCESS)
          write_requested(ahb_data);
      end
    end
  endfunction

  task automatic ahb_wait(tsi_ahb_request request);
    while (!request.done)
      @(negedge hclk);
  endtask

  function automatic tsi_ahb_request ahb_post(logic [11:0] address, bit write, logic [31:0] value, logic [2:0] size = 3'd2);
    tsi_ahb_request request;
    request = new(AHB_ACCESS, address, write, value);
    request.size = size;
    request.sequential = 1'($urandom);
    ahb_queue.push_back(request);
    return request;
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, output ahb_resp_e resp);
    tsi_ahb_request request;
    request = ahb_post(address, 1, value);
    ahb_wait(request);
    resp = request.resp;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    tsi_ahb_request request;
    request = ahb_post(address, 0, 0);
    ahb_wait(request);
    value = request.rdata;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] value);
    ahb_resp_e resp;
    ahb_write(address, value, resp);
  endtask

  task automatic read_reg(logic [11:0] address);
    logic [31:0] value;
    ahb_read(address, value);
  endtask

  // register model

  function automatic void reset_registers();
    reg_value.delete();
    reg_alternative.delete();
    foreach (reg_list[i])
      reg_value[reg_list[i]] = reg_reset(reg_list[i], rate_strap);
    for (int p = 0; p < PORTS; p++)
      reg_value[port_reg(p, PORT_OFFSET)] = 0;
    time_armed = 0;
    time_loaded = 0;
    time_ignored = 0;
    loaded_since_reset = 0;
    armed_value = 0;
    time_shadow_known = 1;
    time_shadow = 0;
    pps_shadow_known = 1;
    pps_shadow = 0;
    pps_last_ps = -1;
  endfunction

  // the core reset has reached every register
  function automatic void reset_model_state();
    reset_epoch++;
    model.reset();
    reset_registers();
    stamp_queue.delete();
    for (int m = 0; m < MERGES; m++) begin
      monitor_in_frame[m] = 0;
      monitor_words[m].delete();
      forget_stall(m);
    end
  endfunction

  function automatic longint hclk_edge_after(longint t, int count);
    longint first;
    first = 1 + phaseh_ps;
    if (t >= first)
      first += ((t - first) / HCLK_PS + 1) * HCLK_PS;
    return first + (count - 1) * HCLK_PS;
  endfunction

  // an acknowledge within 3 hclk periods of the last core reset assertion is free, then accesses get
  // ERROR up to the third hclk edge after cycle 0 and either response up to the sixth
  function automatic reset_window_e reset_window(tsi_ahb_request request);
    if (request.done_ps < core_reset_on_ps - HCLK_PS / 2)
      return WINDOW_NORMAL;
    if (request.done_ps <= core_reset_on_ps + 3 * HCLK_PS + HCLK_PS / 2)
      return WINDOW_LOST;
    if (!core_released || request.accept_ps < hclk_edge_after(core_cycle0_ps, 3))
      return WINDOW_ERROR;
    if (request.accept_ps < hclk_edge_after(core_cycle0_ps, 6))
      return WINDOW_EITHER;
    return WINDOW_NORMAL;
  endfunction

  // a write that the register block acts on once it is performed
  function automatic bit write_acts(tsi_ahb_request request);
    return request.kind == AHB_ACCESS && request.write && request.check && request.size == 3'd2 &&
           request.address[1:0] == 2'b00 && reg_kind(request.address) == REG_RW &&
           reg_value_in_range(request.address, request.wdata);
  endfunction

  // UNIT, STEP and OFFSET writes open their window at the address phase
  function automatic void write_requested(tsi_ahb_request request);
    request.epoch = reset_epoch;
    if (!write_acts(request) || core_in_reset)
      return;
    if (request.address == REG_UNIT)
      model.unit_requested(request.wdata[4:0], request.accept_cycle);
    else if (request.address == REG_STEP)
      model.clock.step_requested(longint'($signed(request.wdata)), request.accept_cycle);
    else if (is_offset_reg(request.address))
      model.ports[(request.address - REG_PORT_BASE) / 32].offset_requested(longint'($signed(request.wdata)), request.accept_cycle);
    else
      return;
    request.window = 1;
  endfunction

  function automatic void window_refused(tsi_ahb_request request);
    if (!request.window || request.epoch != reset_epoch)
      return;
    request.window = 0;
    if (request.address == REG_UNIT)
      model.unit_refused();
    else if (request.address == REG_STEP)
      model.clock.step_refused();
    else
      model.ports[(request.address - REG_PORT_BASE) / 32].offset_refused();
  endfunction

  function automatic tval_t staged_load();
    return time_make({reg_value[REG_LOAD_SEC_HI][15:0], reg_value[REG_LOAD_SEC_LO]}, reg_value[REG_LOAD_NS], reg_value[REG_LOAD_FRAC]);
  endfunction

  function automatic string access_text(tsi_ahb_request request);
    return $sformatf("%s of %03h (size %0d, data %08h)", request.write ? "write" : "read", request.address, request.size, request.wdata);
  endfunction

  function automatic void register_access(tsi_ahb_request request);
    bit refused;
    if (!request.check)
      return;
    refused = request.size != 3'd2 || request.address[1:0] != 2'b00 || reg_kind(request.address) == REG_NONE ||
              (request.write && !reg_value_in_range(request.address, request.wdata));
    if (refused) begin
      if (request.resp != RESP_ERROR)
        fail($sformatf("%s answered OKAY, expected ERROR", access_text(request)));
      return;
    end
    case (reset_window(request))
      WINDOW_ERROR: begin
        if (request.resp != RESP_ERROR)
          fail($sformatf("%s during a core reset answered OKAY", access_text(request)));
        window_refused(request);
        return;
      end
      // whatever it did, the reset undid
      WINDOW_LOST: begin
        window_refused(request);
        return;
      end
      WINDOW_EITHER: begin
        if (request.resp == RESP_ERROR) begin
          window_refused(request);
          return;
        end
      end
      default: begin
        if (request.resp != RESP_OKAY) begin
          fail($sformatf("%s answered ERROR", access_text(request)));
          window_refused(request);
          return;
        end
      end
    endcase
    if (request.write)
      register_write(request);
    else
      register_read(request);
  endfunction

  function automatic void expect_value(tsi_ahb_request request, logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF);
    if ((request.rdata & care) != (expected & care))
      fail($sformatf("read of %03h returned %08h, expected %08h (bits %08h)", request.address, request.rdata, expected, care));
  endfunction

  function automatic void register_read(tsi_ahb_request request);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] expected;
    address = request.address;
    mask = reg_mask(address);
    case (reg_kind(address))
      REG_RW: begin
        if (reg_alternative.exists(address)) begin
          if ((request.rdata & ~mask) != 0 ||
              (request.rdata != reg_value[address] && request.rdata != reg_alternative[address]))
            fail($sformatf("read of %03h returned %08h, expected %08h or %08h", address, request.rdata,
                           reg_value[address], reg_alternative[address]));
          reg_value[address] = request.rdata;
          reg_alternative.delete(address);
          if (address == REG_UNIT)
            model.set_unit(request.rdata[4:0]);
        end else begin
          expect_value(request, reg_value[address]);
        end
      end
      REG_COUNTER: begin
        if (counters_exact)
          expect_value(request, counter_value(address));
      end
      REG_W1C: begin
        if (!time_status_free) begin
          expected = {28'd0, 1'b0, time_ignored, time_loaded, time_armed};
          expect_value(request, expected, ($time - step_write_ps < 200_000) ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF);
        end
      end
      default: begin
        case (address)
          REG_ID:
            expect_value(request, ID_VALUE);
          REG_RATE_STATUS:
            if (!rate_status_free)
              expect_value(request, {31'd0, tb_rate});
          REG_TIME_SEC_LO: begin
            time_shadow_known = 0;
            time_read_request = request;
          end
          REG_TIME_SEC_HI:
            if (time_shadow_known)
              expect_value(request, {16'd0, sec_high(time_shadow)});
          REG_TIME_NS:
            if (time_shadow_known)
              expect_value(request, {2'd0, time_ns(time_shadow)});
          REG_TIME_FRAC:
            if (time_shadow_known)
              expect_value(request, time_frac(time_shadow));
          REG_PPS_STATUS:
            pps_shadow_known = 0;
          REG_PPS_SEC_LO:
            if (pps_shadow_known)
              expect_value(request, sec_low(pps_shadow));
          REG_PPS_SEC_HI:
            if (pps_shadow_known)
              expect_value(request, {16'd0, sec_high(pps_shadow)});
          REG_PPS_NS:
            if (pps_shadow_known)
              expect_value(request, {2'd0, time_ns(pps_shadow)});
          REG_PPS_FRAC:
            if (pps_shadow_known)
              expect_value(request, time_frac(pps_shadow));
          default: ;
        endcase
      end
    endcase
  endfunction

  function automatic int unsigned counter_value(logic [11:0] address);
    if (address >= REG_MERGE_BASE)
      return model.merges[(address - REG_MERGE_BASE) / 32].frames_out;
    return model.ports[(address - REG_PORT_BASE) / 32].counter(address & 12'h01F);
  endfunction

  function automatic void register_write(tsi_ahb_request request);
    logic [11:0] address;
    logic [31:0] value;
    address = request.address;
    value = request.wdata & reg_mask(address);
    case (reg_kind(address))
      REG_RW: begin
        reg_value[address] = value;
        reg_alternative.delete(address);
        case (address)
          REG_UNIT:
            if (request.window && request.epoch == reset_epoch)
              model.unit_done(request.done_cycle);
            else
              model.set_unit(value[4:0]);
          REG_INC25_NS, REG_INC25_FRAC, REG_INC10_NS, REG_INC10_FRAC:
            if (address[3] == tb_rate)
              model.clock.forget();
          REG_STEP: begin
            if (request.window && request.epoch == reset_epoch)
              model.clock.step_done(request.done_cycle);
            else
              model.clock.step(longint'($signed(value)));
            step_write_ps = $time;
          end
          REG_LOAD_NS: begin
            armed_value = staged_load();
            time_armed = 1;
          end
          default:
            if (address >= REG_PORT_BASE) begin
              if (!(request.window && request.epoch == reset_epoch))
                model.ports[(address - REG_PORT_BASE) / 32].offset_requested(longint'($signed(value)), request.accept_cycle);
              model.ports[(address - REG_PORT_BASE) / 32].offset_done(request.done_cycle);
            end
        endcase
      end
      REG_W1C: begin
        if (request.wdata[1])
          time_loaded = 0;
        if (request.wdata[2])
          time_ignored = 0;
      end
      REG_COUNTER: begin
        if (address >= REG_MERGE_BASE)
          model.merges[(address - REG_MERGE_BASE) / 32].frames_out = 0;
        else
          model.ports[(address - REG_PORT_BASE) / 32].clear_counter(address & 12'h01F);
      end
      default: ;
    endcase
  endfunction

  // hresetn cut the transfer: a cut write may or may not have been performed
  function automatic void register_cut(tsi_ahb_request request);
    if (request.kind != AHB_ACCESS || !request.write || !request.check || core_in_reset)
      return;
    if (request.size != 3'd2 || reg_kind(request.address) != REG_RW)
      return;
    case (request.address)
      REG_UNIT, REG_LOAD_SEC_LO, REG_LOAD_SEC_HI, REG_LOAD_FRAC:
        reg_alternative[request.address] = request.wdata & reg_mask(request.address);
      default:
        fail($sformatf("testbench: cut %s has no model", access_text(request)));
    endcase
  endfunction

  // resets

  task automatic align_to_core(int quarter);
    @(negedge core_ref);
    #(core_period() * quarter / 8);
  endtask

  function automatic void core_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_released = 0;
    core_reset_reached = 0;
    core_reset_on_ps = $time;
    for (int p = 0; p < PORTS; p++) begin
      if (model.ports[p].open_frame != null)
        model.ports[p].open_frame.fate = FATE_DISCARD;
      model.ports[p].open_frame = null;
      lane_words[p].delete();
      lane_owner[p].delete();
    end
    stamp_queue.delete();
  endfunction

  // releases between edges of the strap's reference, so cycle 0 is known exactly
  task automatic core_release();
    while (ref25_clk || ref10_clk)
      #1;
    tb_rate = rate_strap;
    align_to_core(2);
    core_rst_n = 1'b1;
    core_released = 1;
    core_start_cycle = core_cycle + 4;
    core_cycle0_ps = edge_time(core_cycle) + 4 * core_period();
    model.clock.restart(core_start_cycle, core_cycle0_ps,
                        rate_strap ? increment_value(INC10_NS_RESET, INC10_FRAC_RESET) : increment_value(INC25_NS_RESET, INC25_FRAC_RESET),
                        core_period());
  endtask

  task automatic core_reset_pulse(longint length_ps);
    core_assert();
    #(length_ps);
    core_release();
  endtask

  // back-to-back reads from the release on, refused first and then served with reset values
  task automatic reads_after_reset(int count);
    tsi_ahb_request requests [$];
    int             served;
    for (int i = 0; i < count; i++)
      requests.push_back(ahb_post(i % 2 ? REG_RATE_CTRL : REG_RATE_STATUS, 0, 0));
    served = 0;
    foreach (requests[i]) begin
      ahb_wait(requests[i]);
      if (requests[i].resp == RESP_OKAY)
        served++;
    end
    if (requests[0].resp != RESP_ERROR || served == 0)
      fail($sformatf("testbench: %0d of %0d reads after a core reset served, the first %s", served, count,
                     requests[0].resp == RESP_ERROR ? "refused" : "served"));
  endtask

  task automatic wait_core_running();
    while (core_in_reset)
      @(negedge core_ref);
    wait_cycles(2);
  endtask

  // hresetn changes just after a rising hclk edge, so it is low at exactly that many edges
  task automatic hreset_pulse(int cycles = HRESET_CYCLES);
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (cycles)
      @(posedge hclk);
    hresetn <= 1'b1;
    hreset_release_ps = $time;
  endtask

  function automatic void expect_first_access(tsi_ahb_request request, string what);
    if (request.accept_ps != hreset_release_ps + HCLK_PS)
      fail($sformatf("testbench: %s sampled at %0d ps, not at the first edge after hresetn (%0d ps)", what,
                     request.accept_ps, hreset_release_ps + HCLK_PS));
    if (request.resp != RESP_OKAY || request.waits == 0)
      fail($sformatf("%s in the first cycle after hresetn not served", what));
  endfunction

  // time helpers

  function automatic logic [31:0] sec_low(tval_t value);
    logic [47:0] sec;
    sec = time_sec(value);
    return sec[31:0];
  endfunction

  function automatic logic [15:0] sec_high(tval_t value);
    logic [47:0] sec;
    sec = time_sec(value);
    return sec[47:32];
  endfunction

  function automatic tval_t half_period_tolerance();
    return model.clock.increment / 2 + ps_to_units(EDGE_SLACK_PS);
  endfunction

  function automatic tval_t current_increment();
    if (tb_rate)
      return increment_value(reg_value[REG_INC10_NS][7:0], reg_value[REG_INC10_FRAC]);
    return increment_value(reg_value[REG_INC25_NS][7:0], reg_value[REG_INC25_FRAC]);
  endfunction

  // reads a snapshot of the time; when the model is exact, it must be the counter in a cycle of the read
  task automatic read_time(output tval_t value, output longint first, output longint last);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] ns;
    logic [31:0] frac;
    bit          found;
    ahb_read(REG_TIME_SEC_LO, low);
    first = time_read_request.accept_cycle;
    last = time_read_request.done_cycle;
    ahb_read(REG_TIME_SEC_HI, high);
    ahb_read(REG_TIME_NS, ns);
    ahb_read(REG_TIME_FRAC, frac);
    if (high[31:16] != 0 || ns >= 32'd1000000000)
      fail($sformatf("TIME snapshot %08h %08h %08h out of range", high, low, ns));
    value = time_make({high[15:0], low}, ns, frac);
    time_shadow = value;
    time_shadow_known = 1;
    if (model.clock.locked) begin
      found = 0;
      for (longint k = first - 4; k <= last + 4; k++)
        if (model.clock.at_cycle(k) == value)
          found = 1;
      if (!found)
        fail($sformatf("TIME snapshot %s is the counter in no cycle of the read (cycles %0d to %0d: %s to %s)",
                       time_text(value), first, last, time_text(model.clock.at_cycle(first)), time_text(model.clock.at_cycle(last))));
    end
  endtask

  // finds the cycle of a snapshot from the stamp of a frame that follows it, and makes the model exact
  task automatic lock_time(int p);
    tval_t     value;
    longint    first;
    longint    last;
    tsi_frame  frame;
    tval_t     predicted;
    longint    offsets[$];
    int        found;
    longint    cycle;
    model.clock.set_increment(current_increment(), core_period());
    read_time(value, first, last);
    frame = send(p, MIN_LENGTH);
    drain();
    if (!frame.received) begin
      fail("frame for the time lock not received");
      return;
    end
    model.ports[p].offsets_for(frame.sop_cycle, offsets);
    found = 0;
    for (longint k = first - 6; k <= last + 6; k++) begin
      predicted = time_add_ns(time_add(value, time_times(model.clock.increment, frame.sop_cycle + 1 - k)), offsets[0]);
      if (stamp_key(predicted) == stamp_key(frame.got_stamp)) begin
        found++;
        cycle = k;
      end
    end
    if (found != 1) begin
      fail($sformatf("stamp %s of %s fits the TIME snapshot %s in %0d cycles", time_text(frame.got_stamp), frame.describe(),
                     time_text(value), found));
      return;
    end
    model.clock.relock(cycle, edge_time(cycle), value);
  endtask

  task automatic pps_edge_at(longint when_ps, output longint edge_ps);
    if (when_ps > $time)
      #(when_ps - $time);
    pps_in = 1'b1;
    edge_ps = $time;
    pps_last_ps = edge_ps;
    #(20000);
    pps_in = 1'b0;
  endtask

  task automatic pps_pulse(longint when_ps);
    longint edge_ps;
    pps_edge_at(when_ps, edge_ps);
  endtask

  task automatic load_edge_at(longint when_ps);
    if (when_ps > $time)
      #(when_ps - $time);
    time_load_in = 1'b1;
    load_edge_ps = $time;
    if (time_armed) begin
      model.clock.unlock(load_edge_ps, armed_value, half_period_tolerance());
      time_armed = 0;
      time_loaded = 1;
      loaded_since_reset = 1;
    end
    #(20000);
    time_load_in = 1'b0;
  endtask

  // reads PPS_STATUS and the capture it copies
  task automatic read_pps(output logic [31:0] status, output tval_t capture);
    ahb_read(REG_PPS_STATUS, status);
    if (status[31:2] != 0)
      fail($sformatf("PPS_STATUS %08h has unused bits set", status));
    read_pps_shadow(capture);
  endtask

  task automatic read_pps_shadow(output tval_t capture);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] ns;
    logic [31:0] frac;
    ahb_read(REG_PPS_SEC_LO, low);
    ahb_read(REG_PPS_SEC_HI, high);
    ahb_read(REG_PPS_NS, ns);
    ahb_read(REG_PPS_FRAC, frac);
    if (high[31:16] != 0 || ns >= 32'd1000000000)
      fail($sformatf("PPS capture %08h %08h %08h out of range", high, low, ns));
    capture = time_make({high[15:0], low}, ns, frac);
    pps_shadow = capture;
    pps_shadow_known = 1;
  endtask

  // a capture must be the counter at the pin edge within half a core period
  function automatic void check_capture(tval_t capture, longint edge_ps, tsi_time_model clock, string what);
    tval_t  expected;
    tdiff_t error;
    expected = clock.at_ps(edge_ps);
    error = time_diff(capture, expected);
    if (error > tdiff_t'(clock.increment / 2 + ps_to_units(EDGE_SLACK_PS)) || -error > tdiff_t'(clock.increment / 2 + ps_to_units(EDGE_SLACK_PS)))
      fail($sformatf("%s %s for a pin edge at %0d ps, counter %s there (%0.1f ps off)", what, time_text(capture), edge_ps,
                     time_text(expected), units_to_ps(error)));
  endfunction

  task automatic pps_check_random(int count);
    longint      edge_ps;
    logic [31:0] status;
    tval_t       capture;
    for (int i = 0; i < count; i++) begin
      pps_edge_at($time + $urandom_range(60000, 5000), edge_ps);
      #($urandom_range(40000, 10000));
      read_pps(status, capture);
      if (status[1:0] != 2'b01)
        fail($sformatf("PPS_STATUS %0h after a 1PPS edge, expected arrived and valid", status));
      check_capture(capture, edge_ps, model.clock, "1PPS capture");
    end
  endtask

  task automatic arm_load(tval_t value);
    write_reg(REG_LOAD_SEC_LO, sec_low(value));
    write_reg(REG_LOAD_SEC_HI, {16'd0, sec_high(value)});
    write_reg(REG_LOAD_FRAC, time_frac(value));
    write_reg(REG_LOAD_NS, {2'd0, time_ns(value)});
  endtask

  // after a load the counter must equal the armed value at the pin edge within half a core period
  task automatic check_load(tval_t value, int p);
    tdiff_t error;
    lock_time(p);
    error = time_diff(model.clock.at_ps(load_edge_ps), value);
    if (error > tdiff_t'(half_period_tolerance()) || -error > tdiff_t'(half_period_tolerance()))
      fail($sformatf("load of %s: the counter at the pin edge is %s (%0.1f ps off)", time_text(value),
                     time_text(model.clock.at_ps(load_edge_ps)), units_to_ps(error)));
  endtask

  // twice the difference is an odd number of increments, within the rounding of the last fraction bit
  function automatic bit odd_half_increments(tdiff_t difference, tval_t increment);
    tdiff_t twice;
    tdiff_t step;
    tdiff_t count;
    tdiff_t rest;
    twice = difference * 2;
    step = tdiff_t'(increment);
    count = (twice >= 0 ? twice + step / 2 : twice - step / 2) / step;
    rest = twice - count * step;
    return count[0] && rest <= 4 && rest >= -4;
  endfunction

  // a load adds 2.5 increments to the armed value, so the locked counter is the armed value plus an odd
  // number of half increments
  function automatic void check_load_exact(tval_t value);
    tval_t now_value;
    if (!model.clock.locked)
      return;
    now_value = model.clock.at_cycle(core_cycle);
    if (!odd_half_increments(time_diff(now_value, value), model.clock.increment))
      fail($sformatf("load of %s: counter %s in cycle %0d is not the armed value plus 2.5 and whole increments",
                     time_text(value), time_text(now_value), core_cycle));
  endfunction

  // a capture is the counter of some cycle less 2.5 increments
  function automatic void check_capture_exact(tval_t capture, string what);
    tval_t now_value;
    if (!model.clock.locked)
      return;
    now_value = model.clock.at_cycle(core_cycle);
    if (!odd_half_increments(time_diff(now_value, capture), model.clock.increment))
      fail($sformatf("%s %s is not the counter of a cycle less 2.5 increments (counter %s in cycle %0d)", what,
                     time_text(capture), time_text(now_value), core_cycle));
  endfunction

  task automatic step_time(longint ns);
    write_reg(REG_STEP, 32'(ns));
    #(100000);
  endtask

  // delay from an address phase to the core edge at which the access is performed, from a TIME snapshot
  task automatic bridge_delay(output longint delay_ps);
    tval_t  value;
    longint first;
    longint last;
    read_time(value, first, last);
    delay_ps = 0;
    for (longint k = first - 4; k <= last + 4; k++)
      if (model.clock.at_cycle(k) == value)
        delay_ps = edge_time(k) - time_read_request.accept_ps;
  endtask

  // reads RATE_STATUS until the switch is done, then follows the new reference
  task automatic wait_rate(bit to10);
    logic [31:0] status;
    int          polls;
    rate_status_free = 1;
    status = 32'h2;
    polls = 0;
    while (status[1] || status[0] != to10) begin
      polls++;
      if (polls > 50) begin
        fail($sformatf("switch to %s not done after 50 reads of RATE_STATUS", to10 ? "10G" : "25G"));
        $finish;
      end
      ahb_read(REG_RATE_STATUS, status);
      if (status[31:2] != 0 || status[1] != (status[0] != to10))
        fail($sformatf("RATE_STATUS %08h during a switch to %s", status, to10 ? "10G" : "25G"));
    end
    rate_status_free = 0;
    while (ref25_clk || ref10_clk)
      #1;
    tb_rate = to10;
    model.clock.set_increment(current_increment(), core_period());
  endtask

  // core resets at points spread over a rate switch, after which the clock must run from the strap's
  // reference with the time restarted at cycle 0 and RATE_STATUS at its reset value
  task automatic reset_during_switch(int points, longint delay_ps);
    tsi_ahb_request request;
    bit             target;
    longint         when_ps;
    for (int i = 0; i < points; i++) begin
      target = !rate_strap;
      if (i % 3 == 2) begin
        write_reg(REG_RATE_CTRL, {31'd0, !rate_strap});
        wait_rate(!rate_strap);
        model.clock.forget();
        target = rate_strap;
      end
      request = ahb_post(REG_RATE_CTRL, 1, {31'd0, target});
      while (!request.accepted)
        @(negedge hclk);
      when_ps = request.accept_ps + delay_ps - 1000 + longint'(i) * 9000 / points;
      if (when_ps > $time)
        #(when_ps - $time);
      core_reset_pulse(CORE_RESET_PS);
      wait_core_running();
      #(10 * HCLK_PS);
      read_reg(REG_RATE_STATUS);
      read_reg(REG_RATE_CTRL);
      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH + 16 * (p % 4), 1, PATTERN_FULL, 2));
      drain();
    end
  endtask

  function automatic longint time_ns_total(tval_t value);
    return longint'(value >> 32);
  endfunction

  // counters, read with no traffic, must be exact

  task automatic check_counters();
    drain();
    wait_cycles(200);
    counters_exact = 1;
    for (int p = 0; p < PORTS; p++) begin
      read_reg(port_reg(p, PORT_FRAMES));
      read_reg(port_reg(p, PORT_FCS_ERRORS));
      read_reg(port_reg(p, PORT_DROP_QUEUE));
      read_reg(port_reg(p, PORT_DROP_BUFFER));
      read_reg(port_reg(p, PORT_DROP_LENGTH));
    end
    read_reg(merge_reg(0));
    read_reg(merge_reg(1));
    counters_exact = 0;
  endtask

  function automatic logic [4:0] random_unit();
    return 5'($urandom_range(31, 1));
  endfunction

  // start and end of every run

  task automatic start_bench();
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      lane_words[p].delete();
      lane_owner[p].delete();
      lane_throttle[p] = 1;
      lane_phase[p] = 0;
      lane_seq[p] = 0;
    end
    for (int m = 0; m < MERGES; m++) begin
      set_ready(m, READY_HIGH);
      ready_state[m] = 1;
      monitor_in_frame[m] = 0;
      monitor_hold[m] = 0;
      monitor_since[m] = 0;
      monitor_first_cycle[m] = 0;
      monitor_first_move[m] = 0;
      forget_stall(m);
      resident_windows[m] = 0;
      resident_words[m] = 0;
      eop_stalls[m] = 0;
      idle_rises[m] = 0;
    end
    foreach (edge_ring[i])
      edge_ring[i] = 0;
    reset_registers();
    ahb_bus = null;
    ahb_data = null;
    time_read_request = null;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_assert();
    bench_running = 1;

    #(120000);
    @(posedge hclk);
    hresetn <= 1'b1;
    ahb_checking = 1;
    core_release();
    checking = 1;
    wait_core_running();
    #(10 * HCLK_PS);
  endtask

  task automatic finish_bench();
    check_counters();
    wait_cycles(20);
    note($sformatf("%0d and %0d frames checked, %0d and %0d in order checks, %0d AHB transfers, %0d core cycles",
                   model.merges[0].frames_checked, model.merges[1].frames_checked, model.merges[0].order_checks,
                   model.merges[1].order_checks, ahb_transfers, core_cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // tests

  // each port alone, every length class and L mod 16, good and bad FCS, and the latency of lone frames
  task automatic test_single();
    tsi_frame frame;
    int       latency;
    write_reg(REG_UNIT, 32'(random_unit()));
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 16; j++)
        void'(send(p, MIN_LENGTH + j + 16 * $urandom_range(2, 0), ((j + p) % 2) == 0, any_pattern(), $urandom_range(12, 0)));
      void'(send(p, MAX_LENGTH, p % 2, any_pattern(), 5));
      void'(send(p, $urandom_range(1518, 200), 1, any_pattern(), 5));
      void'(send(p, MAX_LENGTH - 1 - $urandom_range(14, 0), !(p % 2), PATTERN_FULL, 0));
      drain();
      for (int i = 0; i < 2; i++) begin
        frame = send(p, MIN_LENGTH, 1, i ? PATTERN_LINE : PATTERN_FULL);
        frame.measure_latency = 1;
        drain();
        wait_cycles(10);
      end
    end
    latency = model.merges[0].latency_max > model.merges[1].latency_max ? model.merges[0].latency_max : model.merges[1].latency_max;
    if (model.merges[0].latency_count + model.merges[1].latency_count != 2 * PORTS)
      fail("latency frames missing");
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > 20)
      fail($sformatf("latency of a lone 64-byte frame is %0d cycles, over the limit of 20", latency));
  endtask

  // all eight ports at once, equal stamps, offsets that reorder, and a late-committed frame of earlier stamp
  task automatic test_all_ports();
    tsi_frame streaming [MERGES];
    tsi_frame earlier [MERGES];
    tsi_frame later [MERGES];
    write_reg(REG_UNIT, 32'(random_unit()));
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 24; i++)
        void'(send(p, any_length(), $urandom_range(9, 0) != 0, any_pattern(), $urandom_range(30, 0)));
    drain(60000);

    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++)
        void'(send(p, round < 3 ? MIN_LENGTH : $urandom_range(200, MIN_LENGTH), 1, round % 2 ? PATTERN_LINE : PATTERN_FULL));
      drain();
    end

    for (int m = 0; m < MERGES; m++) begin
      push_idle(4 * m + 1, 516);
      push_idle(4 * m + 2, 518);
    end
    for (int m = 0; m < MERGES; m++) begin
      streaming[m] = send(4 * m, MAX_LENGTH, 1, PATTERN_FULL);
      earlier[m] = send(4 * m + 1, 320, 1, PATTERN_FULL);
      later[m] = send(4 * m + 2, MIN_LENGTH, 1, PATTERN_FULL);
    end
    drain();
    for (int m = 0; m < MERGES; m++) begin
      if (streaming[m].first_cycle > later[m].eop_cycle || streaming[m].last_cycle < earlier[m].eop_cycle + ORDER_MARGIN_CYCLES)
        fail($sformatf("merge %0d: the long frame did not stream while both later frames committed", m));
      else if (later[m].first_cycle < earlier[m].first_cycle)
        fail($sformatf("merge %0d sent %s ahead of %s, which has the earlier stamp", m, later[m].describe(), earlier[m].describe()));
    end
    if (model.merges[0].order_checks == 0 || model.merges[1].order_checks == 0)
      fail("no frame order was checked");

    write_reg(port_reg(1, PORT_OFFSET), -32'sd5000);
    write_reg(port_reg(2, PORT_OFFSET), 32'sd3000);
    write_reg(port_reg(6, PORT_OFFSET), -32'sd999999999);
    write_reg(port_reg(7, PORT_OFFSET), 32'sd999999999);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 12; i++)
        void'(send(p, $urandom_range(300, MIN_LENGTH), 1, any_pattern(), $urandom_range(20, 0)));
    drain();

    // UNIT, OFFSET and STEP written while frames are in flight
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 8; i++)
          void'(send(p, $urandom_range(120, MIN_LENGTH), 1, PATTERN_FULL, $urandom_range(3, 0)));
      wait_cycles($urandom_range(60, 20));
      case (round % 3)
        0: write_reg(REG_UNIT, 32'(random_unit()));
        1: for (int p = round % 2; p < PORTS; p += 2)
             write_reg(port_reg(p, PORT_OFFSET), 32'($signed($urandom_range(20000, 0)) - 10000));
        default: write_reg(REG_STEP, 32'($signed($urandom_range(6000, 0)) - 3000));
      endcase
      drain();
    end
  endtask

  // 64-byte frames on all eight ports at 25G line rate
  task automatic test_workload();
    int frames_per_port;
    int offered;
    int delivered;
    real percent;
    frames_per_port = 150;
    write_reg(REG_UNIT, 32'(random_unit()));
    set_throttle(0);
    allow_loss = 1;
    for (int p = 0; p < PORTS; p++) begin
      lane_phase[p] = $urandom_range(2, 0);
      push_idle(p, $urandom_range(31, 0));
    end
    offered = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < frames_per_port; i++) begin
        void'(send(p, MIN_LENGTH, 1, PATTERN_LINE, 5));
        offered++;
      end
    drain(40000);
    delivered = model.merges[0].frames_out + model.merges[1].frames_out;
    percent = 100.0 * delivered / offered;
    $display("FIGURE line_rate_pct %0.2f", percent);
    if (frames_lost != 0 || delivered != offered)
      fail($sformatf("%0d of %0d frames delivered at line rate", delivered, offered));
    allow_loss = 0;
  endtask

  // ready low and released under 64, 65, 68-byte frames and every L mod 16
  task automatic test_backpressure();
    int lengths [5];
    write_reg(REG_UNIT, 32'(random_unit()));
    set_ready(0, READY_RANDOM, 24, 48);
    set_ready(1, READY_RANDOM, 16, 40);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 48; i++) begin
        lengths = '{64, 65, 68, MIN_LENGTH + i % 16, $urandom_range(200, MIN_LENGTH)};
        void'(send(p, lengths[i % 5], $urandom_range(7, 0) != 0, any_pattern(), $urandom_range(16, 0)));
      end
    wait_cycles(600);
    set_ready(0, READY_LOW);
    wait_cycles(300);
    set_ready(0, READY_RANDOM, 4, 4);
    set_ready(1, READY_LOW);
    wait_cycles(300);
    set_ready(1, READY_RANDOM, 2, 6);
    wait_lanes();
    drain(60000);
    set_ready(0, READY_HIGH);
    set_ready(1, READY_HIGH);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++)
        void'(send(p, MIN_LENGTH + $urandom_range(15, 0), 1, PATTERN_LINE, 5));
    drain();
  endtask

  function automatic bit merge_busy(int m);
    for (int p = PORTS_PER_MERGE * m; p < PORTS_PER_MERGE * (m + 1); p++)
      if (lane_words[p].size() != 0)
        return 1;
    return model.merges[m].pending() != 0 || monitor_in_frame[m];
  endfunction

  // ready high until the port offers a word of a frame after its first and before its last, then low
  task automatic stop_in_frame(int m, output bit stopped);
    set_ready(m, READY_STOP_IN_FRAME);
    while (ready_mode[m] != READY_LOW && merge_busy(m))
      @(negedge core_ref);
    stopped = ready_mode[m] == READY_LOW;
  endtask

  // a periodic ready while the merge has traffic, broken now and then by a stall that fills the FIFO
  task automatic pattern_with_stalls(int m, int high, int low);
    bit stopped;
    while (merge_busy(m)) begin
      stop_in_frame(m, stopped);
      if (stopped)
        wait_cycles($urandom_range(120, FILL_STALL_CYCLES));
      set_ready(m, READY_PERIODIC, high, low);
      wait_cycles($urandom_range(500, 200));
    end
  endtask

  // stalls of 40 cycles or more, most inside a frame, released to ready high or every other cycle
  task automatic long_stalls(int m, int count);
    bit stopped;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 3) begin
        set_ready(m, READY_LOW);
      end else begin
        stop_in_frame(m, stopped);
        if (!stopped)
          break;
      end
      wait_cycles($urandom_range(160, 40));
      if (i % 2)
        set_ready(m, READY_PERIODIC, 1, 1);
      else
        set_ready(m, READY_HIGH);
      wait_cycles($urandom_range(150, 40));
    end
    set_ready(m, READY_HIGH);
  endtask

  // a long frame on each merge with ready low, released once the stage and the FIFO have filled; the 18
  // words from the release on must move back to back, which needs all 16 credits back
  task automatic full_rate_burst(int round);
    int armed [MERGES];
    int waited;
    set_ready(0, READY_LOW);
    set_ready(1, READY_LOW);
    for (int m = 0; m < MERGES; m++) begin
      armed[m] = resident_windows[m];
      void'(send(PORTS_PER_MERGE * m + (round + m) % PORTS_PER_MERGE, $urandom_range(1200, 400), 1, PATTERN_FULL));
    end
    waited = 0;
    while (agg_valid != 2'b11 && waited < 2000) begin
      @(negedge core_ref);
      waited++;
    end
    if (waited >= 2000)
      fail("testbench: the burst frames were never offered");
    wait_cycles(FILL_STALL_CYCLES + $urandom_range(40, 4));
    set_ready(0, READY_HIGH);
    set_ready(1, READY_HIGH);
    wait_cycles(EGRESS_FIFO_WORDS + 8);
    for (int m = 0; m < MERGES; m++)
      if (resident_windows[m] == armed[m])
        fail($sformatf("testbench: the burst on merge %0d was not checked as a full FIFO", m));
    drain();
  endtask

  // lone 64-byte frames offered within the latency limit whatever ready does while the port is idle
  task automatic idle_latency(int trials);
    tsi_frame frames [$];
    for (int trial = 0; trial < trials; trial++) begin
      for (int m = 0; m < MERGES; m++)
        case ((trial + m) % 4)
          0:       set_ready(m, READY_LOW);
          1:       set_ready(m, READY_PERIODIC, 1, 1);
          2:       set_ready(m, READY_PERIODIC, 1, 4);
          default: set_ready(m, READY_EOP, 1, 6);
        endcase
      wait_cycles($urandom_range(60, 20));
      frames.delete();
      for (int m = 0; m < MERGES; m++)
        frames.push_back(send(PORTS_PER_MERGE * m + (trial + 2 * m) % PORTS_PER_MERGE, MIN_LENGTH, 1,
                              trial % 2 ? PATTERN_LINE : PATTERN_FULL));
      wait_lanes();
      wait_cycles(LATENCY_LIMIT_CYCLES + 10);
      set_ready(0, READY_PERIODIC, 1, 1);
      set_ready(1, READY_PERIODIC, 1, 1);
      drain();
      foreach (frames[i])
        if (!frames[i].received)
          fail($sformatf("%s not received", frames[i].describe()));
        else if (frames[i].first_cycle - frames[i].eop_cycle > LATENCY_LIMIT_CYCLES)
          fail($sformatf("%s offered %0d cycles after its last ingress word with the port idle before it, over %0d",
                         frames[i].describe(), frames[i].first_cycle - frames[i].eop_cycle, LATENCY_LIMIT_CYCLES));
    end
  endtask

  // aggM_ready every other cycle, one cycle in 3 and in 5, long stalls, stalls on eop words, ready rising
  // with no word offered, the idle merge's credits, and core resets while a port is stalled inside a frame
  task automatic test_egress();
    int       patterns [3][MERGES][2];
    bit       stopped;
    int       stall_count;
    int       rise_count;

    write_reg(REG_UNIT, 32'(random_unit()));

    // periodic ready with sustained traffic
    patterns = '{'{'{1, 1}, '{1, 2}}, '{'{1, 4}, '{1, 1}}, '{'{1, 2}, '{1, 4}}};
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 16; i++)
          void'(send(p, $urandom_range(400, MIN_LENGTH), $urandom_range(7, 0) != 0, PATTERN_LINE, $urandom_range(4, 0)));
      fork
        pattern_with_stalls(0, patterns[round][0][0], patterns[round][0][1]);
        pattern_with_stalls(1, patterns[round][1][0], patterns[round][1][1]);
      join
      drain();
    end

    // long stalls in long frames
    set_ready(0, READY_HIGH);
    set_ready(1, READY_HIGH);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 8; i++)
        void'(send(p, $urandom_range(1500, 300), 1, any_pattern(), $urandom_range(8, 0)));
    fork
      long_stalls(0, 8);
      long_stalls(1, 8);
    join
    drain(60000);

    // ready falling on the first cycle of eop words and toggling while the port offers nothing
    set_ready(0, READY_EOP, 1, 3);
    set_ready(1, READY_EOP, 1, 12);

    // both merges idle first, then lone frames far enough apart that the port empties between them, so
    // that the rises with no word offered and the first words after them do not depend on the traffic
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      for (int m = 0; m < MERGES; m++)
        void'(send(PORTS_PER_MERGE * m + i % PORTS_PER_MERGE, $urandom_range(128, MIN_LENGTH), 1, any_pattern()));
      wait_cycles($urandom_range(120, 80));
    end

    // queued traffic
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 12; i++)
        void'(send(p, (i % 3) ? $urandom_range(80, MIN_LENGTH) : $urandom_range(300, 81), 1, any_pattern(), $urandom_range(40, 0)));
    wait_cycles(300);

    // FRAMES_OUT leaves out a frame whose eop word is held
    for (int round = 0; round < 2; round++)
      for (int m = 0; m < MERGES; m++) begin
        set_ready(m, READY_STOP_AT_EOP);
        while (ready_mode[m] != READY_LOW && merge_busy(m))
          @(negedge core_ref);
        if (ready_mode[m] != READY_LOW) begin
          fail($sformatf("testbench: merge %0d offered no eop word to stop on", m));
          continue;
        end
        wait_cycles($urandom_range(60, 40));
        counters_exact = 1;
        read_reg(merge_reg(m));
        counters_exact = 0;
        set_ready(m, READY_EOP, 1, 6);
      end
    drain();
    stall_count = eop_stalls[0] + eop_stalls[1];
    rise_count = idle_rises[0] + idle_rises[1];
    if (eop_stalls[0] < 20 || eop_stalls[1] < 20 || idle_rises[0] < 20 || idle_rises[1] < 20)
      fail($sformatf("testbench: %0d and %0d stalls on eop words, %0d and %0d rises of ready with no word offered",
                     eop_stalls[0], eop_stalls[1], idle_rises[0], idle_rises[1]));

    // drained with ready every other cycle, then idle merges
    set_ready(0, READY_PERIODIC, 1, 1);
    set_ready(1, READY_PERIODIC, 1, 1);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++)
        void'(send(p, $urandom_range(600, MIN_LENGTH), 1, PATTERN_LINE, 2));
    drain();
    wait_cycles(100);
    idle_latency(8);
    for (int round = 0; round < 2; round++) begin
      set_ready(0, READY_PERIODIC, 1, 1);
      set_ready(1, READY_PERIODIC, 1, 4);
      wait_cycles(100);
      full_rate_burst(round);
    end

    // core reset while merge 1 is stalled inside a frame; in odd rounds ready rises for the cycle in which
    // core_rst_n falls, so the offered word may move
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 6; i++)
          void'(send(p, $urandom_range(900, 200), 1, any_pattern(), $urandom_range(6, 0)));
      set_ready(0, READY_PERIODIC, 1, round % 2 + 1);
      wait_cycles(200);
      stop_in_frame(1, stopped);
      if (!stopped)
        fail("testbench: merge 1 never inside a frame before the core reset");
      wait_cycles($urandom_range(80, 1));
      if (round % 2)
        set_ready(1, READY_HIGH);
      @(negedge core_ref);
      #(core_period() * $urandom_range(3, 0) / 8 + 3);
      core_assert();
      #(CORE_RESET_PS + $urandom_range(20000, 0));
      core_release();
      set_ready(0, READY_HIGH);
      set_ready(1, READY_HIGH);
      wait_core_running();
      full_rate_burst(round);
    end

    note($sformatf("%0d and %0d stalls released with a full FIFO, %0d and %0d words checked behind stalls; %0d eop stalls, %0d rises with no word",
                   resident_windows[0], resident_windows[1], resident_words[0], resident_words[1], stall_count, rise_count));
  endtask

  // long frames read while the same port writes at line rate, with other ports queued behind
  task automatic test_collisions();
    write_reg(REG_UNIT, 32'(random_unit()));
    for (int i = 0; i < 6; i++)
      void'(send(0, $urandom_range(MAX_LENGTH, 1500), 1, PATTERN_LINE, 5));
    for (int p = 1; p < 4; p++)
      for (int i = 0; i < 14; i++) begin
        push_idle(p, $urandom_range(300, 40));
        void'(send(p, $urandom_range(256, MIN_LENGTH), 1, any_pattern()));
      end
    for (int p = 4; p < PORTS; p++)
      for (int i = 0; i < 40; i++)
        void'(send(p, (i % 4 == 0) ? 65 + 16 * $urandom_range(3, 0) : 65, 1, PATTERN_FULL, $urandom_range(6, 2)));
    drain(60000);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 24; i++)
        void'(send(p, (i < 16) ? MIN_LENGTH + i : any_length(), 1, PATTERN_LINE, 5));
    drain(60000);
  endtask

  // a full queue, a full buffer, lengths out of range, a sop into an open frame, words without sop
  task automatic test_drops();
    tsi_frame frame;
    write_reg(REG_UNIT, 32'(random_unit()));
    set_throttle(0);

    // queue full on port 0 and buffer full on ports 1 and 4, with the merges stopped
    set_ready(0, READY_LOW);
    set_ready(1, READY_LOW);
    void'(send(0, MAX_LENGTH, 1, PATTERN_FULL, 12));
    for (int i = 0; i < DESC_DEPTH; i++)
      void'(send(0, MIN_LENGTH + i, 1, PATTERN_FULL, 12));
    for (int i = 0; i < 3; i++) begin
      frame = send(0, MIN_LENGTH + 8 * i, 1, PATTERN_FULL, 12);
      frame.planned = FATE_DROP_QUEUE;
    end
    void'(send(0, 60, 1, PATTERN_FULL, 12));
    void'(send(0, 4, 1, PATTERN_FULL, 12));
    // the third frame finds a quarter of the buffer free and writes it before it is dropped
    void'(send(4, 1024, 1, PATTERN_FULL, 12));
    void'(send(4, MAX_LENGTH, 0, PATTERN_FULL, 12));
    frame = send(4, MAX_LENGTH, 1, PATTERN_FULL, 12);
    frame.planned = FATE_DROP_BUFFER;
    frame = send(4, MAX_LENGTH, 1, PATTERN_FULL, 12);
    frame.planned = FATE_DROP_BUFFER;
    wait_lanes();

    // port 1 starts once merge 0 holds the long frame of port 0, whose queue stays full
    void'(send(1, 1024, 1, PATTERN_FULL, 12));
    void'(send(1, MAX_LENGTH, 1, PATTERN_FULL, 12));
    frame = send(1, MAX_LENGTH, 1, PATTERN_FULL, 12);
    frame.planned = FATE_DROP_BUFFER;
    void'(send(1, 300, 1, PATTERN_FULL, 12));
    wait_lanes();
    wait_cycles(200);

    // a frame part way out: FRAMES_OUT counts only frames whose last word has moved
    set_ready(1, READY_HIGH);
    wait_cycles(3);
    set_ready(1, READY_LOW);
    wait_cycles(40);
    counters_exact = 1;
    read_reg(merge_reg(1));
    counters_exact = 0;
    set_ready(0, READY_HIGH);
    set_ready(1, READY_HIGH);
    drain();

    // lengths, a cut frame and stray words on every port
    set_throttle(1);
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, 63, 1, any_pattern(), 3));
      void'(send(p, MIN_LENGTH, 1, any_pattern(), 3));
      void'(send(p, 8, 1, PATTERN_FULL, 3));
      void'(send(p, 1 + $urandom_range(3, 0), 1, PATTERN_FULL, 3));
      void'(send(p, MAX_LENGTH, 0, PATTERN_FULL, 3));
      void'(send(p, MAX_LENGTH + 1, 1, PATTERN_FULL, 3));
      void'(send(p, 70, 1, any_pattern(), 3));
      push_junk(p, $urandom_range(6, 1), 1);
      void'(send(p, 100, 0, any_pattern(), 3));
      frame = new_frame(p, 200, 1);
      push_frame(p, frame, PATTERN_FULL, 0);
      void'(send(p, 120, 1, PATTERN_FULL, 3));
      void'(send(p, $urandom_range(3000, 2100), 1, PATTERN_FULL, 3));
      push_junk(p, 3, 0);
      frame = new_frame(p, $urandom_range(2400, 2060), 1);
      push_frame(p, frame, PATTERN_FULL, 0);
      void'(send(p, MIN_LENGTH + $urandom_range(15, 0), 1, any_pattern(), 3));
      void'(send(p, 52, 0, PATTERN_FULL, 3));
      void'(send(p, 80, 1, any_pattern(), 3));
    end
    drain(60000);

    // the queue and the buffer recover their entries and lines
    set_throttle(0);
    set_ready(0, READY_LOW);
    set_ready(1, READY_LOW);
    void'(send(1, MAX_LENGTH, 1, PATTERN_FULL, 12));
    for (int i = 0; i < DESC_DEPTH; i++)
      void'(send(1, MIN_LENGTH + 4 * i, i % 2, PATTERN_FULL, 12));
    frame = send(1, MIN_LENGTH, 1, PATTERN_FULL, 12);
    frame.planned = FATE_DROP_QUEUE;
    void'(send(4, MAX_LENGTH, 1, PATTERN_FULL, 12));
    void'(send(4, MAX_LENGTH, 1, PATTERN_FULL, 12));
    frame = send(4, 1200, 1, PATTERN_FULL, 12);
    frame.planned = FATE_DROP_BUFFER;
    wait_lanes();
    wait_cycles(200);
    set_ready(0, READY_HIGH);
    set_ready(1, READY_HIGH);
    drain();

    // entries reserved at sop, with frames back to back into a queue of one free entry and both merges
    // stopped, on one port of each merge at a time
    for (int lane = 0; lane < PORTS_PER_MERGE; lane++) begin
      int pair [MERGES];
      for (int m = 0; m < MERGES; m++)
        pair[m] = (lane + 2) % PORTS_PER_MERGE + PORTS_PER_MERGE * m;
      set_throttle(0);
      set_ready(0, READY_LOW);
      set_ready(1, READY_LOW);
      foreach (pair[m]) begin
        void'(send(pair[m], MAX_LENGTH, 1, PATTERN_FULL, 12));
        for (int i = 0; i < DESC_DEPTH - 2; i++)
          void'(send(pair[m], MIN_LENGTH + 3 * i, 1, PATTERN_FULL, 12));
        void'(send(pair[m], 40, 1, PATTERN_FULL, 8));
        void'(send(pair[m], MIN_LENGTH, 1, PATTERN_FULL, 0));
        void'(send(pair[m], 80, 0, PATTERN_FULL, 0));
        frame = send(pair[m], MIN_LENGTH, 1, PATTERN_FULL, 0);
        frame.planned = FATE_DROP_QUEUE;

        // a frame refused by the queue and then cut by a sop counts once
        frame = new_frame(pair[m], 100, 1);
        frame.planned = FATE_DROP_QUEUE;
        push_frame(pair[m], frame, PATTERN_FULL, 0);
        frame = send(pair[m], 96, 1, PATTERN_FULL, 12);
        frame.planned = FATE_DROP_QUEUE;
      end
      wait_lanes();
      wait_cycles(100);
      counters_exact = 1;
      foreach (pair[m])
        for (int i = 0; i < 5; i++)
          read_reg(port_reg(pair[m], 12'(4 + 4 * i)));
      counters_exact = 0;

      // a frame meeting the full queue just after ready rises may be stored or dropped
      set_ready(0, READY_HIGH);
      set_ready(1, READY_HIGH);
      foreach (pair[m]) begin
        frame = send(pair[m], MIN_LENGTH, 1, PATTERN_FULL, 4);
        frame.may_drop(FATE_DROP_QUEUE);
      end
      wait_lanes();
      set_throttle(1);
      foreach (pair[m])
        for (int i = 0; i < 4; i++)
          void'(send(pair[m], MIN_LENGTH + i, 1, PATTERN_LINE, 4));
      drain();
    end

    run_apart(SEQUENCE_DROPS_NEXT);
  endtask

  // Merge 0 is held on a frame of port 1 with agg0_ready low while port 0 commits three frames, then
  // sends a frame that is dropped after its sop and a 64-byte frame after it. The dropped frame is
  // whole, or cut by the next sop after a limit of words, and the next sop follows its last word after
  // a gap of idle cycles. A frame that must be stored is marked free in the model so that the run goes
  // on, and is checked here.
  task automatic drop_then_sop(string what, bit fill_buffer, int length, int limit, int gap, bit required, bit refuse_after);
    tsi_frame    dropped;
    tsi_frame    next;
    tsi_frame    refused;
    int          waited;
    logic [31:0] frames;
    logic [31:0] drop_queue;
    logic [31:0] drop_buffer;
    logic [31:0] drop_length;
    bit          counted;
    tsi_port_model port;

    port = model.ports[0];
    set_ready(0, READY_LOW);
    void'(send(1, 1024, 1, PATTERN_FULL, 4));
    waited = 0;
    while (!agg_valid[0] && waited < 2000) begin
      @(negedge core_ref);
      waited++;
    end
    if (!agg_valid[0])
      fail("testbench: merge 0 offered no frame of port 1 to stall on");

    // the merge takes its credits in port 1's frame, after which the entries and lines in use are exact
    wait_cycles(64);
    if (fill_buffer) begin
      void'(send(0, MAX_LENGTH, 1, PATTERN_FULL, 4));
      void'(send(0, 1200, 1, PATTERN_FULL, 4));
      void'(send(0, MIN_LENGTH, 1, PATTERN_FULL, 4));
    end else begin
      for (int i = 0; i < DESC_DEPTH - 1; i++)
        void'(send(0, MIN_LENGTH + i, 1, PATTERN_FULL, 4));
    end
    dropped = new_frame(0, length, 1);
    if (fill_buffer)
      dropped.planned = FATE_DROP_BUFFER;
    push_frame(0, dropped, PATTERN_FULL, 1, limit);
    push_gap(0, gap, PATTERN_FULL);
    next = send(0, MIN_LENGTH, 1, PATTERN_FULL, 4);
    next.may_drop(FATE_DROP_QUEUE);
    if (refuse_after) begin
      refused = send(0, MIN_LENGTH + 8, 1, PATTERN_FULL, 4);
      refused.planned = FATE_DROP_QUEUE;
    end
    wait_lanes();
    wait_cycles(40);

    counted = 1;
    if (required) begin
      ahb_read(port_reg(0, PORT_FRAMES), frames);
      ahb_read(port_reg(0, PORT_DROP_QUEUE), drop_queue);
      ahb_read(port_reg(0, PORT_DROP_BUFFER), drop_buffer);
      ahb_read(port_reg(0, PORT_DROP_LENGTH), drop_length);
      if (frames != port.frames + 1 || drop_queue != port.drop_queue || drop_buffer != port.drop_buffer ||
          drop_length != port.drop_length) begin
        counted = 0;
        fail($sformatf("frame after a dropped frame, %s: FRAMES %0d, DROP_QUEUE %0d, DROP_BUFFER %0d, DROP_LENGTH %0d, expected %0d, %0d, %0d and %0d with %s stored",
                       what, frames, drop_queue, drop_buffer, drop_length, port.frames + 1, port.drop_queue,
                       port.drop_buffer, port.drop_length, next.describe()));
      end
    end
    set_ready(0, READY_HIGH);
    drain();
    if (required && counted && !next.received)
      fail($sformatf("frame after a dropped frame, %s: %s counted but never sent", what, next.describe()));
  endtask

  // the next sop 1 and 2 cycles after the eop of a frame dropped for the buffer at its 50th line, a sop
  // that cuts such a frame and must take a free entry, and the same after drops at the eop word and for
  // length. A sop 1 cycle after the word that decides the drop may find the entry free or not.
  task automatic drops_and_next_frame();
    string what [12];
    int    cases [12][6];
    what = '{"buffer drop at its 50th line, next sop 1 cycle after its eop",
             "buffer drop at its 50th line, next sop 2 cycles after its eop",
             "buffer drop at its 50th line, cut 2 cycles after that line's last word",
             "buffer drop at its 50th line, cut 6 cycles after that line's last word",
             "buffer drop at its eop word, next sop 2 cycles after it",
             "buffer drop at its eop word, next sop 1 cycle after it",
             "length drop at its 2049th byte, next sop 1 cycle after its eop",
             "length drop at its eop word with the 2049th byte, next sop 2 cycles after it",
             "length drop at its eop word with the 2049th byte, next sop 1 cycle after it",
             "too short at its eop word, next sop 2 cycles after it",
             "too short at its eop word, next sop 1 cycle after it",
             "length drop at its 2049th byte, cut 2 cycles after that word"};
    // buffer filled, length, words before a cut, idle cycles before the next sop, next frame required,
    // a frame after it refused by the full queue
    cases = '{'{1, 1000, 0, 0, 1, 0},
              '{1, 1000, 0, 1, 1, 0},
              '{1, 1000, 201, 0, 1, 1},
              '{1, 1000, 205, 0, 1, 1},
              '{1, 800, 0, 1, 1, 0},
              '{1, 800, 0, 0, 0, 0},
              '{0, 2100, 0, 0, 1, 0},
              '{0, 2052, 0, 1, 1, 0},
              '{0, 2052, 0, 0, 0, 0},
              '{0, 60, 0, 1, 1, 0},
              '{0, 60, 0, 0, 0, 0},
              '{0, 2200, 514, 0, 1, 1}};
    set_throttle(0);
    foreach (cases[i])
      drop_then_sop(what[i], cases[i][0] != 0, cases[i][1], cases[i][2], cases[i][3], cases[i][4] != 0, cases[i][5] != 0);
    set_throttle(1);
  endtask

  // stamps against the exact counter: offsets, steps and loads across second boundaries, snapshots, 1PPS
  task automatic test_time();
    tval_t       value;
    tval_t       target;
    longint      first;
    longint      last;
    longint      now_ns;
    longint      edge_ps;
    logic [31:0] status;
    tval_t       capture;
    tval_t       old_capture;
    tval_t       armed;
    ahb_resp_e   resp;

    write_reg(REG_UNIT, 32'(random_unit()));
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH + p, 1, PATTERN_FULL, 2));
    drain();

    // snapshots: the shadow holds one instant until the next TIME_SEC_LO read
    read_time(value, first, last);
    wait_cycles(300);
    read_reg(REG_TIME_NS);
    read_reg(REG_TIME_FRAC);
    read_reg(REG_TIME_SEC_HI);
    write_reg(REG_TIME_SEC_LO, $urandom);
    write_reg(REG_TIME_NS, $urandom);
    read_reg(REG_TIME_NS);
    read_time(value, first, last);

    // 1PPS at random phases, an edge between the reads of one capture, two edges between reads
    pps_check_random(10);
    pps_edge_at($time + 30000, edge_ps);
    #(30000);
    read_pps(status, capture);
    if (status[1:0] != 2'b01)
      fail($sformatf("PPS_STATUS %0h, expected a valid capture", status));
    check_capture(capture, edge_ps, model.clock, "1PPS capture");
    old_capture = capture;
    ahb_read(REG_PPS_STATUS, status);
    if (status[0])
      fail("PPS_STATUS reports a capture twice");
    pps_shadow = old_capture;
    pps_shadow_known = 1;
    read_reg(REG_PPS_SEC_LO);
    pps_edge_at($time + 5000, edge_ps);
    #(40000);
    read_reg(REG_PPS_NS);
    read_reg(REG_PPS_FRAC);
    read_reg(REG_PPS_SEC_HI);
    read_pps(status, capture);
    if (status[1:0] != 2'b01)
      fail("a 1PPS edge between the reads of a capture was not reported at the next PPS_STATUS read");
    check_capture(capture, edge_ps, model.clock, "1PPS capture after an edge between reads");
    pps_edge_at($time + 3000, edge_ps);
    pps_edge_at($time + 4000 + $urandom_range(800, 0), edge_ps);
    #(40000);
    read_pps(status, capture);
    check_capture(capture, edge_ps, model.clock, "1PPS capture of the later of two edges");

    // step to just before a second boundary, then offsets of both signs across it
    now_ns = time_ns_total(model.clock.at_cycle(core_cycle));
    step_time(999_999_000 - now_ns - 400);
    write_reg(port_reg(0, PORT_OFFSET), 32'sd300);
    write_reg(port_reg(1, PORT_OFFSET), -32'sd300);
    write_reg(port_reg(2, PORT_OFFSET), 32'sd999999999);
    write_reg(port_reg(3, PORT_OFFSET), -32'sd999999999);
    write_reg(port_reg(5, PORT_OFFSET), -32'sd700);
    write_reg(port_reg(6, PORT_OFFSET), 32'sd700);
    wait_cycles(20);
    for (int i = 0; i < 14; i++) begin
      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH + 16 * (i % 3), 1, PATTERN_FULL, 40 + 5 * p));
      wait_lanes();
    end
    drain();

    // steps of both signs across the boundary, and below zero nanoseconds
    step_time(-1500);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    step_time(2500);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    now_ns = time_ns_total(model.clock.at_cycle(core_cycle)) % 1_000_000_000;
    step_time(-(now_ns + 2000));
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    read_time(value, first, last);
    ahb_write(REG_STEP, 32'sd1000000000, resp);
    ahb_write(REG_STEP, -32'sd1000000000, resp);
    ahb_write(REG_STEP, 32'h8000_0000, resp);
    read_reg(REG_STEP);
    read_time(value, first, last);

    // the largest steps taken and the first refused, of both signs
    ahb_write(REG_STEP, 32'(STEP_LIMIT_NS + 1), resp);
    ahb_write(REG_STEP, 32'(-STEP_LIMIT_NS - 1), resp);
    read_reg(REG_STEP);
    step_time(STEP_LIMIT_NS);
    read_reg(REG_STEP);
    read_time(value, first, last);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    step_time(-STEP_LIMIT_NS);
    ahb_write(REG_STEP, 32'(STEP_LIMIT_NS + 1), resp);
    read_reg(REG_STEP);
    read_time(value, first, last);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    for (int p = 0; p < PORTS; p++)
      write_reg(port_reg(p, PORT_OFFSET), 0);
    steps_below_zero();

    // load near the end of a second, and one near the end of the seconds field
    armed = time_make(48'd5, 32'd999_999_300, $urandom);
    arm_load(armed);
    read_reg(REG_TIME_STATUS);
    load_edge_at($time + $urandom_range(20000, 5000));
    #(50000);
    read_reg(REG_TIME_STATUS);
    check_load(armed, 2);
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 30 + 3 * p));
      wait_lanes();
    end
    drain();
    write_reg(REG_TIME_STATUS, 32'h0000_0006);
    read_reg(REG_TIME_STATUS);

    armed = time_make(48'hFFFF_FFFF_FFFF, 32'd999_999_500, $urandom);
    arm_load(armed);
    load_edge_at($time + $urandom_range(20000, 5000));
    #(50000);
    check_load(armed, 5);
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 30 + 3 * p));
      wait_lanes();
    end
    drain();
    read_time(value, first, last);

    // a load edge with nothing armed changes nothing
    load_edge_at($time + 10000);
    #(50000);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    read_time(value, first, last);

    // staged words written around a load edge: the edge takes the armed value
    armed = time_make(48'd77, 32'd123_456_789, $urandom);
    arm_load(armed);
    target = time_make(48'd99, 32'd500_000_000, 0);
    fork
      begin
        write_reg(REG_LOAD_SEC_LO, sec_low(target));
        write_reg(REG_LOAD_SEC_HI, 0);
        write_reg(REG_LOAD_FRAC, 0);
      end
      begin
        #(20000 + $urandom_range(8000, 0));
        load_edge_at($time);
      end
    join
    #(50000);
    check_load(armed, 6);
    write_reg(REG_LOAD_NS, {2'd0, time_ns(target)});
    read_reg(REG_TIME_STATUS);
    load_edge_at($time + $urandom_range(10000, 1000));
    #(50000);
    check_load(target, 7);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
    drain();
    pps_check_random(4);
    read_reg(REG_LOAD_NS);

    load_races();
    run_apart(SEQUENCE_STATUS_RACES);
    pps_with_load(3);
    carry_loads_and_captures(1);
    segment_borrows(4);
  endtask

  // a pin edge that takes effect near the core cycle of an access is placed at the bridge delay less
  // the synchronizer's mean of 2.5 cycles, and moved in thirds of a cycle
  function automatic longint race_edge(tsi_ahb_request request, longint delay_ps, int thirds);
    longint edge_ps;
    edge_ps = request.accept_ps + delay_ps - (5 * core_period()) / 2 + longint'(thirds) * core_period() / 3;
    return edge_ps > $time ? edge_ps : $time;
  endfunction

  // one LOAD_NS write with a load edge near it. The edge loads the value armed before and the write
  // arms again, or the edge comes later and loads the new value.
  task automatic load_write_trial(longint delay_ps, int thirds, output bit rearmed);
    tval_t          first_value;
    tval_t          second_value;
    tsi_ahb_request request;
    logic [31:0]    status;
    first_value = time_make(48'($urandom_range(4000, 1000)), 32'd100_000_000, $urandom);
    second_value = time_make(48'($urandom_range(9000, 5000)), 32'd200_000_000, $urandom);
    arm_load(first_value);
    write_reg(REG_LOAD_SEC_LO, sec_low(second_value));
    write_reg(REG_LOAD_SEC_HI, {16'd0, sec_high(second_value)});
    write_reg(REG_LOAD_FRAC, time_frac(second_value));
    request = ahb_post(REG_LOAD_NS, 1, {2'd0, time_ns(second_value)});
    while (!request.accepted)
      @(negedge hclk);
    fork
      load_edge_at(race_edge(request, delay_ps, thirds));
    join_none
    ahb_wait(request);
    #(30000);
    time_status_free = 1;
    ahb_read(REG_TIME_STATUS, status);
    time_status_free = 0;
    if (!status[1])
      fail($sformatf("TIME_STATUS %0h: no load done for an edge at %0d ps around a LOAD_NS write", status, load_edge_ps));
    model.clock.forget();
    rearmed = status[0];
    if (rearmed) begin
      check_load(first_value, thirds & 7);
      time_armed = 1;
      armed_value = second_value;
      load_edge_at($time + $urandom_range(9000, 1000));
      #(30000);
      check_load(second_value, (thirds + 1) & 7);
    end else begin
      check_load(second_value, thirds & 7);
    end
    time_armed = 0;
    write_reg(REG_TIME_STATUS, 32'h2);
    time_loaded = 0;
    read_reg(REG_TIME_STATUS);
  endtask

  // a W1C of TIME_STATUS bit 1 near the load that sets it clears the bit only when the load came first
  task automatic status_clear_trial(longint delay_ps, int thirds, output bit kept);
    tsi_ahb_request request;
    logic [31:0]    status;
    arm_load(time_make(48'($urandom_range(9000, 1000)), 32'd300_000_000, 0));
    time_status_free = 1;
    request = ahb_post(REG_TIME_STATUS, 1, 32'h2);
    while (!request.accepted)
      @(negedge hclk);
    fork
      load_edge_at(race_edge(request, delay_ps, thirds));
    join_none
    ahb_wait(request);
    #(30000);
    ahb_read(REG_TIME_STATUS, status);
    time_status_free = 0;
    if (status[0])
      fail($sformatf("TIME_STATUS %0h: load still armed after an edge at %0d ps", status, load_edge_ps));
    kept = status[1];
    if (kept && load_edge_ps + 4 * core_period() < request.accept_ps)
      fail($sformatf("TIME_STATUS bit 1 set after a W1C whose address phase (%0d ps) followed the load edge (%0d ps)",
                     request.accept_ps, load_edge_ps));
    if (!kept && load_edge_ps >= request.done_ps)
      fail($sformatf("TIME_STATUS bit 1 clear for a load edge at %0d ps, after the W1C ended at %0d ps",
                     load_edge_ps, request.done_ps));
    time_armed = 0;
    time_loaded = kept;
  endtask

  // load edges swept over a LOAD_NS write and over a W1C of TIME_STATUS. A search finds the edge time at
  // which the outcome turns, and edges follow every third of a cycle from 2 cycles before it to 2 after.
  task automatic load_races();
    longint delay_ps;
    bit     outcome;
    int     early;
    int     late;
    int     counts [2][2];
    bridge_delay(delay_ps);
    counts = '{'{0, 0}, '{0, 0}};
    for (int kind = 0; kind < 2; kind++) begin
      early = -24;
      late = 24;
      while (late - early > 1) begin
        if (kind == 0)
          load_write_trial(delay_ps, (early + late) / 2, outcome);
        else
          status_clear_trial(delay_ps, (early + late) / 2, outcome);
        if (outcome == (kind == 0))
          early = (early + late) / 2;
        else
          late = (early + late) / 2;
      end
      for (int thirds = early - 6; thirds <= late + 6; thirds++) begin
        if (kind == 0)
          load_write_trial(delay_ps, thirds, outcome);
        else
          status_clear_trial(delay_ps, thirds, outcome);
        counts[kind][outcome]++;
      end
    end
    note($sformatf("load edges around a LOAD_NS write: %0d loaded the value armed before, %0d the new one",
                   counts[0][1], counts[0][0]));
    note($sformatf("load edges around a W1C of TIME_STATUS: bit 1 kept %0d times, cleared %0d times",
                   counts[1][1], counts[1][0]));
    if (counts[0][0] == 0 || counts[0][1] == 0 || counts[1][0] == 0 || counts[1][1] == 0)
      fail("testbench: the load edges did not cross the LOAD_NS write or the TIME_STATUS write");

    // a load edge long before the W1C and one after it
    arm_load(time_make(48'd42, 32'd1000, 0));
    load_edge_at($time + 2000);
    #(30000);
    write_reg(REG_TIME_STATUS, 32'h2);
    read_reg(REG_TIME_STATUS);
    arm_load(time_make(48'd43, 32'd1000, 0));
    write_reg(REG_TIME_STATUS, 32'h2);
    load_edge_at($time + 2000);
    #(30000);
    read_reg(REG_TIME_STATUS);
    write_reg(REG_TIME_STATUS, 32'h2);
    lock_time(3);
  endtask

  // A 1PPS edge swept over one PPS_STATUS read. The read either reports the new capture and copies it,
  // and the next read reports nothing, or it copies the last capture and the next read reports and
  // copies the new one.
  task automatic pps_read_races(longint delay_ps);
    tsi_ahb_request request;
    logic [31:0]    status;
    logic [31:0]    next_status;
    tval_t          last_capture;
    tval_t          capture;
    tval_t          next_capture;
    longint         edge_ps;
    bit             copied;
    int             counts [2];
    counts = '{0, 0};
    read_pps(status, last_capture);
    for (int quarter = first_race_quarter(delay_ps); quarter <= RACE_QUARTERS_AFTER; quarter++) begin
      request = ahb_post(REG_PPS_STATUS, 0, 0);
      while (!request.accepted)
        @(negedge hclk);
      edge_ps = request.accept_ps + delay_ps + longint'(quarter) * core_period() / 4;
      if (edge_ps <= $time)
        fail($sformatf("testbench: 1PPS edge for quarter %0d placed in the past", quarter));
      fork
        pps_pulse(edge_ps);
        ahb_wait(request);
      join
      status = request.rdata;
      read_pps_shadow(capture);
      read_pps(next_status, next_capture);
      copied = capture != last_capture;
      counts[copied]++;
      if (status[1:0] != {1'b0, copied} || next_status[1:0] != {1'b0, !copied} || next_capture == last_capture ||
          (copied && next_capture != capture))
        fail($sformatf("PPS_STATUS against the 1PPS shadow, pin edge %0d quarter periods from the read: PPS_STATUS %0h with %s capture %s in the shadow, then PPS_STATUS %0h with %s",
                       quarter, status, copied ? "the new" : "the last", time_text(capture), next_status,
                       time_text(next_capture)));
      else
        check_capture(next_capture, pps_last_ps, model.clock, "1PPS capture swept over a PPS_STATUS read");
      last_capture = next_capture;
    end
    note($sformatf("1PPS edges around a PPS_STATUS read: %0d reported at that read, %0d at the next", counts[1], counts[0]));
    if (counts[0] == 0 || counts[1] == 0)
      fail("testbench: the 1PPS edges did not cross the PPS_STATUS read");
  endtask

  // A load edge swept over one TIME_STATUS read, which shows the load armed and not done, or done and
  // no longer armed.
  task automatic status_load_races(longint delay_ps, int port);
    tsi_ahb_request request;
    logic [31:0]    status;
    logic [31:0]    next_status;
    tval_t          armed;
    longint         edge_ps;
    int             counts [2];
    counts = '{0, 0};
    for (int quarter = first_race_quarter(delay_ps); quarter <= RACE_QUARTERS_AFTER; quarter++) begin
      armed = time_make(48'(5000 + RACE_QUARTERS_BEFORE + quarter), 32'd250_000_000, $urandom);
      arm_load(armed);
      time_status_free = 1;
      request = ahb_post(REG_TIME_STATUS, 0, 0);
      while (!request.accepted)
        @(negedge hclk);
      edge_ps = request.accept_ps + delay_ps + longint'(quarter) * core_period() / 4;
      if (edge_ps <= $time)
        fail($sformatf("testbench: load edge for quarter %0d placed in the past", quarter));
      fork
        load_edge_at(edge_ps);
        ahb_wait(request);
      join
      status = request.rdata;
      ahb_read(REG_TIME_STATUS, next_status);
      time_status_free = 0;
      if (status[1:0] == 2'b01 || status[1:0] == 2'b10)
        counts[status[1]]++;
      else
        fail($sformatf("TIME_STATUS against the load, pin edge %0d quarter periods from the read: TIME_STATUS %0h shows the load %s",
                       quarter, status, status[0] ? "armed and done" : "neither armed nor done"));
      if (next_status[1:0] != 2'b10)
        fail($sformatf("TIME_STATUS %0h after a load edge, expected the load done", next_status));
      write_reg(REG_TIME_STATUS, 32'h2);
    end
    note($sformatf("load edges around a TIME_STATUS read: %0d shown done at that read, %0d still armed", counts[1], counts[0]));
    if (counts[0] == 0 || counts[1] == 0)
      fail("testbench: the load edges did not cross the TIME_STATUS read");
    check_load(armed, port);
  endtask

  task automatic status_read_races(int port);
    longint delay_ps;
    bridge_delay(delay_ps);
    note($sformatf("bridge delay to the core side %0d ps", delay_ps));
    if (delay_ps == 0) begin
      fail("testbench: no bridge delay for the status races, the time is not locked");
      return;
    end
    pps_read_races(delay_ps);
    status_load_races(delay_ps, port);
  endtask

  // 1PPS and load edges at one instant or a third of a cycle apart, where the capture holds the time
  // before or after the load
  task automatic pps_with_load(int trials);
    tsi_time_model before_load;
    tval_t         armed;
    tval_t         capture;
    logic [31:0]   status;
    longint        edge_ps;
    tdiff_t        error;
    tdiff_t        limit;
    for (int t = 0; t < trials; t++) begin
      armed = time_make(48'(700 + t), 32'd999_999_000, $urandom);
      arm_load(armed);
      before_load = model.clock.copy();
      edge_ps = $time + 20000;
      fork
        pps_pulse(edge_ps);
        load_edge_at(edge_ps + longint'(t - 1) * core_period() / 3);
      join
      #(30000);
      read_pps(status, capture);
      if (status[1:0] != 2'b01)
        fail($sformatf("PPS_STATUS %0h after a 1PPS edge with a load edge", status));
      limit = tdiff_t'(before_load.increment + ps_to_units(EDGE_SLACK_PS));
      error = time_diff(capture, before_load.at_ps(edge_ps));
      if (error > limit || -error > limit) begin
        error = time_diff(capture, model.clock.estimate_at(edge_ps));
        if (error > limit || -error > limit)
          fail($sformatf("1PPS capture %s with a load edge: the time was %s before the load and %s after", time_text(capture),
                         time_text(before_load.at_ps(edge_ps)), time_text(model.clock.estimate_at(edge_ps))));
      end
      check_load(armed, t % PORTS);
      write_reg(REG_TIME_STATUS, 32'h2);
      time_loaded = 0;
    end
  endtask

  // loads with long carries, then loads that put the counter 3 units past 2^29 ns in a known cycle and
  // 1PPS edges up to a cycle before it, so that the capture borrows through every nanosecond bit
  task automatic carry_loads_and_captures(int port);
    tval_t       armed;
    tval_t       boundary;
    tval_t       capture;
    tdiff_t      distance;
    logic [31:0] status;
    longint      lead;
    longint      target;
    longint      edge_ps;

    for (int i = 0; i < 4; i++) begin
      case (i)
        0: armed = time_make(48'({$urandom, $urandom}), 32'($urandom_range(999_999_999, 0)), $urandom);
        1: armed = time_make(48'($urandom), 32'($urandom_range(900, 0)) * 32'h10_0000 + 32'h000F_FFFF, 32'hFFFF_FFFF);
        2: armed = time_make(48'h0000_FFFF_FFFF, 32'd999_999_999, 32'hFFFF_FF00 | 32'($urandom_range(255, 0)));
        default: armed = time_make(48'($urandom), 32'h1FFF_FFFF, $urandom | 32'hFFFF_0000);
      endcase
      arm_load(armed);
      load_edge_at($time + $urandom_range(20000, 5000));
      #(30000);
      check_load(armed, (port + i) % PORTS);
      check_load_exact(armed);
      write_reg(REG_TIME_STATUS, 32'h2);
      time_loaded = 0;
    end

    for (int i = 0; i < 4; i++) begin
      lead = 8_000_000 / core_period();
      boundary = time_make(48'($urandom), 32'h2000_0000, 32'd3);
      armed = time_sub(boundary, (model.clock.increment * tval_t'(2 * lead + 5)) / 2);
      arm_load(armed);
      load_edge_at($time + $urandom_range(20000, 5000));
      #(30000);
      check_load(armed, (port + i) % PORTS);
      check_load_exact(armed);
      write_reg(REG_TIME_STATUS, 32'h2);
      time_loaded = 0;
      distance = time_diff(boundary, model.clock.at_cycle(core_cycle));
      target = core_cycle + longint'((distance + tdiff_t'(model.clock.increment) - 1) / tdiff_t'(model.clock.increment));
      if (distance <= 0 || edge_time(target) - 3 * core_period() <= $time) begin
        fail("testbench: the counter passed 2^29 ns before the 1PPS edge could be placed");
        return;
      end
      pps_edge_at(edge_time(target) - core_period() + longint'(i) * core_period() / 3, edge_ps);
      #(30000);
      read_pps(status, capture);
      if (status[1:0] != 2'b01)
        fail($sformatf("PPS_STATUS %0h after a 1PPS edge near 2^29 ns", status));
      check_capture(capture, edge_ps, model.clock, "1PPS capture near 2^29 ns");
      check_capture_exact(capture, "1PPS capture near 2^29 ns");
    end
  endtask

  // a load whose seconds end in 0x0002, then four steps back across a second. The third takes the low
  // segment from 0x0000 to 0xFFFF, and the counter prepares that value two steps ahead with its segment flags.
  task automatic segment_borrows(int port);
    tval_t       armed;
    tval_t       value;
    longint      first;
    longint      last;
    longint      now_ns;
    logic [47:0] expected;

    armed = time_make({16'($urandom), 16'($urandom_range(16'hFFFF, 2)), 16'h0002},
                      32'($urandom_range(400_000_000, 100_000_000)), $urandom);
    arm_load(armed);
    load_edge_at($time + $urandom_range(20000, 5000));
    #(30000);
    check_load(armed, port);
    write_reg(REG_TIME_STATUS, 32'h2);
    time_loaded = 0;

    for (int i = 1; i <= 4; i++) begin
      now_ns = longint'(time_ns(model.clock.at_cycle(core_cycle)));
      if (now_ns > 100_000)
        step_time(-(now_ns - 5000));
      now_ns = longint'(time_ns(model.clock.at_cycle(core_cycle)));
      step_time(-(now_ns + 2000));
      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
      drain();
      read_time(value, first, last);
      expected = time_sec(armed) - 48'(i);
      if (time_sec(value) != expected)
        fail($sformatf("TIME_SEC %012h after %0d steps back across a second from a load of %012h, expected %012h",
                       time_sec(value), i, time_sec(armed), expected));
    end
  endtask

  // from second 0 after a core reset, one step back across the end of the seconds field and three forward
  // across a second. The seconds registers still carry the segment flags of their reset values, which a load
  // would recompute, so the task runs before the first load. A start just past second 1 is stepped back first.
  task automatic steps_below_zero();
    tval_t       value;
    longint      first;
    longint      last;
    longint      now_ns;
    logic [47:0] expected;

    if (loaded_since_reset) begin
      fail("testbench: a load came before the steps below zero, which need the counter as the core reset left it");
      return;
    end
    read_time(value, first, last);
    if (time_sec(value) == 1) begin
      now_ns = longint'(time_ns(model.clock.at_cycle(core_cycle)));
      step_time(-(now_ns + 2000));
      read_time(value, first, last);
    end
    if (time_sec(value) != 0) begin
      fail($sformatf("testbench: the steps below zero start in second 0, and TIME_SEC is %012h", time_sec(value)));
      return;
    end

    for (int i = -1; i <= 2; i++) begin
      now_ns = longint'(time_ns(model.clock.at_cycle(core_cycle)));
      if (i < 0) begin
        if (now_ns > 100_000)
          step_time(-(now_ns - 5000));
        now_ns = longint'(time_ns(model.clock.at_cycle(core_cycle)));
        step_time(-(now_ns + 2000));
      end else begin
        if (now_ns < 999_900_000)
          step_time(999_995_000 - now_ns);
        now_ns = longint'(time_ns(model.clock.at_cycle(core_cycle)));
        step_time(1_000_002_000 - now_ns);
      end

      // TIME is read ahead of the frames so that a wrong second is reported before the stamp checks
      // reach the error limit
      read_time(value, first, last);
      expected = i < 0 ? {48{1'b1}} : 48'(i);
      if (time_sec(value) != expected)
        fail($sformatf("TIME_SEC %012h after a step across a second from reset, expected %012h", time_sec(value),
                       expected));
      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH, 1, PATTERN_FULL, 4));
      drain();
    end
  endtask

  // 10G deployment: traffic, 1PPS at random phases, and a core reset that keeps the 10G clock
  task automatic test_time10();
    tval_t  value;
    longint first;
    longint last;
    longint delay_ps;
    write_reg(REG_UNIT, 32'(random_unit()));
    read_reg(REG_RATE_STATUS);
    read_reg(REG_RATE_CTRL);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 10; i++)
        void'(send(p, any_length() % 700 + MIN_LENGTH, $urandom_range(5, 0) != 0, PATTERN_HALF, 5));
    drain(60000);
    read_time(value, first, last);
    pps_check_random(12);
    step_time(-333);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH + p, 1, PATTERN_HALF, 5));
    drain();

    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 12; i++)
        void'(send(p, $urandom_range(300, MIN_LENGTH), 1, PATTERN_HALF, 5));
    wait_cycles(400 + $urandom_range(200, 0));
    core_reset_pulse(CORE_RESET_PS + $urandom_range(20000, 0));
    reads_after_reset(10);
    wait_core_running();
    read_reg(REG_RATE_STATUS);
    read_reg(REG_RATE_CTRL);
    read_reg(REG_UNIT);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++)
        void'(send(p, $urandom_range(200, MIN_LENGTH), 1, PATTERN_HALF, 5));
    drain();
    read_time(value, first, last);
    pps_check_random(4);
    carry_loads_and_captures(3);

    // core resets across switches to 25G and back
    bridge_delay(delay_ps);
    reset_during_switch(4, delay_ps);
  endtask

  // a switch with no other event: the reference that is off is moved to offset_ps after an edge of the
  // running one, and error_ps is the mean stamp error after the switch against the free-running reference
  task automatic plain_switch(bit to10, longint offset_ps, tval_t reference_value, longint reference_ps, int p,
                              output real error_ps);
    tsi_ahb_request request;
    tsi_time_model  old_clock;
    tsi_frame       frames [$];
    longint         address_ps;
    longint         running_ps;
    bit             placed;
    drain();
    wait_cycles(10);
    old_clock = model.clock.copy();

    // address phase at a fixed phase of the running reference
    placed = 0;
    for (int i = 0; i < 1000 && !placed; i++) begin
      @(posedge hclk);
      address_ps = $time + HCLK_PS;
      if (to10) begin
        running_ps = phase_after(rise25_ps, period25_ps, address_ps);
        placed = running_ps >= SWEEP_PHASE25_PS - 8 && running_ps <= SWEEP_PHASE25_PS + 8;
      end else begin
        running_ps = phase_after(rise10_ps, period10_ps, address_ps);
        placed = running_ps >= period10_ps / 4 && running_ps < 3 * period10_ps / 4;
      end
    end
    if (!placed)
      fail("no hclk edge found at the planned phase of the running reference");
    move_reference(to10, address_ps + running_ps + offset_ps);
    request = ahb_post(REG_RATE_CTRL, 1, {31'd0, to10});
    ahb_wait(request);
    if (request.accept_ps != address_ps)
      fail($sformatf("RATE_CTRL write accepted at %0d ps, planned for %0d ps", request.accept_ps, address_ps));

    wait_rate(to10);
    model.clock.unlock(edge_time(core_cycle), old_clock.at_ps(edge_time(core_cycle)), half_period_tolerance());
    #(60000);

    // stamps after the switch against the reference
    for (int q = 0; q < PORTS; q++)
      frames.push_back(send(q, MIN_LENGTH + 16 * q, 1, PATTERN_FULL, 2));
    drain();
    error_ps = 0;
    foreach (frames[i])
      error_ps += units_to_ps(time_diff(frames[i].got_stamp,
                                        time_add(reference_value, ps_to_units(frames[i].take_ps - reference_ps))));
    error_ps = error_ps / frames.size();
    lock_time(p);
  endtask

  // plain switches over the reference phases for the figure, then switches with 1PPS and load edges around
  // the gap, and resets during them
  task automatic test_rate_switch();
    tval_t       inc25;
    tval_t       reference_value;
    longint      reference_ps;
    real         worst;
    real         worst10;
    real         worst25;
    real         levels [$];
    real         change_ps;
    real         pair_ps;
    real         limit_ps;
    longint      offset_ps;
    longint      latency_ps;
    int          invalid_captures;
    int          ignored_loads;
    real         error_ps;
    logic [31:0] status;
    tsi_time_model old_clock;
    tsi_ahb_request request;
    longint      select_ps;
    longint      pps_ps;
    tval_t       capture;
    tval_t       armed;
    tdiff_t      error;
    tdiff_t      limit;
    bit          to10;

    inc25 = ((tval_t'(period25_ps) << 32) + 500) / 1000;
    write_reg(REG_UNIT, 32'(random_unit()));
    write_reg(REG_INC25_NS, 32'(inc25 >> 32));
    write_reg(REG_INC25_FRAC, inc25[31:0]);
    write_reg(REG_INC10_NS, {24'd0, INC10_NS_RESET});
    write_reg(REG_INC10_FRAC, INC10_FRAC_RESET);
    wait_cycles(20);
    lock_time(0);

    // the testbench's reference runs on simulation time from here on
    reference_ps = edge_time(core_cycle);
    reference_value = model.clock.at_cycle(core_cycle);

    bridge_delay(latency_ps);
    note($sformatf("bridge delay to the core side %0d ps", latency_ps));

    // pairs of plain switches, with the reference that is off placed at phases spread over its period
    worst = 0;
    worst10 = 0;
    worst25 = 0;
    levels.push_back(0.0);
    for (int i = 1; i <= 2 * SWEEP_PAIRS; i++) begin
      to10 = i % 2;
      if (to10) begin
        offset_ps = 100 + (i / 2) * period10_ps / SWEEP_PAIRS;
        limit_ps = SWITCH_TO10_LIMIT_PS;
      end else begin
        offset_ps = 50 + (i / 2 - 1) * period25_ps / SWEEP_PAIRS;
        limit_ps = SWITCH_TO25_LIMIT_PS;
      end
      plain_switch(to10, offset_ps, reference_value, reference_ps, i % PORTS, error_ps);
      levels.push_back(error_ps);
      change_ps = error_ps - levels[i - 1];
      note($sformatf("switch to %s, reference %0d ps after the running one: stamps moved %0.1f ps", to10 ? "10G" : "25G",
                     offset_ps, change_ps));
      change_ps = change_ps < 0 ? -change_ps : change_ps;
      if (to10 && change_ps > worst10)
        worst10 = change_ps;
      if (!to10 && change_ps > worst25)
        worst25 = change_ps;
      if (change_ps > limit_ps + EDGE_SLACK_PS)
        fail($sformatf("stamp error of %0.1f ps after a switch to %s, over %0.0f ps", change_ps, to10 ? "10G" : "25G",
                       limit_ps));

      pair_ps = i >= 2 ? error_ps - levels[i - 2] : 0.0;
      pair_ps = pair_ps < 0 ? -pair_ps : pair_ps;
      if (pair_ps > SWITCH_PAIR_LIMIT_PS)
        fail($sformatf("stamp error of %0.1f ps after a switch in each direction, over %0.0f ps", pair_ps,
                       SWITCH_PAIR_LIMIT_PS));

      // the figure takes one switch each way, from 25G and back
      if (to10 && change_ps > worst)
        worst = change_ps;
      if (!to10 && pair_ps > worst)
        worst = pair_ps;
    end
    $display("FIGURE switch_time_error_ps %0.1f", worst);
    note($sformatf("stamp error after a switch to 10G at most %0.1f ps, to 25G %0.1f ps, after both %0.1f ps", worst10,
                   worst25, worst));

    invalid_captures = 0;
    ignored_loads = 0;
    for (int s = 2; s < 10; s++) begin
      to10 = (s % 2) == 0;
      drain();
      wait_cycles(10);
      old_clock = model.clock.copy();

      armed = time_add_ns(model.clock.at_cycle(core_cycle), 1_000_000 + 1000 * s);
      arm_load(armed);

      request = ahb_post(REG_RATE_CTRL, 1, {31'd0, to10});
      while (!request.accepted)
        @(negedge hclk);
      select_ps = request.accept_ps + latency_ps;
      pps_ps = select_ps + 2000 * (s - 2) - 3000;
      fork
        pps_pulse(pps_ps);
        load_edge_at(pps_ps + 1000);
      join_none
      ahb_wait(request);

      wait_rate(to10);
      model.clock.forget();
      #(60000);

      for (int p = 0; p < PORTS; p++)
        void'(send(p, MIN_LENGTH + 16 * p, 1, PATTERN_FULL, 2));
      drain();
      lock_time(s % PORTS);

      read_pps(status, capture);
      if (!status[0])
        fail("no 1PPS capture reported after a switch");
      if (status[1]) begin
        invalid_captures++;
        if (pps_last_ps < request.accept_ps - 3 * old_clock.period_ps || pps_last_ps > request.done_ps)
          fail($sformatf("1PPS capture marked invalid for an edge at %0d ps, away from the switch", pps_last_ps));
      end else begin
        // a valid capture is the counter at the edge, within half a period and the switch's own error; the load
        // edge follows 1 ns later, so the capture may also see the loaded time
        limit = tdiff_t'(model.clock.increment + old_clock.increment / 2 + ps_to_units(EDGE_SLACK_PS));
        error = time_diff(capture, old_clock.at_ps(pps_last_ps));
        if (error > limit || -error > limit) begin
          error = time_diff(capture, model.clock.at_ps(pps_last_ps));
          if (error > limit || -error > limit)
            fail($sformatf("1PPS capture %s near a switch, counter %s or %s at the edge", time_text(capture),
                           time_text(old_clock.at_ps(pps_last_ps)), time_text(model.clock.at_ps(pps_last_ps))));
        end
      end
      time_status_free = 1;
      ahb_read(REG_TIME_STATUS, status);
      time_status_free = 0;
      if (status[2]) begin
        ignored_loads++;
        if (!status[0] || status[1])
          fail($sformatf("TIME_STATUS %0h after an ignored load, expected it still armed", status));
        if (load_edge_ps < request.accept_ps - 3 * old_clock.period_ps || load_edge_ps > request.done_ps)
          fail($sformatf("load edge at %0d ps ignored away from the switch", load_edge_ps));
        error = time_diff(model.clock.at_ps(load_edge_ps), old_clock.at_ps(load_edge_ps));
        if (error > tdiff_t'(model.clock.increment / 2 + ps_to_units(EDGE_SLACK_PS)) ||
            -error > tdiff_t'(model.clock.increment / 2 + ps_to_units(EDGE_SLACK_PS)))
          fail($sformatf("time moved by %0.1f ps over a switch with an ignored load", units_to_ps(error)));
        time_armed = 1;
        time_loaded = 0;
        time_ignored = 1;
        write_reg(REG_TIME_STATUS, 32'h4);
        load_edge_at($time + $urandom_range(9000, 1000));
        #(50000);
        check_load(armed, (s + 3) % PORTS);
      end else begin
        if (status[0] || !status[1])
          fail($sformatf("TIME_STATUS %0h after a load edge, expected the load done", status));
        error = time_diff(model.clock.at_ps(load_edge_ps), armed);
        if (error > tdiff_t'(model.clock.increment + old_clock.increment) || -error > tdiff_t'(model.clock.increment + old_clock.increment))
          fail($sformatf("load of %s near a switch: counter %s at the pin edge", time_text(armed), time_text(model.clock.at_ps(load_edge_ps))));
      end
      write_reg(REG_TIME_STATUS, 32'h6);
    end
    if (invalid_captures == 0)
      fail("no 1PPS edge in a switch gap was marked invalid");
    if (ignored_loads == 0)
      fail("no load edge in a switch gap was ignored");
    note($sformatf("%0d captures invalid and %0d loads ignored in 8 switches", invalid_captures, ignored_loads));

    // 1PPS at random phases on the 427 and 800 ps references
    pps_check_random(4);

    // core resets across switches in both directions
    reset_during_switch(12, latency_ps);
  endtask

  // each reset alone and together, at its minimum length, in mid-traffic and in every cycle of a transfer
  task automatic test_resets();
    tsi_ahb_request request;
    tsi_ahb_request next;
    int             span;
    logic [4:0]     unit;
    word_t          junk;
    tsi_frame       frame;
    tsi_frame       late_frames [$];
    tsi_frame       first_frames [$];

    write_reg(REG_UNIT, 32'(random_unit()));

    // core reset in mid-traffic at a different point of the core cycle each round, while merge 1 is
    // inside a frame, then accesses from the first cycle after the release
    for (int round = 0; round < 4; round++) begin
      write_reg(port_reg(3, PORT_OFFSET), 32'($urandom_range(100000, 0)));
      write_reg(REG_UNIT, 32'(random_unit()));
      arm_load(time_make(48'd3, 32'd3, 32'd3));
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 10; i++)
          void'(send(p, any_length(), 1, any_pattern(), $urandom_range(10, 0)));
      set_ready(0, READY_RANDOM, 8, 3);
      wait_cycles(200 + $urandom_range(400, 0));
      span = 0;
      while (!(monitor_in_frame[1] && agg_valid[1]) && span < 2000) begin
        @(negedge core_ref);
        span++;
      end
      if (span >= 2000)
        fail("testbench: merge 1 never inside a frame before the core reset");
      // the 3 ps keep the fall off the rising edge that one of these points would meet
      #(core_period() * (2 * round + $urandom_range(1, 0)) / 8 + 3);
      core_assert();
      #(CORE_RESET_PS / 2);
      for (int p = 0; p < PORTS; p++) begin
        push_junk(p, 2, 1);
        junk = idle_word();
        junk.valid = 1'b1;
        junk.sop = 1'b1;
        push_entry(p, junk, null);
      end
      #(CORE_RESET_PS / 2 + (round == 0 ? 0 : $urandom_range(40000, 0)));
      core_release();

      // the lanes start at the next falling edge, three cycles ahead of cycle 0: two junk words, then in the
      // last cycle before cycle 0 a whole frame, nothing, or a lone sop word, and in the last two cases a
      // frame from cycle 0; each port meets all three over the rounds
      late_frames.delete();
      first_frames.delete();
      for (int p = 0; p < PORTS; p++) begin
        if (lane_words[p].size() != 0)
          fail($sformatf("testbench: lane %0d not empty at the core release", p));
        push_junk(p, 2, 1);
        case ((p + round) % 3)
          0: begin
            frame = new_frame(p, $urandom_range(150, MIN_LENGTH), 1);
            push_frame(p, frame, PATTERN_FULL);
            late_frames.push_back(frame);
          end
          1: begin
            push_idle(p, 1);
            first_frames.push_back(send(p, $urandom_range(150, MIN_LENGTH), 1));
          end
          default: begin
            junk = idle_word();
            junk.valid = 1'b1;
            junk.sop = 1'b1;
            junk.eop = 1'b0;
            push_entry(p, junk, null);
            first_frames.push_back(send(p, $urandom_range(150, MIN_LENGTH), 1));
          end
        endcase
      end
      set_ready(0, READY_HIGH);
      reads_after_reset(8);
      wait_core_running();
      wait_cycles(10);
      read_reg(REG_UNIT);
      read_reg(port_reg(3, PORT_OFFSET));
      read_reg(REG_TIME_STATUS);
      read_reg(REG_RATE_STATUS);
      for (int p = 0; p < PORTS; p++)
        void'(send(p, $urandom_range(150, MIN_LENGTH), 1, PATTERN_FULL, 3));
      drain();

      // the frames must have met the cycles they were placed for
      foreach (late_frames[i])
        if (late_frames[i].sop_cycle != core_start_cycle - 1 || late_frames[i].fate != FATE_DISCARD || late_frames[i].received)
          fail($sformatf("testbench: %s not presented in the cycle before cycle %0d and discarded", late_frames[i].describe(),
                         core_start_cycle));
      foreach (first_frames[i])
        if (first_frames[i].sop_cycle != core_start_cycle || !first_frames[i].received)
          fail($sformatf("%s with its sop in cycle 0 (core cycle %0d) not delivered", first_frames[i].describe(), core_start_cycle));
      check_counters();
    end

    // hresetn in mid-traffic: traffic and registers stay, an access in its first cycle after is served
    unit = random_unit();
    write_reg(REG_UNIT, 32'(unit));
    write_reg(port_reg(5, PORT_OFFSET), -32'sd12345);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 8; i++)
        void'(send(p, any_length(), 1, any_pattern(), $urandom_range(10, 0)));
    wait_cycles(200);
    fork
      hreset_pulse();
      begin
        #(HRESET_CYCLES * HCLK_PS);
        request = ahb_post(REG_UNIT, 0, 0);
      end
    join
    ahb_wait(request);
    expect_first_access(request, "read of UNIT");
    read_reg(port_reg(5, PORT_OFFSET));
    drain();

    // hresetn in each cycle of a bridge transfer, then a new access
    request = ahb_post(REG_UNIT, 1, 32'(random_unit()));
    ahb_wait(request);
    span = request.waits + 3;
    for (int cycle = 0; cycle <= span; cycle++) begin
      request = ahb_post(cycle % 2 ? REG_LOAD_SEC_LO : REG_UNIT, 1, $urandom);
      while (!request.accepted)
        @(negedge hclk);
      repeat (cycle)
        @(negedge hclk);
      fork
        hreset_pulse();
        begin
          #(HRESET_CYCLES * HCLK_PS);
          next = ahb_post(cycle % 2 ? REG_LOAD_SEC_LO : REG_UNIT, 0, 0);
        end
      join
      ahb_wait(next);
      expect_first_access(next, $sformatf("access after hresetn in cycle %0d of a transfer", cycle));
      request = ahb_post(REG_ID, 0, 0);
      ahb_wait(request);
    end
    for (int cycle = 0; cycle <= span; cycle += 3) begin
      request = ahb_post(REG_ID, 0, 0);
      while (!request.accepted)
        @(negedge hclk);
      repeat (cycle)
        @(negedge hclk);
      hreset_pulse();
      read_reg(REG_UNIT);
    end

    // core reset in each cycle of a bridge transfer
    for (int cycle = 0; cycle <= span; cycle++) begin
      write_reg(REG_UNIT, 32'(random_unit()));
      request = ahb_post(cycle % 2 ? REG_UNIT : port_reg(cycle % PORTS, PORT_OFFSET), 1, 32'($urandom_range(999, 1)));
      while (!request.accepted)
        @(negedge hclk);
      repeat (cycle)
        @(negedge hclk);
      #1;
      core_reset_pulse(CORE_RESET_PS);
      ahb_wait(request);
      wait_core_running();
      #(10 * HCLK_PS);
      read_reg(REG_UNIT);
      read_reg(port_reg(cycle % PORTS, PORT_OFFSET));
    end

    // both at their minimum lengths, together and overlapping, from a busy state
    for (int round = 0; round < 3; round++) begin
      write_reg(REG_UNIT, 32'(random_unit()));
      write_reg(REG_INC25_FRAC, $urandom);
      write_reg(REG_STEP, 32'($urandom_range(100000, 0)));
      for (int p = 0; p < PORTS; p++) begin
        write_reg(port_reg(p, PORT_OFFSET), 32'($urandom_range(1000, 0)));
        for (int i = 0; i < 4; i++)
          void'(send(p, any_length(), 1, any_pattern(), 2));
      end
      set_ready(1, READY_LOW);
      request = ahb_post(REG_LOAD_NS, 1, 32'd77);
      request.check = 0;
      wait_cycles(200 + $urandom_range(300, 0));
      fork
        begin
          @(negedge hclk);
          #(round * 3000);
          core_reset_pulse(CORE_RESET_PS);
        end
        hreset_pulse();
      join
      set_ready(1, READY_HIGH);
      request = ahb_post(REG_UNIT, 0, 0);
      ahb_wait(request);
      wait_core_running();
      #(10 * HCLK_PS);
      foreach (reg_list[i])
        read_reg(reg_list[i]);
      read_reg(REG_TIME_STATUS);
      read_reg(REG_RATE_STATUS);
      read_reg(REG_ID);
      for (int p = 0; p < PORTS; p++)
        read_reg(port_reg(p, PORT_OFFSET));
      check_counters();
      for (int p = 0; p < PORTS; p++)
        void'(send(p, $urandom_range(150, MIN_LENGTH), 1, PATTERN_FULL, 3));
      drain();
    end

    // accesses while the core is held in reset answer ERROR and change nothing
    core_assert();
    #(8 * HCLK_PS);
    for (int i = 0; i < 4; i++) begin
      request = ahb_post(i % 2 ? REG_UNIT : REG_ID, i % 2, 32'h1F);
      ahb_wait(request);
      if (request.resp != RESP_ERROR)
        fail("access during a core reset not answered ERROR");
    end
    #(CORE_RESET_PS);
    core_release();
    wait_core_running();
    #(10 * HCLK_PS);
    read_reg(REG_UNIT);
  endtask

  // register reads and writes, read-only writes, ERROR responses, wait states of other slaves, counter clears
  task automatic test_ahb();
    tsi_ahb_request request;
    tsi_ahb_request batch [$];
    logic [31:0]    value;
    logic [11:0]    unmapped [$];
    ahb_resp_e      resp;
    longint         low;
    longint         high;
    tsi_frame       frame;

    // reset values; the time shadow reads zero before its first snapshot
    read_reg(REG_TIME_SEC_HI);
    read_reg(REG_TIME_NS);
    read_reg(REG_TIME_FRAC);
    read_reg(REG_PPS_SEC_LO);
    read_reg(REG_PPS_SEC_HI);
    read_reg(REG_PPS_NS);
    read_reg(REG_PPS_FRAC);
    ahb_read(REG_PPS_STATUS, value);
    if (value != 0)
      fail($sformatf("PPS_STATUS %08h after reset", value));
    pps_shadow_known = 1;
    read_reg(REG_ID);
    read_reg(REG_RATE_STATUS);
    read_reg(REG_TIME_STATUS);
    foreach (reg_list[i])
      read_reg(reg_list[i]);
    for (int p = 0; p < PORTS; p++)
      read_reg(port_reg(p, PORT_OFFSET));
    check_counters();

    // read and write every writable bit
    for (int round = 0; round < 3; round++) begin
      write_reg(REG_UNIT, $urandom);
      write_reg(REG_RATE_CTRL, $urandom & 32'hFFFF_FFFE);
      write_reg(REG_INC10_NS, $urandom);
      write_reg(REG_INC10_FRAC, $urandom);
      write_reg(REG_LOAD_SEC_LO, $urandom);
      write_reg(REG_LOAD_SEC_HI, $urandom);
      write_reg(REG_LOAD_FRAC, $urandom);
      write_reg(REG_LOAD_NS, $urandom_range(999_999_999, 0));
      write_reg(REG_STEP, 32'($signed($urandom_range(1999, 0)) - 1000));
      for (int p = 0; p < PORTS; p++)
        write_reg(port_reg(p, PORT_OFFSET), (round == 0) ? 32'd999_999_999 : (round == 1) ? -32'sd999_999_999 : 32'($signed($urandom_range(2_000_000, 0)) - 1_000_000));
      foreach (reg_list[i])
        read_reg(reg_list[i]);
      for (int p = 0; p < PORTS; p++)
        read_reg(port_reg(p, PORT_OFFSET));
      read_reg(REG_TIME_STATUS);
    end
    write_reg(REG_INC10_NS, {24'd0, INC10_NS_RESET});
    write_reg(REG_INC10_FRAC, INC10_FRAC_RESET);
    write_reg(REG_INC25_NS, 32'h0000_0101);
    write_reg(REG_INC25_FRAC, 32'h1234_5678);
    read_reg(REG_INC25_NS);
    read_reg(REG_INC25_FRAC);
    lock_time(0);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, MIN_LENGTH + p, 1, PATTERN_FULL, 3));
    drain();
    write_reg(REG_INC25_NS, {24'd0, INC25_NS_RESET});
    write_reg(REG_INC25_FRAC, INC25_FRAC_RESET);
    lock_time(1);

    // writes to read-only registers change nothing
    write_reg(REG_ID, $urandom);
    write_reg(REG_RATE_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_TIME_SEC_HI, $urandom);
    write_reg(REG_TIME_FRAC, $urandom);
    write_reg(REG_PPS_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_PPS_SEC_LO, $urandom);
    write_reg(REG_PPS_NS, $urandom);
    write_reg(REG_TIME_STATUS, 32'hFFFF_FFF9);
    read_reg(REG_ID);
    read_reg(REG_RATE_STATUS);
    read_reg(REG_TIME_STATUS);
    read_reg(REG_TIME_SEC_HI);
    read_reg(REG_TIME_FRAC);
    read_reg(REG_PPS_SEC_LO);
    read_reg(REG_PPS_NS);

    // ERROR: sizes, alignment, unmapped addresses, values out of range
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      request = ahb_post(REG_UNIT, 1, 32'h15, 3'(size));
      ahb_wait(request);
      request = ahb_post(port_reg(size, PORT_OFFSET), 0, 0, 3'(size));
      ahb_wait(request);
    end
    for (int shift = 1; shift < 4; shift++) begin
      request = ahb_post(REG_UNIT + 12'(shift), 1, 32'h0A);
      ahb_wait(request);
      request = ahb_post(REG_LOAD_FRAC + 12'(shift), 0, 0);
      ahb_wait(request);
    end
    unmapped = '{12'h05C, 12'h060, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h204, 12'h21C, 12'h224, 12'h240, 12'h2FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      request = ahb_post(unmapped[i], i % 2, $urandom);
      ahb_wait(request);
    end
    ahb_write(port_reg(4, PORT_OFFSET), 32'd1_000_000_000, resp);
    ahb_write(port_reg(4, PORT_OFFSET), -32'sd1_000_000_000, resp);
    ahb_write(port_reg(4, PORT_OFFSET), 32'h7FFF_FFFF, resp);
    ahb_write(port_reg(4, PORT_OFFSET), -32'sd999_999_999, resp);
    ahb_write(REG_STEP, 32'd1_000_000_001, resp);
    ahb_write(REG_STEP, -32'sd1_000_000_000, resp);
    ahb_write(REG_STEP, 32'(STEP_LIMIT_NS + 1), resp);
    ahb_write(REG_STEP, 32'(-STEP_LIMIT_NS - 1), resp);
    ahb_write(REG_STEP, 32'(-STEP_LIMIT_NS), resp);
    ahb_write(REG_STEP, 32'(STEP_LIMIT_NS), resp);
    ahb_write(REG_LOAD_NS, 32'd1_000_000_000, resp);
    ahb_write(REG_LOAD_NS, 32'h7FFF_FFFF, resp);
    ahb_write(REG_LOAD_NS, 32'h8000_0000, resp);
    ahb_write(REG_LOAD_NS, 32'hFFFF_FFFF, resp);
    ahb_write(REG_LOAD_NS, 32'd999_999_999, resp);
    read_reg(REG_UNIT);
    read_reg(REG_LOAD_FRAC);
    read_reg(port_reg(4, PORT_OFFSET));
    read_reg(REG_STEP);
    read_reg(REG_LOAD_NS);
    read_reg(REG_TIME_STATUS);
    for (int p = 0; p < PORTS; p++)
      write_reg(port_reg(p, PORT_OFFSET), 0);

    // IDLE and BUSY to this slave, transfers to another slave with wait states, pipelined accesses
    batch.delete();
    for (int i = 0; i < 24; i++) begin
      case ($urandom_range(5, 0))
        0: request = new(AHB_IDLE, 12'($urandom), 1'($urandom), 0);
        1: request = new(AHB_BUSY, 12'($urandom), 1'($urandom), 0);
        // writes to this slave's registers with hsel low must not act
        2: begin
          request = new(AHB_OTHER, $urandom_range(1, 0) ? REG_UNIT : port_reg($urandom_range(7, 0), PORT_OFFSET), 1'($urandom), 0);
          request.other_waits = $urandom_range(4, 0);
        end
        3: request = new(AHB_ACCESS, REG_UNIT, 1, $urandom);
        4: request = new(AHB_ACCESS, port_reg($urandom_range(7, 0), PORT_OFFSET), 0, 0);
        default: request = new(AHB_ACCESS, REG_ID, 0, 0);
      endcase
      request.sequential = 1'($urandom);
      batch.push_back(request);
      ahb_queue.push_back(request);
    end
    foreach (batch[i])
      ahb_wait(batch[i]);
    read_reg(REG_UNIT);
    for (int p = 0; p < PORTS; p++)
      read_reg(port_reg(p, PORT_OFFSET));

    // counters by kind, then clears
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, MIN_LENGTH, 0, PATTERN_FULL, 3));
      void'(send(p, 40, 1, PATTERN_FULL, 3));
      void'(send(p, 100, 1, PATTERN_FULL, 3));
    end
    check_counters();
    for (int p = 0; p < PORTS; p++) begin
      write_reg(port_reg(p, PORT_FRAMES), $urandom);
      write_reg(port_reg(p, PORT_FCS_ERRORS), $urandom);
      write_reg(port_reg(p, PORT_DROP_LENGTH), $urandom);
    end
    write_reg(merge_reg(0), $urandom);
    check_counters();
    write_reg(merge_reg(1), 0);
    check_counters();

    // a clear while single-word frames are dropped in every cycle: every drop from the clear's own cycle on counts
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 400; i++) begin
        frame = new_frame(5, 4, 1);
        push_frame(5, frame, PATTERN_FULL);
      end
      wait_cycles(100 + round * 7);
      request = ahb_post(port_reg(5, PORT_DROP_LENGTH), 1, $urandom);
      ahb_wait(request);
      wait_lanes();
      wait_cycles(50);
      ahb_read(port_reg(5, PORT_DROP_LENGTH), value);
      high = frame.sop_cycle - (request.accept_cycle - 8) + 1;
      low = (frame.sop_cycle >= request.done_cycle) ? frame.sop_cycle - request.done_cycle + 1 : 0;
      if (high > 400)
        high = 400;
      if (value < low || value > high)
        fail($sformatf("DROP_LENGTH %0d after a clear among drops in every cycle, expected %0d to %0d", value, low, high));
      model.ports[5].drop_length = value;
    end

    // accesses while the core is in reset answer ERROR
    core_assert();
    #(6 * HCLK_PS);
    request = ahb_post(REG_UNIT, 1, 32'h1A);
    ahb_wait(request);
    request = ahb_post(REG_ID, 0, 0);
    ahb_wait(request);
    #(CORE_RESET_PS);
    core_release();
    wait_core_running();
    #(10 * HCLK_PS);
    read_reg(REG_UNIT);
    read_reg(REG_ID);
  endtask

  // Two long sequences run in a process of their own. Every task is inlined into the process that
  // calls it, and the C++ compile time of the test's one process grows much faster than its length.
  initial begin : apart
    forever begin
      wait (apart_request != SEQUENCE_NONE);
      case (apart_request)
        SEQUENCE_DROPS_NEXT:   drops_and_next_frame();
        SEQUENCE_STATUS_RACES: status_read_races(6);
        default: ;
      endcase
      apart_request = SEQUENCE_NONE;
    end
  end

  task automatic run_apart(sequence_e which);
    apart_request = which;
    wait (apart_request == SEQUENCE_NONE);
  endtask

  initial begin : bench
    real    period_ns;
    int     seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "single";
    void'($value$plusargs("errors=%d", error_limit));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    period_ns = 0.853333;
    void'($value$plusargs("period_ns=%f", period_ns));
    period25_ps = int'(period_ns * 1000.0);
    high25_ps = (period25_ps + 1) / 2;
    if (test_name == "rate_switch") begin
      period25_ps = 854;
      high25_ps = 427;
    end
    rate_strap = (test_name == "time10");
    tb_rate = rate_strap;
    phase25_ps = $urandom_range(period25_ps, 10);
    phase10_ps = $urandom_range(period10_ps, 10);
    phaseh_ps = $urandom_range(HCLK_PS, 10);

    fork
      begin
        #(watchdog_ps);
        fail("watchdog: the run did not end");
        $finish;
      end
    join_none

    start_bench();
    case (test_name)
      "single":       test_single();
      "all_ports":    test_all_ports();
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "egress":       test_egress();
      "collisions":   test_collisions();
      "drops":        test_drops();
      "time":         test_time();
      "time10":       test_time10();
      "rate_switch":  test_rate_switch();
      "resets":       test_resets();
      "ahb":          test_ahb();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
