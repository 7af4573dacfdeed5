module root_gen (
  input clk,
  input [7:0] root_u,
  input in_valid,
  input in_first,
  input [7:0] in_k,
  output out_valid,
  output out_first,
  output signed [15:0] out_cos,
  output signed [15:0] out_sin,
  output out_zero
);

localparam LATENCY = 5;
localparam [7:0] LENGTH = 8'd139;

reg [LATENCY-1:0] valid;
reg [LATENCY-1:0] first;
reg [LATENCY-1:0] zero;

always @(posedge clk) begin
  valid <= {valid[LATENCY-2:0], in_valid};
  first <= {first[LATENCY-2:0], in_first};
  zero <= {zero[LATENCY-2:0], in_k >= LENGTH};
end

// the phase index 70 k (u' k + 1) mod 139 is formed as
// (u' (k^2 mod 139) + k) mod 139 and then halved modulo 139, since 70 is the
// inverse of 2.

// inverse of the root, square and residue of k
// root_u is taken with every k, so a new root can begin with any sample.
wire [7:0] table_inverse;
wire [7:0] table_square;

zc_inverse_table u_inverse (
  .index(root_u),
  .inverse(table_inverse)
);

zc_square_table u_square (
  .index(in_k),
  .square(table_square)
);

reg [7:0] inverse;
reg [7:0] square;
reg [7:0] residue;

always @(posedge clk) begin
  inverse <= table_inverse;
  square <= table_square;
  if (in_k >= LENGTH)
    residue <= in_k - LENGTH;
  else
    residue <= in_k;
end

// product
reg [14:0] product;
reg [7:0] residue_late;

always @(posedge clk) begin
  product <= inverse * square;
  residue_late <= residue;
end

// fold the high byte, add k
wire [7:0] folded;

zc_fold_table u_fold (
  .index(product[14:8]),
  .residue(folded)
);

reg [9:0] sum;

always @(posedge clk) begin
  sum <= {2'b00, folded} + {2'b00, product[7:0]} + {2'b00, residue_late};
end

// reduce, at most 531
// the residue is below 139, so it is formed in the low byte alone
// (417 and 278 are 161 and 22 modulo 256).
reg [7:0] reduced;

always @(posedge clk) begin
  if (sum >= 10'd417)
    reduced <= sum[7:0] - 8'd161;
  else if (sum >= 10'd278)
    reduced <= sum[7:0] - 8'd22;
  else if (sum >= 10'd139)
    reduced <= sum[7:0] - 8'd139;
  else
    reduced <= sum[7:0];
end

// halve modulo 139 and look up the reference
wire [7:0] phase = reduced[0] ? {1'b0, reduced[7:1]} + 8'd70 : {1'b0, reduced[7:1]};
wire signed [15:0] table_cosine;
wire signed [15:0] table_sine;

zc_table u_reference (
  .index(phase),
  .cosine(table_cosine),
  .sine(table_sine)
);

reg signed [15:0] cosine;
reg signed [15:0] sine;

always @(posedge clk) begin
  cosine <= table_cosine;
  sine <= table_sine;
end

assign out_valid = valid[LATENCY-1];
assign out_first = first[LATENCY-1];
assign out_zero = zero[LATENCY-1];
assign out_cos = cosine;
assign out_sin = sine;

endmodule
