module lane_combiner (
  input clk,
  input reset,
  input [3:0] stat_done,
  input [159:0] stat_noise_sum,
  input [35:0] stat_noise_count,
  input [3:0] drain_valid,
  input [127:0] drain_data,
  output noise_valid,
  output [41:0] noise_sum,
  output [10:0] noise_count,
  output combined_valid,
  output [33:0] combined_power
);

  // hub registers
  reg stat_valid_hub;
  reg drain_valid_hub;
  reg [159:0] stat_sum_hub;
  reg [35:0] stat_count_hub;
  reg [127:0] drain_data_hub;

  always @(posedge clk) begin
    if (reset) begin
      stat_valid_hub <= 1'b0;
      drain_valid_hub <= 1'b0;
    end else begin
      stat_valid_hub <= &stat_done;
      drain_valid_hub <= &drain_valid;
    end
  end

  always @(posedge clk) begin
    if (&stat_done) begin
      stat_sum_hub <= stat_noise_sum;
      stat_count_hub <= stat_noise_count;
    end
    if (&drain_valid) begin
      drain_data_hub <= drain_data;
    end
  end

  // pair sums
  // two adder stages, so that the 42-bit noise sum meets the slow corner
  reg stat_valid_pair;
  reg drain_valid_pair;
  reg [40:0] sum_low_pair;
  reg [40:0] sum_high_pair;
  reg [9:0] count_low_pair;
  reg [9:0] count_high_pair;
  reg [32:0] power_low_pair;
  reg [32:0] power_high_pair;

  always @(posedge clk) begin
    if (reset) begin
      stat_valid_pair <= 1'b0;
      drain_valid_pair <= 1'b0;
    end else begin
      stat_valid_pair <= stat_valid_hub;
      drain_valid_pair <= drain_valid_hub;
    end
  end

  always @(posedge clk) begin
    if (stat_valid_hub) begin
      sum_low_pair <= {1'b0, stat_sum_hub[39:0]} + {1'b0, stat_sum_hub[79:40]};
      sum_high_pair <= {1'b0, stat_sum_hub[119:80]} + {1'b0, stat_sum_hub[159:120]};
      count_low_pair <= {1'b0, stat_count_hub[8:0]} + {1'b0, stat_count_hub[17:9]};
      count_high_pair <= {1'b0, stat_count_hub[26:18]} + {1'b0, stat_count_hub[35:27]};
    end
    if (drain_valid_hub) begin
      power_low_pair <= {1'b0, drain_data_hub[31:0]} + {1'b0, drain_data_hub[63:32]};
      power_high_pair <= {1'b0, drain_data_hub[95:64]} + {1'b0, drain_data_hub[127:96]};
    end
  end

  // totals
  reg stat_valid_total;
  reg drain_valid_total;
  reg [41:0] sum_total;
  reg [10:0] count_total;
  reg [33:0] power_total;

  always @(posedge clk) begin
    if (reset) begin
      stat_valid_total <= 1'b0;
      drain_valid_total <= 1'b0;
    end else begin
      stat_valid_total <= stat_valid_pair;
      drain_valid_total <= drain_valid_pair;
    end
  end

  always @(posedge clk) begin
    if (stat_valid_pair) begin
      sum_total <= {1'b0, sum_low_pair} + {1'b0, sum_high_pair};
      count_total <= {1'b0, count_low_pair} + {1'b0, count_high_pair};
    end
    if (drain_valid_pair) begin
      power_total <= {1'b0, power_low_pair} + {1'b0, power_high_pair};
    end
  end

  assign noise_valid = stat_valid_total;
  assign noise_sum = sum_total;
  assign noise_count = count_total;
  assign combined_valid = drain_valid_total;
  assign combined_power = power_total;

endmodule
