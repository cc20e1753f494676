module tsi_ingress_port
  import tsi_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic in_valid,
  input  logic in_sop,
  input  logic in_eop,
  input  logic [1:0] in_empty,
  input  logic [31:0] in_data,
  input  logic [47:0] time_seconds,
  input  logic [29:0] time_nanoseconds,
  input  logic [15:0] time_fraction,
  input  logic [30:0] offset,
  input  logic queue_full,
  output logic queue_reserve,
  output logic queue_cancel,
  output logic commit,
  output logic [47:0] commit_seconds,
  output logic [29:0] commit_nanoseconds,
  output logic [15:0] commit_fraction,
  output logic [11:0] commit_length,
  output logic commit_fcs_good,
  input  logic buffer_full,
  output logic line_write,
  output logic line_last,
  output logic line_abort,
  output logic [127:0] line_data,
  output logic count_frame,
  output logic count_fcs_error,
  output logic count_drop_queue,
  output logic count_drop_buffer,
  output logic [1:0] count_drop_length
);

  // a + b + c as a carry-save level and an add split at bit 16, as
  // {lower half with its carry, upper half, upper half plus one}
  function automatic logic [48:0] split_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] partial;
    logic [31:0] carry;
    logic [16:0] lower;
    logic [15:0] upper;
    logic [15:0] upper_carried;
    partial = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    lower = {1'b0, partial[15:0]} + {1'b0, carry[15:0]};
    upper = partial[31:16] + carry[31:16];
    upper_carried = partial[31:16] + carry[31:16] + 16'd1;
    return {lower, upper, upper_carried};
  endfunction

  function automatic logic [31:0] joined_sum(input logic [48:0] split);
    return {split[48] ? split[15:0] : split[31:16], split[47:32]};
  endfunction

  logic port_valid;
  logic port_sop;
  logic port_eop;
  logic [1:0] port_empty;
  logic [31:0] port_data;
  logic reset_delayed;
  logic port_reset;

  logic frame_open;
  logic frame_held;
  logic frame_discard;
  logic [9:0] word_count;

  logic take;
  logic start;
  logic proceed;
  logic discard_end;
  logic [9:0] word_number;
  logic too_long;
  logic frame_end;
  logic too_short;
  logic length_drop;
  logic good_end;
  logic replaced;
  logic inherit;
  logic line_complete;

  logic [31:0] crc;
  logic [31:0] data_byte1;
  logic [31:0] data_byte2;
  logic [31:0] data_byte3;
  logic [31:0] data_byte4;
  logic [3:0] word_bytes;
  logic [31:0] data_term;
  logic [31:0] preset_term;
  logic crc_update;
  logic [3:0] crc_select;
  logic [31:0] crc_data;
  logic [31:0] state_byte1;
  logic [31:0] state_byte2;
  logic [31:0] state_byte3;
  logic [31:0] state_byte4;
  logic [31:0] crc_next;
  logic fcs_good;

  logic [31:0] byte_mask;
  logic [31:0] masked_data;
  logic [1:0] slot;
  wire [3:0][31:0] slot_data;

  logic pending_write;
  logic pending_last;
  logic pending_abort;
  logic pending_start;
  logic pending_drop_queue;
  logic pending_drop_length;
  logic pending_replaced;
  logic pending_replaced_held;
  logic replaced_length;
  logic replaced_queue;
  logic replaced_buffer;
  logic [11:0] pending_length;
  logic buffer_dropped;
  logic commit_now;
  logic buffer_drop_end;
  logic buffer_drop_now;
  logic entry_released;

  logic [6:1] sop_delay;
  logic [30:0] offset_local;
  logic [47:0] raw_seconds;
  logic [29:0] raw_nanoseconds;
  logic [31:0] raw_wide;
  logic [31:0] offset_wide;
  logic [48:0] split_same;
  logic [48:0] split_less;
  logic [48:0] split_more;
  logic [31:0] offset_same;
  logic [31:0] offset_less;
  logic [31:0] offset_more;
  logic second_up;
  logic second_down;
  logic [47:0] stamp_seconds;
  logic [29:0] stamp_nanoseconds;

  // port flops
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_sop <= in_sop;
    port_eop <= in_eop;
    port_empty <= in_empty;
    port_data <= in_data;
  end

  // the port flops have no reset, so the stage behind them is released one cycle later
  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  assign port_reset = reset | reset_delayed;

  // frame state at the word stage
  assign take = port_valid & ~port_reset;
  assign start = take & port_sop;
  assign proceed = take & ~port_sop & frame_open;
  assign discard_end = take & ~port_sop & frame_discard & port_eop;
  assign word_number = start ? 10'd1 : word_count + 10'd1;
  assign too_long = proceed & (word_count == 10'd512);
  assign frame_end = (start | proceed) & port_eop & ~too_long;
  assign too_short = (word_number < 10'd16) | ((word_number == 10'd16) & (port_empty != 2'd0));
  assign length_drop = (frame_end & too_short) | too_long;
  assign good_end = frame_end & ~too_short;
  assign replaced = start & frame_open;
  assign inherit = replaced & frame_held & ~entry_released & ~buffer_drop_now;
  assign line_complete = (word_number[1:0] == 2'd0) | port_eop;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      frame_open <= 1'b0;
      frame_held <= 1'b0;
      frame_discard <= 1'b0;
      word_count <= 10'd0;
    end else if (start) begin
      frame_open <= ~port_eop;
      frame_held <= ~port_eop & (inherit | ~queue_full);
      frame_discard <= 1'b0;
      word_count <= 10'd1;
    end else if (proceed) begin
      frame_open <= ~port_eop & ~too_long;
      frame_held <= frame_held & ~port_eop & ~too_long;
      frame_discard <= too_long & ~port_eop;
      word_count <= word_number;
    end else if (discard_end) begin
      frame_discard <= 1'b0;
    end
  end

  // descriptor entry, taken at the sop word and handed on when a sop replaces the frame.
  // A frame dropped for the buffer gives its entry back at the line that finds no
  // free line, so a sop that cuts it later takes a new entry.
  assign queue_reserve = start & ~port_eop & ~inherit & ~queue_full;
  assign queue_cancel = (inherit & port_eop) | (proceed & frame_held & length_drop & ~entry_released) | buffer_drop_now;

  // fcs check over the whole frame
  // the crc is linear, so the data's share and the preset's share of a word are
  // formed a cycle ahead and the loop holds only the state's share
  assign data_byte1 = crc32_byte(32'd0, port_data[31:24]);
  assign data_byte2 = crc32_byte(data_byte1, port_data[23:16]);
  assign data_byte3 = crc32_byte(data_byte2, port_data[15:8]);
  assign data_byte4 = crc32_byte(data_byte3, port_data[7:0]);

  always_comb begin
    word_bytes = 4'b1000;
    if (port_eop) begin
      case (port_empty)
        2'd1: word_bytes = 4'b0100;
        2'd2: word_bytes = 4'b0010;
        2'd3: word_bytes = 4'b0001;
        default: word_bytes = 4'b1000;
      endcase
    end
  end

  always_comb begin
    case (word_bytes)
      4'b0001: data_term = data_byte1;
      4'b0010: data_term = data_byte2;
      4'b0100: data_term = data_byte3;
      default: data_term = data_byte4;
    endcase
  end

  always_comb begin
    case (word_bytes)
      4'b0001: preset_term = crc32_byte(32'hFFFF_FFFF, 8'h00);
      4'b0010: preset_term = crc32_byte(crc32_byte(32'hFFFF_FFFF, 8'h00), 8'h00);
      4'b0100: preset_term = crc32_byte(crc32_byte(crc32_byte(32'hFFFF_FFFF, 8'h00), 8'h00), 8'h00);
      default: preset_term = crc32_byte(crc32_byte(crc32_byte(crc32_byte(32'hFFFF_FFFF, 8'h00), 8'h00), 8'h00), 8'h00);
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      crc_update <= 1'b0;
    end else begin
      crc_update <= start | proceed;
    end
  end

  always_ff @(posedge clk) begin
    crc_select <= start ? 4'b0000 : word_bytes;
    crc_data <= start ? (data_term ^ preset_term) : data_term;
  end

  assign state_byte1 = crc32_byte(crc, 8'h00);
  assign state_byte2 = crc32_byte(state_byte1, 8'h00);
  assign state_byte3 = crc32_byte(state_byte2, 8'h00);
  assign state_byte4 = crc32_byte(state_byte3, 8'h00);

  assign crc_next = crc_data
                    ^ (state_byte1 & {32{crc_select[0]}})
                    ^ (state_byte2 & {32{crc_select[1]}})
                    ^ (state_byte3 & {32{crc_select[2]}})
                    ^ (state_byte4 & {32{crc_select[3]}});

  tsi_gated_register #(.WIDTH(32)) u_crc (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (crc_update),
    .reset_value (32'd0), .d (crc_next), .q (crc)
  );

  // the crc closes a cycle after the eop word's line stage, in time for the commit
  assign fcs_good = crc == CRC_RESIDUE;

  // byte mask of the last word
  always_comb begin
    byte_mask = 32'hFFFF_FFFF;
    if (port_eop) begin
      case (port_empty)
        2'd1: byte_mask = 32'hFFFF_FF00;
        2'd2: byte_mask = 32'hFFFF_0000;
        2'd3: byte_mask = 32'hFF00_0000;
        default: byte_mask = 32'hFFFF_FFFF;
      endcase
    end
  end

  assign masked_data = port_data & byte_mask;
  assign slot = word_number[1:0] - 2'd1;

  // a line starts at slot 0, which also clears the slots after it
  for (genvar i = 0; i < 4; i++) begin : gen_slot
    tsi_gated_register #(.WIDTH(32)) u_slot (
      .clk (clk), .reset (1'b0), .test_enable (test_enable),
      .enable ((start | proceed) & ((slot == 2'(i)) | (slot == 2'd0))),
      .reset_value (32'd0), .d ((slot == 2'(i)) ? masked_data : 32'd0), .q (slot_data[3 - i])
    );
  end

  assign line_data = slot_data;

  // line stage
  always_ff @(posedge clk) begin
    if (port_reset) begin
      pending_write <= 1'b0;
      pending_last <= 1'b0;
      pending_abort <= 1'b0;
      pending_start <= 1'b0;
      pending_drop_queue <= 1'b0;
      pending_drop_length <= 1'b0;
      pending_replaced <= 1'b0;
      pending_replaced_held <= 1'b0;
    end else begin
      pending_write <= proceed & frame_held & ~length_drop & line_complete;
      pending_last <= proceed & frame_held & good_end;
      pending_abort <= replaced | (proceed & length_drop);
      pending_start <= start;
      pending_drop_queue <= proceed & ~frame_held & good_end;
      pending_drop_length <= length_drop;
      pending_replaced <= replaced;
      pending_replaced_held <= frame_held;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      pending_length <= {word_number, 2'b00} - {10'd0, port_empty};
    end
  end

  assign line_write = pending_write & ~buffer_dropped & ~buffer_full;
  assign line_last = pending_last;
  assign line_abort = pending_abort | (pending_write & ~buffer_dropped & buffer_full);
  assign commit_now = line_write & pending_last;
  assign buffer_drop_end = pending_last & (buffer_dropped | buffer_full);
  assign buffer_drop_now = pending_write & ~buffer_dropped & buffer_full;

  // a frame cut by a sop counts for the reason it was already dropped for, else for its length
  assign replaced_queue = pending_replaced & ~pending_replaced_held;
  assign replaced_buffer = pending_replaced & pending_replaced_held & buffer_dropped;
  assign replaced_length = pending_replaced & pending_replaced_held & ~buffer_dropped;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      buffer_dropped <= 1'b0;
    end else if (pending_start) begin
      buffer_dropped <= 1'b0;
    end else if (pending_write & buffer_full) begin
      buffer_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset | start) begin
      entry_released <= 1'b0;
    end else if (buffer_drop_now) begin
      entry_released <= 1'b1;
    end
  end

  // commit and counter events
  always_ff @(posedge clk) begin
    if (port_reset) begin
      commit <= 1'b0;
      count_frame <= 1'b0;
      count_fcs_error <= 1'b0;
      count_drop_queue <= 1'b0;
      count_drop_buffer <= 1'b0;
      count_drop_length <= 2'd0;
    end else begin
      commit <= commit_now;
      count_frame <= commit_now;
      count_fcs_error <= commit & ~fcs_good;
      count_drop_queue <= pending_drop_queue | replaced_queue;
      count_drop_buffer <= buffer_drop_end | replaced_buffer;
      count_drop_length <= {replaced_length & pending_drop_length, replaced_length ^ pending_drop_length};
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now) begin
      commit_length <= pending_length;
    end
  end

  assign commit_fcs_good = fcs_good;

  // stamp, aligned with the two registers of the time bus
  always_ff @(posedge clk) begin
    if (port_reset) begin
      sop_delay <= 6'd0;
    end else begin
      sop_delay <= {sop_delay[5:1], start};
    end
  end

  tsi_gated_register #(.WIDTH(94)) u_raw (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (sop_delay[2]),
    .reset_value (94'd0), .d ({time_seconds, time_nanoseconds, time_fraction}),
    .q ({raw_seconds, raw_nanoseconds, commit_fraction})
  );

  // offset with nanosecond and second rollover over three stages, which the
  // commit at least 15 cycles after the sop leaves room for. The sums are split
  // at bit 16, with both upper halves formed, and joined in the next stage. The
  // local copy of the offset is one cycle late, so it is sampled one cycle
  // later to match.
  always_ff @(posedge clk) begin
    offset_local <= offset;
  end

  assign raw_wide = {2'b00, raw_nanoseconds};
  assign offset_wide = {offset_local[30], offset_local};

  tsi_gated_register #(.WIDTH(147)) u_offset_sum (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (sop_delay[4]),
    .reset_value (147'd0),
    .d ({split_sum(raw_wide, offset_wide, 32'd0), split_sum(raw_wide, offset_wide, MINUS_SECOND_NS),
         split_sum(raw_wide, offset_wide, SECOND_NS)}),
    .q ({split_same, split_less, split_more})
  );

  assign offset_same = joined_sum(split_same);
  assign offset_less = joined_sum(split_less);
  assign offset_more = joined_sum(split_more);

  always_comb begin
    if (~offset_less[31]) begin
      stamp_nanoseconds = offset_less[29:0];
    end else if (offset_same[31]) begin
      stamp_nanoseconds = offset_more[29:0];
    end else begin
      stamp_nanoseconds = offset_same[29:0];
    end
  end

  tsi_gated_register #(.WIDTH(32)) u_stamp_nanoseconds (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (sop_delay[5]),
    .reset_value (32'd0), .d ({~offset_less[31], offset_same[31], stamp_nanoseconds}),
    .q ({second_up, second_down, commit_nanoseconds})
  );

  always_comb begin
    if (second_up) begin
      stamp_seconds = increment(raw_seconds);
    end else if (second_down) begin
      stamp_seconds = decrement(raw_seconds);
    end else begin
      stamp_seconds = raw_seconds;
    end
  end

  tsi_gated_register #(.WIDTH(48)) u_stamp_seconds (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (sop_delay[6]),
    .reset_value (48'd0), .d (stamp_seconds), .q (commit_seconds)
  );

endmodule
