module report_stream (
  input clk,
  input reset,
  input report_push,
  input [63:0] report_beat,
  input report_beat_last,
  output report_space,
  output report_valid,
  input report_ready,
  output [63:0] report_data,
  output report_last,
  output final_accepted,
  output final_carrier
);

  // beat fifo
  reg [64:0] entry [0:7];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] fill;

  // port register
  reg port_valid;
  reg [63:0] port_data;
  reg port_last;

  wire load_port = ~port_valid | report_ready;
  wire pop = load_port & (fill != 4'd0);
  wire [64:0] head = entry[read_pointer];

  always @(posedge clk) begin
    if (report_push) begin
      entry[write_pointer] <= {report_beat_last, report_beat};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (report_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (report_push & ~pop) begin
        fill <= fill + 4'd1;
      end else if (pop & ~report_push) begin
        fill <= fill - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (load_port) begin
      port_valid <= fill != 4'd0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      port_data <= head[63:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      port_last <= 1'b0;
    end else if (pop) begin
      port_last <= head[64];
    end
  end

  // the search can push seven more beats after it sees report_space, so
  // space is shown only while at most one beat waits
  assign report_space = fill <= 4'd1;
  assign report_valid = port_valid;
  assign report_data = port_data;
  assign report_last = port_last;

  // final beat accepted
  reg final_taken;
  reg final_taken_carrier;

  always @(posedge clk) begin
    if (reset) begin
      final_taken <= 1'b0;
    end else begin
      final_taken <= port_valid & report_ready & port_last;
    end
  end

  always @(posedge clk) begin
    if (port_valid & report_ready & port_last) begin
      final_taken_carrier <= port_data[61];
    end
  end

  assign final_accepted = final_taken;
  assign final_carrier = final_taken_carrier;

endmodule
