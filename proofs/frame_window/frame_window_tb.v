`timescale 1ns/1ps

module frame_window_tb;

  localparam LATENCY = 276;

  reg clk = 1'b0;
  reg reset = 1'b1;
  reg in_valid = 1'b0;
  reg in_first = 1'b0;
  reg signed [17:0] in_i = 18'bx;
  reg signed [17:0] in_q = 18'bx;

  wire out_valid;
  wire out_first;
  wire signed [25:0] out_i;
  wire signed [25:0] out_q;

  idft256 dut (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  always #1 clk = ~clk;

  string scenario;
  integer seed = 1;
  integer cycle = 0;
  integer failures = 0;
  integer restart_cycle = -1;
  integer reset_cycle = -1;
  integer window_outputs = 0;
  integer unknown_outputs = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // stimulus for one edge: frame F carries known data, every other sample is unknown
  task automatic drive(input bit valid, input bit first, input bit known);
    in_valid <= valid;
    in_first <= first;
    if (known) begin
      in_i <= $random(seed);
      in_q <= $random(seed);
    end else begin
      in_i <= 18'bx;
      in_q <= 18'bx;
    end
  endtask

  task automatic step(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic idle(input integer count);
    repeat (count) begin
      drive(1'b0, 1'b0, 1'b0);
      @(posedge clk);
    end
  endtask

  // a frame of 256 samples, with one invalid sample at gap_at if given
  task automatic frame(input bit known, input integer gap_at = -1);
    integer n;
    for (n = 0; n < 256; n = n + 1) begin
      if (n == gap_at)
        drive(1'b0, 1'b0, 1'b0);
      else
        drive(1'b1, n == 0, known);
      @(posedge clk);
      if (known && n == 0)
        restart_cycle = cycle;
    end
  endtask

  task automatic frame_f(input integer gap_at = -1);
    frame(1'b1, gap_at);
  endtask

  task automatic other_frame();
    frame(1'b0);
  endtask

  task automatic pulse_reset(input integer length);
    reset <= 1'b1;
    drive(1'b0, 1'b0, 1'b0);
    @(posedge clk);
    reset_cycle = cycle;
    step(length - 1);
    reset <= 1'b0;
  endtask

  // control must be known from the first reset on, since a four-state run
  // takes an unknown condition as false
  always @(negedge clk) begin
    if (cycle > 2) begin
      if ($isunknown({dut.position, dut.frames, dut.delay_enable, out_valid, out_first,
                      dut.delay64_write_address, dut.delay64_read_address,
                      dut.delay128_write_address, dut.delay128_read_address,
                      dut.u_stage0.second_half, dut.u_stage1.second_half, dut.u_stage2.second_half,
                      dut.u_stage3.second_half, dut.u_stage4.second_half, dut.u_stage5.second_half,
                      dut.u_stage6.second_half, dut.u_stage7.second_half, dut.u_stage1.odd,
                      dut.u_stage2.rotate.u_rotate.cosine, dut.u_stage7.rotate.u_rotate.cosine})) begin
        $display("FRAME WINDOW FAIL: unknown control at cycle %0d", cycle);
        failures = failures + 1;
      end
    end
  end

  // the window of F: 256 valid outputs from LATENCY edges after its restart
  always @(negedge clk) begin
    if (restart_cycle >= 0 && cycle >= restart_cycle + LATENCY && cycle < restart_cycle + LATENCY + 256
        && (reset_cycle < restart_cycle || cycle < reset_cycle)) begin
      if (out_valid !== 1'b1 || out_first !== (cycle == restart_cycle + LATENCY)) begin
        $display("FRAME WINDOW FAIL: output %0d of F at cycle %0d has valid %b first %b",
                 cycle - restart_cycle - LATENCY, cycle, out_valid, out_first);
        failures = failures + 1;
      end else begin
        window_outputs = window_outputs + 1;
        if ($isunknown({out_i, out_q})) begin
          unknown_outputs = unknown_outputs + 1;
          if (unknown_outputs <= 4)
            $display("FRAME WINDOW FAIL: output %0d of F is unknown", cycle - restart_cycle - LATENCY);
          failures = failures + 1;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "after_reset";
    void'($value$plusargs("seed=%d", seed));

    step(3);
    reset <= 1'b0;

    case (scenario)
      // F straight after reset, or after idle cycles that move the grid
      "after_reset":   begin frame_f(); idle(800); end
      "idle_1":        begin idle(1); frame_f(); idle(800); end
      "idle_130":      begin idle(130); frame_f(); idle(800); end
      "idle_300":      begin idle(300); frame_f(); idle(800); end
      // roots back to back on the grid, F between unknown frames
      "grid":          begin other_frame(); frame_f(); other_frame(); other_frame(); idle(800); end
      "grid_gap":      begin other_frame(); idle(256); frame_f(); idle(256); other_frame(); idle(800); end
      // a long pause, then F off the grid of the earlier frames
      "wake":          begin other_frame(); other_frame(); idle(1061); frame_f(); other_frame(); idle(800); end
      // a reset inside the window, which ends it after the outputs before it
      "reset_window":  begin frame_f(); idle(150); pulse_reset(17); idle(300); other_frame(); idle(800); end
      // broken assumptions, which must fail
      "off_grid":      begin frame_f(); idle(44); other_frame(); idle(800); end
      "gap_in_frame":  begin frame_f(100); idle(800); end
      default: begin
        $display("FRAME WINDOW FAIL: unknown scenario %s", scenario);
        failures = failures + 1;
      end
    endcase

    if (scenario != "reset_window" && window_outputs != 256) begin
      $display("FRAME WINDOW FAIL: %0d outputs of F checked", window_outputs);
      failures = failures + 1;
    end
    if (scenario == "reset_window" && window_outputs == 0) begin
      $display("FRAME WINDOW FAIL: no output of F before the reset");
      failures = failures + 1;
    end
    $display("scenario %s: %0d outputs of F checked, %0d unknown", scenario, window_outputs, unknown_outputs);
    if (failures == 0)
      $display("FRAME WINDOW PASS");
    $finish;
  end

endmodule
