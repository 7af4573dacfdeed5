`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.6896;
  localparam real HCLK_PERIOD = 2.5;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         prach_valid;
  wire          prach_ready;
  logic [511:0] prach_data;
  logic         prach_first;
  logic         prach_last;
  logic         prach_carrier;
  logic [2:0]   prach_occasion;
  wire          report_valid;
  logic         report_ready;
  wire  [63:0]  report_data;
  wire          report_last;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  wire          hready;
  logic [31:0]  hwdata;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  merlin_prach dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .prach_valid    (prach_valid),
    .prach_ready    (prach_ready),
    .prach_data     (prach_data),
    .prach_first    (prach_first),
    .prach_last     (prach_last),
    .prach_carrier  (prach_carrier),
    .prach_occasion (prach_occasion),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_data    (report_data),
    .report_last    (report_last),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign hready = hreadyout;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.93);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int  errors = 0;
  bit  core_checked = 1'b0;
  bit  fabric_checked = 1'b0;
  bit  scan_checked = 1'b0;

  task automatic complain(input string message);
    errors++;
    $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 10)
      $fatal(1, "stopped after %0d unknown outputs", errors);
  endtask

  // checked just before each edge, once reset has acted on the domain
  always @(negedge core_clk) begin
    if (core_checked && $isunknown({prach_ready, report_valid}))
      complain($sformatf("prach_ready %b report_valid %b", prach_ready, report_valid));
    if (core_checked && report_valid === 1'b1 && $isunknown(report_last))
      complain("report_last unknown with report_valid high");
    if (scan_checked && $isunknown({report_last, scan_out}))
      complain($sformatf("report_last %b scan_out %b", report_last, scan_out));
  end

  always @(negedge hclk) begin
    if (fabric_checked && $isunknown({hreadyout, hresp, irq}))
      complain($sformatf("hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
  end

  task automatic core_step(input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #(CORE_PERIOD / 5.0);
    end
  endtask

  task automatic hclk_step(input int count = 1);
    repeat (count) begin
      @(posedge hclk);
      #(HCLK_PERIOD / 5.0);
    end
  endtask

  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    logic ready;
    logic response;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'd2;
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      #(HCLK_PERIOD * 0.6);
      ready = hreadyout;
      response = hresp;
      rdata = hrdata;
      hclk_step();
    end while (ready !== 1'b1);
    if (response !== 1'b0)
      complain($sformatf("AHB transfer to %h: response %b", addr, response));
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] lfsr;
    int reads;
    int waited;
    logic ready;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    prach_valid = 1'b0;
    prach_data = '0;
    prach_first = 1'b0;
    prach_last = 1'b0;
    prach_carrier = 1'b0;
    prach_occasion = 3'd0;
    report_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;

    // the core output force acts three edges into reset, the fabric on its first edge
    core_step(3);
    core_checked = 1'b1;
    hclk_step(2);
    fabric_checked = 1'b1;
    core_step(24);
    core_rst_n = 1'b1;
    hclk_step();
    hresetn = 1'b1;
    core_step(4);
    scan_checked = 1'b1;

    reads = 0;
    do begin
      ahb(1'b0, 12'h008, 32'h0, status);
      if (++reads > 400) begin
        complain($sformatf("STATUS %h never settled", status));
        break;
      end
    end while ((status & 32'h1C) !== 32'h10);
    ahb(1'b1, 12'h010, 32'h7, status);

    // one occasion on the reset configuration, from idle
    core_step(400);
    lfsr = 32'h1;
    for (int beat = 0; beat < 139; beat++) begin
      for (int word = 0; word < 16; word++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        prach_data[32*word +: 32] = lfsr & 32'h0FFF0FFF;
      end
      prach_first = beat == 0;
      prach_last = beat == 138;
      prach_valid = 1'b1;
      waited = 0;
      do begin
        ready = prach_ready;
        core_step();
        if (++waited > 20000) begin
          complain("prach_ready never rose");
          break;
        end
      end while (ready !== 1'b1);
    end
    prach_valid = 1'b0;

    waited = 0;
    while (!(report_valid === 1'b1 && report_last === 1'b1)) begin
      core_step();
      if (++waited > 20000) begin
        complain("no final report beat");
        break;
      end
    end
    core_step(500);
    ahb(1'b0, 12'h014, 32'h0, status);
    if ($isunknown(status))
      complain($sformatf("COUNTS %h", status));

    if (errors != 0)
      $fatal(1, "%0d unknown control outputs", errors);
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(200000.0);
    $fatal(1, "xcheck watchdog");
  end

endmodule
