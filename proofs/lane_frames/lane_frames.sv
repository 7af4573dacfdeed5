module lane_frames (
  input          core_clk,
  input          rst_n,
  input          clk_en,
  input          in_valid,
  input          in_copy,
  input          in_first,
  input  [7:0]   in_addr,
  input  [127:0] in_data,
  input          cmd_valid,
  input          cmd_copy,
  input  [2:0]   cmd_slot,
  input  [7:0]   cmd_root,
  input  [7:0]   cmd_k,
  input          drain_start,
  input  [2:0]   drain_slot
);

  prach_lane u_lane (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .clk_en      (clk_en),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (in_valid),
    .in_copy     (in_copy),
    .in_first    (in_first),
    .in_addr     (in_addr),
    .in_data     (in_data),
    .cmd_valid   (cmd_valid),
    .cmd_copy    (cmd_copy),
    .cmd_slot    (cmd_slot),
    .cmd_root    (cmd_root),
    .cmd_k       (cmd_k),
    .stat_done   (),
    .stat_noise_sum (),
    .stat_noise_count (),
    .drain_start (drain_start),
    .drain_slot  (drain_slot),
    .drain_valid (),
    .drain_data  ()
  );

  localparam [11:0] CAP = 12'd4095;

  wire reset = u_lane.u_ctrl.reset;
  wire reading = u_lane.u_ctrl.reading;
  wire [7:0] index = u_lane.u_ctrl.index;
  wire [1:0] pass = u_lane.u_ctrl.pass;
  wire command_q = u_lane.u_ctrl.cmd_valid_q;

  wire valid_0 = u_lane.product_0_valid;
  wire first_0 = u_lane.product_0_first;
  wire valid_1 = u_lane.second_engine.product_1_valid;
  wire first_1 = u_lane.second_engine.product_1_first;
  wire restart = valid_0 && first_0;

  wire [7:0] position = u_lane.u_engine_0.position;
  wire [2:0] frames = u_lane.u_engine_0.frames;
  wire engine_valid = u_lane.u_engine_0.valid;
  wire engine_first = u_lane.u_engine_0.first;
  wire lag_valid = u_lane.lag_valid;
  wire lag_first = u_lane.lag_first;

  // start, port reset length
  reg [5:0] age = 6'd0;
  reg [4:0] low_run = 5'd0;

  always @(posedge core_clk) begin
    if (age != 6'd63)
      age <= age + 6'd1;
    if (rst_n)
      low_run <= 5'd0;
    else if (low_run != 5'd31)
      low_run <= low_run + 5'd1;
  end

  // commands since the lane's last reset
  reg        command_seen = 1'b0;
  reg        earlier_seen = 1'b0;
  reg [11:0] since_command = CAP;
  reg [11:0] gap = CAP;

  always @(posedge core_clk) begin
    if (reset) begin
      command_seen <= 1'b0;
      earlier_seen <= 1'b0;
    end else if (cmd_valid) begin
      command_seen <= 1'b1;
      earlier_seen <= command_seen;
      gap <= since_command;
    end
    if (cmd_valid && !reset)
      since_command <= 12'd1;
    else if (since_command != CAP)
      since_command <= since_command + 12'd1;
  end

  // restarts at the first engine's input since the lane's last reset
  reg        restart_seen = 1'b0;
  reg [11:0] restart_age = CAP;

  always @(posedge core_clk) begin
    if (reset)
      restart_seen <= 1'b0;
    else if (restart)
      restart_seen <= 1'b1;
    if (restart && !reset)
      restart_age <= 12'd0;
    else if (restart_age != CAP)
      restart_age <= restart_age + 12'd1;
  end

  // previous lag output
  reg lag_valid_q = 1'b0;

  always @(posedge core_clk)
    lag_valid_q <= lag_valid;

  // earlier-pass words loaded outside reset and the two edges after it,
  // where a load stage that keeps its value through reset could load them too
  wire consume = u_lane.u_profile.valid[3];
  wire consume_odd = u_lane.u_profile.odd[3];
  wire load = u_lane.u_profile.load_previous[2];
  reg  [1:0] reset_q = 2'd0;
  reg  fresh_even = 1'b0;
  reg  fresh_odd = 1'b0;

  always @(posedge core_clk) begin
    reset_q <= {reset_q[0], reset};
    if (reset || reset_q != 2'd0) begin
      fresh_even <= 1'b0;
      fresh_odd <= 1'b0;
    end else if (load) begin
      fresh_even <= 1'b1;
      fresh_odd <= 1'b1;
    end
  end

  wire checking = age >= 6'd20;
  wire [11:0] c = since_command;

  always @(*) begin
    // the top's core reset and command rules, in lane cycles
    if (age < 6'd17)
      assume (!rst_n);
`ifndef SHORT_RESET
    if (low_run != 5'd0 && low_run < 5'd17)
      assume (!rst_n);
`endif
    if (cmd_valid)
      assume (rst_n && !reset);
    if (cmd_valid && command_seen)
      assume (c >= 12'd512 && (c[7:0] == 8'd0 || c >= 12'd788));

    if (checking) begin
      // no first sample without valid outside reset, and both engines alike
      assert (reset || !first_0 || valid_0);
      assert (valid_1 == valid_0 && first_1 == first_0);

      // every frame holds 256 valid samples
      if (!reset && restart_seen && restart_age <= 12'd254)
        assert (valid_0 && !first_0);

      // a restart within 531 edges of the last one stays on its grid
      if (!reset && restart && restart_seen)
        assert (restart_age == 12'd255 || restart_age == 12'd511 || restart_age >= 12'd531);

      // a valid lag without first follows a valid lag
      if (lag_valid && !lag_first)
        assert (lag_valid_q);

      // the power sum adds only earlier-pass words loaded outside that window
      if (consume && !reset)
        assert (consume_odd ? fresh_odd : fresh_even);

      // reading side against the command count
      if (!command_seen)
        assert (!reading && !command_q && !restart_seen);
      if (command_seen && c == 12'd1)
        assert (command_q);
      if (command_seen && c >= 12'd2 && c <= 12'd513)
        assert (reading && !command_q && index == 8'(c - 12'd2) && pass == 2'((c - 12'd2) >> 8));
      if (command_seen && c >= 12'd514)
        assert (!reading && !command_q);
      if (earlier_seen)
        assert (gap >= 12'd512 && (gap[7:0] == 8'd0 || gap >= 12'd788));

      // restart age against the command count
      if (command_seen && c >= 12'd13 && c <= 12'd268)
        assert (restart_seen && restart_age == c - 12'd13);
      if (command_seen && c >= 12'd269 && c <= 12'd3000)
        assert (restart_seen && restart_age == c - 12'd269);
      if (command_seen && c > 12'd3000)
        assert (restart_seen && restart_age >= 12'd2700);
      if (command_seen && c <= 12'd12 && earlier_seen && gap <= 12'd3000)
        assert (restart_seen && restart_age == gap + c - 12'd269);
      if (command_seen && c <= 12'd12 && earlier_seen && gap > 12'd3000)
        assert (restart_seen && restart_age >= 12'd2700);
      if (command_seen && c <= 12'd12 && !earlier_seen)
        assert (!restart_seen);

      // engine position and frame grid against the restart age
      if (restart_seen)
        assert (position == restart_age[7:0] || restart_age == CAP);
      if (!restart_seen)
        assert (frames == 3'd0);
      if (frames[0])
        assert (restart_seen && restart_age <= 12'd255);
      if (frames[1])
        assert (restart_seen && restart_age <= 12'd511);
      if (frames[2])
        assert (restart_seen && restart_age <= 12'd767);
      assert (engine_valid == (position >= 8'd19 ? frames[1] : frames[2]));
      assert (engine_first == (position == 8'd19 && frames[1]));
    end
  end

`ifdef THRESHOLD
  // the copy of the current root takes no beat until 517 edges after its command
  reg held_copy = 1'b0;
  reg earlier2_seen = 1'b0;
  reg [11:0] gap2 = CAP;

  always @(posedge core_clk) begin
    if (cmd_valid) begin
      held_copy <= cmd_copy;
      gap2 <= gap;
    end
    if (reset)
      earlier2_seen <= 1'b0;
    else if (cmd_valid)
      earlier2_seen <= earlier_seen;
  end

  // the pass threshold as the mutant loads it, at every valid lag but the first
  wire       stage3_valid = u_lane.u_power.valid[3];
  wire       stage3_first = u_lane.u_power.first[3];
  wire       compare = u_lane.u_power.valid[4] && u_lane.u_power.last_pass[4];
  reg [24:0] loose_threshold;

  always @(posedge core_clk)
    if (stage3_valid && !stage3_first)
      loose_threshold <= u_lane.lag_threshold;

  // thresholds of the current and the previous root
  wire [24:0] threshold = u_lane.threshold;
  wire [40:0] held_energy = held_copy ? u_lane.u_buffer.energy_1 : u_lane.u_buffer.energy_0;
  reg  [40:0] energy_8;
  reg  [24:0] threshold_12;
  reg  [24:0] earlier_threshold_12;
  reg  [24:0] first_context;
  reg  [24:0] earlier_first_context;

  always @(posedge core_clk) begin
    if (cmd_valid) begin
      earlier_threshold_12 <= threshold_12;
      earlier_first_context <= first_context;
    end
    if (command_seen && c == 12'd8)
      energy_8 <= held_energy;
    if (command_seen && c == 12'd12)
      threshold_12 <= threshold;
    if (command_seen && c == 12'd2)
      first_context <= threshold;
  end

  reg rst_n_prev = 1'b0;

  always @(posedge core_clk)
    rst_n_prev <= rst_n;

  // The threshold product is cut. It may take any value, but repeats its value
  // whenever the factor and energy behind it repeat.
  wire [48:0] product = u_lane.u_power.threshold_product;
  wire [7:0]  factor = u_lane.u_power.factor;
  wire [40:0] energy = u_lane.u_power.energy;
  reg  [48:0] product_q;
  reg  [7:0]  factor_q;
  reg  [7:0]  factor_qq;
  reg  [40:0] energy_q;
  reg  [40:0] energy_qq;

  always @(posedge core_clk) begin
    product_q <= product;
    factor_q <= factor;
    factor_qq <= factor_q;
    energy_q <= energy;
    energy_qq <= energy_q;
  end

  wire [24:0] context_0 = u_lane.u_ctrl.context_threshold[0];
  wire [24:0] context_1 = u_lane.u_ctrl.context_threshold[1];
  wire [24:0] active = u_lane.u_ctrl.active_threshold;
  wire [24:0] pass_threshold = u_lane.u_power.pass_threshold;
  wire [13:0] earlier_c = {2'd0, gap} + {2'd0, c};
  wire direct = earlier_seen && gap == 12'd512;

  // a restart of the last three roots sits in frames[step] when its age is
  // the position plus 256 edges per step
  wire [13:0] c_wide = {2'd0, c};
  wire [13:0] gap_wide = {2'd0, gap};
  wire [13:0] gap2_wide = {2'd0, gap2};
  wire [13:0] position_wide = {6'd0, position};

  function automatic bit aged(input bit seen, input [13:0] age, input [1:0] step);
    aged = seen && age == position_wide + 14'd256 * step;
  endfunction

  // reading window and pass starts, d edges on, of the current and the previous root
  function automatic bit window(input [13:0] d);
    window = command_seen && ((c_wide >= d + 14'd2 && c_wide <= d + 14'd513)
             || (earlier_seen && earlier_c >= d + 14'd2 && earlier_c <= d + 14'd513));
  endfunction

  function automatic bit starts(input [13:0] d);
    starts = command_seen && (c_wide == d + 14'd2 || c_wide == d + 14'd258
             || (earlier_seen && (earlier_c == d + 14'd2 || earlier_c == d + 14'd258)));
  endfunction

  // the power sum's lag count, from the current or the previous root's window
  wire [7:0] lag_expected = (c >= 12'd289 && c <= 12'd800) ? 8'(c - 12'd289)
                          : c > 12'd800 ? 8'd255
                          : !earlier_seen ? 8'd0
                          : earlier_c <= 14'd800 ? 8'(earlier_c - 14'd289) : 8'd255;

  function automatic bit in_frame(input [1:0] step);
    in_frame = aged(c >= 12'd13, c_wide - 14'd13, step)
            || aged(c >= 12'd269, c_wide - 14'd269, step)
            || aged(earlier_seen, gap_wide + c_wide - 14'd13, step)
            || aged(earlier_seen, gap_wide + c_wide - 14'd269, step)
            || aged(earlier2_seen, gap2_wide + gap_wide + c_wide - 14'd13, step)
            || aged(earlier2_seen, gap2_wide + gap_wide + c_wide - 14'd269, step);
  endfunction

  always @(*) begin
`ifndef NO_COPY_RULE
    if (in_valid && command_seen && c <= 12'd517)
      assume (in_copy != held_copy);
`endif
    if (age >= 6'd3 && factor_q == factor_qq && energy_q == energy_qq)
      assume (product == product_q);

    // a long enough reset empties the reading pipelines stage by stage
    if (age >= 6'd1)
      assert (u_lane.u_ctrl.rst_n_q == rst_n_prev);
    if (age <= 6'd17)
      assert (low_run == 5'(age));
    if (reset && low_run >= 5'd3)
      assert (!reading);
    for (int i = 0; i < 5; i++)
      if (reset && low_run >= 5'(i + 4))
        assert (!u_lane.u_root.valid[i] && !u_lane.u_root.first[i]);
    for (int i = 0; i < 2; i++)
      if (reset && low_run >= 5'(i + 9))
        assert (!u_lane.u_buffer.reference_first[i]);
    for (int i = 0; i < 3; i++)
      if (reset && low_run >= 5'(i + 11))
        assert (!u_lane.u_mult_0.valid[i] && !u_lane.u_mult_0.first[i]);

    if (checking && !reset) begin
      if (compare)
        assert (loose_threshold == pass_threshold);

      // reference, sample and product pipelines
      for (int i = 0; i < 5; i++)
        assert (u_lane.u_root.valid[i] == window(14'(i + 1)) && u_lane.u_root.first[i] == starts(14'(i + 1)));
      for (int i = 0; i < 2; i++)
        assert (u_lane.u_buffer.reference_valid[i] == window(14'(i + 6)) && u_lane.u_buffer.reference_first[i] == starts(14'(i + 6)));
      for (int i = 0; i < 3; i++)
        assert (u_lane.u_mult_0.valid[i] == window(14'(i + 8)) && u_lane.u_mult_0.first[i] == starts(14'(i + 8)));

      // the frame grid against the last three commands
      assert ((!earlier_seen || command_seen) && (!earlier2_seen || earlier_seen));
      if (earlier2_seen)
        assert (gap2 >= 12'd512 && (gap2[7:0] == 8'd0 || gap2 >= 12'd788));
      if (command_seen) begin
        assert (frames[0] == in_frame(2'd0));
        assert (frames[1] == in_frame(2'd1));
        assert (frames[2] == in_frame(2'd2));
      end

      // the engine's output window against the command count
      if (command_seen && c <= 12'd2000)
        assert (lag_valid == ((c >= 12'd288 && c <= 12'd799) || (earlier_seen && earlier_c <= 12'd799)));
      if (command_seen && c <= 12'd2000)
        assert (lag_first == (c == 12'd288 || c == 12'd544 || (earlier_seen && earlier_c == 12'd544)));

      // context queue
      if (!command_seen)
        assert (!u_lane.u_ctrl.push_pointer && !u_lane.u_ctrl.pop_pointer);
      if (command_seen)
        assert (u_lane.u_ctrl.push_pointer == (c >= 12'd3 && c <= 12'd258));
      if (command_seen)
        assert (u_lane.u_ctrl.pop_pointer == ((c >= 12'd289 && c <= 12'd544) || (earlier_seen && c <= 12'd288 && earlier_c <= 12'd544)));
      if (command_seen && (c >= 12'd3 || earlier_seen))
        assert (!u_lane.u_ctrl.context_last_pass[0]);
      if (command_seen && (c >= 12'd259 || earlier_seen))
        assert (u_lane.u_ctrl.context_last_pass[1]);
      if (command_seen && c >= 12'd3)
        assert (context_0 == first_context);
      if (command_seen && c <= 12'd2 && earlier_seen)
        assert (context_0 == earlier_first_context);
      if (command_seen && c >= 12'd259)
        assert (context_1 == threshold_12);
      if (command_seen && c <= 12'd258 && earlier_seen)
        assert (context_1 == earlier_threshold_12);
      if (command_seen && c >= 12'd289 && c <= 12'd544)
        assert (active == first_context && !u_lane.u_ctrl.active_last_pass);
      if (command_seen && c >= 12'd545)
        assert (active == threshold_12 && u_lane.u_ctrl.active_last_pass);
      if (command_seen && c <= 12'd288 && earlier_seen && earlier_c >= 12'd545)
        assert (active == earlier_threshold_12 && u_lane.u_ctrl.active_last_pass);
      if (command_seen && c <= 12'd288 && earlier_seen && earlier_c <= 12'd544)
        assert (active == earlier_first_context && !u_lane.u_ctrl.active_last_pass);

      // the copy's energy and the threshold stay while the root reads it
      if (command_seen && c >= 12'd9 && c <= 12'd521)
        assert (held_energy == energy_8 && u_lane.u_ctrl.root_k == u_lane.u_ctrl.cmd_k_q);
      if (command_seen && c >= 12'd2)
        assert (u_lane.u_ctrl.root_copy == held_copy);
      if (command_seen && c >= 12'd13 && c <= 12'd520)
        assert (threshold == threshold_12);
      if (command_seen && c <= 12'd4 && earlier_seen && gap <= 12'd516)
        assert (threshold == earlier_threshold_12);
      if (command_seen && c >= 12'd3 && direct)
        assert (first_context == earlier_threshold_12);

      // the root's stats leave 806 edges after its command
      if (u_lane.u_power.stat_done)
        assert (command_seen && (c == 12'd806 || (earlier_seen && earlier_c == 14'd806)));
      assert (u_lane.u_power.lag == (command_seen ? lag_expected : 8'd0));

      // pass threshold and the mutant's copy of it
      if (command_seen && c >= 12'd292 && c <= 12'd547)
        assert (pass_threshold == first_context);
      if (command_seen && c >= 12'd548)
        assert (pass_threshold == threshold_12);
      if (command_seen && c <= 12'd291 && earlier_seen && earlier_c >= 12'd548)
        assert (pass_threshold == earlier_threshold_12);
      if (command_seen && c >= 12'd545 && c <= 12'd803)
        assert (loose_threshold == threshold_12);
      if (command_seen && c <= 12'd291 && earlier_seen && earlier_c >= 12'd545 && earlier_c <= 12'd803)
        assert (loose_threshold == earlier_threshold_12);
    end
  end
`endif

`ifdef COVER
  // the environment admits a command and its first samples
  always @(*) begin
    if (checking) begin
      cover (restart && command_seen && c == 12'd12);
      cover (valid_0 && command_seen && c == 12'd40);
    end
  end
`endif

endmodule
