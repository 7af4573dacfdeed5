module prach_ingress (
  input          clk,
  input          reset,
  input          ready_reset,

  input          prach_valid,
  input  [511:0] prach_data,
  input          prach_first,
  input          prach_last,
  input          prach_carrier,
  input  [2:0]   prach_occasion,
  output         prach_ready,

  output         lane_in_valid,
  output         lane_in_copy,
  output         lane_in_first,
  output [7:0]   lane_in_addr,
  output [511:0] lane_in_data,

  input  [1:0]   carrier_disabled,
  input  [3:0]   occasions_0,
  input  [3:0]   occasions_1,
  input          lanes_run_next,
  input          accept_allowed,
  input          core_quiet,
  input  [1:0]   copy_release,

  output         valid_seen,
  output         ingress_quiet,
  output [1:0]   receiving,
  output [1:0]   end_pending,

  output         outcome_valid,
  output         outcome_taken,
  output         outcome_carrier,
  output [2:0]   outcome_index,
  output         outcome_copy,
  output         outcome_ends,
  output         outcome_in_repetition
);

  localparam [7:0] BEATS = 8'd139;
  localparam [7:0] BEAT_LIMIT = 8'd140;

  // port side
  // These registers follow every accepted beat in the edge that accepts it,
  // because prach_ready must already reflect a taken last beat one edge later.
  reg        ready_q;
  reg        open_q;
  reg [7:0]  count_q;
  reg        fill_copy_q;
  reg [1:0]  buffered_q;
  reg        occasion_ok_q;

  wire accept = prach_valid & ready_q & ~reset;
  wire first_beat = accept & prach_first;
  wire next_beat = accept & ~prach_first & open_q;
  wire take_now = next_beat & prach_last & (count_q == BEATS - 8'd1) & occasion_ok_q;

  // The release pulse comes one edge before the copy is free, so a first
  // beat in that edge still takes the other copy.
  wire [1:0] held = buffered_q & ~copy_release;
  wire chosen_copy = buffered_q[0];
  wire [1:0] take_copy = fill_copy_q ? 2'b10 : 2'b01;
  wire [1:0] buffered_next = held | ({2{take_now}} & take_copy);

  wire open_next = first_beat ? ~prach_last : ((next_beat & prach_last) ? 1'b0 : open_q);

  always @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      count_q <= 8'd0;
      fill_copy_q <= 1'b0;
      buffered_q <= 2'b00;
    end else begin
      open_q <= open_next;
      buffered_q <= buffered_next;
      if (first_beat) begin
        count_q <= 8'd1;
        fill_copy_q <= chosen_copy;
      end else if (next_beat & (count_q != BEAT_LIMIT)) begin
        count_q <= count_q + 8'd1;
      end
    end
  end

  // ready
  // The stop term must match the scheduler, which stops the lanes at the next
  // edge when it saw everything quiet and prach_valid low at this one.
  wire lanes_stopping = core_quiet & ingress_quiet & ~prach_valid;
  wire copy_available = ~(buffered_next[0] & buffered_next[1]);
  wire ready_next = lanes_run_next & accept_allowed & copy_available & ~lanes_stopping;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ready_reset is a copy of reset kept beside the port
  assign prach_ready = ready_q & ~ready_reset;

  // west-edge registers
  reg         w_valid;
  reg         w_write;
  reg         w_first;
  reg         w_last;
  reg         w_carrier;
  reg [2:0]   w_index;
  reg [7:0]   w_addr;
  reg         w_copy;
  reg         w_take;
  reg         w_close_open;
  reg         w_close;
  reg         seen_q;
  reg [511:0] w_data;

  always @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
      seen_q <= 1'b0;
    end else begin
      w_valid <= accept;
      w_write <= first_beat | (next_beat & (count_q < BEATS));
      seen_q <= prach_valid;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      w_first <= prach_first;
      w_last <= prach_last;
      w_carrier <= prach_carrier;
      w_index <= prach_occasion;
      w_addr <= first_beat ? 8'd0 : count_q;
      w_copy <= first_beat ? chosen_copy : fill_copy_q;
      w_take <= take_now;
      w_close_open <= first_beat & open_q;
      w_close <= (first_beat | next_beat) & prach_last;
    end
    if (prach_valid) begin
      w_data <= prach_data;
    end
  end

  assign valid_seen = seen_q;

  // occasion flags, from the configuration in force after the first beat's edge
  wire [3:0] occasions = w_carrier ? occasions_1 : occasions_0;
  wire new_dropped = carrier_disabled[w_carrier];
  wire new_bad = {1'b0, w_index} >= occasions;
  wire new_last = {1'b0, w_index} == occasions - 4'd1;

  reg       context_open;
  reg       context_carrier;
  reg [2:0] context_index;
  reg       context_dropped;
  reg       context_bad;
  reg       context_last;

  always @(posedge clk) begin
    if (reset) begin
      context_open <= 1'b0;
      occasion_ok_q <= 1'b0;
    end else if (w_valid) begin
      if (w_first) begin
        context_open <= ~w_last;
        occasion_ok_q <= ~new_dropped & ~new_bad;
      end else if (w_close) begin
        context_open <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (w_valid & w_first) begin
      context_carrier <= w_carrier;
      context_index <= w_index;
      context_dropped <= new_dropped;
      context_bad <= new_bad;
      context_last <= new_last;
    end
  end

  wire       current_carrier = w_first ? w_carrier : context_carrier;
  wire [2:0] current_index = w_first ? w_index : context_index;
  wire       current_dropped = w_first ? new_dropped : context_dropped;
  wire       current_bad = w_first ? new_bad : context_bad;
  wire       current_last = w_first ? new_last : context_last;

  // outcomes
  // A first beat can reject the open occasion and close itself in one edge.
  // The second outcome then waits one cycle in the spare register; it can
  // never meet a third, because the beat after it finds no occasion open.
  wire       early_valid = w_valid & w_close_open & ~context_dropped;
  wire [7:0] early_record = {1'b0, context_carrier, context_index, 1'b0, context_last, ~context_bad};

  wire       late_valid = w_valid & w_close & ~current_dropped;
  wire [7:0] late_record = {w_take, current_carrier, current_index, w_copy, current_last, w_take | ~current_bad};

  reg       out_valid;
  reg [7:0] out_record;
  reg       spare_valid;
  reg [7:0] spare_record;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= spare_valid | early_valid | late_valid;
      spare_valid <= spare_valid ? (early_valid | late_valid) : (early_valid & late_valid);
    end
  end

  always @(posedge clk) begin
    if (spare_valid) begin
      out_record <= spare_record;
    end else if (early_valid) begin
      out_record <= early_record;
    end else begin
      out_record <= late_record;
    end
    if (spare_valid & early_valid) begin
      spare_record <= early_record;
    end else begin
      spare_record <= late_record;
    end
  end

  assign outcome_valid = out_valid;
  assign outcome_taken = out_record[7];
  assign outcome_carrier = out_record[6];
  assign outcome_index = out_record[5:3];
  assign outcome_copy = out_record[2];
  assign outcome_ends = out_record[1];
  assign outcome_in_repetition = out_record[0];

  // a rejected last occasion waiting here counts against the end queue
  // A first beat can close two occasions at once, so the ends are counted.
  wire out_end = out_valid & ~out_record[7] & out_record[1];
  wire spare_end = spare_valid & ~spare_record[7] & spare_record[1];
  assign end_pending = {out_end & spare_end, out_end ^ spare_end};

  assign receiving[0] = (context_open & ~context_carrier) | (w_valid & w_first & ~w_carrier)
                        | (out_valid & ~out_record[6]) | (spare_valid & ~spare_record[6]);
  assign receiving[1] = (context_open & context_carrier) | (w_valid & w_first & w_carrier)
                        | (out_valid & out_record[6]) | (spare_valid & spare_record[6]);

  assign ingress_quiet = ~open_q & ~buffered_q[0] & ~buffered_q[1] & ~w_valid & ~out_valid & ~spare_valid;

  // hub registers
  reg         hub_valid;
  reg         hub_copy;
  reg         hub_first;
  reg [7:0]   hub_addr;
  reg [511:0] hub_data;

  always @(posedge clk) begin
    if (reset) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= w_write;
    end
  end

  always @(posedge clk) begin
    if (w_write) begin
      hub_copy <= w_copy;
      hub_first <= w_first;
      hub_addr <= w_addr;
      hub_data <= w_data;
    end
  end

  assign lane_in_valid = hub_valid;
  assign lane_in_copy = hub_copy;
  assign lane_in_first = hub_first;
  assign lane_in_addr = hub_addr;
  assign lane_in_data = hub_data;

endmodule
