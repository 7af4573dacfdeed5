module idft_delay #(
  parameter WIDTH = 38,
  parameter DEPTH = 1
) (
  input clk,
  input [WIDTH-1:0] in_data,
  output [WIDTH-1:0] out_data
);

reg [WIDTH-1:0] words [0:DEPTH-1];
integer i;

always @(posedge clk) begin
  words[0] <= in_data;
  for (i = 1; i < DEPTH; i = i + 1)
    words[i] <= words[i-1];
end

assign out_data = words[DEPTH-1];

endmodule
