module noise_weight (
  input clk,
  input reset,
  input noise_valid,
  input [41:0] noise_sum,
  input [10:0] noise_count,
  output weight_valid,
  output [23:0] weight,
  input weight_pop
);

  // restoring division of N * 2^32 by S, one bit per cycle. The first of the
  // 25 bits is set exactly when the weight clamps (S <= N * 2^8, S = 0
  // included), and the bits after it are then ignored.
  localparam STEPS = 25;
  localparam LATENCY = STEPS + 1;

  reg busy;
  reg [4:0] step;
  reg [41:0] divisor;
  reg [41:0] remainder;
  reg [24:0] quotient;

  wire [42:0] doubled = {remainder, 1'b0};
  wire [42:0] difference = doubled - {1'b0, divisor};
  wire take = ~difference[42];
  wire dividing = busy & (step < STEPS);
  wire finish = busy & (step == LATENCY - 1);

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (noise_valid) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (noise_valid) begin
      step <= 5'd0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (noise_valid) begin
      divisor <= noise_sum;
      remainder <= {24'd0, noise_count, 7'd0};
    end else if (dividing) begin
      remainder <= take ? difference[41:0] : doubled[41:0];
      quotient <= {quotient[23:0], take};
    end
  end

  // weight fifo
  reg [23:0] entry [0:7];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] fill;

  wire [23:0] result = quotient[24] ? 24'hffffff : quotient[23:0];
  wire pop = weight_pop & weight_valid;

  always @(posedge clk) begin
    if (finish) begin
      entry[write_pointer] <= result;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (finish) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (finish & ~pop) begin
        fill <= fill + 4'd1;
      end else if (pop & ~finish) begin
        fill <= fill - 4'd1;
      end
    end
  end

  assign weight_valid = fill != 4'd0;
  assign weight = entry[read_pointer];

endmodule
