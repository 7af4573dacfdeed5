module copy_rule (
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
  input          weight_valid,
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
  wire lane_cmd_copy;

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
    .lane_clk_en           (),
    .lane_rst_n            (lane_rst_n),
    .lane_cmd_valid        (lane_cmd_valid),
    .lane_cmd_copy         (lane_cmd_copy),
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

  wire [8:0] since_start = u_sched.since_start;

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

  // copy of the last command
  reg held_copy = 1'b0;

  always @(posedge core_clk)
    if (lane_cmd_valid)
      held_copy <= lane_cmd_copy;

  wire checking = age >= 6'd24;

  wire [1:0] buffered = u_ingress.buffered_q;
  wire [1:0] queue_valid = u_sched.queue_valid;
  wire [1:0] queue_copy = u_sched.queue_copy;
  wire [1:0] armed = {u_sched.copy_timer[1].armed, u_sched.copy_timer[0].armed};
  wire [9:0] timer [0:1];

  assign timer[0] = u_sched.copy_timer[0].timer;
  assign timer[1] = u_sched.copy_timer[1].timer;

  // a taken occasion of copy q on its way to the queue
  function automatic bit taken_on(input bit q);
    taken_on = (u_sched.delay_valid[0] && u_sched.delay_record[0][7] && u_sched.delay_record[0][2] == q)
            || (u_sched.delay_valid[1] && u_sched.delay_record[1][7] && u_sched.delay_record[1][2] == q)
            || (u_sched.delay_valid[2] && u_sched.delay_record[2][7] && u_sched.delay_record[2][2] == q)
            || (u_ingress.out_valid && u_ingress.out_record[7] && u_ingress.out_record[2] == q)
            || (u_ingress.spare_valid && u_ingress.spare_record[7] && u_ingress.spare_record[2] == q)
            || (u_ingress.w_valid && u_ingress.w_take && u_ingress.w_copy == q);
  endfunction

  always @(*) begin
    // the interface's minimum core reset
    if (age < 6'd17)
      assume (!core_rst_n);
    if (port_low_run != 5'd0 && port_low_run < 5'd17)
      assume (!core_rst_n);

    if (checking && lane_rst_n) begin
      // no beat reaches a root's copy until 517 edges after its command
      if (lane_in_valid && command_seen && since_command <= 12'd517)
        assert (lane_in_copy != held_copy);

      // root spacing against the command count
      assert (lane_cmd_valid == u_sched.cmd_valid_q);
      if (command_seen && since_command <= 12'd511)
        assert (since_start == 9'(since_command));
      if (command_seen && since_command >= 12'd511 && !lane_cmd_valid)
        assert (since_start == 9'd511);

      // queued and arriving occasions hold their copies
      if (queue_valid[0])
        assert (buffered[queue_copy[0]]);
      if (queue_valid[1])
        assert (buffered[queue_copy[1]] && queue_copy[1] != queue_copy[0] && queue_valid[0]);
      for (int k = 0; k < 3; k++)
        if (u_sched.delay_valid[k] && u_sched.delay_record[k][7])
          assert (buffered[u_sched.delay_record[k][2]]);
      if (u_ingress.out_valid && u_ingress.out_record[7])
        assert (buffered[u_ingress.out_record[2]]);
      if (u_ingress.spare_valid && u_ingress.spare_record[7])
        assert (buffered[u_ingress.spare_record[2]]);
      if (u_ingress.w_valid && u_ingress.w_take)
        assert (buffered[u_ingress.w_copy]);
      if (u_ingress.ready_q)
        assert (buffered != 2'b11);

      // a copy under its release timer stays held
      for (int q = 0; q < 2; q++) begin
        if (armed[q])
          assert (buffered[q] && timer[q] <= 10'd514);
        if (u_sched.release_q[q])
          assert (buffered[q] && !armed[q]);
        if (armed[q] || u_sched.release_q[q])
          assert (!(queue_valid[0] && queue_copy[0] == q) && !(queue_valid[1] && queue_copy[1] == q)
                  && !taken_on(q));
      end

      // the last command's copy stays held, and no fill of it begins
      if (command_seen && since_command <= 12'd514 && !lane_cmd_valid)
        assert ((queue_valid[0] && queue_copy[0] == held_copy)
                || (armed[held_copy] && timer[held_copy] == 10'(since_command)));
      if (lane_cmd_valid)
        assert ((queue_valid[0] && queue_copy[0] == lane_cmd_copy)
                || (armed[lane_cmd_copy] && timer[lane_cmd_copy] == 10'd0));
      if (command_seen && since_command <= 12'd515)
        assert (buffered[held_copy]);
      if (u_ingress.open_q)
        assert (!buffered[u_ingress.fill_copy_q]);
      if (u_ingress.open_q && u_ingress.fill_copy_q == held_copy && command_seen)
        assert (since_command > 12'd515);
      if (u_ingress.w_write && u_ingress.w_copy == held_copy && command_seen)
        assert (since_command > 12'd516);
    end
  end

endmodule
