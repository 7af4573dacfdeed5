module merlin_prach (
  input          core_clk,
  input          core_rst_n,
  input          hclk,
  input          hresetn,

  input          prach_valid,
  output         prach_ready,
  input  [511:0] prach_data,
  input          prach_first,
  input          prach_last,
  input          prach_carrier,
  input  [2:0]   prach_occasion,

  output         report_valid,
  input          report_ready,
  output [63:0]  report_data,
  output         report_last,

  input          hsel,
  input  [11:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]   hburst,
  input  [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input          hready,
  input  [31:0]  hwdata,
  output [31:0]  hrdata,
  output         hreadyout,
  output         hresp,
  output         irq,

  input          scan_en,
  input          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0]   scan_out
);

  // scan chains
  wire [31:0] lane_scan_out;

  assign scan_out = {1'b0, lane_scan_out[31:24]};

  // core reset
  wire core_reset_synced;

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_synced)
  );

  // The west and east ports each take the reset from a copy of their own,
  // so that every port register is an ordinary leaf beside its ports. The
  // copies and the logic's reset change on the same edge.
  (* keep *) reg core_reset;
  (* keep *) reg ready_reset;
  (* keep *) reg report_reset;

  always @(posedge core_clk) begin
    core_reset <= core_reset_synced;
    ready_reset <= core_reset_synced;
    report_reset <= core_reset_synced;
  end

  // registers and crossings
  wire [183:0] cfg_vector_0;
  wire [183:0] cfg_vector_1;
  wire [1:0]   cfg_commit;
  wire [1:0]   cfg_pending;
  wire         status_load;
  wire [25:0]  status_data;
  wire         core_in_reset;
  wire [1:0]   core_cfg_request;
  wire [183:0] core_cfg_data_0;
  wire [183:0] core_cfg_data_1;
  wire [1:0]   core_cfg_take;
  wire [25:0]  core_status;

  ahb_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .cfg_vector_0  (cfg_vector_0),
    .cfg_vector_1  (cfg_vector_1),
    .cfg_commit    (cfg_commit),
    .cfg_pending   (cfg_pending),
    .status_load   (status_load),
    .status_data   (status_data),
    .core_in_reset (core_in_reset)
  );

  cfg_cdc u_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .cfg_vector_0     (cfg_vector_0),
    .cfg_vector_1     (cfg_vector_1),
    .cfg_commit       (cfg_commit),
    .cfg_pending      (cfg_pending),
    .status_load      (status_load),
    .status_data      (status_data),
    .core_in_reset    (core_in_reset),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_cfg_request (core_cfg_request),
    .core_cfg_data_0  (core_cfg_data_0),
    .core_cfg_data_1  (core_cfg_data_1),
    .core_cfg_take    (core_cfg_take),
    .core_status      (core_status)
  );

  // ingress
  wire         lane_in_valid;
  wire         lane_in_copy;
  wire         lane_in_first;
  wire [7:0]   lane_in_addr;
  wire [511:0] lane_in_data;
  wire [1:0]   carrier_disabled;
  wire [3:0]   occasions_0;
  wire [3:0]   occasions_1;
  wire         lanes_run_next;
  wire         accept_allowed;
  wire         core_quiet;
  wire [1:0]   copy_release;
  wire         valid_seen;
  wire         ingress_quiet;
  wire [1:0]   receiving;
  wire [1:0]   end_pending;
  wire         outcome_valid;
  wire         outcome_taken;
  wire         outcome_carrier;
  wire [2:0]   outcome_index;
  wire         outcome_copy;
  wire         outcome_ends;
  wire         outcome_in_repetition;

  prach_ingress u_ingress (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .ready_reset           (ready_reset),
    .prach_valid           (prach_valid),
    .prach_data            (prach_data),
    .prach_first           (prach_first),
    .prach_last            (prach_last),
    .prach_carrier         (prach_carrier),
    .prach_occasion        (prach_occasion),
    .prach_ready           (prach_ready),
    .lane_in_valid         (lane_in_valid),
    .lane_in_copy          (lane_in_copy),
    .lane_in_first         (lane_in_first),
    .lane_in_addr          (lane_in_addr),
    .lane_in_data          (lane_in_data),
    .carrier_disabled      (carrier_disabled),
    .occasions_0           (occasions_0),
    .occasions_1           (occasions_1),
    .lanes_run_next        (lanes_run_next),
    .accept_allowed        (accept_allowed),
    .core_quiet            (core_quiet),
    .copy_release          (copy_release),
    .valid_seen            (valid_seen),
    .ingress_quiet         (ingress_quiet),
    .receiving             (receiving),
    .end_pending           (end_pending),
    .outcome_valid         (outcome_valid),
    .outcome_taken         (outcome_taken),
    .outcome_carrier       (outcome_carrier),
    .outcome_index         (outcome_index),
    .outcome_copy          (outcome_copy),
    .outcome_ends          (outcome_ends),
    .outcome_in_repetition (outcome_in_repetition)
  );

  // scheduler
  wire        lane_clk_en;
  wire        lane_rst_n;
  wire        lane_cmd_valid;
  wire        lane_cmd_copy;
  wire [2:0]  lane_cmd_slot;
  wire [7:0]  lane_cmd_root;
  wire [7:0]  lane_cmd_k;
  wire        lane_drain_start;
  wire [2:0]  lane_drain_slot;
  wire        weight_valid;
  wire        drain_go;
  wire        drain_carrier;
  wire [2:0]  drain_root;
  wire [7:0]  drain_offset;
  wire        drain_first;
  wire        drain_done;
  wire        search_go;
  wire        search_carrier;
  wire [3:0]  search_occasions;
  wire [3:0]  search_roots;
  wire [7:0]  search_zone_width;
  wire [31:0] search_threshold;
  wire [7:0]  search_repetition;
  wire        search_done;
  wire        final_accepted;
  wire        final_carrier;
  wire        datapath_enable;

  occasion_sched u_sched (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .cfg_request           (core_cfg_request),
    .cfg_data_0            (core_cfg_data_0),
    .cfg_data_1            (core_cfg_data_1),
    .cfg_take              (core_cfg_take),
    .status                (core_status),
    .valid_seen            (valid_seen),
    .ingress_quiet         (ingress_quiet),
    .receiving             (receiving),
    .ingress_end_pending   (end_pending),
    .outcome_valid         (outcome_valid),
    .outcome_taken         (outcome_taken),
    .outcome_carrier       (outcome_carrier),
    .outcome_index         (outcome_index),
    .outcome_copy          (outcome_copy),
    .outcome_ends          (outcome_ends),
    .outcome_in_repetition (outcome_in_repetition),
    .carrier_disabled      (carrier_disabled),
    .occasions_0           (occasions_0),
    .occasions_1           (occasions_1),
    .lanes_run_next        (lanes_run_next),
    .accept_allowed        (accept_allowed),
    .core_quiet            (core_quiet),
    .copy_release          (copy_release),
    .lane_clk_en           (lane_clk_en),
    .lane_rst_n            (lane_rst_n),
    .lane_cmd_valid        (lane_cmd_valid),
    .lane_cmd_copy         (lane_cmd_copy),
    .lane_cmd_slot         (lane_cmd_slot),
    .lane_cmd_root         (lane_cmd_root),
    .lane_cmd_k            (lane_cmd_k),
    .lane_drain_start      (lane_drain_start),
    .lane_drain_slot       (lane_drain_slot),
    .weight_valid          (weight_valid),
    .drain_go              (drain_go),
    .drain_carrier         (drain_carrier),
    .drain_root            (drain_root),
    .drain_offset          (drain_offset),
    .drain_first           (drain_first),
    .drain_done            (drain_done),
    .search_go             (search_go),
    .search_carrier        (search_carrier),
    .search_occasions      (search_occasions),
    .search_roots          (search_roots),
    .search_zone_width     (search_zone_width),
    .search_threshold      (search_threshold),
    .search_repetition     (search_repetition),
    .search_done           (search_done),
    .final_accepted        (final_accepted),
    .final_carrier         (final_carrier),
    .datapath_enable       (datapath_enable)
  );

  // lanes
  wire [3:0]   stat_done;
  wire [159:0] stat_noise_sum;
  wire [35:0]  stat_noise_count;
  wire [3:0]   drain_valid;
  wire [127:0] drain_data;

  prach_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .clk_en           (lane_clk_en),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (lane_scan_out[7:0]),
    .in_valid         (lane_in_valid),
    .in_copy          (lane_in_copy),
    .in_first         (lane_in_first),
    .in_addr          (lane_in_addr),
    .in_data          (lane_in_data[127:0]),
    .cmd_valid        (lane_cmd_valid),
    .cmd_copy         (lane_cmd_copy),
    .cmd_slot         (lane_cmd_slot),
    .cmd_root         (lane_cmd_root),
    .cmd_k            (lane_cmd_k),
    .stat_done        (stat_done[0]),
    .stat_noise_sum   (stat_noise_sum[39:0]),
    .stat_noise_count (stat_noise_count[8:0]),
    .drain_start      (lane_drain_start),
    .drain_slot       (lane_drain_slot),
    .drain_valid      (drain_valid[0]),
    .drain_data       (drain_data[31:0])
  );

  prach_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .clk_en           (lane_clk_en),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (lane_scan_out[7:0]),
    .scan_out         (lane_scan_out[15:8]),
    .in_valid         (lane_in_valid),
    .in_copy          (lane_in_copy),
    .in_first         (lane_in_first),
    .in_addr          (lane_in_addr),
    .in_data          (lane_in_data[255:128]),
    .cmd_valid        (lane_cmd_valid),
    .cmd_copy         (lane_cmd_copy),
    .cmd_slot         (lane_cmd_slot),
    .cmd_root         (lane_cmd_root),
    .cmd_k            (lane_cmd_k),
    .stat_done        (stat_done[1]),
    .stat_noise_sum   (stat_noise_sum[79:40]),
    .stat_noise_count (stat_noise_count[17:9]),
    .drain_start      (lane_drain_start),
    .drain_slot       (lane_drain_slot),
    .drain_valid      (drain_valid[1]),
    .drain_data       (drain_data[63:32])
  );

  prach_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .clk_en           (lane_clk_en),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (lane_scan_out[15:8]),
    .scan_out         (lane_scan_out[23:16]),
    .in_valid         (lane_in_valid),
    .in_copy          (lane_in_copy),
    .in_first         (lane_in_first),
    .in_addr          (lane_in_addr),
    .in_data          (lane_in_data[383:256]),
    .cmd_valid        (lane_cmd_valid),
    .cmd_copy         (lane_cmd_copy),
    .cmd_slot         (lane_cmd_slot),
    .cmd_root         (lane_cmd_root),
    .cmd_k            (lane_cmd_k),
    .stat_done        (stat_done[2]),
    .stat_noise_sum   (stat_noise_sum[119:80]),
    .stat_noise_count (stat_noise_count[26:18]),
    .drain_start      (lane_drain_start),
    .drain_slot       (lane_drain_slot),
    .drain_valid      (drain_valid[2]),
    .drain_data       (drain_data[95:64])
  );

  prach_lane u_lane3 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .clk_en           (lane_clk_en),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (lane_scan_out[23:16]),
    .scan_out         (lane_scan_out[31:24]),
    .in_valid         (lane_in_valid),
    .in_copy          (lane_in_copy),
    .in_first         (lane_in_first),
    .in_addr          (lane_in_addr),
    .in_data          (lane_in_data[511:384]),
    .cmd_valid        (lane_cmd_valid),
    .cmd_copy         (lane_cmd_copy),
    .cmd_slot         (lane_cmd_slot),
    .cmd_root         (lane_cmd_root),
    .cmd_k            (lane_cmd_k),
    .stat_done        (stat_done[3]),
    .stat_noise_sum   (stat_noise_sum[159:120]),
    .stat_noise_count (stat_noise_count[35:27]),
    .drain_start      (lane_drain_start),
    .drain_slot       (lane_drain_slot),
    .drain_valid      (drain_valid[3]),
    .drain_data       (drain_data[127:96])
  );

  // datapath clock
  wire datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // combiner, weight, accumulators and search
  wire        noise_valid;
  wire [41:0] noise_sum;
  wire [10:0] noise_count;
  wire        combined_valid;
  wire [33:0] combined_power;
  wire [23:0] weight;
  wire        weight_pop;
  wire        search_read;
  wire        search_read_carrier;
  wire [2:0]  search_root;
  wire [6:0]  search_index;
  wire        search_data_valid;
  wire [31:0] search_data_even;
  wire [31:0] search_data_odd;
  wire        report_push;
  wire [63:0] report_beat;
  wire        report_beat_last;
  wire        report_space;

  lane_combiner u_combiner (
    .clk              (datapath_clk),
    .reset            (core_reset),
    .stat_done        (stat_done),
    .stat_noise_sum   (stat_noise_sum),
    .stat_noise_count (stat_noise_count),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .noise_valid      (noise_valid),
    .noise_sum        (noise_sum),
    .noise_count      (noise_count),
    .combined_valid   (combined_valid),
    .combined_power   (combined_power)
  );

  noise_weight u_weight (
    .clk          (datapath_clk),
    .reset        (core_reset),
    .noise_valid  (noise_valid),
    .noise_sum    (noise_sum),
    .noise_count  (noise_count),
    .weight_valid (weight_valid),
    .weight       (weight),
    .weight_pop   (weight_pop)
  );

  accumulator u_accumulator (
    .clk               (datapath_clk),
    .reset             (core_reset),
    .drain_go          (drain_go),
    .drain_carrier     (drain_carrier),
    .drain_root        (drain_root),
    .drain_offset      (drain_offset),
    .drain_first       (drain_first),
    .weight_pop        (weight_pop),
    .weight            (weight),
    .combined_valid    (combined_valid),
    .combined_power    (combined_power),
    .drain_done        (drain_done),
    .search_read       (search_read),
    .search_carrier    (search_read_carrier),
    .search_root       (search_root),
    .search_index      (search_index),
    .search_data_valid (search_data_valid),
    .search_data_even  (search_data_even),
    .search_data_odd   (search_data_odd)
  );

  peak_search u_search (
    .clk                (datapath_clk),
    .reset              (core_reset),
    .search_go          (search_go),
    .search_carrier     (search_carrier),
    .search_occasions   (search_occasions),
    .search_roots       (search_roots),
    .search_zone_width  (search_zone_width),
    .search_threshold   (search_threshold),
    .search_repetition  (search_repetition),
    .search_done        (search_done),
    .search_read        (search_read),
    .search_carrier_out (search_read_carrier),
    .search_root        (search_root),
    .search_index       (search_index),
    .search_data_valid  (search_data_valid),
    .search_data_even   (search_data_even),
    .search_data_odd    (search_data_odd),
    .report_push        (report_push),
    .report_beat        (report_beat),
    .report_beat_last   (report_beat_last),
    .report_space       (report_space)
  );

  // report port
  wire report_valid_q;

  report_stream u_reports (
    .clk              (core_clk),
    .reset            (core_reset),
    .report_push      (report_push),
    .report_beat      (report_beat),
    .report_beat_last (report_beat_last),
    .report_space     (report_space),
    .report_valid     (report_valid_q),
    .report_ready     (report_ready),
    .report_data      (report_data),
    .report_last      (report_last),
    .final_accepted   (final_accepted),
    .final_carrier    (final_carrier)
  );

  // The port shows no beat from the edge the core enters reset.
  assign report_valid = report_valid_q & ~report_reset;

endmodule
