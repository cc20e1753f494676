module tsi_registers
  import tsi_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic rate_strap,
  input  logic access,
  input  logic [11:0] address,
  input  logic write,
  input  logic [31:0] write_data,
  output logic done,
  output logic [31:0] read_data,
  output logic error,
  output logic [4:0] unit,
  output logic rate_select,
  input  logic rate_10g,
  output logic [7:0] inc25_ns,
  output logic [31:0] inc25_fraction,
  output logic [7:0] inc10_ns,
  output logic [31:0] inc10_fraction,
  output logic step_request,
  output logic [30:0] step_ns,
  output logic arm,
  output logic [47:0] arm_seconds,
  output logic [29:0] arm_nanoseconds,
  output logic [31:0] arm_fraction,
  input  logic [47:0] time_seconds,
  input  logic [29:0] time_nanoseconds,
  input  logic [31:0] time_fraction,
  input  logic step_pending,
  input  logic load_armed,
  input  logic [29:0] armed_nanoseconds,
  input  logic load_done,
  input  logic load_ignored,
  input  logic capture_valid,
  input  logic capture_invalid,
  input  logic [47:0] capture_seconds,
  input  logic [29:0] capture_nanoseconds,
  input  logic [31:0] capture_fraction,
  output logic [7:0][30:0] offset,
  input  logic [7:0] count_frame,
  input  logic [7:0] count_fcs_error,
  input  logic [7:0] count_drop_queue,
  input  logic [7:0] count_drop_buffer,
  input  logic [7:0][1:0] count_drop_length,
  input  logic [1:0] count_frame_out
);

  localparam logic [31:0] BLOCK_ID = 32'h5453_4901;
  localparam logic [31:0] STEP_LIMIT = 32'd999_999_000;
  localparam logic [31:0] MINUS_STEP_LIMIT = 32'hC465_39E8;

  localparam int ID = 0;
  localparam int UNIT = 1;
  localparam int RATE_CTRL = 2;
  localparam int RATE_STATUS = 3;
  localparam int INC25_NS = 4;
  localparam int INC25_FRAC = 5;
  localparam int INC10_NS = 6;
  localparam int INC10_FRAC = 7;
  localparam int TIME_SEC_LO = 8;
  localparam int TIME_SEC_HI = 9;
  localparam int TIME_NS = 10;
  localparam int TIME_FRAC = 11;
  localparam int STEP = 12;
  localparam int LOAD_SEC_LO = 13;
  localparam int LOAD_SEC_HI = 14;
  localparam int LOAD_FRAC = 15;
  localparam int LOAD_NS = 16;
  localparam int TIME_STATUS = 17;
  localparam int PPS_STATUS = 18;
  localparam int PPS_SEC_LO = 19;
  localparam int PPS_SEC_HI = 20;
  localparam int PPS_NS = 21;
  localparam int PPS_FRAC = 22;
  localparam int GLOBAL_COUNT = 23;

  localparam int OFFSET = 0;
  localparam int PORT_COUNT = 6;

  logic access_in;
  logic [11:0] address_in;
  logic write_in;
  logic [31:0] write_data_in;
  logic decoded_valid;
  logic select_valid;
  logic [31:0] data;
  logic decoded_error;
  logic [1:0] decoded_group;
  logic [GLOBAL_COUNT-1:0] global_select;
  logic [2:0] port_index_held;
  logic merge_index_held;
  logic [31:0] global_value_selected;
  logic [GLOBAL_COUNT-1:0] global_write_next;
  logic [GLOBAL_COUNT-1:0] global_read_next;
  logic [8*PORT_COUNT-1:0] port_write_next;
  logic [1:0] merge_write_next;
  logic global_hit;
  logic port_hit;
  logic merge_hit;
  logic [4:0] global_index;
  logic [2:0] port_index;
  logic [2:0] port_register;
  logic merge_index;
  logic step_too_large;
  logic offset_too_large;
  logic load_too_large;
  logic value_error;
  logic access_error;
  logic write_now;
  logic read_now;
  logic [GLOBAL_COUNT-1:0] global_write;
  logic [GLOBAL_COUNT-1:0] global_read;
  logic [8*PORT_COUNT-1:0] port_write;
  logic [1:0] merge_write;

  logic load_done_flag;
  logic load_ignored_flag;
  logic pps_arrived;
  logic [47:0] load_seconds;
  logic [31:0] load_fraction;
  logic [15:0] shadow_seconds_high;
  logic [29:0] shadow_nanoseconds;
  logic [31:0] shadow_fraction;
  logic [47:0] pps_shadow_seconds;
  logic [29:0] pps_shadow_nanoseconds;
  logic [31:0] pps_shadow_fraction;

  wire [31:0] global_values [32];
  wire [31:0] port_values [64];
  wire [31:0] merge_values [2];
  logic [7:0][31:0] port_selected_each;
  logic [7:0] stage_port_select;
  logic stage_error;
  logic [1:0] stage_group;
  logic [31:0] stage_global;
  logic [31:0] stage_port;
  logic [31:0] stage_merge;
  logic [31:0] stage_selected;

  // the request is copied beside the register file, decoded, and the strobes
  // and data are registered again before they fan out
  always_ff @(posedge clk) begin
    if (reset) begin
      access_in <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      access_in <= access;
      decoded_valid <= access_in;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      address_in <= address;
      write_in <= write;
      write_data_in <= write_data;
    end
  end

  // address decode
  assign global_index = address_in[6:2];
  assign port_index = address_in[7:5];
  assign port_register = address_in[4:2];
  assign merge_index = address_in[5];
  assign global_hit = (address_in[11:7] == 5'd0) & (global_index < 5'(GLOBAL_COUNT));
  assign port_hit = (address_in[11:8] == 4'd1) & (port_register < 3'(PORT_COUNT));
  assign merge_hit = (address_in[11:8] == 4'd2) & (address_in[7:6] == 2'd0) & (address_in[4:2] == 3'd0);

  // steps beyond 999,999,000 ns and offsets or loads of a second or more are refused
  assign step_too_large = write_data_in[31] ? (write_data_in < MINUS_STEP_LIMIT) : (write_data_in > STEP_LIMIT);
  assign offset_too_large = write_data_in[31] ? (write_data_in <= MINUS_SECOND_NS) : (write_data_in >= SECOND_NS);
  assign load_too_large = write_data_in >= SECOND_NS;
  assign value_error = write_in & ((global_hit & (global_index == 5'(STEP)) & step_too_large)
                                 | (global_hit & (global_index == 5'(LOAD_NS)) & load_too_large)
                                 | (port_hit & (port_register == 3'(OFFSET)) & offset_too_large));
  assign access_error = ~(global_hit | port_hit | merge_hit) | value_error;
  assign write_now = access_in & write_in & ~access_error;
  assign read_now = access_in & ~write_in & ~access_error;

  for (genvar i = 0; i < GLOBAL_COUNT; i++) begin : gen_global_decode
    assign global_write_next[i] = write_now & global_hit & (global_index == 5'(i));
    assign global_read_next[i] = read_now & global_hit & (global_index == 5'(i));
  end

  for (genvar p = 0; p < 8; p++) begin : gen_port_decode
    for (genvar r = 0; r < PORT_COUNT; r++) begin : gen_register
      assign port_write_next[PORT_COUNT * p + r] = write_now & port_hit & (port_index == 3'(p)) & (port_register == 3'(r));
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_merge_decode
    assign merge_write_next[m] = write_now & merge_hit & (merge_index == 1'(m));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      global_write <= '0;
      global_read <= '0;
      port_write <= '0;
      merge_write <= '0;
    end else begin
      global_write <= global_write_next;
      global_read <= global_read_next;
      port_write <= port_write_next;
      merge_write <= merge_write_next;
    end
  end

  // one-hot read selects, so that no index bit fans out over the whole read mux
  for (genvar i = 0; i < GLOBAL_COUNT; i++) begin : gen_global_select
    always_ff @(posedge clk) begin
      if (access_in) begin
        global_select[i] <= global_index == 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_in) begin
      data <= write_data_in;
      decoded_error <= access_error;
      decoded_group <= {merge_hit, port_hit};
      port_index_held <= port_index;
      merge_index_held <= merge_index;
    end
  end

  // control registers, each behind its own clock gate
  tsi_gated_register #(.WIDTH(5)) u_unit (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[UNIT]),
    .reset_value (5'd0), .d (data[4:0]), .q (unit)
  );

  tsi_gated_register #(.WIDTH(1)) u_rate_select (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[RATE_CTRL]),
    .reset_value (rate_strap), .d (data[0]), .q (rate_select)
  );

  tsi_gated_register #(.WIDTH(8)) u_inc25_ns (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[INC25_NS]),
    .reset_value (8'h00), .d (data[7:0]), .q (inc25_ns)
  );

  tsi_gated_register #(.WIDTH(32)) u_inc25_fraction (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[INC25_FRAC]),
    .reset_value (32'hDA74_0DA7), .d (data), .q (inc25_fraction)
  );

  tsi_gated_register #(.WIDTH(8)) u_inc10_ns (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[INC10_NS]),
    .reset_value (8'h01), .d (data[7:0]), .q (inc10_ns)
  );

  tsi_gated_register #(.WIDTH(32)) u_inc10_fraction (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[INC10_FRAC]),
    .reset_value (32'h9999_999A), .d (data), .q (inc10_fraction)
  );

  tsi_gated_register #(.WIDTH(31)) u_step (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[STEP]),
    .reset_value (31'd0), .d (data[30:0]), .q (step_ns)
  );

  tsi_gated_register #(.WIDTH(32)) u_load_seconds_low (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[LOAD_SEC_LO]),
    .reset_value (32'd0), .d (data), .q (load_seconds[31:0])
  );

  tsi_gated_register #(.WIDTH(16)) u_load_seconds_high (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[LOAD_SEC_HI]),
    .reset_value (16'd0), .d (data[15:0]), .q (load_seconds[47:32])
  );

  tsi_gated_register #(.WIDTH(32)) u_load_fraction (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_write[LOAD_FRAC]),
    .reset_value (32'd0), .d (data), .q (load_fraction)
  );

  for (genvar p = 0; p < 8; p++) begin : gen_offset
    tsi_gated_register #(.WIDTH(31)) u_offset (
      .clk (clk), .reset (reset), .test_enable (test_enable), .enable (port_write[PORT_COUNT * p + OFFSET]),
      .reset_value (31'd0), .d (data[30:0]), .q (offset[p])
    );
  end

  // one-cycle requests to the time counter
  always_ff @(posedge clk) begin
    if (reset) begin
      step_request <= 1'b0;
      arm <= 1'b0;
    end else begin
      step_request <= global_write[STEP];
      arm <= global_write[LOAD_NS];
    end
  end

  assign arm_seconds = load_seconds;
  assign arm_fraction = load_fraction;
  assign arm_nanoseconds = data[29:0];

  // status flags, where an event wins over a clear in the same cycle.
  // A read returns each flag with its event of the same cycle, so it agrees with
  // the capture or load that the same edge shows, and a 1PPS read clears both.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_done_flag <= 1'b0;
      load_ignored_flag <= 1'b0;
      pps_arrived <= 1'b0;
    end else begin
      load_done_flag <= load_done | (load_done_flag & ~(global_write[TIME_STATUS] & data[1]));
      load_ignored_flag <= load_ignored | (load_ignored_flag & ~(global_write[TIME_STATUS] & data[2]));
      pps_arrived <= (capture_valid | pps_arrived) & ~global_read[PPS_STATUS];
    end
  end

  // shadows, copied by the read of the first word, which itself returns the live value
  tsi_gated_register #(.WIDTH(78)) u_time_shadow (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_read[TIME_SEC_LO]),
    .reset_value (78'd0), .d ({time_seconds[47:32], time_nanoseconds, time_fraction}),
    .q ({shadow_seconds_high, shadow_nanoseconds, shadow_fraction})
  );

  tsi_gated_register #(.WIDTH(110)) u_pps_shadow (
    .clk (clk), .reset (reset), .test_enable (test_enable), .enable (global_read[PPS_STATUS]),
    .reset_value (110'd0), .d ({capture_seconds, capture_nanoseconds, capture_fraction}),
    .q ({pps_shadow_seconds, pps_shadow_nanoseconds, pps_shadow_fraction})
  );

  // counters, cleared by a write and counting an event of the same cycle
  // the events are registered again here, since their sources sit across the die
  for (genvar p = 0; p < 8; p++) begin : gen_port_counters
    logic [9:0] events;

    always_ff @(posedge clk) begin
      events <= {count_drop_length[p], 1'b0, count_drop_buffer[p], 1'b0, count_drop_queue[p],
                 1'b0, count_fcs_error[p], 1'b0, count_frame[p]};
    end

    // each counter carries from its lower half into its upper half a cycle
    // later, and a read adds a carry still on its way
    for (genvar c = 0; c < 5; c++) begin : gen_counter
      logic [15:0] low;
      logic [15:0] high;
      logic carry;
      logic clear;
      logic [16:0] low_sum;
      logic [31:0] value;

      assign clear = port_write[PORT_COUNT * p + c + 1];
      assign low_sum = {1'b0, clear ? 16'd0 : low} + {15'd0, events[2 * c +: 2]};

      always_ff @(posedge clk) begin
        if (reset) begin
          low <= 16'd0;
          high <= 16'd0;
          carry <= 1'b0;
        end else begin
          low <= low_sum[15:0];
          carry <= low_sum[16];
          high <= clear ? 16'd0 : high + {15'd0, carry};
        end
      end

      assign value = {high + {15'd0, carry}, low};
      assign port_values[8 * p + c + 1] = value;
    end

    assign port_values[8 * p + OFFSET] = {offset[p][30], offset[p]};
    assign port_values[8 * p + 6] = 32'd0;
    assign port_values[8 * p + 7] = 32'd0;
  end

  for (genvar m = 0; m < 2; m++) begin : gen_merge_counters
    logic sent;
    logic [31:0] value;
    logic [31:0] base;
    logic [63:0] sum;

    always_ff @(posedge clk) begin
      sent <= count_frame_out[m];
    end

    assign base = merge_write[m] ? 32'd0 : value;
    assign sum = fast_add({32'd0, base}, 64'd0, sent);

    always_ff @(posedge clk) begin
      if (reset) begin
        value <= 32'd0;
      end else begin
        value <= sum[31:0];
      end
    end

    assign merge_values[m] = value;
  end

  // read values
  assign global_values[ID] = BLOCK_ID;
  assign global_values[UNIT] = {27'd0, unit};
  assign global_values[RATE_CTRL] = {31'd0, rate_select};
  assign global_values[RATE_STATUS] = {30'd0, rate_select ^ rate_10g, rate_10g};
  assign global_values[INC25_NS] = {24'd0, inc25_ns};
  assign global_values[INC25_FRAC] = inc25_fraction;
  assign global_values[INC10_NS] = {24'd0, inc10_ns};
  assign global_values[INC10_FRAC] = inc10_fraction;
  assign global_values[TIME_SEC_LO] = time_seconds[31:0];
  assign global_values[TIME_SEC_HI] = {16'd0, shadow_seconds_high};
  assign global_values[TIME_NS] = {2'd0, shadow_nanoseconds};
  assign global_values[TIME_FRAC] = shadow_fraction;
  assign global_values[STEP] = {step_ns[30], step_ns};
  assign global_values[LOAD_SEC_LO] = load_seconds[31:0];
  assign global_values[LOAD_SEC_HI] = {16'd0, load_seconds[47:32]};
  assign global_values[LOAD_FRAC] = load_fraction;
  assign global_values[LOAD_NS] = {2'd0, armed_nanoseconds};
  assign global_values[TIME_STATUS] = {28'd0, step_pending, load_ignored_flag, load_done_flag | load_done, load_armed};
  assign global_values[PPS_STATUS] = {30'd0, capture_invalid, pps_arrived | capture_valid};
  assign global_values[PPS_SEC_LO] = pps_shadow_seconds[31:0];
  assign global_values[PPS_SEC_HI] = {16'd0, pps_shadow_seconds[47:32]};
  assign global_values[PPS_NS] = {2'd0, pps_shadow_nanoseconds};
  assign global_values[PPS_FRAC] = pps_shadow_fraction;

  for (genvar i = GLOBAL_COUNT; i < 32; i++) begin : gen_global_unused
    assign global_values[i] = 32'd0;
  end

  // read in three stages: a value of each port and of each group, the group, the response
  for (genvar p = 0; p < 8; p++) begin : gen_port_select
    logic [PORT_COUNT-1:0] register_select;
    logic [31:0] value_selected;
    logic [31:0] selected;

    for (genvar r = 0; r < PORT_COUNT; r++) begin : gen_register_select
      always_ff @(posedge clk) begin
        if (access_in) begin
          register_select[r] <= port_register == 3'(r);
        end
      end
    end

    always_comb begin
      value_selected = '0;
      for (int r = 0; r < PORT_COUNT; r++) begin
        value_selected = value_selected | (port_values[8 * p + r] & {32{register_select[r]}});
      end
    end

    always_ff @(posedge clk) begin
      if (decoded_valid) begin
        selected <= value_selected;
      end
    end

    assign port_selected_each[p] = selected;
  end

  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      stage_error <= decoded_error;
      stage_group <= decoded_group;
      for (int p = 0; p < 8; p++) begin
        stage_port_select[p] <= port_index_held == 3'(p);
      end
      stage_global <= global_value_selected;
      stage_merge <= merge_values[merge_index_held];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      select_valid <= decoded_valid;
      done <= select_valid;
    end
  end

  always_comb begin
    global_value_selected = '0;
    for (int i = 0; i < GLOBAL_COUNT; i++) begin
      global_value_selected = global_value_selected | (global_values[i] & {32{global_select[i]}});
    end
  end

  always_comb begin
    stage_port = '0;
    for (int p = 0; p < 8; p++) begin
      stage_port = stage_port | (port_selected_each[p] & {32{stage_port_select[p]}});
    end
  end

  always_comb begin
    case (stage_group)
      2'b01: stage_selected = stage_port;
      2'b10: stage_selected = stage_merge;
      default: stage_selected = stage_global;
    endcase
  end

  tsi_gated_register #(.WIDTH(33)) u_response (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (select_valid),
    .reset_value (33'd0), .d ({stage_error, stage_selected}), .q ({error, read_data})
  );

endmodule
