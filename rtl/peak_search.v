module peak_search (
  input clk,
  input reset,
  input search_go,
  input search_carrier,
  input [3:0] search_occasions,
  input [3:0] search_roots,
  input [7:0] search_zone_width,
  input [31:0] search_threshold,
  input [7:0] search_repetition,
  output search_done,
  output search_read,
  output search_carrier_out,
  output [2:0] search_root,
  output [6:0] search_index,
  input search_data_valid,
  input [31:0] search_data_even,
  input [31:0] search_data_odd,
  output report_push,
  output [63:0] report_beat,
  output report_beat_last,
  input report_space
);

  // job
  reg carrier;
  reg [3:0] occasions;
  reg [2:0] last_root;
  reg [8:0] zone_width;
  reg [35:0] threshold;
  reg [31:0] threshold_base;
  reg        scale_threshold;
  reg [7:0] repetition;

  wire no_roots = (search_occasions == 4'd0) | (search_roots == 4'd0);
  wire [8:0] width_field = (search_zone_width < 8'd2) ? 9'd256 : {1'b0, search_zone_width};

  always @(posedge clk) begin
    if (search_go) begin
      carrier <= search_carrier;
      occasions <= search_occasions;
      last_root <= search_roots[3] ? 3'd7 : search_roots[2:0] - 3'd1;
      zone_width <= width_field;
      threshold_base <= search_threshold;
      repetition <= search_repetition;
    end
  end

  // The product is formed in the cycle after search_go, from registers, so
  // the configuration select in the scheduler and the multiply never share
  // a cycle. The first comparison comes three cycles later.
  always @(posedge clk) begin
    if (reset) begin
      scale_threshold <= 1'b0;
    end else begin
      scale_threshold <= search_go;
    end
  end

  always @(posedge clk) begin
    if (scale_threshold) begin
      threshold <= threshold_base * occasions;
    end
  end

  // slot issue
  // a slot is a read of two lags, the flush that closes a root's last zone,
  // or the final beat. Each slot pushes at most one beat, six cycles after
  // the cycle that issues it, and is issued only while report_space is high.
  localparam IDLE = 2'd0;
  localparam READ = 2'd1;
  localparam FLUSH = 2'd2;
  localparam FINAL = 2'd3;

  reg [1:0] state;
  reg [2:0] issue_root;
  reg [6:0] issue_index;
  reg read_slot;
  reg flush_slot;
  reg final_slot;
  reg [2:0] slot_root;
  reg [6:0] slot_index;

  wire issue = (state != IDLE) & report_space;

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (search_go) begin
      state <= no_roots ? FINAL : READ;
    end else if (issue) begin
      case (state)
        READ: begin
          if (issue_index == 7'd127) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= (issue_root == last_root) ? FINAL : READ;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (search_go) begin
      issue_root <= 3'd0;
      issue_index <= 7'd0;
    end else if (issue) begin
      if (state == READ) begin
        issue_index <= issue_index + 7'd1;
      end
      if (state == FLUSH) begin
        issue_root <= issue_root + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
      flush_slot <= 1'b0;
      final_slot <= 1'b0;
    end else begin
      read_slot <= issue & (state == READ);
      flush_slot <= issue & (state == FLUSH);
      final_slot <= issue & (state == FINAL);
    end
  end

  always @(posedge clk) begin
    if (issue & (state == READ)) begin
      slot_root <= issue_root;
      slot_index <= issue_index;
    end
  end

  assign search_read = read_slot;
  assign search_carrier_out = carrier;
  assign search_root = slot_root;
  assign search_index = slot_index;

  // flush and final slots wait out the read latency
  reg [2:0] flush_delay;
  reg [2:0] final_delay;

  always @(posedge clk) begin
    if (reset) begin
      flush_delay <= 3'd0;
      final_delay <= 3'd0;
    end else begin
      flush_delay <= {flush_delay[1:0], flush_slot};
      final_delay <= {final_delay[1:0], final_slot};
    end
  end

  // zone boundaries and pair compare
  // a root's last zone is closed by its flush and never here, because lags
  // 254 and 255 can end two zones in one pair
  reg [6:0] return_index;
  reg [8:0] zone_left;
  reg read_item;
  reg flush_item;
  reg final_item;
  reg [31:0] even_value;
  reg [31:0] odd_value;
  reg odd_wins;
  reg even_exceeds;
  reg odd_exceeds;
  reg [6:0] pair_index;
  reg end_even;
  reg end_odd;

  wire even_above = (threshold[35:32] == 4'd0) & (search_data_even > threshold[31:0]);
  wire odd_above = (threshold[35:32] == 4'd0) & (search_data_odd > threshold[31:0]);
  wire last_pair = return_index == 7'd127;

  always @(posedge clk) begin
    if (reset) begin
      read_item <= 1'b0;
      flush_item <= 1'b0;
      final_item <= 1'b0;
    end else begin
      read_item <= search_data_valid;
      flush_item <= flush_delay[2];
      final_item <= final_delay[2];
    end
  end

  always @(posedge clk) begin
    if (search_go) begin
      return_index <= 7'd0;
    end else if (search_data_valid) begin
      return_index <= return_index + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (search_go) begin
      zone_left <= width_field;
    end else if (flush_delay[2]) begin
      zone_left <= zone_width;
    end else if (search_data_valid) begin
      if (zone_left == 9'd1) begin
        zone_left <= zone_width - 9'd1;
      end else if (zone_left == 9'd2) begin
        zone_left <= zone_width;
      end else begin
        zone_left <= zone_left - 9'd2;
      end
    end
  end

  always @(posedge clk) begin
    if (search_data_valid) begin
      even_value <= search_data_even;
      odd_value <= search_data_odd;
      odd_wins <= search_data_odd > search_data_even;
      even_exceeds <= even_above;
      odd_exceeds <= odd_above;
      pair_index <= return_index;
      end_even <= zone_left == 9'd1;
      end_odd <= (zone_left == 9'd2) & ~last_pair;
    end
  end

  // zone peak
  reg [31:0] peak_value;
  reg [7:0] peak_lag;
  reg peak_exceeds;
  reg peak_empty;
  reg [7:0] zone_index;
  reg [2:0] result_root;

  wire [31:0] best_value = odd_wins ? odd_value : even_value;
  wire best_exceeds = odd_wins ? odd_exceeds : even_exceeds;
  wire even_beats = peak_empty | (even_value > peak_value);
  wire best_beats = peak_empty | (best_value > peak_value);
  wire close_even = read_item & end_even;
  wire close_odd = read_item & end_odd;
  wire close_zone = close_even | close_odd | flush_item;
  wire from_even = close_even & even_beats;
  wire from_best = close_odd & best_beats;
  wire [31:0] closed_value = from_even ? even_value : (from_best ? best_value : peak_value);
  wire [7:0] closed_lag = from_even ? {pair_index, 1'b0} : (from_best ? {pair_index, odd_wins} : peak_lag);
  wire closed_exceeds = from_even ? even_exceeds : (from_best ? best_exceeds : peak_exceeds);
  wire detection = close_zone & closed_exceeds;

  always @(posedge clk) begin
    if (reset) begin
      peak_empty <= 1'b1;
    end else if (search_go | close_odd | flush_item) begin
      peak_empty <= 1'b1;
    end else if (read_item) begin
      peak_empty <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (close_even) begin
      peak_value <= odd_value;
      peak_lag <= {pair_index, 1'b1};
      peak_exceeds <= odd_exceeds;
    end else if (read_item & ~close_odd & best_beats) begin
      peak_value <= best_value;
      peak_lag <= {pair_index, odd_wins};
      peak_exceeds <= best_exceeds;
    end
  end

  always @(posedge clk) begin
    if (search_go | flush_item) begin
      zone_index <= 8'd0;
    end else if (close_zone) begin
      zone_index <= zone_index + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (search_go) begin
      result_root <= 3'd0;
    end else if (flush_item) begin
      result_root <= result_root + 3'd1;
    end
  end

  // report beats
  reg push;
  reg beat_last;
  reg done;
  reg [11:0] detections;
  reg [2:0] beat_root;
  reg [7:0] beat_zone;
  reg [7:0] beat_lag;
  reg [31:0] beat_value;

  always @(posedge clk) begin
    if (reset) begin
      push <= 1'b0;
      beat_last <= 1'b0;
      done <= 1'b0;
    end else begin
      push <= detection | final_item;
      beat_last <= final_item;
      done <= final_item;
    end
  end

  always @(posedge clk) begin
    if (search_go) begin
      detections <= 12'd0;
    end else if (detection) begin
      detections <= detections + 12'd1;
    end
  end

  always @(posedge clk) begin
    if (detection) begin
      beat_root <= result_root;
      beat_zone <= zone_index;
      beat_lag <= closed_lag;
      beat_value <= closed_value;
    end
  end

  wire [63:0] detection_beat = {2'b01, carrier, beat_root, beat_zone, beat_lag, occasions, 6'd0, beat_value};
  wire [63:0] final_beat = {2'b10, carrier, detections, occasions, repetition, 37'd0};

  assign report_push = push;
  assign report_beat = beat_last ? final_beat : detection_beat;
  assign report_beat_last = beat_last;
  assign search_done = done;

endmodule
