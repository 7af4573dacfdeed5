module lane_ctrl #(
  parameter IDFT_ENGINES = 2
) (
  input         core_clk,
  input         rst_n,
  input         clk_en,
  input         scan_en,
  input         test_mode,
  output        clk,
  output        reset,

  input         cmd_valid,
  input         cmd_copy,
  input  [2:0]  cmd_slot,
  input  [7:0]  cmd_root,
  input  [7:0]  cmd_k,

  output        gen_valid,
  output        gen_first,
  output [7:0]  gen_k,
  output [7:0]  gen_root,
  output        read_copy,
  output [1:0]  read_pass,
  output [7:0]  noise_factor,
  input  [24:0] threshold,

  input         engine_valid,
  input         engine_first,
  output        lag_valid,
  output        lag_first,
  output [2:0]  lag_slot,
  output        lag_first_pass,
  output        lag_last_pass,
  output [24:0] lag_threshold,

  input         drain_start,
  input  [2:0]  drain_slot,
  output        drain_step,
  output [7:0]  drain_lag,
  output [2:0]  drain_step_slot
);

  localparam LAST_PASS = (IDFT_ENGINES == 2) ? 2'd1 : 2'd3;

  // ungated port registers and the lane clock gate
  reg rst_n_q;
  reg clk_en_q;

  always @(posedge core_clk) begin
    rst_n_q <= rst_n;
    clk_en_q <= clk_en;
  end

  // The clock runs while reset is asserted so that the synchronous resets act,
  // and throughout test mode so that capture clocks every lane register.
  clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (clk_en_q | ~rst_n_q),
    .test_enable (scan_en | test_mode),
    .gated_clk   (clk)
  );

  assign reset = ~rst_n_q;

  // command port
  reg       cmd_valid_q;
  reg       cmd_copy_q;
  reg [2:0] cmd_slot_q;
  reg [7:0] cmd_root_q;
  reg [7:0] cmd_k_q;

  always @(posedge clk) begin
    if (reset)
      cmd_valid_q <= 1'b0;
    else
      cmd_valid_q <= cmd_valid;
  end

  always @(posedge clk) begin
    if (cmd_valid) begin
      cmd_copy_q <= cmd_copy;
      cmd_slot_q <= cmd_slot;
      cmd_root_q <= cmd_root;
      cmd_k_q <= cmd_k;
    end
  end

  // root in the read side
  reg       root_copy;
  reg [2:0] root_slot;
  reg [7:0] root_u;
  reg [7:0] root_k;

  always @(posedge clk) begin
    if (cmd_valid_q) begin
      root_copy <= cmd_copy_q;
      root_slot <= cmd_slot_q;
      root_u <= cmd_root_q;
      root_k <= cmd_k_q;
    end
  end

  // A command is taken at once, also over a root still being read, because
  // the top sends commands only on the root grid.
  reg       reading;
  reg [7:0] index;
  reg [1:0] pass;

  wire index_end = (index == 8'd255);
  wire pass_end = index_end && (pass == LAST_PASS);

  always @(posedge clk) begin
    if (reset)
      reading <= 1'b0;
    else if (cmd_valid_q)
      reading <= 1'b1;
    else if (pass_end)
      reading <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      index <= 8'd0;
      pass <= 2'd0;
    end else if (cmd_valid_q) begin
      index <= 8'd0;
      pass <= 2'd0;
    end else if (reading) begin
      index <= index + 8'd1;
      if (index_end)
        pass <= pass + 2'd1;
    end
  end

  wire pass_start = reading && (index == 8'd0);

  assign gen_valid = reading;
  assign gen_first = pass_start;
  assign gen_k = {index[0], index[1], index[2], index[3], index[4], index[5], index[6], index[7]};
  assign gen_root = root_u;
  assign read_copy = root_copy;
  assign read_pass = pass;
  assign noise_factor = root_k;

  // pass context, from the read side to the engine outputs
  // Two entries cover an engine latency of up to 511 cycles.
  reg [2:0]  context_slot [0:1];
  reg        context_first_pass [0:1];
  reg        context_last_pass [0:1];
  reg [24:0] context_threshold [0:1];
  reg        push_pointer;
  reg        pop_pointer;

  always @(posedge clk) begin
    if (reset)
      push_pointer <= 1'b0;
    else if (pass_start)
      push_pointer <= ~push_pointer;
  end

  always @(posedge clk) begin
    if (pass_start) begin
      context_slot[push_pointer] <= root_slot;
      context_first_pass[push_pointer] <= (pass == 2'd0);
      context_last_pass[push_pointer] <= (pass == LAST_PASS);
      context_threshold[push_pointer] <= threshold;
    end
  end

  wire pop = engine_valid && engine_first;

  always @(posedge clk) begin
    if (reset)
      pop_pointer <= 1'b0;
    else if (pop)
      pop_pointer <= ~pop_pointer;
  end

  reg [2:0]  active_slot;
  reg        active_first_pass;
  reg        active_last_pass;
  reg [24:0] active_threshold;

  always @(posedge clk) begin
    if (pop) begin
      active_slot <= context_slot[pop_pointer];
      active_first_pass <= context_first_pass[pop_pointer];
      active_last_pass <= context_last_pass[pop_pointer];
      active_threshold <= context_threshold[pop_pointer];
    end
  end

  assign lag_valid = engine_valid;
  assign lag_first = pop;
  assign lag_slot = pop ? context_slot[pop_pointer] : active_slot;
  assign lag_first_pass = pop ? context_first_pass[pop_pointer] : active_first_pass;
  assign lag_last_pass = pop ? context_last_pass[pop_pointer] : active_last_pass;
  assign lag_threshold = pop ? context_threshold[pop_pointer] : active_threshold;

  // drain port and sequencer
  reg       drain_start_q;
  reg [2:0] drain_slot_q;

  always @(posedge clk) begin
    if (reset)
      drain_start_q <= 1'b0;
    else
      drain_start_q <= drain_start;
  end

  always @(posedge clk) begin
    if (drain_start)
      drain_slot_q <= drain_slot;
  end

  reg       draining;
  reg [7:0] drain_count;
  reg [2:0] draining_slot;

  always @(posedge clk) begin
    if (reset)
      draining <= 1'b0;
    else if (drain_start_q)
      draining <= 1'b1;
    else if (drain_count == 8'd255)
      draining <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset)
      drain_count <= 8'd0;
    else if (drain_start_q)
      drain_count <= 8'd0;
    else if (draining)
      drain_count <= drain_count + 8'd1;
  end

  always @(posedge clk) begin
    if (drain_start_q)
      draining_slot <= drain_slot_q;
  end

  assign drain_step = draining;
  assign drain_lag = drain_count;
  assign drain_step_slot = draining_slot;

endmodule
