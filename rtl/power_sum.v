module power_sum #(
  parameter IDFT_ENGINES = 2
) (
  input                         clk,
  input                         reset,

  input                         lag_valid,
  input                         lag_first,
  input                         lag_last_pass,
  input  [24:0]                 lag_threshold,
  input  [26*IDFT_ENGINES-1:0]  engine_i,
  input  [26*IDFT_ENGINES-1:0]  engine_q,
  input  [31:0]                 previous,
  output reg [31:0]             power_total,

  input  [7:0]                  noise_factor,
  input                         energy_copy,
  input  [40:0]                 energy_0,
  input  [40:0]                 energy_1,
  output reg [24:0]             threshold,

  output reg                    stat_done,
  output [39:0]                 stat_noise_sum,
  output reg [8:0]              stat_noise_count
);

  // stage tags
  reg       valid [1:6];
  reg       first [1:6];
  reg       last_pass [1:6];
  reg       last_lag [1:6];
  reg [7:0] lag;

  wire [7:0] next_lag = lag_first ? 8'd0 : lag + 8'd1;

  integer s;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 1; s < 7; s = s + 1)
        valid[s] <= 1'b0;
    end else begin
      valid[1] <= lag_valid;
      for (s = 2; s < 7; s = s + 1)
        valid[s] <= valid[s-1];
    end
  end

  always @(posedge clk) begin
    if (reset)
      lag <= 8'd0;
    else if (lag_valid)
      lag <= next_lag;
  end

  always @(posedge clk) begin
    first[1] <= lag_first;
    last_pass[1] <= lag_last_pass;
    last_lag[1] <= (next_lag == 8'd255);
    for (s = 2; s < 7; s = s + 1) begin
      first[s] <= first[s-1];
      last_pass[s] <= last_pass[s-1];
      last_lag[s] <= last_lag[s-1];
    end
  end

  // squared magnitude per engine
  // Each component y is split as a * 2^18 + b * 2^9 + c (a signed, b and c
  // unsigned), so that no stage holds more than a 9x9 multiply:
  // y^2 = a^2 * 2^36 + ab * 2^28 + ac * 2^19 + b^2 * 2^18 + bc * 2^10 + c^2.
  wire [32*IDFT_ENGINES-1:0] engine_power;

  genvar e;
  genvar c;
  generate
    for (e = 0; e < IDFT_ENGINES; e = e + 1) begin : engine
      wire [103:0] square;

      for (c = 0; c < 2; c = c + 1) begin : component
        wire [25:0]       y = c ? engine_q[26*e+25:26*e] : engine_i[26*e+25:26*e];
        wire signed [7:0] top = y[25:18];
        wire        [8:0] middle = y[17:9];
        wire        [8:0] bottom = y[8:0];

        reg        [14:0] top_square;
        reg signed [16:0] top_middle;
        reg signed [16:0] top_bottom;
        reg        [17:0] middle_square;
        reg        [17:0] middle_bottom;
        reg        [17:0] bottom_square;
        reg        [51:0] sum;

        always @(posedge clk) begin
          top_square <= top * top;
          top_middle <= top * $signed({1'b0, middle});
          top_bottom <= top * $signed({1'b0, bottom});
          middle_square <= middle * middle;
          middle_bottom <= middle * bottom;
          bottom_square <= bottom * bottom;
        end

        always @(posedge clk) begin
          sum <= {1'b0, top_square, 36'd0}
               + {{7{top_middle[16]}}, top_middle, 28'd0}
               + {{16{top_bottom[16]}}, top_bottom, 19'd0}
               + {16'd0, middle_square, 18'd0}
               + {24'd0, middle_bottom, 10'd0}
               + {34'd0, bottom_square};
        end

        assign square[52*c+51:52*c] = sum;
      end

      wire [51:0] magnitude = square[51:0] + square[103:52];
      reg  [31:0] power;

      always @(posedge clk) begin
        power <= magnitude[51:20];
      end

      assign engine_power[32*e+31:32*e] = power;
    end
  endgenerate

  // profile value, summed over engines and passes
  wire [31:0] engine_sum;

  generate
    if (IDFT_ENGINES == 2) begin : dual
      assign engine_sum = engine_power[31:0] + engine_power[63:32];
    end else begin : single
      assign engine_sum = engine_power[31:0];
    end
  endgenerate

  always @(posedge clk) begin
    power_total <= engine_sum + previous;
  end

  // noise threshold T = (K * E) >> 24 of the root being read, with E cut
  // into bytes
  reg [40:0] energy;
  reg [7:0]  factor;
  reg [15:0] threshold_part [0:3];
  reg [16:0] threshold_top;

  integer b;

  wire [48:0] threshold_product = {threshold_top, 32'd0}
                                + {9'd0, threshold_part[3], 24'd0}
                                + {17'd0, threshold_part[2], 16'd0}
                                + {25'd0, threshold_part[1], 8'd0}
                                + {33'd0, threshold_part[0]};

  always @(posedge clk) begin
    energy <= energy_copy ? energy_1 : energy_0;
    factor <= noise_factor;
    for (b = 0; b < 4; b = b + 1)
      threshold_part[b] <= factor * energy[8*b+7 -: 8];
    threshold_top <= factor * energy[40:32];
    threshold <= threshold_product[48:24];
  end

  // noise sum and count of the last pass
  reg [24:0] pass_threshold;
  reg [31:0] noise_power;
  reg        below;
  reg [19:0] noise_low;
  reg        noise_carry;
  reg [11:0] noise_upper;
  reg [19:0] noise_high;

  // The threshold is taken when the first lag reaches the compare, because
  // the next pass's context arrives before this pass's last lag is compared.
  always @(posedge clk) begin
    if (valid[3] && first[3])
      pass_threshold <= lag_threshold;
  end

  always @(posedge clk) begin
    noise_power <= power_total;
    below <= valid[4] && last_pass[4] && (power_total <= {7'd0, pass_threshold});
  end

  always @(posedge clk) begin
    if (valid[5] && last_pass[5]) begin
      {noise_carry, noise_low} <= (first[5] ? 21'd0 : {1'b0, noise_low})
                                + (below ? {1'b0, noise_power[19:0]} : 21'd0);
      stat_noise_count <= (first[5] ? 9'd0 : stat_noise_count) + {8'd0, below};
      noise_upper <= below ? noise_power[31:20] : 12'd0;
    end
  end

  always @(posedge clk) begin
    if (valid[6] && last_pass[6])
      noise_high <= (first[6] ? 20'd0 : noise_high) + {8'd0, noise_upper} + {19'd0, noise_carry};
  end

  assign stat_noise_sum = {noise_high, noise_low};

  always @(posedge clk) begin
    if (reset)
      stat_done <= 1'b0;
    else
      stat_done <= valid[6] && last_pass[6] && last_lag[6];
  end

endmodule
