module occasion_sched (
  input          clk,
  input          reset,

  input  [1:0]   cfg_request,
  input  [183:0] cfg_data_0,
  input  [183:0] cfg_data_1,
  output [1:0]   cfg_take,
  output [25:0]  status,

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
  output [1:0]   carrier_disabled,
  output [3:0]   occasions_0,
  output [3:0]   occasions_1,
  output         lanes_run_next,
  output         accept_allowed,
  output         core_quiet,
  output [1:0]   copy_release,

  output         lane_clk_en,
  output         lane_rst_n,
  output         lane_cmd_valid,
  output         lane_cmd_copy,
  output [2:0]   lane_cmd_slot,
  output [7:0]   lane_cmd_root,
  output [7:0]   lane_cmd_k,
  output         lane_drain_start,
  output [2:0]   lane_drain_slot,

  input          weight_valid,
  output         drain_go,
  output         drain_carrier,
  output [2:0]   drain_root,
  output [7:0]   drain_offset,
  output         drain_first,
  input          drain_done,
  output         search_go,
  output         search_carrier,
  output [3:0]   search_occasions,
  output [3:0]   search_roots,
  output [7:0]   search_zone_width,
  output [31:0]  search_threshold,
  output [7:0]   search_repetition,
  input          search_done,
  input          final_accepted,
  input          final_carrier,

  output         datapath_enable
);

  // The drain of root g-4 has left the lanes this many edges after its start,
  // one more than the lane's DRAIN_LANE_CYCLES because the hub register sits
  // in front of the lane's drain_start register.
  localparam [8:0] DRAIN_LANE_CYCLES = 9'd258;

  // A root reads its copy in the lanes until 519 edges after its command
  // leaves the hub, and a beat reaches the copy three edges after its accept,
  // so the copy takes a beat again 517 edges after the last root started.
  localparam [8:0] ROOT_SPACING = 9'd511;
  localparam [9:0] COPY_FREE = 10'd517;
  localparam [9:0] COPY_RELEASE = COPY_FREE - 10'd3;
  localparam [2:0] WAKE_STEPS = 3'd5;
  localparam [4:0] JOB_ROOM = 5'd8;

  localparam [1:0] STOPPED = 2'd0;
  localparam [1:0] WAKING = 2'd1;
  localparam [1:0] RUNNING = 2'd2;

  genvar c;

  // active configuration
  reg [183:0] config_q [0:1];
  reg [1:0]   configured;
  wire [1:0]  busy;

  assign cfg_take = cfg_request & ~busy & {2{~reset}};

  always @(posedge clk) begin
    if (cfg_take[0]) begin
      config_q[0] <= cfg_data_0;
    end
    if (cfg_take[1]) begin
      config_q[1] <= cfg_data_1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      configured <= 2'b00;
    end else begin
      configured <= configured | cfg_take;
    end
  end

  wire [3:0] roots [0:1];
  wire [3:0] occasions [0:1];

  generate
    for (c = 0; c < 2; c = c + 1) begin : carrier_config
      wire [3:0] roots_field = config_q[c][3:0];
      wire [3:0] occasions_field = config_q[c][7:4];

      assign roots[c] = roots_field[3] ? 4'd8 : roots_field;
      assign occasions[c] = (occasions_field == 4'd0) ? 4'd1 : (occasions_field[3] ? 4'd8 : occasions_field);
      assign carrier_disabled[c] = roots_field == 4'd0;
    end
  endgenerate

  assign occasions_0 = occasions[0];
  assign occasions_1 = occasions[1];

  // lane clocks and frame grid
  // frame_count after edge e is (e - t) mod 256, t being the edge at which
  // prach_valid was sampled with the lanes stopped, so roots start at t + 256k.
  reg [1:0] lane_state;
  reg [2:0] wake_count;
  reg [7:0] frame_count;
  reg       quiet_seen;
  reg       clk_en_q;
  reg       rst_n_q;
  reg [1:0] lane_state_next;

  always @(*) begin
    lane_state_next = lane_state;
    case (lane_state)
      STOPPED: begin
        if (valid_seen) begin
          lane_state_next = WAKING;
        end
      end
      WAKING: begin
        if (wake_count == WAKE_STEPS) begin
          lane_state_next = RUNNING;
        end
      end
      default: begin
        if (quiet_seen & ~valid_seen) begin
          lane_state_next = STOPPED;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      lane_state <= STOPPED;
      quiet_seen <= 1'b0;
      clk_en_q <= 1'b0;
    end else begin
      lane_state <= lane_state_next;
      quiet_seen <= core_quiet & ingress_quiet;
      clk_en_q <= lane_state_next != STOPPED;
    end
  end

  always @(posedge clk) begin
    if (lane_state == STOPPED) begin
      wake_count <= 3'd0;
    end else begin
      wake_count <= wake_count + 3'd1;
    end
    if (lane_state == STOPPED) begin
      frame_count <= 8'd1;
    end else begin
      frame_count <= frame_count + 8'd1;
    end
  end

  always @(posedge clk) begin
    rst_n_q <= ~reset;
  end

  assign lanes_run_next = lane_state_next == RUNNING;
  assign lane_clk_en = clk_en_q;
  assign lane_rst_n = rst_n_q;

  // outcome delay
  // Three registers after the ingress put a taken occasion into the queue
  // five edges after its last beat, so its first root can start at the sixth.
  reg [2:0] delay_valid;
  reg [7:0] delay_record [0:2];

  always @(posedge clk) begin
    if (reset) begin
      delay_valid <= 3'b000;
    end else begin
      delay_valid <= {delay_valid[1:0], outcome_valid};
    end
  end

  always @(posedge clk) begin
    delay_record[0] <= {outcome_taken, outcome_carrier, outcome_index, outcome_copy, outcome_ends, outcome_in_repetition};
    delay_record[1] <= delay_record[0];
    delay_record[2] <= delay_record[1];
  end

  wire       arrive = delay_valid[2];
  wire       arrive_taken = delay_record[2][7];
  wire       arrive_carrier = delay_record[2][6];
  wire [2:0] arrive_index = delay_record[2][5:3];
  wire       arrive_copy = delay_record[2][2];
  wire       arrive_ends = delay_record[2][1];
  wire       arrive_in_repetition = delay_record[2][0];

  wire arrive_rejected = arrive & ~arrive_taken;
  wire rejected_end = arrive_rejected & arrive_ends;

  wire [2:0] delayed_ends;

  generate
    for (c = 0; c < 3; c = c + 1) begin : delay_end
      assign delayed_ends[c] = delay_valid[c] & ~delay_record[c][7] & delay_record[c][1];
    end
  endgenerate

  // repetition bookkeeping
  reg [1:0] fresh;
  reg [3:0] taken_count [0:1];
  reg [7:0] repetition_number [0:1];
  reg [1:0] repetition_open;
  reg [4:0] finals_pending [0:1];
  reg [7:0] repetitions_ended [0:1];
  reg [7:0] rejected_count;

  wire [3:0] arrive_taken_count = taken_count[arrive_carrier];
  wire [3:0] counted = (arrive_taken & (arrive_taken_count != 4'd15)) ? arrive_taken_count + 4'd1 : arrive_taken_count;
  wire [7:0] arrive_repetition = repetition_number[arrive_carrier];

  generate
    for (c = 0; c < 2; c = c + 1) begin : repetition
      wire arrive_here = arrive & (arrive_carrier == c);
      wire final_here = final_accepted & (final_carrier == c);
      wire end_here = arrive_here & arrive_ends;

      always @(posedge clk) begin
        if (reset) begin
          fresh[c] <= 1'b1;
          taken_count[c] <= 4'd0;
          repetition_number[c] <= 8'd0;
          repetition_open[c] <= 1'b0;
          finals_pending[c] <= 5'd0;
          repetitions_ended[c] <= 8'd0;
        end else begin
          if (end_here) begin
            fresh[c] <= 1'b1;
            taken_count[c] <= 4'd0;
            repetition_number[c] <= repetition_number[c] + 8'd1;
            repetition_open[c] <= 1'b0;
          end else if (arrive_here) begin
            if (arrive_taken) begin
              fresh[c] <= 1'b0;
              taken_count[c] <= counted;
            end
            if (arrive_in_repetition) begin
              repetition_open[c] <= 1'b1;
            end
          end
          if (end_here & ~final_here) begin
            finals_pending[c] <= finals_pending[c] + 5'd1;
          end else if (final_here & ~end_here) begin
            finals_pending[c] <= finals_pending[c] - 5'd1;
          end
          if (final_here) begin
            repetitions_ended[c] <= repetitions_ended[c] + 8'd1;
          end
        end
      end

      wire in_pipe = (delay_valid[0] & (delay_record[0][6] == c))
                     | (delay_valid[1] & (delay_record[1][6] == c))
                     | (delay_valid[2] & (delay_record[2][6] == c));

      assign busy[c] = receiving[c] | in_pipe | repetition_open[c] | (finals_pending[c] != 5'd0);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      rejected_count <= 8'd0;
    end else if (arrive_rejected) begin
      rejected_count <= rejected_count + 8'd1;
    end
  end

  assign status = {rejected_count, repetitions_ended[1], repetitions_ended[0], busy};

  // occasion queue
  // Entry 0 is the head. It never holds more than the two buffered copies.
  reg [1:0] queue_valid;
  reg [1:0] queue_carrier;
  reg [2:0] queue_index [0:1];
  reg [1:0] queue_copy;
  reg [1:0] queue_first;
  reg [1:0] queue_ends;
  reg [3:0] queue_count [0:1];
  reg [7:0] queue_repetition [0:1];
  reg [2:0] head_root;

  // root starts
  reg [8:0] since_start;
  reg [2:0] roots_in_lanes;
  reg [2:0] root_slot;
  wire      lanes_done;

  wire       head_carrier = queue_carrier[0];
  wire [3:0] head_roots = roots[head_carrier];
  wire       head_last_root = {1'b0, head_root} == head_roots - 4'd1;

  wire start_root = queue_valid[0] & (lane_state == RUNNING) & (frame_count == 8'd255)
                    & (since_start == ROOT_SPACING) & (roots_in_lanes <= 3'd3);
  wire pop = start_root & head_last_root;
  wire push = arrive & arrive_taken;

  always @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
      head_root <= 3'd0;
    end else begin
      if (pop) begin
        queue_valid <= {1'b0, queue_valid[1]} | (push ? (queue_valid[1] ? 2'b10 : 2'b01) : 2'b00);
        head_root <= 3'd0;
      end else begin
        if (push) begin
          queue_valid <= queue_valid[0] ? 2'b11 : 2'b01;
        end
        if (start_root) begin
          head_root <= head_root + 3'd1;
        end
      end
    end
  end

  wire push_into_second = pop ? queue_valid[1] : queue_valid[0];

  always @(posedge clk) begin
    if (pop) begin
      queue_carrier[0] <= queue_carrier[1];
      queue_index[0] <= queue_index[1];
      queue_copy[0] <= queue_copy[1];
      queue_first[0] <= queue_first[1];
      queue_ends[0] <= queue_ends[1];
      queue_count[0] <= queue_count[1];
      queue_repetition[0] <= queue_repetition[1];
    end
    if (push & ~push_into_second) begin
      queue_carrier[0] <= arrive_carrier;
      queue_index[0] <= arrive_index;
      queue_copy[0] <= arrive_copy;
      queue_first[0] <= fresh[arrive_carrier];
      queue_ends[0] <= arrive_ends;
      queue_count[0] <= counted;
      queue_repetition[0] <= arrive_repetition;
    end
    if (push & push_into_second) begin
      queue_carrier[1] <= arrive_carrier;
      queue_index[1] <= arrive_index;
      queue_copy[1] <= arrive_copy;
      queue_first[1] <= fresh[arrive_carrier];
      queue_ends[1] <= arrive_ends;
      queue_count[1] <= counted;
      queue_repetition[1] <= arrive_repetition;
    end
  end

  // root spacing and lane occupancy
  always @(posedge clk) begin
    if (reset) begin
      since_start <= ROOT_SPACING;
      roots_in_lanes <= 3'd0;
      root_slot <= 3'd0;
    end else begin
      if (start_root) begin
        since_start <= 9'd0;
        root_slot <= root_slot + 3'd1;
      end else if (since_start != ROOT_SPACING) begin
        since_start <= since_start + 9'd1;
      end
      if (start_root & ~lanes_done) begin
        roots_in_lanes <= roots_in_lanes + 3'd1;
      end else if (lanes_done & ~start_root) begin
        roots_in_lanes <= roots_in_lanes - 3'd1;
      end
    end
  end

  // copy release
  // The next root can start before the copy of the last one is free, so every
  // copy has its own timer. The pulse leaves two edges before the copy is free
  // and clears the ingress copy one edge before, so prach_ready can be high at
  // COPY_FREE.
  reg [1:0] release_q;

  generate
    for (c = 0; c < 2; c = c + 1) begin : copy_timer
      reg       armed;
      reg [9:0] timer;

      always @(posedge clk) begin
        if (reset) begin
          armed <= 1'b0;
          release_q[c] <= 1'b0;
        end else begin
          release_q[c] <= armed & (timer == COPY_RELEASE);
          if (pop & (queue_copy[0] == c)) begin
            armed <= 1'b1;
          end else if (timer == COPY_RELEASE) begin
            armed <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (pop & (queue_copy[0] == c)) begin
          timer <= 10'd0;
        end else if (armed) begin
          timer <= timer + 10'd1;
        end
      end
    end
  endgenerate

  assign copy_release = release_q;

  // lane commands
  reg       cmd_valid_q;
  reg       cmd_copy_q;
  reg [2:0] cmd_slot_q;
  reg [7:0] cmd_root_q;
  reg [7:0] cmd_k_q;

  wire [63:0] head_roots_u = config_q[head_carrier][119:56];

  always @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= start_root;
    end
  end

  always @(posedge clk) begin
    if (start_root) begin
      cmd_copy_q <= queue_copy[0];
      cmd_slot_q <= root_slot;
      cmd_root_q <= head_roots_u[8*head_root +: 8];
      cmd_k_q <= config_q[head_carrier][15:8];
    end
  end

  assign lane_cmd_valid = cmd_valid_q;
  assign lane_cmd_copy = cmd_copy_q;
  assign lane_cmd_slot = cmd_slot_q;
  assign lane_cmd_root = cmd_root_q;
  assign lane_cmd_k = cmd_k_q;

  // repetition ends
  // A rejected last occasion waits in this queue until the roots of its
  // carrier's last queued occasion have all started, so that its search
  // follows their drains. The wait counts queue pops still to come.
  reg [7:0] end_carrier;
  reg [3:0] end_count [0:7];
  reg [7:0] end_repetition [0:7];
  reg [1:0] end_wait [0:7];
  reg [2:0] end_head;
  reg [2:0] end_tail;
  reg [3:0] end_fill;

  wire [1:0] position_raw = (queue_valid[1] & (queue_carrier[1] == arrive_carrier)) ? 2'd2
                            : ((queue_valid[0] & (queue_carrier[0] == arrive_carrier)) ? 2'd1 : 2'd0);
  wire [1:0] arrive_wait = (pop & (position_raw != 2'd0)) ? position_raw - 2'd1 : position_raw;

  reg        taken_end_due;
  reg        taken_end_carrier;
  reg [3:0]  taken_end_count;
  reg [7:0]  taken_end_repetition;

  wire end_queue_empty = end_fill == 4'd0;
  wire head_end_ready = ~end_queue_empty & (end_wait[end_head] == 2'd0);
  wire job_push_drain = start_root;
  wire job_push_taken_end = taken_end_due;
  wire job_push_queued_end = head_end_ready & ~job_push_drain & ~job_push_taken_end;
  wire direct_end = rejected_end & end_queue_empty & (arrive_wait == 2'd0)
                    & ~job_push_drain & ~job_push_taken_end;
  wire end_enqueue = rejected_end & ~direct_end;

  always @(posedge clk) begin
    if (reset) begin
      end_head <= 3'd0;
      end_tail <= 3'd0;
      end_fill <= 4'd0;
    end else begin
      if (end_enqueue) begin
        end_tail <= end_tail + 3'd1;
      end
      if (job_push_queued_end) begin
        end_head <= end_head + 3'd1;
      end
      if (end_enqueue & ~job_push_queued_end) begin
        end_fill <= end_fill + 4'd1;
      end else if (job_push_queued_end & ~end_enqueue) begin
        end_fill <= end_fill - 4'd1;
      end
    end
  end

  generate
    for (c = 0; c < 8; c = c + 1) begin : end_slot
      wire write_here = end_enqueue & (end_tail == c);

      always @(posedge clk) begin
        if (write_here) begin
          end_carrier[c] <= arrive_carrier;
          end_count[c] <= taken_count[arrive_carrier];
          end_repetition[c] <= arrive_repetition;
          end_wait[c] <= arrive_wait;
        end else if (pop & (end_wait[c] != 2'd0)) begin
          end_wait[c] <= end_wait[c] - 2'd1;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      taken_end_due <= 1'b0;
    end else begin
      taken_end_due <= pop & queue_ends[0];
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      taken_end_carrier <= queue_carrier[0];
      taken_end_count <= queue_count[0];
      taken_end_repetition <= queue_repetition[0];
    end
  end

  // job queue
  // A drain entry holds {root, occasion index, first} in bits 10:4, a search
  // entry {occasions taken, repetition number} in bits 11:0. One push per edge
  // at most.
  localparam JOB_DRAIN = 1'b0;
  localparam JOB_SEARCH = 1'b1;

  reg [13:0] job_entry [0:15];
  reg [3:0]  job_head;
  reg [3:0]  job_tail;
  reg [4:0]  job_fill;
  reg        job_busy;
  reg [13:0] job_new;

  always @(*) begin
    if (job_push_drain) begin
      job_new = {JOB_DRAIN, head_carrier, 1'b0, head_root, queue_index[0], queue_first[0], 4'd0};
    end else if (job_push_taken_end) begin
      job_new = {JOB_SEARCH, taken_end_carrier, taken_end_count, taken_end_repetition};
    end else if (job_push_queued_end) begin
      job_new = {JOB_SEARCH, end_carrier[end_head], end_count[end_head], end_repetition[end_head]};
    end else begin
      job_new = {JOB_SEARCH, arrive_carrier, taken_count[arrive_carrier], arrive_repetition};
    end
  end

  wire job_push = job_push_drain | job_push_taken_end | job_push_queued_end | direct_end;

  wire [13:0] job = job_entry[job_head];
  wire        job_kind = job[13];
  wire        job_carrier = job[12];
  wire        datapath_on;
  wire        job_start = ~job_busy & (job_fill != 5'd0) & datapath_on & ((job_kind == JOB_SEARCH) | weight_valid);

  always @(posedge clk) begin
    if (job_push) begin
      job_entry[job_tail] <= job_new;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      job_head <= 4'd0;
      job_tail <= 4'd0;
      job_fill <= 5'd0;
      job_busy <= 1'b0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 4'd1;
      end
      if (job_start) begin
        job_head <= job_head + 4'd1;
      end
      if (job_push & ~job_start) begin
        job_fill <= job_fill + 5'd1;
      end else if (job_start & ~job_push) begin
        job_fill <= job_fill - 5'd1;
      end
      if (job_start) begin
        job_busy <= 1'b1;
      end else if (drain_done | search_done) begin
        job_busy <= 1'b0;
      end
    end
  end

  // drain start and lane read window
  reg       drain_start_q;
  reg [2:0] drain_slot_q;
  reg [2:0] drain_count;
  reg       lanes_reading;
  reg [8:0] lanes_timer;

  assign lanes_done = lanes_reading & (lanes_timer == 9'd0);

  always @(posedge clk) begin
    if (reset) begin
      drain_start_q <= 1'b0;
      drain_count <= 3'd0;
      lanes_reading <= 1'b0;
    end else begin
      drain_start_q <= drain_go;
      if (drain_go) begin
        drain_count <= drain_count + 3'd1;
        lanes_reading <= 1'b1;
      end else if (lanes_done) begin
        lanes_reading <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (drain_go) begin
      drain_slot_q <= drain_count;
      lanes_timer <= DRAIN_LANE_CYCLES - 9'd1;
    end else if (lanes_reading) begin
      lanes_timer <= lanes_timer - 9'd1;
    end
  end

  assign lane_drain_start = drain_start_q;
  assign lane_drain_slot = drain_slot_q;

  // job outputs
  wire [63:0] job_offsets = config_q[job_carrier][183:120];
  wire [2:0]  job_index = job[7:5];

  assign drain_go = job_start & (job_kind == JOB_DRAIN);
  assign drain_carrier = job_carrier;
  assign drain_root = job[10:8];
  assign drain_offset = job_offsets[8*job_index +: 8];
  assign drain_first = job[4];

  assign search_go = job_start & (job_kind == JOB_SEARCH);
  assign search_carrier = job_carrier;
  assign search_occasions = job[11:8];
  assign search_repetition = job[7:0];
  assign search_roots = roots[job_carrier];
  assign search_zone_width = config_q[job_carrier][23:16];
  assign search_threshold = config_q[job_carrier][55:24];

  // quiet, room and datapath clock
  wire pipe_quiet = (delay_valid == 3'b000) & (queue_valid == 2'b00) & end_queue_empty & ~taken_end_due;
  wire jobs_quiet = (roots_in_lanes == 3'd0) & (job_fill == 5'd0) & ~job_busy;

  assign core_quiet = pipe_quiet & jobs_quiet;

  // at most one rejected last occasion on its way to the end queue or in it
  wire [4:0] ends_waiting = {1'b0, end_fill} + {4'd0, delayed_ends[0]} + {4'd0, delayed_ends[1]}
                            + {4'd0, delayed_ends[2]} + {3'd0, ingress_end_pending};

  assign accept_allowed = (configured == 2'b11) & (job_fill <= JOB_ROOM) & (ends_waiting <= 5'd1);

  reg datapath_enable_q;

  always @(posedge clk) begin
    datapath_enable_q <= reset | ~core_quiet;
  end

  assign datapath_on = datapath_enable_q;
  assign datapath_enable = datapath_enable_q;

endmodule
