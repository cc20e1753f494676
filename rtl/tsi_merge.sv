module tsi_merge #(
  parameter int MERGE_INDEX = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [4:0] unit,
  input  logic [3:0] head_valid,
  input  logic [3:0][47:0] head_seconds,
  input  logic [3:0][29:0] head_nanoseconds,
  input  logic [3:0][15:0] head_fraction,
  input  logic [3:0][11:0] head_length,
  input  logic [3:0] head_fcs_good,
  output logic [3:0] head_pop,
  output logic [3:0] read_request,
  input  logic [3:0] return_valid,
  input  logic [3:0][127:0] return_data,
  output logic agg_valid,
  output logic agg_sop,
  output logic agg_eop,
  output logic [3:0] agg_empty,
  output logic [127:0] agg_data,
  input  logic agg_ready,
  output logic frame_sent
);

  localparam int DESCRIPTOR_WIDTH = 109;

  // stamp order as a tree of less and equal pairs
  // A plain compare maps to a carry chain of about twenty gates, so the 94
  // bits are folded in seven levels, padded with equal bits to 128.
  function automatic logic not_later(input logic [93:0] first_stamp, input logic [93:0] second_stamp);
    logic [127:0] less;
    logic [127:0] same;
    less = {34'd0, ~first_stamp & second_stamp};
    same = {{34{1'b1}}, ~(first_stamp ^ second_stamp)};
    for (int span = 1; span < 128; span = span * 2) begin
      for (int index = 0; index < 128; index = index + 2 * span) begin
        less[index] = less[index + span] || same[index + span] && less[index];
        same[index] = same[index + span] && same[index];
      end
    end
    return less[0] || same[0];
  endfunction

  logic [3:0] held_valid;
  logic [3:0][47:0] held_seconds;
  logic [3:0][29:0] held_nanoseconds;
  logic [3:0][15:0] held_fraction;
  logic [3:0][11:0] held_length;
  logic [3:0] held_fcs_good;
  logic [3:0][93:0] stamp;
  logic [3:0] popped;
  logic [3:0] present;
  logic ahead_01;
  logic ahead_02;
  logic ahead_03;
  logic ahead_12;
  logic ahead_13;
  logic ahead_23;
  logic [3:0][7:0] head_lines;
  logic [3:0][7:0] head_lines_after_first;
  logic [3:0][7:0] lines;
  logic [3:0][7:0] lines_after_first;
  logic [3:0] winner;
  logic [7:0] winner_lines;
  logic [7:0] winner_lines_after_first;

  logic reading;
  logic [3:0] current;
  logic [7:0] remaining;
  logic [4:0] egress_credits;
  logic [3:0][2:0] holding_credits;
  logic [3:0] holding_open;
  logic last_read;
  logic credit_one;
  logic credit_two;
  logic [4:0] credits_held;
  logic credit_open;
  logic read_go;
  logic free;
  logic select;
  logic start;
  logic [3:0] read_next;
  logic [1:0] spend;

  logic [1:0] pushed_port;
  logic [DESCRIPTOR_WIDTH-1:0] pushed;
  logic queue_valid;
  logic [DESCRIPTOR_WIDTH-1:0] queue_head;
  logic queue_pop;

  logic [3:0] line_ready;
  logic [3:0][127:0] line_data;
  logic [3:0] line_take;
  logic [3:0][2:0] line_count;

  logic word_valid;
  logic word_sop;
  logic word_eop;
  logic [3:0] word_empty;
  logic [127:0] word_data;
  logic aligner_busy;
  logic returned;
  logic egress_empty;

  // queue heads
  // The heads are registered at the pins because the queues sit across the
  // die, so the choice sees them as they stood two cycles before.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else begin
      held_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_seconds <= head_seconds;
    held_nanoseconds <= head_nanoseconds;
    held_fraction <= head_fraction;
    held_length <= head_length;
    held_fcs_good <= head_fcs_good;
  end

  // stamp comparison of every pair of heads
  // All six pairs are compared at the registered heads, so the next cycle
  // only picks the winner and can still issue the first read of an idle merge.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      stamp[index] = {held_seconds[index], held_nanoseconds[index], held_fraction[index]};
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [11:0] length;
      length = held_length[index];
      head_lines[index] = length[11:4] + 8'(length[3:0] != 4'd0);
      head_lines_after_first[index] = 8'((length - 12'd1) >> 4);
    end
  end

  // A popped head stays in the registered copy for two more cycles, so its
  // port is left out of the choice until the queue's next entry arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= '0;
      present <= '0;
    end else begin
      popped <= head_pop;
      present <= held_valid & ~head_pop & ~popped;
    end
  end

  always_ff @(posedge clk) begin
    ahead_01 <= not_later(stamp[0], stamp[1]);
    ahead_02 <= not_later(stamp[0], stamp[2]);
    ahead_03 <= not_later(stamp[0], stamp[3]);
    ahead_12 <= not_later(stamp[1], stamp[2]);
    ahead_13 <= not_later(stamp[1], stamp[3]);
    ahead_23 <= not_later(stamp[2], stamp[3]);
    lines <= head_lines;
    lines_after_first <= head_lines_after_first;
  end

  // earliest head, lower port on equal stamps
  assign winner[0] = present[0] && (!present[1] || ahead_01) && (!present[2] || ahead_02) && (!present[3] || ahead_03);
  assign winner[1] = present[1] && (!present[0] || !ahead_01) && (!present[2] || ahead_12) && (!present[3] || ahead_13);
  assign winner[2] = present[2] && (!present[0] || !ahead_02) && (!present[1] || !ahead_12) && (!present[3] || ahead_23);
  assign winner[3] = present[3] && (!present[0] || !ahead_03) && (!present[1] || !ahead_13) && (!present[2] || !ahead_23);

  always_comb begin
    winner_lines = '0;
    winner_lines_after_first = '0;
    for (int index = 0; index < 4; index++) begin
      winner_lines |= {8{winner[index]}} & lines[index];
      winner_lines_after_first |= {8{winner[index]}} & lines_after_first[index];
    end
  end

  // read sequencing
  // A frame is chosen when the current one issues its last read, or at once
  // while no frame is being read. Frames are at least four lines long, so two
  // choices are at least three cycles apart.
  // The credit and last-read flags are registers that hold the compares of
  // the next counts, so a read decision starts from flops only.
  assign credit_open = last_read ? credit_two : credit_one;
  assign read_go = reading && |(current & holding_open) && credit_open;
  assign free = !reading || read_go && last_read;
  assign select = free && |winner;
  assign start = select && !reading && |(winner & holding_open) && credit_one;
  assign read_next = ({4{read_go}} & current) | ({4{start}} & winner);
  assign spend = read_go && last_read ? 2'd2 : 2'(read_go || start);

  assign credits_held = egress_credits + 5'(returned);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      head_pop <= '0;
      read_request <= '0;
      egress_credits <= 5'd16;
      credit_one <= 1'b1;
      credit_two <= 1'b1;
      holding_credits <= {4{3'd4}};
      holding_open <= '1;
    end else begin
      reading <= select || reading && !(read_go && last_read);
      head_pop <= {4{select}} & winner;
      read_request <= read_next;
      egress_credits <= credits_held - 5'(spend);
      credit_one <= credits_held > 5'(spend);
      credit_two <= credits_held > 5'(spend) + 5'd1;
      for (int index = 0; index < 4; index++) begin
        holding_credits[index] <= holding_credits[index] - 3'(read_next[index]) + 3'(line_take[index]);
        holding_open[index] <= line_take[index] || holding_credits[index] > 3'd1 || holding_credits[index] == 3'd1 && !read_next[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      current <= winner;
      remaining <= start ? winner_lines_after_first : winner_lines;
    end else begin
      remaining <= remaining - 8'(read_go);
    end
  end

  // A chosen frame has at least three reads left, so its last read comes later.
  always_ff @(posedge clk) begin
    last_read <= !select && (read_go ? remaining == 8'd2 : remaining == 8'd1);
  end

  // chosen descriptors
  // The registered head of a popped port still holds the chosen entry in the
  // pop cycle, so the descriptor is taken from it then.
  assign pushed_port[0] = head_pop[1] || head_pop[3];
  assign pushed_port[1] = head_pop[2] || head_pop[3];

  always_comb begin
    pushed = '0;
    for (int index = 0; index < 4; index++) begin
      pushed |= {DESCRIPTOR_WIDTH{head_pop[index]}} & {lines[index], held_fcs_good[index], 2'd0, held_length[index][3:0], stamp[index]};
    end
    pushed[99:98] = pushed_port;
  end

  tsi_merge_frame_queue #(
    .WIDTH (DESCRIPTOR_WIDTH)
  ) u_frame_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (|head_pop),
    .push_data   (pushed),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_data   (queue_head)
  );

  // holding buffers
  for (genvar index = 0; index < 4; index++) begin : gen_port
    tsi_merge_holding u_holding (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .write       (return_valid[index]),
      .write_data  (return_data[index]),
      .take        (line_take[index]),
      .line        (line_data[index]),
      .ready       (line_ready[index]),
      .count       (line_count[index])
    );
  end

  // trailer, fcs and egress
  tsi_merge_aligner #(
    .MERGE_INDEX (MERGE_INDEX)
  ) u_aligner (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .unit              (unit),
    .frame_valid       (queue_valid),
    .frame_port        (queue_head[99:98]),
    .frame_remainder   (queue_head[97:94]),
    .frame_lines       (queue_head[108:101]),
    .frame_seconds     (queue_head[93:46]),
    .frame_nanoseconds (queue_head[45:16]),
    .frame_fraction    (queue_head[15:0]),
    .frame_fcs_good    (queue_head[100]),
    .frame_pop         (queue_pop),
    .line_ready        (line_ready),
    .line_data         (line_data),
    .line_take         (line_take),
    .word_valid        (word_valid),
    .word_sop          (word_sop),
    .word_eop          (word_eop),
    .word_empty        (word_empty),
    .word_data         (word_data),
    .busy              (aligner_busy)
  );

  tsi_merge_egress u_egress (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .word_valid  (word_valid),
    .word_sop    (word_sop),
    .word_eop    (word_eop),
    .word_empty  (word_empty),
    .word_data   (word_data),
    .agg_valid   (agg_valid),
    .agg_sop     (agg_sop),
    .agg_eop     (agg_eop),
    .agg_empty   (agg_empty),
    .agg_data    (agg_data),
    .agg_ready   (agg_ready),
    .returned    (returned),
    .empty       (egress_empty),
    .frame_sent  (frame_sent)
  );

  // credit checks
  logic reset_seen = 1'b0;
  logic quiet;

  // The flag starts clear and serves the assertions only, which synthesis
  // removes with it. It keeps them quiet until the first reset has acted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign quiet = !reading && !queue_valid && head_pop == 4'd0 && !aligner_busy && egress_empty && !returned;

  credits_back: assert property (@(posedge clk) disable iff (reset || !reset_seen) !quiet || egress_credits == 5'd16 && holding_credits == {4{3'd4}});
  egress_credit_bound: assert property (@(posedge clk) disable iff (reset || !reset_seen) egress_credits <= 5'd16);
  one_read: assert property (@(posedge clk) disable iff (reset || !reset_seen) (read_request & (read_request - 4'd1)) == 4'd0);
  credit_flags: assert property (@(posedge clk) disable iff (reset || !reset_seen) credit_one == (egress_credits != 5'd0) && credit_two == (egress_credits > 5'd1));
  last_flag: assert property (@(posedge clk) disable iff (reset || !reset_seen) !reading || last_read == (remaining == 8'd1));
  length_range: assert property (@(posedge clk) disable iff (reset || !reset_seen) !select || winner_lines >= 8'd4);

  for (genvar index = 0; index < 4; index++) begin : gen_check
    holding_credit_bound: assert property (@(posedge clk) disable iff (reset || !reset_seen) holding_credits[index] <= 3'd4);
    holding_flag: assert property (@(posedge clk) disable iff (reset || !reset_seen) holding_open[index] == (holding_credits[index] != 3'd0));
    holding_fill: assert property (@(posedge clk) disable iff (reset || !reset_seen) line_count[index] <= 3'd4 - holding_credits[index]);
  end

endmodule
