module tarsier_tsi (
  input  logic ing0_valid,
  input  logic ing0_sop,
  input  logic ing0_eop,
  input  logic [1:0] ing0_empty,
  input  logic [31:0] ing0_data,
  input  logic ing1_valid,
  input  logic ing1_sop,
  input  logic ing1_eop,
  input  logic [1:0] ing1_empty,
  input  logic [31:0] ing1_data,
  input  logic ing2_valid,
  input  logic ing2_sop,
  input  logic ing2_eop,
  input  logic [1:0] ing2_empty,
  input  logic [31:0] ing2_data,
  input  logic ing3_valid,
  input  logic ing3_sop,
  input  logic ing3_eop,
  input  logic [1:0] ing3_empty,
  input  logic [31:0] ing3_data,
  input  logic ing4_valid,
  input  logic ing4_sop,
  input  logic ing4_eop,
  input  logic [1:0] ing4_empty,
  input  logic [31:0] ing4_data,
  input  logic ing5_valid,
  input  logic ing5_sop,
  input  logic ing5_eop,
  input  logic [1:0] ing5_empty,
  input  logic [31:0] ing5_data,
  input  logic ing6_valid,
  input  logic ing6_sop,
  input  logic ing6_eop,
  input  logic [1:0] ing6_empty,
  input  logic [31:0] ing6_data,
  input  logic ing7_valid,
  input  logic ing7_sop,
  input  logic ing7_eop,
  input  logic [1:0] ing7_empty,
  input  logic [31:0] ing7_data,
  output logic agg0_valid,
  output logic agg0_sop,
  output logic agg0_eop,
  output logic [3:0] agg0_empty,
  output logic [127:0] agg0_data,
  input  logic agg0_ready,
  output logic agg1_valid,
  output logic agg1_sop,
  output logic agg1_eop,
  output logic [3:0] agg1_empty,
  output logic [127:0] agg1_data,
  input  logic agg1_ready,
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  input  logic pps_in,
  input  logic time_load_in,
  input  logic ref25_clk,
  input  logic ref10_clk,
  input  logic core_rst_n,
  input  logic rate_strap,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_clk_functional;
  logic core_clk;
  logic hclk_tree;
  logic rate_10g;
  logic core_release;
  logic core_reset_n_sync;
  logic core_reset;
  logic time_counter_reset_n;
  logic time_counter_reset;
  logic registers_reset_n;
  logic registers_reset;
  logic hclk_reset;

  logic [7:0] ingress_valid;
  logic [7:0] ingress_sop;
  logic [7:0] ingress_eop;
  logic [7:0][1:0] ingress_empty;
  logic [7:0][31:0] ingress_data;
  logic [1:0] egress_valid;
  logic [1:0] egress_sop;
  logic [1:0] egress_eop;
  logic [1:0][3:0] egress_empty;
  logic [1:0][127:0] egress_data;
  logic [1:0] egress_ready;

  logic [4:0] unit;
  logic rate_select;
  logic [7:0] inc25_ns;
  logic [31:0] inc25_fraction;
  logic [7:0] inc10_ns;
  logic [31:0] inc10_fraction;
  logic step_request;
  logic [30:0] step_ns;
  logic arm;
  logic [47:0] arm_seconds;
  logic [29:0] arm_nanoseconds;
  logic [31:0] arm_fraction;
  logic [47:0] time_seconds;
  logic [29:0] time_nanoseconds;
  logic [31:0] time_fraction;
  logic [47:0] north_seconds;
  logic [29:0] north_nanoseconds;
  logic [15:0] north_fraction;
  logic [47:0] south_seconds;
  logic [29:0] south_nanoseconds;
  logic [15:0] south_fraction;
  logic step_pending;
  logic load_armed;
  logic [29:0] armed_nanoseconds;
  logic load_done;
  logic load_ignored;
  logic capture_valid;
  logic capture_invalid;
  logic [47:0] capture_seconds;
  logic [29:0] capture_nanoseconds;
  logic [31:0] capture_fraction;
  logic [7:0][30:0] offset;

  logic bridge_start;
  logic bridge_cancel;
  logic bridge_acknowledged;
  logic bridge_idle;
  logic [11:0] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic register_access;
  logic [11:0] register_address;
  logic register_write;
  logic [31:0] register_write_data;
  logic register_done;
  logic [31:0] register_read_data;
  logic register_error;

  logic [7:0] queue_reserve;
  logic [7:0] queue_cancel;
  logic [7:0] queue_full;
  logic [7:0] commit;
  logic [7:0][47:0] commit_seconds;
  logic [7:0][29:0] commit_nanoseconds;
  logic [7:0][15:0] commit_fraction;
  logic [7:0][11:0] commit_length;
  logic [7:0] commit_fcs_good;
  logic [7:0] head_valid;
  logic [7:0][47:0] head_seconds;
  logic [7:0][29:0] head_nanoseconds;
  logic [7:0][15:0] head_fraction;
  logic [7:0][11:0] head_length;
  logic [7:0] head_fcs_good;
  logic [7:0] head_pop;
  logic [7:0] buffer_full;
  logic [7:0] line_write;
  logic [7:0] line_last;
  logic [7:0] line_abort;
  logic [7:0][127:0] line_data;
  logic [7:0] read_request;
  logic [7:0] return_valid;
  logic [7:0][127:0] return_data;
  logic [7:0] count_frame;
  logic [7:0] count_fcs_error;
  logic [7:0] count_drop_queue;
  logic [7:0] count_drop_buffer;
  logic [7:0][1:0] count_drop_length;
  logic [1:0] count_frame_out;

  // ingress pins

  assign ingress_valid[0] = ing0_valid;
  assign ingress_sop[0] = ing0_sop;
  assign ingress_eop[0] = ing0_eop;
  assign ingress_empty[0] = ing0_empty;
  assign ingress_data[0] = ing0_data;
  assign ingress_valid[1] = ing1_valid;
  assign ingress_sop[1] = ing1_sop;
  assign ingress_eop[1] = ing1_eop;
  assign ingress_empty[1] = ing1_empty;
  assign ingress_data[1] = ing1_data;
  assign ingress_valid[2] = ing2_valid;
  assign ingress_sop[2] = ing2_sop;
  assign ingress_eop[2] = ing2_eop;
  assign ingress_empty[2] = ing2_empty;
  assign ingress_data[2] = ing2_data;
  assign ingress_valid[3] = ing3_valid;
  assign ingress_sop[3] = ing3_sop;
  assign ingress_eop[3] = ing3_eop;
  assign ingress_empty[3] = ing3_empty;
  assign ingress_data[3] = ing3_data;
  assign ingress_valid[4] = ing4_valid;
  assign ingress_sop[4] = ing4_sop;
  assign ingress_eop[4] = ing4_eop;
  assign ingress_empty[4] = ing4_empty;
  assign ingress_data[4] = ing4_data;
  assign ingress_valid[5] = ing5_valid;
  assign ingress_sop[5] = ing5_sop;
  assign ingress_eop[5] = ing5_eop;
  assign ingress_empty[5] = ing5_empty;
  assign ingress_data[5] = ing5_data;
  assign ingress_valid[6] = ing6_valid;
  assign ingress_sop[6] = ing6_sop;
  assign ingress_eop[6] = ing6_eop;
  assign ingress_empty[6] = ing6_empty;
  assign ingress_data[6] = ing6_data;
  assign ingress_valid[7] = ing7_valid;
  assign ingress_sop[7] = ing7_sop;
  assign ingress_eop[7] = ing7_eop;
  assign ingress_empty[7] = ing7_empty;
  assign ingress_data[7] = ing7_data;

  // aggregation pins
  assign agg0_valid = egress_valid[0];
  assign agg0_sop = egress_sop[0];
  assign agg0_eop = egress_eop[0];
  assign agg0_empty = egress_empty[0];
  assign agg0_data = egress_data[0];
  assign egress_ready[0] = agg0_ready;
  assign agg1_valid = egress_valid[1];
  assign agg1_sop = egress_sop[1];
  assign agg1_eop = egress_eop[1];
  assign agg1_empty = egress_empty[1];
  assign agg1_data = egress_data[1];
  assign egress_ready[1] = agg1_ready;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // clocks
  tsi_clock_switch u_clock_switch (
    .ref25_clk   (ref25_clk),
    .ref10_clk   (ref10_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .rate_strap  (rate_strap),
    .rate_select (rate_select),
    .core_clk    (core_clk_functional),
    .rate_10g    (rate_10g)
  );

  tsi_clock_test_mux u_core_test_mux (
    .functional_clk (core_clk_functional),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  tsi_clock_test_mux u_hclk_test_mux (
    .functional_clk (hclk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (hclk_tree)
  );

  // resets
  // two synchronizer stages, then two distribution stages beside each unit, so
  // that the fourth edge with core_rst_n high starts cycle 0 everywhere
  tsi_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .release_in  (1'b1),
    .test_mode   (test_mode),
    .reset_n_out (core_release)
  );

  tsi_reset_sync u_time_counter_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .release_in  (core_release),
    .test_mode   (test_mode),
    .reset_n_out (time_counter_reset_n)
  );

  tsi_reset_sync u_registers_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .release_in  (core_release),
    .test_mode   (test_mode),
    .reset_n_out (registers_reset_n)
  );

  tsi_reset_sync u_bridge_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .release_in  (core_release),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n_sync)
  );

  assign time_counter_reset = ~time_counter_reset_n;
  assign registers_reset = ~registers_reset_n;
  assign core_reset = ~core_reset_n_sync;

  // released synchronously to hclk by the ahb system
  assign hclk_reset = ~hresetn;

  // time
  tsi_time_counter u_time_counter (
    .clk                 (core_clk),
    .reset               (time_counter_reset),
    .test_enable         (scan_en),
    .rate_10g            (rate_10g),
    .inc25_ns            (inc25_ns),
    .inc25_fraction      (inc25_fraction),
    .inc10_ns            (inc10_ns),
    .inc10_fraction      (inc10_fraction),
    .step_request        (step_request),
    .step_ns             (step_ns),
    .arm                 (arm),
    .arm_seconds         (arm_seconds),
    .arm_nanoseconds     (arm_nanoseconds),
    .arm_fraction        (arm_fraction),
    .pps_in              (pps_in),
    .time_load_in        (time_load_in),
    .time_seconds        (time_seconds),
    .time_nanoseconds    (time_nanoseconds),
    .time_fraction       (time_fraction),
    .north_seconds       (north_seconds),
    .north_nanoseconds   (north_nanoseconds),
    .north_fraction      (north_fraction),
    .south_seconds       (south_seconds),
    .south_nanoseconds   (south_nanoseconds),
    .south_fraction      (south_fraction),
    .step_pending        (step_pending),
    .load_armed          (load_armed),
    .armed_nanoseconds   (armed_nanoseconds),
    .load_done           (load_done),
    .load_ignored        (load_ignored),
    .capture_valid       (capture_valid),
    .capture_invalid     (capture_invalid),
    .capture_seconds     (capture_seconds),
    .capture_nanoseconds (capture_nanoseconds),
    .capture_fraction    (capture_fraction)
  );

  // registers
  tsi_ahb_slave u_ahb_slave (
    .hclk            (hclk_tree),
    .hclk_reset      (hclk_reset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_reset_n    (core_reset_n_sync),
    .start           (bridge_start),
    .cancel          (bridge_cancel),
    .acknowledged    (bridge_acknowledged),
    .idle            (bridge_idle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .read_data       (register_read_data),
    .read_error      (register_error)
  );

  tsi_register_bridge u_register_bridge (
    .hclk            (hclk_tree),
    .hclk_reset      (hclk_reset),
    .start           (bridge_start),
    .cancel          (bridge_cancel),
    .acknowledged    (bridge_acknowledged),
    .idle            (bridge_idle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .clk             (core_clk),
    .reset           (core_reset),
    .access          (register_access),
    .address         (register_address),
    .write           (register_write),
    .write_data      (register_write_data),
    .done            (register_done)
  );

  tsi_registers u_registers (
    .clk                 (core_clk),
    .reset               (registers_reset),
    .test_enable         (scan_en),
    .rate_strap          (rate_strap),
    .access              (register_access),
    .address             (register_address),
    .write               (register_write),
    .write_data          (register_write_data),
    .done                (register_done),
    .read_data           (register_read_data),
    .error               (register_error),
    .unit                (unit),
    .rate_select         (rate_select),
    .rate_10g            (rate_10g),
    .inc25_ns            (inc25_ns),
    .inc25_fraction      (inc25_fraction),
    .inc10_ns            (inc10_ns),
    .inc10_fraction      (inc10_fraction),
    .step_request        (step_request),
    .step_ns             (step_ns),
    .arm                 (arm),
    .arm_seconds         (arm_seconds),
    .arm_nanoseconds     (arm_nanoseconds),
    .arm_fraction        (arm_fraction),
    .time_seconds        (time_seconds),
    .time_nanoseconds    (time_nanoseconds),
    .time_fraction       (time_fraction),
    .step_pending        (step_pending),
    .load_armed          (load_armed),
    .armed_nanoseconds   (armed_nanoseconds),
    .load_done           (load_done),
    .load_ignored        (load_ignored),
    .capture_valid       (capture_valid),
    .capture_invalid     (capture_invalid),
    .capture_seconds     (capture_seconds),
    .capture_nanoseconds (capture_nanoseconds),
    .capture_fraction    (capture_fraction),
    .offset              (offset),
    .count_frame         (count_frame),
    .count_fcs_error     (count_fcs_error),
    .count_drop_queue    (count_drop_queue),
    .count_drop_buffer   (count_drop_buffer),
    .count_drop_length   (count_drop_length),
    .count_frame_out     (count_frame_out)
  );

  // ports
  for (genvar n = 0; n < 8; n++) begin : gen_port
    logic [47:0] band_seconds;
    logic [29:0] band_nanoseconds;
    logic [15:0] band_fraction;

    assign band_seconds = (n < 4) ? north_seconds : south_seconds;
    assign band_nanoseconds = (n < 4) ? north_nanoseconds : south_nanoseconds;
    assign band_fraction = (n < 4) ? north_fraction : south_fraction;

    logic ingress_reset_n;
    logic queue_reset_n;
    logic buffer_reset_n;

    tsi_reset_sync u_ingress_reset_sync (
      .clk         (core_clk),
      .reset_n_in  (core_rst_n),
      .release_in  (core_release),
      .test_mode   (test_mode),
      .reset_n_out (ingress_reset_n)
    );

    tsi_reset_sync u_queue_reset_sync (
      .clk         (core_clk),
      .reset_n_in  (core_rst_n),
      .release_in  (core_release),
      .test_mode   (test_mode),
      .reset_n_out (queue_reset_n)
    );

    tsi_reset_sync u_buffer_reset_sync (
      .clk         (core_clk),
      .reset_n_in  (core_rst_n),
      .release_in  (core_release),
      .test_mode   (test_mode),
      .reset_n_out (buffer_reset_n)
    );

    tsi_ingress_port u_ingress (
      .clk                (core_clk),
      .reset              (~ingress_reset_n),
      .test_enable        (scan_en),
      .in_valid           (ingress_valid[n]),
      .in_sop             (ingress_sop[n]),
      .in_eop             (ingress_eop[n]),
      .in_empty           (ingress_empty[n]),
      .in_data            (ingress_data[n]),
      .time_seconds       (band_seconds),
      .time_nanoseconds   (band_nanoseconds),
      .time_fraction      (band_fraction),
      .offset             (offset[n]),
      .queue_full         (queue_full[n]),
      .queue_reserve      (queue_reserve[n]),
      .queue_cancel       (queue_cancel[n]),
      .commit             (commit[n]),
      .commit_seconds     (commit_seconds[n]),
      .commit_nanoseconds (commit_nanoseconds[n]),
      .commit_fraction    (commit_fraction[n]),
      .commit_length      (commit_length[n]),
      .commit_fcs_good    (commit_fcs_good[n]),
      .buffer_full        (buffer_full[n]),
      .line_write         (line_write[n]),
      .line_last          (line_last[n]),
      .line_abort         (line_abort[n]),
      .line_data          (line_data[n]),
      .count_frame        (count_frame[n]),
      .count_fcs_error    (count_fcs_error[n]),
      .count_drop_queue   (count_drop_queue[n]),
      .count_drop_buffer  (count_drop_buffer[n]),
      .count_drop_length  (count_drop_length[n])
    );

    tsi_descriptor_queue u_queue (
      .clk                (core_clk),
      .reset              (~queue_reset_n),
      .test_enable        (scan_en),
      .reserve            (queue_reserve[n]),
      .cancel             (queue_cancel[n]),
      .full               (queue_full[n]),
      .commit             (commit[n]),
      .commit_seconds     (commit_seconds[n]),
      .commit_nanoseconds (commit_nanoseconds[n]),
      .commit_fraction    (commit_fraction[n]),
      .commit_length      (commit_length[n]),
      .commit_fcs_good    (commit_fcs_good[n]),
      .head_valid         (head_valid[n]),
      .head_seconds       (head_seconds[n]),
      .head_nanoseconds   (head_nanoseconds[n]),
      .head_fraction      (head_fraction[n]),
      .head_length        (head_length[n]),
      .head_fcs_good      (head_fcs_good[n]),
      .head_pop           (head_pop[n])
    );

    tsi_frame_buffer u_buffer (
      .clk          (core_clk),
      .reset        (~buffer_reset_n),
      .test_enable  (scan_en),
      .line_write   (line_write[n]),
      .line_last    (line_last[n]),
      .line_abort   (line_abort[n]),
      .line_data    (line_data[n]),
      .full         (buffer_full[n]),
      .read_request (read_request[n]),
      .return_valid (return_valid[n]),
      .return_data  (return_data[n])
    );
  end

  // merges, each over four ports
  for (genvar m = 0; m < 2; m++) begin : gen_merge
    logic merge_reset_n;
    logic [4:0] merge_unit;

    // copied beside each merge, since the register file sits across the die
    always_ff @(posedge core_clk) begin
      merge_unit <= unit;
    end

    tsi_reset_sync u_merge_reset_sync (
      .clk         (core_clk),
      .reset_n_in  (core_rst_n),
      .release_in  (core_release),
      .test_mode   (test_mode),
      .reset_n_out (merge_reset_n)
    );

    tsi_merge #(
      .MERGE_INDEX (m)
    ) u_merge (
      .clk              (core_clk),
      .reset            (~merge_reset_n),
      .test_enable      (scan_en),
      .unit             (merge_unit),
      .head_valid       (head_valid[4 * m +: 4]),
      .head_seconds     (head_seconds[4 * m +: 4]),
      .head_nanoseconds (head_nanoseconds[4 * m +: 4]),
      .head_fraction    (head_fraction[4 * m +: 4]),
      .head_length      (head_length[4 * m +: 4]),
      .head_fcs_good    (head_fcs_good[4 * m +: 4]),
      .head_pop         (head_pop[4 * m +: 4]),
      .read_request     (read_request[4 * m +: 4]),
      .return_valid     (return_valid[4 * m +: 4]),
      .return_data      (return_data[4 * m +: 4]),
      .agg_valid        (egress_valid[m]),
      .agg_sop          (egress_sop[m]),
      .agg_eop          (egress_eop[m]),
      .agg_empty        (egress_empty[m]),
      .agg_data         (egress_data[m]),
      .agg_ready        (egress_ready[m]),
      .frame_sent       (count_frame_out[m])
    );
  end

endmodule
