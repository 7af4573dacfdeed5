module idft256 (
  input clk,
  input reset,
  input in_valid,
  input in_first,
  input signed [17:0] in_i,
  input signed [17:0] in_q,
  output out_valid,
  output out_first,
  output signed [25:0] out_i,
  output signed [25:0] out_q
);

// stage starts
// sample 0 of a frame enters stage s this many cycles after the input
// register. Each stage adds its twiddle (two cycles from stage 2 on), its
// delay of 2^s and its butterfly register.
localparam START0 = 0;
localparam START1 = START0 + 1 + 1;
localparam START2 = START1 + 2 + 1;
localparam START3 = START2 + 2 + 4 + 1;
localparam START4 = START3 + 2 + 8 + 1;
localparam START5 = START4 + 2 + 16 + 1;
localparam START6 = START5 + 2 + 32 + 1;
localparam START7 = START6 + 2 + 64 + 1;

// in_first to out_first, with the input register
localparam LATENCY = START7 + 2 + 128 + 1 + 1;

// frames in flight are tracked on the 256-cycle grid. The output register
// holds position (position - LATENCY + 1) mod 256, so the frame that it
// shows began one or two grid steps earlier. A frame that starts off the grid
// moves the grid, which is safe only once the engine has been idle for
// LATENCY cycles.
localparam integer OUTPUT_POSITION = (LATENCY - 1) % 256;
localparam FRAMES = (LATENCY - 1) / 256 + 2;

// input register
wire restart = in_valid && in_first;

reg signed [17:0] sample_i;
reg signed [17:0] sample_q;

always @(posedge clk) begin
  if (in_valid) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end else begin
    sample_i <= 18'sd0;
    sample_q <= 18'sd0;
  end
end

// position of the sample in the input register
reg [7:0] position;
wire [7:0] position_next = restart ? 8'd0 : position + 8'd1;

always @(posedge clk) begin
  if (reset)
    position <= 8'd0;
  else
    position <= position_next;
end

// frame starts of the last FRAMES grid steps
reg [FRAMES-1:0] frames;
wire [FRAMES-1:0] frames_next = (position_next == 8'd0) ? {frames[FRAMES-2:0], restart} : frames;

reg valid;
reg first;

always @(posedge clk) begin
  if (reset) begin
    frames <= {FRAMES{1'b0}};
    valid <= 1'b0;
    first <= 1'b0;
  end else begin
    frames <= frames_next;
    valid <= (position_next >= OUTPUT_POSITION[7:0]) ? frames_next[FRAMES-2] : frames_next[FRAMES-1];
    first <= (position_next == OUTPUT_POSITION[7:0]) && frames_next[FRAMES-2];
  end
end

assign out_valid = valid;
assign out_first = first;

// stage 0
wire signed [18:0] stage0_i;
wire signed [18:0] stage0_q;
wire [37:0] delay0_in;
wire [37:0] delay0_out;

idft_stage #(
  .STAGE(0),
  .START(START0)
) u_stage0 (
  .clk(clk),
  .position_next(position_next),
  .in_i(sample_i),
  .in_q(sample_q),
  .delay_out(delay0_out),
  .delay_in(delay0_in),
  .out_i(stage0_i),
  .out_q(stage0_q)
);

idft_delay #(
  .WIDTH(38),
  .DEPTH(1)
) u_delay1 (
  .clk(clk),
  .in_data(delay0_in),
  .out_data(delay0_out)
);

// stage 1
wire signed [19:0] stage1_i;
wire signed [19:0] stage1_q;
wire [39:0] delay1_in;
wire [39:0] delay1_out;

idft_stage #(
  .STAGE(1),
  .START(START1)
) u_stage1 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage0_i),
  .in_q(stage0_q),
  .delay_out(delay1_out),
  .delay_in(delay1_in),
  .out_i(stage1_i),
  .out_q(stage1_q)
);

idft_delay #(
  .WIDTH(40),
  .DEPTH(2)
) u_delay2 (
  .clk(clk),
  .in_data(delay1_in),
  .out_data(delay1_out)
);

// stage 2
wire signed [20:0] stage2_i;
wire signed [20:0] stage2_q;
wire [41:0] delay2_in;
wire [41:0] delay2_out;

idft_stage #(
  .STAGE(2),
  .START(START2)
) u_stage2 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage1_i),
  .in_q(stage1_q),
  .delay_out(delay2_out),
  .delay_in(delay2_in),
  .out_i(stage2_i),
  .out_q(stage2_q)
);

idft_delay #(
  .WIDTH(42),
  .DEPTH(4)
) u_delay4 (
  .clk(clk),
  .in_data(delay2_in),
  .out_data(delay2_out)
);

