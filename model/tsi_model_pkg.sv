package tsi_model_pkg;

  localparam int PORTS = 8;
  localparam int MERGES = 2;
  localparam int PORTS_PER_MERGE = 4;
  localparam int DESC_DEPTH = 4;
  localparam int BUFFER_LINES = 256;
  localparam int LINE_BYTES = 16;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 2048;
  localparam int TRAILER_BYTES = 16;
  localparam int EGRESS_FIFO_WORDS = 16;
  localparam int ORDER_MARGIN_CYCLES = 24;
  localparam int OFFSET_DELAY_CYCLES = 8;
  localparam longint STEP_LIMIT_NS = 999_999_000;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // header byte of every generated frame, with the port in bits 2:0
  localparam byte unsigned FRAME_TAG = 8'hC0;

  typedef byte unsigned bytes_t[$];

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_UNIT        = 12'h004;
  localparam logic [11:0] REG_RATE_CTRL   = 12'h008;
  localparam logic [11:0] REG_RATE_STATUS = 12'h00C;
  localparam logic [11:0] REG_INC25_NS    = 12'h010;
  localparam logic [11:0] REG_INC25_FRAC  = 12'h014;
  localparam logic [11:0] REG_INC10_NS    = 12'h018;
  localparam logic [11:0] REG_INC10_FRAC  = 12'h01C;
  localparam logic [11:0] REG_TIME_SEC_LO = 12'h020;
  localparam logic [11:0] REG_TIME_SEC_HI = 12'h024;
  localparam logic [11:0] REG_TIME_NS     = 12'h028;
  localparam logic [11:0] REG_TIME_FRAC   = 12'h02C;
  localparam logic [11:0] REG_STEP        = 12'h030;
  localparam logic [11:0] REG_LOAD_SEC_LO = 12'h034;
  localparam logic [11:0] REG_LOAD_SEC_HI = 12'h038;
  localparam logic [11:0] REG_LOAD_FRAC   = 12'h03C;
  localparam logic [11:0] REG_LOAD_NS     = 12'h040;
  localparam logic [11:0] REG_TIME_STATUS = 12'h044;
  localparam logic [11:0] REG_PPS_STATUS  = 12'h048;
  localparam logic [11:0] REG_PPS_SEC_LO  = 12'h04C;
  localparam logic [11:0] REG_PPS_SEC_HI  = 12'h050;
  localparam logic [11:0] REG_PPS_NS      = 12'h054;
  localparam logic [11:0] REG_PPS_FRAC    = 12'h058;
  localparam logic [11:0] REG_PORT_BASE   = 12'h100;
  localparam logic [11:0] REG_MERGE_BASE  = 12'h200;

  localparam logic [11:0] PORT_OFFSET      = 12'h00;
  localparam logic [11:0] PORT_FRAMES      = 12'h04;
  localparam logic [11:0] PORT_FCS_ERRORS  = 12'h08;
  localparam logic [11:0] PORT_DROP_QUEUE  = 12'h0C;
  localparam logic [11:0] PORT_DROP_BUFFER = 12'h10;
  localparam logic [11:0] PORT_DROP_LENGTH = 12'h14;

  localparam logic [31:0] ID_VALUE = 32'h54534901;
  localparam logic [7:0]  INC25_NS_RESET = 8'h00;
  localparam logic [31:0] INC25_FRAC_RESET = 32'hDA740DA7;
  localparam logic [7:0]  INC10_NS_RESET = 8'h01;
  localparam logic [31:0] INC10_FRAC_RESET = 32'h9999999A;

  typedef enum int {
    REG_NONE,
    REG_RW,
    REG_RO,
    REG_W1C,
    REG_COUNTER
  } reg_kind_e;

  function automatic logic [11:0] port_reg(int port, logic [11:0] offset);
    return REG_PORT_BASE + 12'(port * 32) + offset;
  endfunction

  function automatic logic [11:0] merge_reg(int merge);
    return REG_MERGE_BASE + 12'(merge * 32);
  endfunction

  function automatic reg_kind_e reg_kind(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return REG_NONE;
    if (address >= REG_PORT_BASE && address < REG_MERGE_BASE) begin
      case (address[4:0])
        5'h00:   return REG_RW;
        5'h04, 5'h08, 5'h0C, 5'h10, 5'h14: return REG_COUNTER;
        default: return REG_NONE;
      endcase
    end
    if (address == merge_reg(0) || address == merge_reg(1))
      return REG_COUNTER;
    case (address)
      REG_UNIT, REG_RATE_CTRL, REG_INC25_NS, REG_INC25_FRAC, REG_INC10_NS, REG_INC10_FRAC,
      REG_STEP, REG_LOAD_SEC_LO, REG_LOAD_SEC_HI, REG_LOAD_FRAC, REG_LOAD_NS:
        return REG_RW;
      REG_TIME_STATUS:
        return REG_W1C;
      REG_ID, REG_RATE_STATUS, REG_TIME_SEC_LO, REG_TIME_SEC_HI, REG_TIME_NS, REG_TIME_FRAC,
      REG_PPS_STATUS, REG_PPS_SEC_LO, REG_PPS_SEC_HI, REG_PPS_NS, REG_PPS_FRAC:
        return REG_RO;
      default:
        return REG_NONE;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] address);
    case (address)
      REG_UNIT:        return 32'h0000_001F;
      REG_RATE_CTRL:   return 32'h0000_0001;
      REG_INC25_NS:    return 32'h0000_00FF;
      REG_INC10_NS:    return 32'h0000_00FF;
      REG_LOAD_SEC_HI: return 32'h0000_FFFF;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(logic [11:0] address, logic strap);
    case (address)
      REG_ID:         return ID_VALUE;
      REG_RATE_CTRL:  return {31'd0, strap};
      REG_INC25_NS:   return {24'd0, INC25_NS_RESET};
      REG_INC25_FRAC: return INC25_FRAC_RESET;
      REG_INC10_NS:   return {24'd0, INC10_NS_RESET};
      REG_INC10_FRAC: return INC10_FRAC_RESET;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic bit is_offset_reg(logic [11:0] address);
    return address >= REG_PORT_BASE && address < REG_MERGE_BASE && address[4:0] == 5'h00;
  endfunction

  function automatic bit reg_value_in_range(logic [11:0] address, logic [31:0] value);
    logic signed [31:0] signed_value;
    signed_value = value;
    if (address == REG_STEP)
      return longint'(signed_value) >= -STEP_LIMIT_NS && longint'(signed_value) <= STEP_LIMIT_NS;
    if (is_offset_reg(address))
      return signed_value > -1000000000 && signed_value < 1000000000;
    if (address == REG_LOAD_NS)
      return value < 32'd1000000000;
    return 1;
  endfunction

  // Ethernet CRC-32

  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] frame_crc(bytes_t data, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = crc32_step(crc, data[i]);
    return ~crc;
  endfunction

  function automatic void append_fcs(ref bytes_t data);
    logic [31:0] crc;
    crc = frame_crc(data, data.size());
    for (int i = 0; i < 4; i++)
      data.push_back(crc[8*i +: 8]);
  endfunction

  function automatic bit fcs_good(bytes_t data);
    int count;
    logic [31:0] crc;
    count = data.size();
    if (count < 4)
      return 0;
    crc = frame_crc(data, count - 4);
    return {data[count-1], data[count-2], data[count-3], data[count-4]} == crc;
  endfunction

  // time values, in units of 2^-32 ns, modulo 2^48 seconds

  typedef logic [127:0] tval_t;
  typedef logic signed [127:0] tdiff_t;

  localparam tval_t NS_PER_SEC = 128'd1000000000;
  localparam tval_t UNITS_PER_NS = 128'd1 << 32;
  localparam tval_t TIME_MODULUS = ((128'd1 << 48) * NS_PER_SEC) << 32;
  localparam tval_t STAMP_LSB = 128'd1 << 16;
  // stamps known only this loosely take no part in the order check (10 ns)
  localparam tval_t ORDER_TOLERANCE_LIMIT = (128'd10 << 32);

  function automatic tval_t time_make(logic [47:0] sec, logic [31:0] ns, logic [31:0] frac);
    return ((tval_t'(sec) * NS_PER_SEC + tval_t'(ns)) << 32) | tval_t'(frac);
  endfunction

  function automatic logic [47:0] time_sec(tval_t value);
    return 48'((value >> 32) / NS_PER_SEC);
  endfunction

  function automatic logic [29:0] time_ns(tval_t value);
    return 30'((value >> 32) % NS_PER_SEC);
  endfunction

  function automatic logic [31:0] time_frac(tval_t value);
    return value[31:0];
  endfunction

  function automatic tval_t time_add(tval_t value, tval_t delta);
    return (value % TIME_MODULUS + delta % TIME_MODULUS) % TIME_MODULUS;
  endfunction

  function automatic tval_t time_sub(tval_t value, tval_t delta);
    return (value % TIME_MODULUS + TIME_MODULUS - delta % TIME_MODULUS) % TIME_MODULUS;
  endfunction

  function automatic tval_t time_add_ns(tval_t value, longint ns);
    if (ns >= 0)
      return time_add(value, tval_t'(ns) << 32);
    return time_sub(value, tval_t'(-ns) << 32);
  endfunction

  function automatic tval_t time_add_signed(tval_t value, tdiff_t delta);
    if (delta >= 0)
      return time_add(value, tval_t'(delta));
    return time_sub(value, tval_t'(-delta));
  endfunction

  // a - b, taken in the half of the modulus around zero
  function automatic tdiff_t time_diff(tval_t a, tval_t b);
    tval_t difference;
    difference = time_sub(a, b);
    if (difference > TIME_MODULUS / 2)
      return tdiff_t'(difference) - tdiff_t'(TIME_MODULUS);
    return tdiff_t'(difference);
  endfunction

  function automatic tval_t time_times(tval_t increment, longint count);
    if (count >= 0)
      return (increment * tval_t'(count)) % TIME_MODULUS;
    return time_sub(0, (increment * tval_t'(-count)) % TIME_MODULUS);
  endfunction

  function automatic tval_t increment_value(logic [7:0] ns, logic [31:0] frac);
    return {88'd0, ns, frac};
  endfunction

  function automatic real units_to_ps(tdiff_t units);
    longint whole;
    whole = longint'(units);
    return real'(whole) * 1000.0 / 4294967296.0;
  endfunction

  function automatic tval_t ps_to_units(longint ps);
    return (tval_t'(ps) << 32) / 1000;
  endfunction

  function automatic string time_text(tval_t value);
    return $sformatf("%0d.%09d+%08h", time_sec(value), time_ns(value), time_frac(value));
  endfunction

  // the stamp as the trailer carries it, with the fraction cut to 16 bits
  function automatic tval_t stamp_key(tval_t value);
    return value >> 16;
  endfunction

  // time counter: linear between events, with an estimate while the exact phase is unknown

  class tsi_time_model;
    bit     locked;
    longint anchor_cycle;
    longint anchor_ps;
    tval_t  anchor_value;
    tval_t  increment;
    longint period_ps;
    bit     estimate_valid;
    longint estimate_ps;
    tval_t  estimate_value;
    tval_t  estimate_tolerance;
    longint step_ns;
    bit     step_applied;
    longint step_from_cycle;
    longint step_until_cycle;

    function new();
      locked = 0;
      anchor_cycle = 0;
      anchor_ps = 0;
      anchor_value = 0;
      increment = increment_value(INC25_NS_RESET, INC25_FRAC_RESET);
      period_ps = 853;
      estimate_valid = 0;
      estimate_ps = 0;
      estimate_value = 0;
      estimate_tolerance = 0;
      step_ns = 0;
      step_applied = 0;
      step_from_cycle = -NEVER;
      step_until_cycle = -NEVER;
    endfunction

    function tsi_time_model copy();
      tsi_time_model other;
      other = new();
      other.locked = locked;
      other.anchor_cycle = anchor_cycle;
      other.anchor_ps = anchor_ps;
      other.anchor_value = anchor_value;
      other.increment = increment;
      other.period_ps = period_ps;
      other.estimate_valid = estimate_valid;
      other.estimate_ps = estimate_ps;
      other.estimate_value = estimate_value;
      other.estimate_tolerance = estimate_tolerance;
      other.step_ns = step_ns;
      other.step_applied = step_applied;
      other.step_from_cycle = step_from_cycle;
      other.step_until_cycle = step_until_cycle;
      return other;
    endfunction

    function void relock(longint cycle, longint edge_ps, tval_t value);
      locked = 1;
      anchor_cycle = cycle;
      anchor_ps = edge_ps;
      anchor_value = value;
      estimate_valid = 0;
    endfunction

    function void restart(longint cycle, longint edge_ps, tval_t inc, longint period);
      increment = inc;
      period_ps = period;
      step_ns = 0;
      step_from_cycle = -NEVER;
      step_until_cycle = -NEVER;
      relock(cycle, edge_ps, 0);
    endfunction

    function tval_t at_cycle(longint cycle);
      return time_add(anchor_value, time_times(increment, cycle - anchor_cycle));
    endfunction

    // the counter's value at a time between edges, linear in time
    function tval_t at_ps(longint t);
      longint delta;
      tval_t units;
      delta = t - anchor_ps;
      if (delta >= 0) begin
        units = (increment * tval_t'(delta)) / tval_t'(period_ps);
        return time_add(anchor_value, units);
      end
      units = (increment * tval_t'(-delta)) / tval_t'(period_ps);
      return time_sub(anchor_value, units);
    endfunction

    // whole cycles since the anchor for a time, rounded down
    function longint cycle_at_ps(longint t);
      longint delta;
      delta = t - anchor_ps;
      if (delta >= 0)
        return anchor_cycle + delta / period_ps;
      return anchor_cycle - (-delta + period_ps - 1) / period_ps;
    endfunction

    function void unlock(longint t, tval_t value, tval_t tolerance);
      locked = 0;
      estimate_valid = 1;
      estimate_ps = t;
      estimate_value = value;
      estimate_tolerance = tolerance;
    endfunction

    function void forget();
      locked = 0;
      estimate_valid = 0;
    endfunction

    function tval_t estimate_at(longint t);
      longint delta;
      tval_t units;
      delta = t - estimate_ps;
      if (delta >= 0) begin
        units = (increment * tval_t'(delta)) / tval_t'(period_ps);
        return time_add(estimate_value, units);
      end
      units = (increment * tval_t'(-delta)) / tval_t'(period_ps);
      return time_sub(estimate_value, units);
    endfunction

    function void step(longint ns);
      anchor_value = time_add_ns(anchor_value, ns);
      estimate_value = time_add_ns(estimate_value, ns);
    endfunction

    // stamps in the window of a step write may carry the time before or after it
    function void step_requested(longint ns, longint request_cycle);
      step_ns = ns;
      step_applied = 0;
      step_from_cycle = request_cycle;
      step_until_cycle = NEVER;
    endfunction

    function void step_done(longint done_cycle);
      step(step_ns);
      step_applied = 1;
      step_until_cycle = done_cycle + OFFSET_DELAY_CYCLES;
    endfunction

    function void step_refused();
      step_ns = 0;
      step_from_cycle = -NEVER;
      step_until_cycle = -NEVER;
    endfunction

    // counter values a stamp taken at this cycle may hold, from the time at that cycle as the model has it
    function void step_candidates(longint sop_cycle, tval_t value, ref tval_t candidates[$]);
      tval_t old_value;
      tval_t new_value;
      candidates.delete();
      old_value = step_applied ? time_add_ns(value, -step_ns) : value;
      new_value = step_applied ? value : time_add_ns(value, step_ns);
      if (step_from_cycle == -NEVER || sop_cycle >= step_until_cycle) begin
        candidates.push_back(new_value);
      end else if (sop_cycle < step_from_cycle) begin
        candidates.push_back(old_value);
      end else begin
        candidates.push_back(old_value);
        if (step_ns != 0)
          candidates.push_back(new_value);
      end
    endfunction

    function void set_increment(tval_t inc, longint period);
      increment = inc;
      period_ps = period;
    endfunction
  endclass

  typedef enum int {
    FATE_OPEN,
    FATE_ACCEPT,
    FATE_DROP_LENGTH,
    FATE_DROP_QUEUE,
    FATE_DROP_BUFFER,
    FATE_DISCARD,
    FATE_EITHER
  } fate_e;

  function automatic string fate_text(fate_e fate);
    case (fate)
      FATE_OPEN:        return "open";
      FATE_ACCEPT:      return "accepted";
      FATE_DROP_LENGTH: return "length drop";
      FATE_DROP_QUEUE:  return "queue drop";
      FATE_DROP_BUFFER: return "buffer drop";
      FATE_EITHER:      return "stored or dropped";
      default:          return "discarded";
    endcase
  endfunction

  class tsi_frame;
    int     port;
    int     seq;
    bytes_t data;
    bit     fcs_ok;
    fate_e  planned;
    fate_e  fate;
    fate_e  free_reason;
    bit     cut;
    bit     single_word;
    bit     measure_latency;
    longint sop_cycle;
    longint eop_cycle;
    longint take_ps;
    tval_t  stamp_center[$];
    tval_t  stamp_tolerance[$];
    bit     received;
    tval_t  got_stamp;
    longint first_cycle;
    longint last_cycle;

    function new(int port_number, int number);
      port = port_number;
      seq = number;
      fcs_ok = 1;
      planned = FATE_ACCEPT;
      fate = FATE_OPEN;
      free_reason = FATE_DROP_QUEUE;
      cut = 0;
      single_word = 0;
      measure_latency = 0;
      sop_cycle = -1;
      eop_cycle = -1;
      take_ps = 0;
      received = 0;
      got_stamp = 0;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function int length();
      return data.size();
    endfunction

    function int lines();
      return (data.size() + LINE_BYTES - 1) / LINE_BYTES;
    endfunction

    function bit length_ok();
      return !single_word && data.size() >= MIN_LENGTH && data.size() <= MAX_LENGTH;
    endfunction

    function bit undecided();
      return fate == FATE_EITHER;
    endfunction

    // a queue or buffer drop that is free near a change of aggM_ready
    function void may_drop(fate_e reason);
      planned = FATE_EITHER;
      free_reason = reason;
    endfunction

    function void expect_stamp(tval_t center, tval_t tolerance);
      foreach (stamp_center[i])
        if (stamp_center[i] == center && stamp_tolerance[i] == tolerance)
          return;
      stamp_center.push_back(center);
      stamp_tolerance.push_back(tolerance);
    endfunction

    // a received stamp covers [stamp, stamp + 2^16) of the counter's units
    function bit stamp_matches(tval_t stamp);
      tdiff_t low, high;
      foreach (stamp_center[i]) begin
        low = -tdiff_t'(stamp_tolerance[i]);
        high = tdiff_t'(stamp_tolerance[i]) + tdiff_t'(STAMP_LSB) - 1;
        if (time_diff(stamp_center[i], stamp) >= low && time_diff(stamp_center[i], stamp) <= high)
          return 1;
      end
      return 0;
    endfunction

    function bit stamp_exact();
      foreach (stamp_tolerance[i])
        if (stamp_tolerance[i] != 0)
          return 0;
      return stamp_center.size() > 0;
    endfunction

    // the latest stamp the frame can carry, compared as the merge compares stamps (unsigned, without
    // wrap), and none when a candidate's range crosses the end of the seconds field
    function bit stamp_latest(output tval_t latest);
      latest = 0;
      foreach (stamp_center[i]) begin
        if (stamp_center[i] + stamp_tolerance[i] >= TIME_MODULUS)
          return 0;
        if (stamp_center[i] + stamp_tolerance[i] > latest)
          latest = stamp_center[i] + stamp_tolerance[i];
      end
      return 1;
    endfunction

    function string describe();
      return $sformatf("port %0d frame %0d (%0d bytes, sop cycle %0d, eop cycle %0d)", port, seq, data.size(), sop_cycle, eop_cycle);
    endfunction
  endclass

  // egress frame: the frame without its FCS, the trailer and a new FCS

  function automatic bytes_t trailer_bytes(tval_t stamp, logic [4:0] unit, int port, bit fcs_ok);
    bytes_t trailer;
    logic [47:0] sec;
    logic [31:0] ns;
    logic [31:0] frac;
    sec = time_sec(stamp);
    ns = {2'b00, time_ns(stamp)};
    frac = time_frac(stamp);
    for (int i = 5; i >= 0; i--)
      trailer.push_back(sec[8*i +: 8]);
    for (int i = 3; i >= 0; i--)
      trailer.push_back(ns[8*i +: 8]);
    trailer.push_back(frac[31:24]);
    trailer.push_back(frac[23:16]);
    trailer.push_back({unit, 3'(port)});
    trailer.push_back({7'd0, fcs_ok});
    trailer.push_back(8'd0);
    trailer.push_back(8'd0);
    return trailer;
  endfunction

  function automatic bytes_t egress_bytes(bytes_t frame, tval_t stamp, logic [4:0] unit, int port, bit fcs_ok);
    bytes_t egress;
    bytes_t trailer;
    for (int i = 0; i < frame.size() - 4; i++)
      egress.push_back(frame[i]);
    trailer = trailer_bytes(stamp, unit, port, fcs_ok);
    foreach (trailer[i])
      egress.push_back(trailer[i]);
    append_fcs(egress);
    return egress;
  endfunction

  function automatic int egress_words(int length);
    return (length + TRAILER_BYTES + 15) / 16;
  endfunction

  function automatic int egress_empty(int length);
    return (16 - length % 16) % 16;
  endfunction

  // one ingress port: counters, committed frames not yet sent, offset

  class tsi_port_model;
    int          index;
    int unsigned frames;
    int unsigned fcs_errors;
    int unsigned drop_queue;
    int unsigned drop_buffer;
    int unsigned drop_length;
    tsi_frame    expected[$];
    int          pending_lines;
    tsi_frame    open_frame;
    longint      offset_now;
    longint      offset_before;
    longint      offset_from_cycle;
    longint      offset_until_cycle;

    function new(int port_number);
      index = port_number;
      reset();
    endfunction

    function void reset();
      frames = 0;
      fcs_errors = 0;
      drop_queue = 0;
      drop_buffer = 0;
      drop_length = 0;
      expected.delete();
      pending_lines = 0;
      open_frame = null;
      offset_now = 0;
      offset_before = 0;
      offset_from_cycle = 0;
      offset_until_cycle = 0;
    endfunction

    // the waiting frame whose sequence number the header carries, modulo 2^16
    function tsi_frame find(int seq);
      foreach (expected[i])
        if ((expected[i].seq & 16'hFFFF) == seq)
          return expected[i];
      return null;
    endfunction

    // a frame is certain to be taken if every committed frame still waiting could hold an entry and its lines
    function bit room_for(int lines);
      return expected.size() < DESC_DEPTH && pending_lines + lines <= BUFFER_LINES;
    endfunction

    function void offset_requested(longint value, longint request_cycle);
      offset_before = offset_now;
      offset_now = value;
      offset_from_cycle = request_cycle;
      offset_until_cycle = NEVER;
    endfunction

    function void offset_done(longint done_cycle);
      offset_until_cycle = done_cycle + OFFSET_DELAY_CYCLES;
    endfunction

    function void offset_refused();
      offset_now = offset_before;
      offset_until_cycle = offset_from_cycle;
    endfunction

    function void offsets_for(longint sop_cycle, ref longint candidates[$]);
      candidates.delete();
      if (sop_cycle < offset_from_cycle) begin
        candidates.push_back(offset_before);
      end else if (sop_cycle >= offset_until_cycle) begin
        candidates.push_back(offset_now);
      end else begin
        candidates.push_back(offset_before);
        if (offset_now != offset_before)
          candidates.push_back(offset_now);
      end
    endfunction

    function void count_fate(tsi_frame frame);
      case (frame.fate)
        FATE_ACCEPT: begin
          frames++;
          if (!frame.fcs_ok)
            fcs_errors++;
        end
        FATE_DROP_LENGTH: drop_length++;
        FATE_DROP_QUEUE:  drop_queue++;
        FATE_DROP_BUFFER: drop_buffer++;
        default: ;
      endcase
    endfunction

    function void count(tsi_frame frame);
      count_fate(frame);
      if (frame.fate == FATE_ACCEPT || frame.fate == FATE_EITHER) begin
        expected.push_back(frame);
        pending_lines += frame.lines();
      end
    endfunction

    // one reason per frame, in the order of the frame handling table, and a cut frame keeps an
    // earlier length, queue or buffer drop
    function void decide(tsi_frame frame);
      if (frame.data.size() > MAX_LENGTH || (!frame.cut && !frame.length_ok()))
        frame.fate = FATE_DROP_LENGTH;
      else if (frame.planned == FATE_DROP_QUEUE)
        frame.fate = FATE_DROP_QUEUE;
      else if (frame.planned == FATE_DROP_BUFFER)
        frame.fate = FATE_DROP_BUFFER;
      else if (frame.cut)
        frame.fate = FATE_DROP_LENGTH;
      else
        frame.fate = frame.planned;
      count(frame);
    endfunction

    // an undecided frame was stored if it is sent
    function void settle(tsi_frame frame, bit stored);
      frame.fate = stored ? FATE_ACCEPT : frame.free_reason;
      count_fate(frame);
      if (!stored) begin
        foreach (expected[i])
          if (expected[i] == frame) begin
            expected.delete(i);
            break;
          end
        pending_lines -= frame.lines();
      end
    endfunction

    function int certain();
      int count;
      count = 0;
      foreach (expected[i])
        if (!expected[i].undecided())
          count++;
      return count;
    endfunction

    function int undecided_count();
      return expected.size() - certain();
    endfunction

    function int unsigned counter(logic [11:0] offset);
      case (offset)
        PORT_FRAMES:      return frames;
        PORT_FCS_ERRORS:  return fcs_errors;
        PORT_DROP_QUEUE:  return drop_queue;
        PORT_DROP_BUFFER: return drop_buffer;
        PORT_DROP_LENGTH: return drop_length;
        default:          return 0;
      endcase
    endfunction

    function void clear_counter(logic [11:0] offset);
      case (offset)
        PORT_FRAMES:      frames = 0;
        PORT_FCS_ERRORS:  fcs_errors = 0;
        PORT_DROP_QUEUE:  drop_queue = 0;
        PORT_DROP_BUFFER: drop_buffer = 0;
        PORT_DROP_LENGTH: drop_length = 0;
        default: ;
      endcase
    endfunction
  endclass

  // one merge: matches egress frames against the committed frames of its ports and checks their order

  class tsi_merge_model;
    int            index;
    tsi_port_model ports[PORTS_PER_MERGE];
    int unsigned   frames_out;
    logic [4:0]    unit;
    logic [4:0]    unit_before;
    longint        unit_from_cycle;
    longint        unit_until_cycle;
    bit            ready_held;
    bit            previous_valid;
    int            previous_port;
    longint        previous_first_cycle;
    longint        previous_last_cycle;
    longint        ready_low_cycle;
    int            latency_max;
    int            latency_count;
    int            order_checks;
    int            frames_checked;

    function new(int merge_number);
      index = merge_number;
      frames_out = 0;
      set_unit(0);
      latency_max = 0;
      latency_count = 0;
      order_checks = 0;
      frames_checked = 0;
      restart();
    endfunction

    function void restart();
      previous_valid = 0;
      previous_port = -1;
      previous_first_cycle = 0;
      previous_last_cycle = 0;
      ready_low_cycle = -1000000;
      ready_held = 1;
    endfunction

    function void set_unit(logic [4:0] value);
      unit = value;
      unit_before = value;
      unit_from_cycle = -NEVER;
      unit_until_cycle = -NEVER;
    endfunction

    function void unit_requested(logic [4:0] value, longint request_cycle);
      unit_before = unit;
      unit = value;
      unit_from_cycle = request_cycle;
      unit_until_cycle = NEVER;
    endfunction

    function void unit_done(longint done_cycle);
      unit_until_cycle = done_cycle + OFFSET_DELAY_CYCLES;
    endfunction

    function void unit_refused();
      set_unit(unit_before);
    endfunction

    // the old unit before the address phase and the new one for frames selected 8 cycles after
    // completion, where a frame is selected no earlier than 4 cycles after its eop
    function bit unit_allowed(logic [4:0] value, tsi_frame frame, longint first_move_cycle);
      if (first_move_cycle < unit_from_cycle)
        return value == unit_before;
      if (frame.eop_cycle + 4 >= unit_until_cycle)
        return value == unit;
      return value == unit || value == unit_before;
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (ports[i])
        count += ports[i].certain();
      return count;
    endfunction

    function int undecided();
      int count;
      count = 0;
      foreach (ports[i])
        count += ports[i].undecided_count();
      return count;
    endfunction

    // B never leaves before a waiting A of earlier stamp whose eop came ORDER_MARGIN_CYCLES
    // before the last word of the frame sent ahead of B
    function string check_order(int port, tval_t stamp);
      tsi_frame waiting;
      tval_t latest;
      // the rule holds with aggM_ready held high, counted from a cycle in which the merge was empty
      if (!previous_valid || !ready_held)
        return "";
      foreach (ports[i]) begin
        if (ports[i].index == port || ports[i].expected.size() == 0)
          continue;
        waiting = ports[i].expected[0];
        if (waiting.undecided())
          continue;
        // A reached the head of its queue only when the frame just sent left it, too late to compete
        if (waiting.port == previous_port)
          continue;
        if (waiting.eop_cycle > previous_last_cycle - ORDER_MARGIN_CYCLES)
          continue;
        // ready low lets the last read run ahead of the last word, so the margin holds only with ready high
        if (ready_low_cycle >= ((waiting.eop_cycle < previous_first_cycle) ? waiting.eop_cycle : previous_first_cycle) - 32)
          continue;
        if (waiting.stamp_center.size() == 0 || waiting.stamp_tolerance[0] > ORDER_TOLERANCE_LIMIT)
          continue;
        if (!waiting.stamp_latest(latest))
          continue;
        order_checks++;
        if (stamp_key(latest) < stamp_key(stamp) ||
            (waiting.stamp_exact() && stamp_key(latest) == stamp_key(stamp) && waiting.port < port))
          return $sformatf("merge %0d sent port %0d frame with stamp %s ahead of %s with stamp %s",
                           index, port, time_text(stamp), waiting.describe(), time_text(latest));
      end
      return "";
    endfunction

    function string waiting_text();
      string text;
      text = "";
      foreach (ports[i])
        if (ports[i].expected.size() != 0)
          text = {text, "; next ", ports[i].expected[0].describe()};
      return text;
    endfunction

    // one egress frame as it moved; returns an empty string when it is right
    function string check_frame(bytes_t got, int words, int empty, longint first_cycle, longint first_move_cycle,
                                longint last_cycle);
      int port;
      int seq;
      int length;
      int position;
      tsi_port_model source;
      tsi_frame frame;
      logic [47:0] sec;
      logic [31:0] ns;
      logic [15:0] frac;
      tval_t stamp;
      bytes_t expected;
      string order;

      if (got.size() < 8)
        return $sformatf("merge %0d sent a frame of %0d bytes", index, got.size());
      if ((got[0] & 8'hF8) != FRAME_TAG)
        return $sformatf("merge %0d sent a frame of %0d bytes with header %02h %02h %02h, not from any port%s", index, got.size(),
                         got[0], got[1], got[2], waiting_text());
      port = got[0] & 8'h07;
      seq = {got[1], got[2]};
      if (port / PORTS_PER_MERGE != index)
        return $sformatf("merge %0d sent frame %0d of port %0d", index, seq, port);
      source = ports[port % PORTS_PER_MERGE];
      while (source.expected.size() > 0 && source.expected[0].undecided() && (source.expected[0].seq & 16'hFFFF) != seq)
        source.settle(source.expected[0], 0);
      if (source.expected.size() == 0)
        return $sformatf("merge %0d sent frame %0d of port %0d, which has no frame waiting", index, seq, port);
      frame = source.expected[0];
      if ((frame.seq & 16'hFFFF) != seq)
        return $sformatf("merge %0d sent frame %0d of port %0d, expected %s", index, seq, port, frame.describe());

      length = frame.length();
      if (words != egress_words(length) || empty != egress_empty(length))
        return $sformatf("%s left in %0d words with empty %0d, expected %0d words with empty %0d",
                         frame.describe(), words, empty, egress_words(length), egress_empty(length));
      for (int i = 0; i < length - 4; i++)
        if (got[i] != frame.data[i])
          return $sformatf("%s egress byte %0d is %02h, expected %02h", frame.describe(), i, got[i], frame.data[i]);

      position = length - 4;
      sec = 0;
      ns = 0;
      for (int i = 0; i < 6; i++)
        sec = {sec[39:0], got[position + i]};
      for (int i = 0; i < 4; i++)
        ns = {ns[23:0], got[position + 6 + i]};
      frac = {got[position + 10], got[position + 11]};
      if (ns >= 32'd1000000000)
        return $sformatf("%s stamp nanoseconds %0d out of range", frame.describe(), ns);
      stamp = time_make(sec, ns, {frac, 16'h0000});
      if (!frame.stamp_matches(stamp))
        return $sformatf("%s stamp %s, expected %s within %0.1f ps", frame.describe(), time_text(stamp),
                         time_text(frame.stamp_center[0]), units_to_ps(tdiff_t'(frame.stamp_tolerance[0])));
      if (!unit_allowed(got[position + 12][7:3], frame, first_move_cycle))
        return $sformatf("%s carries unit %0d, expected %0d%s", frame.describe(), got[position + 12][7:3], unit,
                         unit == unit_before ? "" : $sformatf(" or %0d", unit_before));
      expected = egress_bytes(frame.data, stamp, got[position + 12][7:3], port, frame.fcs_ok);
      for (int i = position; i < expected.size(); i++)
        if (got[i] != expected[i])
          return $sformatf("%s egress byte %0d (%s) is %02h, expected %02h", frame.describe(), i,
                           i < position + TRAILER_BYTES ? "trailer" : "new FCS", got[i], expected[i]);

      order = check_order(port, stamp);
      if (order != "")
        return order;

      if (frame.undecided())
        source.settle(frame, 1);
      void'(source.expected.pop_front());
      source.pending_lines -= frame.lines();
      frames_out++;
      frames_checked++;
      frame.received = 1;
      frame.got_stamp = stamp;
      frame.first_cycle = first_cycle;
      frame.last_cycle = last_cycle;
      if (frame.measure_latency) begin
        latency_count++;
        if (first_cycle - frame.eop_cycle > latency_max)
          latency_max = int'(first_cycle - frame.eop_cycle);
      end
      previous_valid = 1;
      previous_port = port;
      previous_first_cycle = first_cycle;
      previous_last_cycle = last_cycle;
      return "";
    endfunction

    // a core reset empties the queues and buffers
    function void flush();
      foreach (ports[i]) begin
        ports[i].expected.delete();
        ports[i].pending_lines = 0;
      end
      restart();
    endfunction
  endclass

  // the whole block as software and the pins see it

  class tsi_model;
    tsi_port_model  ports[PORTS];
    tsi_merge_model merges[MERGES];
    tsi_time_model  clock;

    function new();
      for (int p = 0; p < PORTS; p++)
        ports[p] = new(p);
      for (int m = 0; m < MERGES; m++) begin
        merges[m] = new(m);
        for (int i = 0; i < PORTS_PER_MERGE; i++)
          merges[m].ports[i] = ports[m * PORTS_PER_MERGE + i];
      end
      clock = new();
    endfunction

    function void reset();
      foreach (ports[p])
        ports[p].reset();
      foreach (merges[m]) begin
        merges[m].flush();
        merges[m].frames_out = 0;
        merges[m].set_unit(0);
      end
    endfunction

    function void set_unit(logic [4:0] value);
      foreach (merges[m])
        merges[m].set_unit(value);
    endfunction

    function void unit_requested(logic [4:0] value, longint request_cycle);
      foreach (merges[m])
        merges[m].unit_requested(value, request_cycle);
    endfunction

    function void unit_done(longint done_cycle);
      foreach (merges[m])
        merges[m].unit_done(done_cycle);
    endfunction

    function void unit_refused();
      foreach (merges[m])
        merges[m].unit_refused();
    endfunction

    function int undecided();
      int count;
      count = 0;
      foreach (merges[m])
        count += merges[m].undecided();
      return count;
    endfunction

    // frames still undecided once the merges have gone quiet were dropped
    function void settle_all();
      foreach (ports[p])
        while (ports[p].undecided_count() > 0)
          foreach (ports[p].expected[i])
            if (ports[p].expected[i].undecided()) begin
              ports[p].settle(ports[p].expected[i], 0);
              break;
            end
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (merges[m])
        count += merges[m].pending();
      return count;
    endfunction

    // the stamp a frame must carry, from the counter at the edge that takes its sop word
    function void stamp_frame(tsi_frame frame);
      longint offsets[$];
      tval_t  centers[$];
      tval_t  center;
      tval_t  tolerance;
      ports[frame.port].offsets_for(frame.sop_cycle, offsets);
      if (clock.locked) begin
        center = clock.at_cycle(frame.sop_cycle + 1);
        tolerance = 0;
      end else if (clock.estimate_valid) begin
        center = clock.estimate_at(frame.take_ps);
        tolerance = clock.estimate_tolerance;
      end else begin
        center = 0;
        tolerance = TIME_MODULUS / 2;
      end
      clock.step_candidates(frame.sop_cycle, center, centers);
      foreach (centers[c])
        foreach (offsets[i])
          frame.expect_stamp(time_add_ns(centers[c], offsets[i]), tolerance);
    endfunction
  endclass

endpackage
