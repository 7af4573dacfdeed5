`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 9;
  localparam real PERIOD = 10.0;
  localparam int  MAX_CYCLES = 16384;

  logic         core_clk;
  logic         hclk;
  logic         core_rst_n;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;
  wire          prach_ready;
  wire          report_valid;
  wire  [63:0]  report_data;
  wire          report_last;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

  merlin_prach dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .prach_valid    (1'b0),
    .prach_ready    (prach_ready),
    .prach_data     (512'h0),
    .prach_first    (1'b0),
    .prach_last     (1'b0),
    .prach_carrier  (1'b0),
    .prach_occasion (3'h0),
    .report_valid   (report_valid),
    .report_ready   (1'b0),
    .report_data    (report_data),
    .report_last    (report_last),
    .hsel           (1'b0),
    .haddr          (12'h0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'h0),
    .hburst         (3'h0),
    .hprot          (4'h0),
    .hready         (1'b1),
    .hwdata         (32'h0),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int chains;
  int length [CHAINS];
  bit invert [CHAINS];
  int checked_bits;
  int cycles;

  bit   driven   [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // After edge n the chain's output holds the bit driven before edge n - length + 1.
  function automatic logic expected_bit(input int chain, input int cycle);
    return driven[chain][cycle - length[chain] + 1] ^ invert[chain];
  endfunction

  // the delay and polarity at which the output follows the input, for the failure message
  function automatic string measured(input int chain);
    int agreeing;
    for (int delay = 1; delay + 64 < cycles; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        agreeing = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] !== (driven[chain][cycle - delay + 1] ^ polarity[0]))
            break;
          agreeing++;
        end
        if (agreeing == cycles - delay)
          return $sformatf("the output follows the input after %0d cycles, %s", delay,
                           polarity ? "inverted" : "true");
      end
    return "the output follows the input at no delay within the run";
  endfunction

  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
      hclk = ~hclk;
    end
  end

  initial begin
    int longest;
    int failed;
    int wrong;
    int unknown;
    int first_wrong;
    logic [31:0] state [CHAINS];
    logic [31:0] draw;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: +chains must give all %0d scan outputs", CHAINS);
    checked_bits = 512;
    void'($value$plusargs("bits=%d", checked_bits));
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "SCAN FAIL: no polarity for chain %0d (+invert%0d=0|1)", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
    end
    cycles = longest + checked_bits;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);

    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    scan_in = '0;
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", chains, cycles, PERIOD);

    // drive on the falling edge, sample the result of each rising edge there too
    @(negedge core_clk);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        draw = xorshift(state[chain]);
        driven[chain][cycle] = draw[16];
        scan_in[chain] = driven[chain][cycle];
      end
      @(negedge core_clk);
      for (int chain = 0; chain < chains; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle]))
          unknown++;
        if (observed[chain][cycle] !== expected_bit(chain, cycle)) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end
      if (wrong == 0)
        $display("chain %0d: %0d flops, %s, %0d bits checked, pass", chain, length[chain],
                 invert[chain] ? "inverted" : "true", cycles - length[chain]);
      else begin
        failed++;
        $display("SCAN FAIL: chain %0d (%0d flops, %s): %0d of %0d bits wrong, %0d unknown, first at cycle %0d; %s",
                 chain, length[chain], invert[chain] ? "inverted" : "true", wrong, cycles - length[chain],
                 unknown, first_wrong, measured(chain));
      end
    end

    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, chains);
    $display("SCAN PASS");
    $finish;
  end

endmodule