// stage 3
wire signed [21:0] stage3_i;
wire signed [21:0] stage3_q;
wire [43:0] delay3_in;
wire [43:0] delay3_out;

idft_stage #(
  .STAGE(3),
  .START(START3)
) u_stage3 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage2_i),
  .in_q(stage2_q),
  .delay_out(delay3_out),
  .delay_in(delay3_in),
  .out_i(stage3_i),
  .out_q(stage3_q)
);

idft_delay #(
  .WIDTH(44),
  .DEPTH(8)
) u_delay8 (
  .clk(clk),
  .in_data(delay3_in),
  .out_data(delay3_out)
);

// stage 4
wire signed [22:0] stage4_i;
wire signed [22:0] stage4_q;
wire [45:0] delay4_in;
wire [45:0] delay4_out;

idft_stage #(
  .STAGE(4),
  .START(START4)
) u_stage4 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage3_i),
  .in_q(stage3_q),
  .delay_out(delay4_out),
  .delay_in(delay4_in),
  .out_i(stage4_i),
  .out_q(stage4_q)
);

idft_delay #(
  .WIDTH(46),
  .DEPTH(16)
) u_delay16 (
  .clk(clk),
  .in_data(delay4_in),
  .out_data(delay4_out)
);

// stage 5
wire signed [23:0] stage5_i;
wire signed [23:0] stage5_q;
wire [47:0] delay5_in;
wire [47:0] delay5_out;

idft_stage #(
  .STAGE(5),
  .START(START5)
) u_stage5 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage4_i),
  .in_q(stage4_q),
  .delay_out(delay5_out),
  .delay_in(delay5_in),
  .out_i(stage5_i),
  .out_q(stage5_q)
);

idft_delay #(
  .WIDTH(48),
  .DEPTH(32)
) u_delay32 (
  .clk(clk),
  .in_data(delay5_in),
  .out_data(delay5_out)
);

// delay memories
// each memory writes entry n mod D and reads entry (n + 2) mod D in cycle n,
// and its read word is registered once more. A word thus comes out exactly D
// cycles after it went in, whatever the count started at, and the butterfly
// subtracts from a flip-flop rather than from the macro's late read data.
// the enables are low while no frame is in the engine.
wire delay_enable = |frames;

reg [5:0] delay64_write_address;
reg [5:0] delay64_read_address;
reg [6:0] delay128_write_address;
reg [6:0] delay128_read_address;

always @(posedge clk) begin
  if (reset) begin
    delay64_write_address <= 6'd0;
    delay64_read_address <= 6'd2;
    delay128_write_address <= 7'd0;
    delay128_read_address <= 7'd2;
  end else begin
    delay64_write_address <= delay64_write_address + 6'd1;
    delay64_read_address <= delay64_read_address + 6'd1;
    delay128_write_address <= delay128_write_address + 7'd1;
    delay128_read_address <= delay128_read_address + 7'd1;
  end
end

// stage 6
wire signed [24:0] stage6_i;
wire signed [24:0] stage6_q;
wire [49:0] delay6_in;
wire [63:0] delay64_read_data;
reg [49:0] delay6_out;

always @(posedge clk) begin
  delay6_out <= delay64_read_data[49:0];
end

idft_stage #(
  .STAGE(6),
  .START(START6)
) u_stage6 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage5_i),
  .in_q(stage5_q),
  .delay_out(delay6_out),
  .delay_in(delay6_in),
  .out_i(stage6_i),
  .out_q(stage6_q)
);

rf_64x64 u_delay64 (
  .clk(clk),
  .write_enable(delay_enable),
  .write_address(delay64_write_address),
  .write_data({14'd0, delay6_in}),
  .read_enable(delay_enable),
  .read_address(delay64_read_address),
  .read_data(delay64_read_data)
);

// stage 7
wire [51:0] delay7_in;
wire [63:0] delay128_read_data;
reg [51:0] delay7_out;

always @(posedge clk) begin
  delay7_out <= delay128_read_data[51:0];
end

idft_stage #(
  .STAGE(7),
  .START(START7)
) u_stage7 (
  .clk(clk),
  .position_next(position_next),
  .in_i(stage6_i),
  .in_q(stage6_q),
  .delay_out(delay7_out),
  .delay_in(delay7_in),
  .out_i(out_i),
  .out_q(out_q)
);

rf_128x64 u_delay128 (
  .clk(clk),
  .write_enable(delay_enable),
  .write_address(delay128_write_address),
  .write_data({12'd0, delay7_in}),
  .read_enable(delay_enable),
  .read_address(delay128_read_address),
  .read_data(delay128_read_data)
);

endmodule
