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
    // environment: the top's core reset and command rules, in lane cycles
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
      // engine inputs: no first without valid outside reset, both engines alike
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

      // lemmas: reading side against the command count
      if (!command_seen)
        assert (!reading && !command_q && !restart_seen);
      if (command_seen && c == 12'd1)
        assert (command_q);
      if (command_seen && c >= 12'd2 && c <= 12'd513)
        assert (reading && !command_q && index == 8'(c - 12'd2) && pass == 2'((c - 12'd2) >> 8));
      if (command_seen && c >= 12'd514)
        assert (!reading && !command_q);
      if (command_seen && c >= 12'd2 && c != CAP)
        assert (gap >= 12'd512 && (gap[7:0] == 8'd0 || gap >= 12'd788) || !earlier_seen);

      // lemmas: restart age against the command count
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

      // lemmas: engine position and frame grid against the restart age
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
