module conj_mult (
  input clk,
  input in_valid,
  input in_first,
  input [31:0] in_sample,
  input signed [15:0] in_cos,
  input signed [15:0] in_sin,
  input in_zero,
  output out_valid,
  output out_first,
  output signed [17:0] out_i,
  output signed [17:0] out_q
);

localparam LATENCY = 3;

// input register
// the sample comes straight from the occasion buffer's read data, which is
// late in the cycle, so it is registered before any arithmetic.
reg [LATENCY-1:0] valid;
reg [LATENCY-1:0] first;
reg signed [15:0] x_i;
reg signed [15:0] x_q;
reg signed [15:0] cosine;
reg signed [15:0] sine;

always @(posedge clk) begin
  valid <= {valid[LATENCY-2:0], in_valid};
  first <= {first[LATENCY-2:0], in_first};
end

always @(posedge clk) begin
  cosine <= in_cos;
  sine <= in_sin;
  if (in_zero) begin
    x_i <= 16'sd0;
    x_q <= 16'sd0;
  end else begin
    x_i <= in_sample[15:0];
    x_q <= in_sample[31:16];
  end
end

// coefficient bytes
wire signed [8:0] cosine_high = {cosine[15], cosine[15:8]};
wire signed [8:0] cosine_low = {1'b0, cosine[7:0]};
wire signed [8:0] sine_high = {sine[15], sine[15:8]};
wire signed [8:0] sine_low = {1'b0, sine[7:0]};

// sums of products by the high and by the low byte
// the high sums are kept modulo 2^25, which is all that reaches the output.
// the low sums carry the rounding constant and drop their low byte at once,
// since floor((256 h + l) / 2^15) = floor((h + floor(l / 256)) / 2^7).
localparam signed [25:0] ROUNDING = 16384;

wire signed [25:0] real_low_full = x_i * cosine_low + x_q * sine_low + ROUNDING;
wire signed [25:0] imag_low_full = x_q * cosine_low - x_i * sine_low + ROUNDING;

reg signed [24:0] real_high;
reg signed [24:0] imag_high;
reg signed [17:0] real_low;
reg signed [17:0] imag_low;

always @(posedge clk) begin
  real_high <= x_i * cosine_high + x_q * sine_high;
  imag_high <= x_q * cosine_high - x_i * sine_high;
  real_low <= real_low_full[25:8];
  imag_low <= imag_low_full[25:8];
end

// product
wire signed [24:0] real_sum = real_high + {{7{real_low[17]}}, real_low};
wire signed [24:0] imag_sum = imag_high + {{7{imag_low[17]}}, imag_low};

reg signed [17:0] z_i;
reg signed [17:0] z_q;

always @(posedge clk) begin
  z_i <= real_sum[24:7];
  z_q <= imag_sum[24:7];
end

assign out_valid = valid[LATENCY-1];
assign out_first = first[LATENCY-1];
assign out_i = z_i;
assign out_q = z_q;

endmodule
