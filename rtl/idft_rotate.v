module idft_rotate #(
  parameter STAGE = 2
) (
  input clk,
  input [STAGE:0] phase,
  input signed [17+STAGE:0] in_i,
  input signed [17+STAGE:0] in_q,
  output reg signed [17+STAGE:0] out_i,
  output reg signed [17+STAGE:0] out_q
);

localparam WIDTH = 18 + STAGE;

// twiddle index of the next sample
wire [6:0] index;

generate
  if (STAGE == 7) begin : full_index
    assign index = phase[6:0];
  end else begin : spread_index
    assign index = {phase[STAGE-1:0], {(7-STAGE){1'b0}}};
  end
endgenerate

wire signed [15:0] table_cosine;
wire signed [15:0] table_sine;

twiddle_table u_table (
  .index(index),
  .cosine(table_cosine),
  .sine(table_sine)
);

// samples of the first half are multiplied by exactly one (32768 / 2^15), so
// they leave with the same latency as the rotated ones. The cosine needs 17
// bits for that.
reg signed [16:0] cosine;
reg signed [15:0] sine;

always @(posedge clk) begin
  if (phase[STAGE]) begin
    cosine <= {table_cosine[15], table_cosine};
    sine <= table_sine;
  end else begin
    cosine <= 17'sd32768;
    sine <= 16'sd0;
  end
end

// coefficient bytes
wire signed [8:0] cosine_high = cosine[16:8];
wire signed [8:0] cosine_low = {1'b0, cosine[7:0]};
wire signed [8:0] sine_high = {sine[15], sine[15:8]};
wire signed [8:0] sine_low = {1'b0, sine[7:0]};

// sums of products by the high and by the low byte
// the high sums are kept modulo 2^(WIDTH+7), which is all that reaches the
// kept bits. The low sums carry the rounding constant and drop their low
// byte at once, since floor((256 h + l) / 2^15) = floor((h + floor(l / 256)) / 2^7).
localparam signed [WIDTH+9:0] ROUNDING = 16384;

wire signed [WIDTH+9:0] real_low_full = in_i * cosine_low - in_q * sine_low + ROUNDING;
wire signed [WIDTH+9:0] imag_low_full = in_i * sine_low + in_q * cosine_low + ROUNDING;

reg signed [WIDTH+6:0] real_high;
reg signed [WIDTH+6:0] imag_high;
reg signed [WIDTH+1:0] real_low;
reg signed [WIDTH+1:0] imag_low;

always @(posedge clk) begin
  real_high <= in_i * cosine_high - in_q * sine_high;
  imag_high <= in_i * sine_high + in_q * cosine_high;
  real_low <= real_low_full[WIDTH+9:8];
  imag_low <= imag_low_full[WIDTH+9:8];
end

// rounded sums in the input's width
wire signed [WIDTH+6:0] real_sum = real_high + {{5{real_low[WIDTH+1]}}, real_low};
wire signed [WIDTH+6:0] imag_sum = imag_high + {{5{imag_low[WIDTH+1]}}, imag_low};

always @(posedge clk) begin
  out_i <= real_sum[WIDTH+6:7];
  out_q <= imag_sum[WIDTH+6:7];
end

endmodule
