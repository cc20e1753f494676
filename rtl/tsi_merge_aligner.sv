module tsi_merge_aligner #(
  parameter int MERGE_INDEX = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [4:0] unit,
  input  logic frame_valid,
  input  logic [1:0] frame_port,
  input  logic [11:0] frame_length,
  input  logic [47:0] frame_seconds,
  input  logic [29:0] frame_nanoseconds,
  input  logic [15:0] frame_fraction,
  input  logic frame_fcs_good,
  output logic frame_load,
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
  logic [7:0] next_lines;
  logic [127:0] next_trailer;
  logic [127:0] next_trailer_rotated;
  logic [15:0] next_low;

  logic active;
  logic finish;
  logic first;
  logic [7:0] left;
  logic [1:0] port;
  logic [3:0] offset;
  logic wide;
  logic [3:0] empty;
  logic [15:0] low;
  logic [127:0] trailer;
  logic [31:0] initial_crc;
  logic frame_clk;

  logic [127:0] line;
  logic take;
  logic emit;
  logic before_trailer;
  logic at_trailer;
  logic after_one;
  logic after_two;
  logic [15:0] fcs_lane;
  logic [127:0] word;
  logic [127:0] previous;
  logic [127:0] funnel_high;
  logic [127:0] funnel_low;
  logic [255:0] funnel;
  logic line_clk;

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

  logic [15:0] fcs_position;
  logic [15:0][1:0] fcs_index;

  logic b_valid;
  logic b_sop;
  logic b_eop;
  logic [3:0] b_empty;
  logic b_chunk;
  logic b_first;
  logic b_after_two;
  logic [127:0] b_word;
  logic [31:0] b_chunk_crc;
  logic [15:0] b_fcs_position;
  logic [15:0][1:0] b_fcs_index;
  logic b_clk;

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] fcs;

  // next frame
  assign next_offset = frame_length[3:0] - 4'd4;
  assign next_lines = frame_length[11:4] + 8'(frame_length[3:0] != 4'd0);
  assign next_trailer = {frame_seconds, 2'b00, frame_nanoseconds, frame_fraction, unit, 1'(MERGE_INDEX), frame_port, 7'd0, frame_fcs_good, 16'd0};
  assign next_trailer_rotated = 128'({next_trailer, next_trailer} >> {next_offset, 3'b000});

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      next_low[index] = 4'(index) < next_offset;
    end
  end

  // frame registers
  assign finish = active && left == 8'd0;
  assign frame_load = frame_valid && (!active || finish);

  tsi_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    port <= frame_port;
    offset <= next_offset;
    wide <= next_offset > 4'd12;
    empty <= 4'd0 - frame_length[3:0];
    low <= next_low;
    trailer <= next_trailer_rotated;
    initial_crc <= INITIAL_CRC[32 * next_offset +: 32];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= frame_load || active && !finish;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_load) begin
      left <= next_lines;
      first <= 1'b1;
    end else begin
      left <= left - 8'(take);
      first <= first && !emit;
    end
  end

  // word position in the frame
  // left counts the words still to come after this one, so the trailer lands
  // one word later when its 16 bytes wrap past a line end (wide).
  assign line = line_data[port];
  assign take = active && left != 8'd0 && line_ready[port];
  assign emit = take || finish;
  assign line_take = {4{take}} & (4'b0001 << port);
  assign before_trailer = left > 8'd1 + 8'(wide);
  assign at_trailer = left == 8'd1 + 8'(wide);
  assign after_one = left == 8'(wide);
  assign after_two = wide && left == 8'd0;

  // trailer insertion
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      fcs_lane[index] = after_one && !low[index] || after_two && low[index];
      if (before_trailer || at_trailer && low[index]) begin
        word[127 - 8 * index -: 8] = line[127 - 8 * index -: 8];
      end else if (at_trailer || after_one && low[index]) begin
        word[127 - 8 * index -: 8] = trailer[127 - 8 * index -: 8];
      end else begin
        word[127 - 8 * index -: 8] = 8'd0;
      end
    end
  end

  // crc chunk ending at the current line, or the trailer itself
  // Rotating the stored trailer left by the offset undoes its placement, so
  // the funnel also yields the plain trailer for the last chunk.
  tsi_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    previous <= line;
  end

  assign funnel_high = after_one ? trailer : (first ? 128'd0 : previous);
  assign funnel_low = after_one ? trailer : line;
  assign funnel = {funnel_high, funnel_low} << {offset, 3'b000};

  // stage a
  tsi_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_sop <= first;
    a_eop <= finish;
    a_empty <= finish ? empty : 4'd0;
    a_chunk <= left >= 8'(wide);
    a_first <= first;
    a_after_two <= after_two;
    a_word <= word;
    a_chunk_data <= funnel[255:128];
    a_fcs_lane <= fcs_lane;
    a_offset <= offset;
    a_initial_crc <= first ? initial_crc : 32'd0;
  end

  // fcs byte placement
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [3:0] distance;
      distance = 4'(index) - a_offset;
      fcs_position[index] = a_fcs_lane[index] && distance < 4'd4;
      fcs_index[index] = distance[1:0];
    end
  end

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
    b_after_two <= a_after_two;
    b_word <= a_word;
    b_chunk_crc <= apply_data(a_chunk_data) ^ a_initial_crc;
    b_fcs_position <= fcs_position;
    b_fcs_index <= fcs_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= emit;
      b_valid <= a_valid;
    end
  end

  // stage c
  // The word that ends the trailer also carries the first fcs bytes, so they
  // are taken from the crc step of the trailer in the same cycle. Bytes that
  // wrap into one more word come from the crc register.
  assign crc_next = (b_first ? 32'd0 : apply_state(crc)) ^ b_chunk_crc;
  assign fcs = ~(b_after_two ? crc : crc_next);

  always_ff @(posedge clk) begin
    if (b_valid && b_chunk) begin
      crc <= crc_next;
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      word_data[127 - 8 * index -: 8] = b_word[127 - 8 * index -: 8];
      if (b_fcs_position[index]) begin
        word_data[127 - 8 * index -: 8] = fcs[8 * b_fcs_index[index] +: 8];
      end
    end
  end

  assign word_valid = b_valid;
  assign word_sop = b_sop;
  assign word_eop = b_eop;
  assign word_empty = b_empty;
  assign busy = active || a_valid || b_valid;

endmodule
