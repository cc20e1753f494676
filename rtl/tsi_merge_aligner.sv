module tsi_merge_aligner #(
  parameter int MERGE_INDEX = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [4:0] unit,
  input  logic frame_valid,
  input  logic [1:0] frame_port,
  input  logic [3:0] frame_remainder,
  input  logic [7:0] frame_lines,
  input  logic [47:0] frame_seconds,
  input  logic [29:0] frame_nanoseconds,
  input  logic [15:0] frame_fraction,
  input  logic frame_fcs_good,
  output logic frame_pop,
  input  logic [3:0] line_ready,
  input  logic [3:0][127:0] line_data,
  output logic [3:0] line_take,
  output logic word_valid,
  output logic word_sop,
  output logic word_eop,
  output logic [3:0] word_empty,
  output logic [127:0] word_data,
  output logic busy
);

  // crc-32 constants
  // Matrices are flat vectors with one row of 128 or 32 taps for each crc
  // bit, because packed array parameters are not read by every simulator.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [127:0] chunk, input int count);
    logic [31:0] crc;
    crc = state;
    for (int index = 0; index < count; index++) begin
      crc = crc ^ {24'd0, chunk[127 - 8 * index -: 8]};
      for (int step = 0; step < 8; step++) begin
        crc = crc[0] ? (crc >> 1) ^ POLYNOMIAL : crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [32*128-1:0] data_matrix();
    logic [32*128-1:0] rows;
    logic [31:0] column;
    for (int index = 0; index < 128; index++) begin
      column = crc_advance(32'd0, 128'd1 << index, 16);
      for (int row = 0; row < 32; row++) begin
        rows[128 * row + index] = column[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] rows;
    logic [31:0] column;
    for (int index = 0; index < 32; index++) begin
      column = crc_advance(32'd1 << index, 128'd0, 16);
      for (int row = 0; row < 32; row++) begin
        rows[32 * row + index] = column[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [16*32-1:0] initial_table();
    logic [16*32-1:0] values;
    for (int offset = 0; offset < 16; offset++) begin
      values[32 * offset +: 32] = crc_advance(32'hFFFFFFFF, 128'd0, offset);
    end
    return values;
  endfunction

  localparam logic [32*128-1:0] CHUNK_ROWS = data_matrix();
  localparam logic [32*32-1:0] STATE_ROWS = state_matrix();

  // The crc stream is realigned so that its last chunk is exactly the trailer.
  // The first chunk then starts with 16 - offset zero bytes, which the preset
  // absorbs: the state after offset zero bytes from all ones.
  localparam logic [16*32-1:0] INITIAL_CRC = initial_table();

  function automatic logic [31:0] apply_data(input logic [127:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(CHUNK_ROWS[128 * row +: 128] & value);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_state(input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(STATE_ROWS[32 * row +: 32] & value);
    end
    return result;
  endfunction

  logic [3:0] next_offset;
  logic [127:0] next_trailer;
  logic [15:0] next_low;

  logic frame_load;
  logic active;
  logic finish;
  logic first;
  logic streaming;
  logic [7:0] left;
  logic [3:0] port_select;
  logic wide;
  logic load_data;
  logic load_trailer;
  logic [3:0] offset;
  logic [3:0] empty;
  logic [15:0] low;
  logic [127:0] trailer;
  logic [31:0] initial_crc;
  logic data_clk;
  logic trailer_clk;

  logic [127:0] line;
  logic take;
  logic emit;
  logic line_clk;

  logic l_valid;
  logic l_first;
  logic l_finish;
  logic l_chunk;
  logic l_before_trailer;
  logic l_at_trailer;
  logic l_after_one;
  logic l_after_two;
  logic [127:0] l_line;
  logic [127:0] l_previous;

  logic [15:0] fcs_lane;
  logic [127:0] word;
  logic [127:0] funnel_high;
  logic [127:0] funnel_low;
  logic [255:0] funnel;

  logic a_valid;
  logic a_sop;
  logic a_eop;
  logic [3:0] a_empty;
  logic a_chunk;
  logic a_first;
  logic a_after_two;
  logic [127:0] a_word;
  logic [127:0] a_chunk_data;
  logic [15:0] a_fcs_lane;
  logic [3:0] a_offset;
  logic [31:0] a_initial_crc;
  logic a_clk;

  logic [15:0][3:0] fcs_select;
  logic [15:0][3:0] fcs_select_next;
  logic [15:0][3:0] fcs_select_held;

  logic b_valid;
  logic b_sop;
  logic b_eop;
  logic [3:0] b_empty;
  logic b_chunk;
  logic b_first;
  logic [127:0] b_word;
  logic [31:0] b_chunk_crc;
  logic [15:0][3:0] b_fcs_select_next;
  logic [15:0][3:0] b_fcs_select_held;
  logic b_clk;

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [127:0] fcs_word;
  logic word_clk;

  // next frame
  assign next_offset = frame_remainder - 4'd4;
  assign next_trailer = {frame_seconds, 2'b00, frame_nanoseconds, frame_fraction, unit, 1'(MERGE_INDEX), frame_port, 7'd0, frame_fcs_good, 16'd0};

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      next_low[index] = 4'(index) < next_offset;
    end
  end

  // frame registers
  // The word counters load at once, the byte placement one cycle later and
  // the rotated trailer one more cycle later, each from the queue head, which
  // is popped only then. A frame is at least four lines long, so its first
  // word reaches the placement after the load and its trailer after the
  // rotation, while the previous frame's last word has already passed both.
  assign finish = active && !streaming;
  assign frame_load = frame_valid && (!active || finish);
  assign frame_pop = load_trailer;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      streaming <= 1'b0;
      load_data <= 1'b0;
      load_trailer <= 1'b0;
    end else begin
      active <= frame_load || active && !finish;
      streaming <= frame_load || streaming && !(take && left == 8'd1);
      load_data <= frame_load;
      load_trailer <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_load) begin
      left <= frame_lines;
      first <= 1'b1;
      port_select <= 4'b0001 << frame_port;
      wide <= next_offset > 4'd12;
    end else begin
      left <= left - 8'(take);
      first <= first && !emit;
    end
  end

  tsi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    offset <= next_offset;
    empty <= 4'd0 - frame_remainder;
    low <= next_low;
    initial_crc <= INITIAL_CRC[32 * next_offset +: 32];
  end

  tsi_clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      (load_trailer),
    .test_enable (test_enable),
    .gated_clk   (trailer_clk)
  );

  always_ff @(posedge trailer_clk) begin
    trailer <= 128'({next_trailer, next_trailer} >> {offset, 3'b000});
  end

  // word position in the frame
  // left counts the words still to come after this one, so the trailer lands
  // one word later when its 16 bytes wrap past a line end (wide). The port is
  // kept one-hot, so each select gates only its own holding buffer's lines.
  always_comb begin
    line = '0;
    for (int index = 0; index < 4; index++) begin
      line |= {128{port_select[index]}} & line_data[index];
    end
  end

  assign line_take = {4{streaming}} & line_ready & port_select;
  assign take = line_take != 4'd0;
  assign emit = take || finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    l_first <= first;
    l_finish <= finish;
    l_chunk <= left >= 8'(wide);
    l_before_trailer <= left > 8'd1 + 8'(wide);
    l_at_trailer <= left == 8'd1 + 8'(wide);
    l_after_one <= left == 8'(wide);
    l_after_two <= wide && left == 8'd0;
  end

  // taken lines
  tsi_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    l_line <= line;
    l_previous <= l_line;
  end

  // trailer insertion
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      fcs_lane[index] = l_after_one && !low[index] || l_after_two && low[index];
      if (l_before_trailer || l_at_trailer && low[index]) begin
        word[127 - 8 * index -: 8] = l_line[127 - 8 * index -: 8];
      end else if (l_at_trailer || l_after_one && low[index]) begin
        word[127 - 8 * index -: 8] = trailer[127 - 8 * index -: 8];
      end else begin
        word[127 - 8 * index -: 8] = 8'd0;
      end
    end
  end

  // crc chunk ending at the current line, or the trailer itself
  // Rotating the stored trailer left by the offset undoes its placement, so
  // the funnel also yields the plain trailer for the last chunk.
  assign funnel_high = l_after_one ? trailer : (l_first ? 128'd0 : l_previous);
  assign funnel_low = l_after_one ? trailer : l_line;
  assign funnel = {funnel_high, funnel_low} << {offset, 3'b000};

  // stage a
  tsi_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (l_valid),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_sop <= l_first;
    a_eop <= l_finish;
    a_empty <= l_finish ? empty : 4'd0;
    a_chunk <= l_chunk;
    a_first <= l_first;
    a_after_two <= l_after_two;
    a_word <= word;
    a_chunk_data <= funnel[255:128];
    a_fcs_lane <= fcs_lane;
    a_offset <= offset;
    a_initial_crc <= l_first ? initial_crc : 32'd0;
  end

  // fcs byte placement
  // Each lane gets a one-hot choice of fcs byte, from the new crc step or
  // from the crc register, so that stage c only ors the chosen byte into a
  // lane that the word leaves zero.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [3:0] distance;
      distance = 4'(index) - a_offset;
      for (int part = 0; part < 4; part++) begin
        fcs_select[index][part] = a_fcs_lane[index] && distance == 4'(part);
      end
    end
  end

  assign fcs_select_next = a_after_two ? '0 : fcs_select;
  assign fcs_select_held = a_after_two ? fcs_select : '0;

  // stage b
  tsi_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_sop <= a_sop;
    b_eop <= a_eop;
    b_empty <= a_empty;
    b_chunk <= a_chunk;
    b_first <= a_first;
    b_word <= a_word;
    b_chunk_crc <= apply_data(a_chunk_data) ^ a_initial_crc;
    b_fcs_select_next <= fcs_select_next;
    b_fcs_select_held <= fcs_select_held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      a_valid <= l_valid;
      b_valid <= a_valid;
      word_valid <= b_valid;
    end
  end

  // stage c
  // The word that ends the trailer also carries the first fcs bytes, so they
  // are taken from the crc step of the trailer in the same cycle. Bytes that
  // wrap into one more word come from the crc register.
  assign crc_next = (b_first ? 32'd0 : apply_state(crc)) ^ b_chunk_crc;

  always_ff @(posedge clk) begin
    if (b_valid && b_chunk) begin
      crc <= crc_next;
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [7:0] fcs_byte;
      fcs_byte = 8'd0;
      for (int part = 0; part < 4; part++) begin
        fcs_byte |= {8{b_fcs_select_next[index][part]}} & ~crc_next[8 * part +: 8];
        fcs_byte |= {8{b_fcs_select_held[index][part]}} & ~crc[8 * part +: 8];
      end
      fcs_word[127 - 8 * index -: 8] = b_word[127 - 8 * index -: 8] | fcs_byte;
    end
  end

  // output word
  // The word is registered once more before it spreads to the sixteen fifo
  // entries and the bypass, to keep that fanout out of the crc path.
  tsi_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_sop <= b_sop;
    word_eop <= b_eop;
    word_empty <= b_empty;
    word_data <= fcs_word;
  end

  assign busy = active || l_valid || a_valid || b_valid || word_valid;

  // checks
  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  streaming_flag: assert property (@(posedge clk) disable iff (reset || !reset_seen) streaming == (active && left != 8'd0));

endmodule
