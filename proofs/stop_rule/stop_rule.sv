module stop_rule (
  input          core_clk,
  input          core_rst_n,
  input  [1:0]   cfg_request,
  input  [183:0] cfg_data_0,
  input  [183:0] cfg_data_1,
  input          prach_valid,
  input          prach_first,
  input          prach_last,
  input          prach_carrier,
  input  [2:0]   prach_occasion,
  input          stat_done,
  input  [159:0] stat_noise_sum,
  input  [35:0]  stat_noise_count,
  input          drain_done,
  input          search_done,
  input          final_accepted,
  input          final_carrier
);

  // the core reset as the top builds it, in functional mode
  wire core_reset_synced;
  reg  core_reset;
  reg  ready_reset;

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (1'b0),
    .reset      (core_reset_synced)
  );

  always @(posedge core_clk) begin
    core_reset <= core_reset_synced;
    ready_reset <= core_reset_synced;
  end

  wire [1:0] carrier_disabled;
  wire [3:0] occasions_0;
  wire [3:0] occasions_1;
  wire       lanes_run_next;
  wire       accept_allowed;
  wire       core_quiet;
  wire [1:0] copy_release;
  wire       valid_seen;
  wire       ingress_quiet;
  wire [1:0] receiving;
  wire [1:0] ingress_end_pending;
  wire       outcome_valid;
  wire       outcome_taken;
  wire       outcome_carrier;
  wire [2:0] outcome_index;
  wire       outcome_copy;
  wire       outcome_ends;
  wire       outcome_in_repetition;
  wire       lane_in_valid;
  wire       lane_in_copy;

  prach_ingress u_ingress (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .ready_reset           (ready_reset),
    .prach_valid           (prach_valid),
    .prach_data            (512'd0),
    .prach_first           (prach_first),
    .prach_last            (prach_last),
    .prach_carrier         (prach_carrier),
    .prach_occasion        (prach_occasion),
    .prach_ready           (),
    .lane_in_valid         (lane_in_valid),
    .lane_in_copy          (lane_in_copy),
    .lane_in_first         (),
    .lane_in_addr          (),
    .lane_in_data          (),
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
    .end_pending           (ingress_end_pending),
    .outcome_valid         (outcome_valid),
    .outcome_taken         (outcome_taken),
    .outcome_carrier       (outcome_carrier),
    .outcome_index         (outcome_index),
    .outcome_copy          (outcome_copy),
    .outcome_ends          (outcome_ends),
    .outcome_in_repetition (outcome_in_repetition)
  );

  wire lane_rst_n;
  wire lane_cmd_valid;
  wire lane_clk_en;
  wire weight_valid;
  wire drain_go;
  wire noise_valid;
  wire [41:0] noise_sum;
  wire [10:0] noise_count;

  occasion_sched u_sched (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .cfg_request           (cfg_request),
    .cfg_data_0            (cfg_data_0),
    .cfg_data_1            (cfg_data_1),
    .cfg_take              (),
    .status                (),
    .valid_seen            (valid_seen),
    .ingress_quiet         (ingress_quiet),
    .receiving             (receiving),
    .ingress_end_pending   (ingress_end_pending),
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
    .lane_cmd_copy         (),
    .lane_cmd_slot         (),
    .lane_cmd_root         (),
    .lane_cmd_k            (),
    .lane_drain_start      (),
    .lane_drain_slot       (),
    .weight_valid          (weight_valid),
    .drain_go              (drain_go),
    .drain_carrier         (),
    .drain_root            (),
    .drain_offset          (),
    .drain_first           (),
    .drain_done            (drain_done),
    .search_go             (),
    .search_carrier        (),
    .search_occasions      (),
    .search_roots          (),
    .search_zone_width     (),
    .search_threshold      (),
    .search_repetition     (),
    .search_done           (search_done),
    .final_accepted        (final_accepted),
    .final_carrier         (final_carrier),
    .datapath_enable       ()
  );

  // The combiner and the weight run on the datapath clock, whose gate opens
  // whenever the core is not quiet. Here they take every edge, and the proof
  // shows them idle while the core is quiet.
  lane_combiner u_combiner (
    .clk              (core_clk),
    .reset            (core_reset),
    .stat_done        ({4{stat_done}}),
    .stat_noise_sum   (stat_noise_sum),
    .stat_noise_count (stat_noise_count),
    .drain_valid      (4'd0),
    .drain_data       (128'd0),
    .noise_valid      (noise_valid),
    .noise_sum        (noise_sum),
    .noise_count      (noise_count),
    .combined_valid   (),
    .combined_power   ()
  );

  // the accumulator pops a weight with every drain it starts
  noise_weight u_weight (
    .clk          (core_clk),
    .reset        (core_reset),
    .noise_valid  (noise_valid),
    .noise_sum    (noise_sum),
    .noise_count  (noise_count),
    .weight_valid (weight_valid),
    .weight       (),
    .weight_pop   (drain_go)
  );

  localparam [11:0] CAP = 12'd4095;

  // start, core reset input
  reg [5:0] age = 6'd0;
  reg [4:0] port_low_run = 5'd0;

  always @(posedge core_clk) begin
    if (age != 6'd63)
      age <= age + 6'd1;
    if (core_rst_n)
      port_low_run <= 5'd0;
    else if (port_low_run != 5'd31)
      port_low_run <= port_low_run + 5'd1;
  end

  // commands since the last lane reset
  reg        command_seen = 1'b0;
  reg [11:0] since_command = CAP;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      command_seen <= 1'b0;
    end else if (lane_cmd_valid) begin
      command_seen <= 1'b1;
    end
    if (lane_cmd_valid)
      since_command <= 12'd1;
    else if (since_command != CAP)
      since_command <= since_command + 12'd1;
  end

  // the command before the last
  reg        earlier_seen = 1'b0;
  reg [11:0] gap = CAP;

  always @(posedge core_clk) begin
    if (!lane_rst_n)
      earlier_seen <= 1'b0;
    else if (lane_cmd_valid) begin
      earlier_seen <= command_seen;
      gap <= since_command;
    end
  end

  wire [12:0] earlier_c = {1'b0, gap} + {1'b0, since_command};

  // roots commanded, lane stats, noise sums, weights and drains since the core reset
  reg [3:0] roots = 4'd0;
  reg [3:0] stats = 4'd0;
  reg [3:0] sums = 4'd0;
  reg [3:0] weights = 4'd0;
  reg [3:0] drains = 4'd0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      roots <= 4'd0;
      stats <= 4'd0;
      sums <= 4'd0;
      weights <= 4'd0;
      drains <= 4'd0;
    end else begin
      roots <= roots + {3'd0, lane_cmd_valid};
      stats <= stats + {3'd0, stat_done};
      sums <= sums + {3'd0, noise_valid};
      weights <= weights + {3'd0, u_weight.finish};
      drains <= drains + {3'd0, drain_go};
    end
  end

  wire [3:0] waiting = roots - stats;
  wire [3:0] in_combiner = stats - sums;
  wire [3:0] in_divider = sums - weights;
  wire [3:0] undrained = roots - drains;

  wire checking = age >= 6'd24;

  always @(*) begin
    // the interface's minimum core reset
    if (age < 6'd17)
      assume (!core_rst_n);
    if (port_low_run != 5'd0 && port_low_run < 5'd17)
      assume (!core_rst_n);

    // A job ends with the accumulator's last write, 273 edges after a drain
    // starts and so after its 258 edges of lane reads.
    if (drain_done || search_done)
      assume (!u_sched.lanes_reading);

    // A lane's stats come 806 lane edges after its command (lane proof), and
    // never sooner in core edges. Here they come at any time after that.
`ifndef EARLY_STATS
    if (stat_done)
      assume (!core_reset && waiting != 4'd0
              && (waiting >= 4'd3
                  || (waiting == 4'd2 && earlier_seen && earlier_c >= 13'd806)
                  || (waiting == 4'd1 && command_seen && since_command >= 12'd806)));
`else
    if (stat_done)
      assume (!core_reset);
`endif

    if (checking && !core_reset) begin
      // the lane clock runs for at least 806 edges after every command
      if (lane_rst_n && command_seen && since_command <= 12'd806)
        assert (lane_clk_en && u_sched.lane_state == 2'd2);

      // counts in flight
      if (u_sched.lanes_reading)
        assert (u_sched.job_busy && u_sched.lanes_timer <= 9'd257);
      assert (waiting <= 4'd4 && in_combiner <= 4'd3 && in_divider <= 4'd4);
      assert (in_combiner == {3'd0, u_combiner.stat_valid_hub} + {3'd0, u_combiner.stat_valid_pair}
                             + {3'd0, u_combiner.stat_valid_total});
      assert (in_divider >= {3'd0, u_weight.busy});
      assert (u_weight.fill == weights - drains);
      assert ({1'b0, u_sched.roots_in_lanes} == undrained + {3'd0, u_sched.lanes_reading} + {3'd0, lane_cmd_valid});
      assert (undrained <= 4'd4);
      assert (u_weight.fill <= 4'd4);
      assert ({2'd0, undrained} == {2'd0, waiting} + {2'd0, in_combiner} + {2'd0, in_divider} + {2'd0, u_weight.fill});

      // the last root waits for its stat
      if (waiting != 4'd0)
        assert (command_seen);
      if (waiting >= 4'd2)
        assert (earlier_seen);
      if (lane_rst_n && command_seen && since_command <= 12'd805)
        assert (waiting != 4'd0);
      if (lane_rst_n && command_seen && since_command <= 12'd805 && waiting == 4'd2)
        assert (earlier_seen);

      // a quiet core leaves the combiner and the weight idle
      if (u_sched.core_quiet)
        assert (!u_combiner.stat_valid_hub && !u_combiner.stat_valid_pair
                && !u_combiner.stat_valid_total && !u_weight.busy);
    end
  end

endmodule
