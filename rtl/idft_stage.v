module idft_stage #(
  parameter STAGE = 0,
  parameter START = 0
) (
  input clk,
  input [7:0] position_next,
  input signed [17+STAGE:0] in_i,
  input signed [17+STAGE:0] in_q,
  input [2*STAGE+37:0] delay_out,
  output [2*STAGE+37:0] delay_in,
  output reg signed [18+STAGE:0] out_i,
  output reg signed [18+STAGE:0] out_q
);

localparam WIDTH = 18 + STAGE;
localparam ROTATE_LATENCY = (STAGE >= 2) ? 2 : 0;
localparam BUTTERFLY_START = START + ROTATE_LATENCY;

// START is the engine position at which sample 0 of a frame enters this
// stage. The offsets below give the position of the sample that reaches the
// twiddle or the butterfly in the next cycle.
localparam integer ROTATE_OFFSET = (256 - START) % 256;
localparam integer BUTTERFLY_OFFSET = (256 - BUTTERFLY_START) % 256;

wire [7:0] butterfly_next = position_next + BUTTERFLY_OFFSET[7:0];

// twiddle
wire signed [WIDTH-1:0] t_i;
wire signed [WIDTH-1:0] t_q;

generate
  if (STAGE >= 2) begin : rotate
    wire [STAGE:0] rotate_next = position_next[STAGE:0] + ROTATE_OFFSET[STAGE:0];

    idft_rotate #(
      .STAGE(STAGE)
    ) u_rotate (
      .clk(clk),
      .phase(rotate_next),
      .in_i(in_i),
      .in_q(in_q),
      .out_i(t_i),
      .out_q(t_q)
    );
  end else begin : direct
    assign t_i = in_i;
    assign t_q = in_q;
  end
endgenerate

// butterfly control
reg second_half;
reg odd;

always @(posedge clk) begin
  second_half <= butterfly_next[STAGE];
  odd <= butterfly_next[0];
end

// stage 1 multiplies the odd sample of the second half by +j. The operands
// are swapped and the sign goes into the add, so no negation is needed.
wire swap = (STAGE == 1) && second_half && odd;

wire signed [WIDTH-1:0] x_i = swap ? t_q : t_i;
wire signed [WIDTH-1:0] x_q = swap ? t_i : t_q;

// butterfly
wire signed [WIDTH:0] u_i = delay_out[WIDTH:0];
wire signed [WIDTH:0] u_q = delay_out[2*WIDTH+1:WIDTH+1];

wire signed [WIDTH:0] sum_i = swap ? u_i - x_i : u_i + x_i;
wire signed [WIDTH:0] sum_q = u_q + x_q;
wire signed [WIDTH:0] difference_i = swap ? u_i + x_i : u_i - x_i;
wire signed [WIDTH:0] difference_q = u_q - x_q;

wire signed [WIDTH:0] wide_t_i = {t_i[WIDTH-1], t_i};
wire signed [WIDTH:0] wide_t_q = {t_q[WIDTH-1], t_q};

assign delay_in = second_half ? {difference_q, difference_i} : {wide_t_q, wide_t_i};

always @(posedge clk) begin
  if (second_half) begin
    out_i <= sum_i;
    out_q <= sum_q;
  end else begin
    out_i <= u_i;
    out_q <= u_q;
  end
end

endmodule
