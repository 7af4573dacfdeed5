module lane_commands (
  input          core_clk,
  input          core_rst_n,
  input  [1:0]   cfg_request,
  input  [183:0] cfg_data_0,
  input  [183:0] cfg_data_1,
  input          valid_seen,
  input          ingress_quiet,
  input  [1:0]   receiving,
  input  [1:0]   ingress_end_pending,
  input          outcome_valid,
  input          outcome_taken,
  input          outcome_carrier,
  input  [2:0]   outcome_index,
  input          outcome_copy,
  input          outcome_ends,
  input          outcome_in_repetition,
  input          weight_valid,
  input          drain_done,
  input          search_done,
  input          final_accepted,
  input          final_carrier
);

  // the core reset as the top builds it, in functional mode
  wire core_reset_synced;
  reg  core_reset;

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (1'b0),
    .reset      (core_reset_synced)
  );

  always @(posedge core_clk)
    core_reset <= core_reset_synced;

  wire lane_clk_en;
  wire lane_rst_n;
  wire lane_cmd_valid;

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
    .carrier_disabled      (),
    .occasions_0           (),
    .occasions_1           (),
    .lanes_run_next        (),
    .accept_allowed        (),
    .core_quiet            (),
    .copy_release          (),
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
    .drain_go              (),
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

  localparam [11:0] CAP = 12'd4095;

  wire       start_root = u_sched.start_root;
  wire [1:0] lane_state = u_sched.lane_state;
  wire [8:0] since_start = u_sched.since_start;
  wire [7:0] frame_count = u_sched.frame_count;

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

  // the core reset port four edges earlier
  reg       lane_rst_n_q = 1'b0;
  reg [3:0] port_delayed = 4'd0;

  always @(posedge core_clk) begin
    port_delayed <= {port_delayed[2:0], core_rst_n};
    lane_rst_n_q <= lane_rst_n;
  end

  // commands since the last lane reset, and whether the lane clock stopped since
  reg        command_seen = 1'b0;
  reg        stopped = 1'b0;
  reg [11:0] since_command = CAP;
  reg        lane_clk_en_q = 1'b0;

  always @(posedge core_clk) begin
    lane_clk_en_q <= lane_clk_en;
    if (!lane_rst_n) begin
      command_seen <= 1'b0;
    end else if (lane_cmd_valid) begin
      command_seen <= 1'b1;
    end
    if (lane_cmd_valid)
      stopped <= 1'b0;
    else if (!lane_clk_en)
      stopped <= 1'b1;
    if (lane_cmd_valid)
      since_command <= 12'd1;
    else if (since_command != CAP)
      since_command <= since_command + 12'd1;
  end

  wire checking = age >= 6'd24;

  always @(*) begin
    // the interface's minimum core reset
    if (age < 6'd17)
      assume (!core_rst_n);
    if (port_low_run != 5'd0 && port_low_run < 5'd17)
      assume (!core_rst_n);

    if (checking) begin
      // the lane reset is the core reset port four edges late, so it is as long
      assert (lane_rst_n == port_delayed[3]);
      assert (u_reset_sync.u_sync.stage1 == port_delayed[0] && u_reset_sync.u_sync.stage2 == port_delayed[1]);
      assert (core_reset == !port_delayed[2]);

      // commands only outside the lane reset, on a running lane clock
      if (lane_cmd_valid)
        assert (lane_rst_n && lane_rst_n_q && lane_clk_en_q);

      // with the clock running since the last command, on its grid and 512 edges on
      // (the count stops at 4,095, past which any gap serves the lane)
      if (lane_cmd_valid && command_seen && !stopped)
        assert (since_command >= 12'd512 && (since_command[7:0] == 8'd0 || since_command == CAP));

      // root spacing and frame count against the command count
      assert (lane_cmd_valid == (u_sched.cmd_valid_q));
      if (lane_rst_n && command_seen && since_command <= 12'd511)
        assert (since_start == 9'(since_command));
      if (lane_rst_n && command_seen && since_command >= 12'd511 && !lane_cmd_valid)
        assert (since_start == 9'd511);
      if (lane_rst_n && command_seen && !stopped && lane_clk_en && since_command != CAP)
        assert (lane_state != 2'd0 && frame_count == 8'(since_command));
      if (lane_cmd_valid)
        assert (lane_state != 2'd0);
    end
  end

endmodule
