`timescale 1ns / 1ps

module merlin_prach_tb;

  localparam int MAX_CONFIG    = 256;
  localparam int MAX_OCCASIONS = 512;
  localparam int MAX_BEATS     = 32768;
  localparam int MAX_REPORTS   = 8192;
  localparam int MAX_ERRORS    = 10;
  localparam int AHB_QUEUE     = 64;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 1.137;
  localparam real HCLK_LEAD   = 0.4;
  localparam real HCLK_DRIVE  = 0.4;

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] COMMIT_ADDR     = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] COUNTS_ADDR     = 12'h014;
  localparam logic [11:0] REVISION_ADDR   = 12'h018;

  localparam logic [31:0] ID_VALUE     = 32'h4D505243;
  localparam logic [31:0] STATUS_RESET = 32'h00000003;
  localparam logic [31:0] STATUS_IDLE  = 32'h00000010;

  // metal revision of the layout this bench is for
  localparam logic [31:0] REVISION_VALUE = 32'h00000000;

  // carrier registers, in address order from 0x100 + 0x40 * carrier
  localparam int CONFIG_REG     = 0;
  localparam int THRESHOLD_REG  = 1;
  localparam int ROOT_0_3_REG   = 2;
  localparam int ROOT_4_7_REG   = 3;
  localparam int OFFSET_0_3_REG = 4;
  localparam int OFFSET_4_7_REG = 5;
  localparam int CARRIER_REGS   = 6;

  localparam int CLEAN_OCCASION_BEATS = 139;

  // data sources of the front end other than the case's beats
  localparam int ZERO_DATA   = -1;
  localparam int RANDOM_DATA = -2;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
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

  // the only slave on its bus
  assign hready = hreadyout;

  // results
  int    error_count = 0;
  string test_name;
  bit    verbose = 0;
  bit    skip_report_cycles = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count >= MAX_ERRORS)
      $fatal(1, "stopped after %0d mismatches", error_count);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // core clock, with the outputs sampled just before each rising edge
  real      core_period;
  real      core_lead;
  real      core_drive;
  realtime  core_rise_time;
  realtime  core_next_rise;
  longint   core_edges;

  logic        prach_ready_seen;
  logic        report_valid_seen;
  logic        report_ready_seen;
  logic        report_last_seen;
  logic [63:0] report_data_seen;

  initial begin
    core_clk = 1'b0;
    core_edges = 0;
    core_rise_time = 0.0;
    core_period = 0.6896;
    void'($value$plusargs("period_ns=%f", core_period));
    core_lead = core_period / 5.0;
    core_drive = core_period / 5.0;
    core_next_rise = core_period;
    forever begin
      #(core_next_rise - core_lead - $realtime);
      prach_ready_seen = prach_ready;
      report_valid_seen = report_valid;
      report_ready_seen = report_ready;
      report_last_seen = report_last;
      report_data_seen = report_data;
      #(core_next_rise - $realtime);
      core_edges = core_edges + 1;
      core_rise_time = $realtime;
      core_next_rise = core_next_rise + core_period;
      core_clk = 1'b1;
      #(core_rise_time + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  // fabric clock, on a phase of its own
  realtime hclk_next_rise;
  longint  hclk_edges;

  logic        hreadyout_seen;
  logic        hresp_seen;
  logic [31:0] hrdata_seen;
  logic        irq_seen;

  initial begin
    hclk = 1'b0;
    hclk_edges = 0;
    hclk_next_rise = HCLK_PHASE;
    forever begin
      #(hclk_next_rise - HCLK_LEAD - $realtime);
      hreadyout_seen = hreadyout;
      hresp_seen = hresp;
      hrdata_seen = hrdata;
      irq_seen = irq;
      #(hclk_next_rise - $realtime);
      hclk_edges = hclk_edges + 1;
      hclk_next_rise = hclk_next_rise + HCLK_PERIOD;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  task automatic core_step(input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #(core_drive);
    end
  endtask

  task automatic hclk_step(input int count = 1);
    repeat (count) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
  endtask

  // core reset bookkeeping: edge numbers at which the fall and the rise of core_rst_n are sampled
  longint  core_fall_edge = -1;
  longint  core_rise_edge = -1;
  realtime core_fall_time;

  function automatic bit core_in_reset(input longint edge_number);
    return core_fall_edge >= 0 && edge_number >= core_fall_edge + 3 &&
           (core_rise_edge < 0 || edge_number <= core_rise_edge + 2);
  endfunction

  // A held report beat may vanish only from the edge the core enters reset. The edges
  // between the sampled fall and that edge still follow the handshake.
  function automatic bit core_reset_near(input longint edge_number);
    return core_fall_edge >= 0 && edge_number >= core_fall_edge + 3 &&
           (core_rise_edge < 0 || edge_number <= core_rise_edge + 3);
  endfunction

  // outputs of the core may only move on a core_clk rising edge
  bit checks_armed = 0;

  always @(prach_ready or report_valid) begin
    if (checks_armed && $realtime != core_rise_time)
      fail($sformatf("prach_ready (%b) or report_valid (%b) changed between core_clk edges",
                     prach_ready, report_valid));
  end

  // case files
  string case_root;
  string case_name;
  int    case_occasions;
  int    case_reports;
  int    case_configs;
  logic [15:0] case_flags;

  logic [63:0]  config_mem       [0:MAX_CONFIG-1];
  logic [63:0]  occasion_mem     [0:MAX_OCCASIONS-1];
  logic [511:0] beat_mem         [0:MAX_BEATS-1];
  logic [67:0]  report_mem       [0:MAX_REPORTS-1];
  logic [31:0]  accept_mem       [0:MAX_OCCASIONS-1];
  logic [31:0]  report_cycle_mem [0:MAX_REPORTS-1];
  int           beat_base        [0:MAX_OCCASIONS-1];
  int           accept_seen      [0:MAX_OCCASIONS-1];

  task automatic load_case(input string name);
    string folder;
    logic [63:0] header [0:0];
    int total;
    folder = {case_root, "/", name};
    case_name = name;
    header[0] = '0;
    $readmemh({folder, "/case.hex"}, header);
    case_occasions = int'(header[0][63:48]);
    case_reports = int'(header[0][47:32]);
    case_configs = int'(header[0][31:16]);
    case_flags = header[0][15:0];
    if (case_occasions == 0 || case_occasions > MAX_OCCASIONS || case_reports > MAX_REPORTS || case_configs > MAX_CONFIG)
      $fatal(1, "case %s: header %h is empty or beyond the bench's sizes", name, header[0]);
    if (case_configs > 0)
      $readmemh({folder, "/config.hex"}, config_mem, 0, case_configs - 1);
    $readmemh({folder, "/occasions.hex"}, occasion_mem, 0, case_occasions - 1);
    total = 0;
    for (int i = 0; i < case_occasions; i++) begin
      beat_base[i] = total;
      total += int'(occasion_mem[i][31:16]);
    end
    if (total > MAX_BEATS)
      $fatal(1, "case %s: %0d beats, beyond the bench's %0d", name, total, MAX_BEATS);
    if (total > 0)
      $readmemh({folder, "/beats.hex"}, beat_mem, 0, total - 1);
    if (case_reports > 0)
      $readmemh({folder, "/reports.hex"}, report_mem, 0, case_reports - 1);
    if (case_flags[0]) begin
      $readmemh({folder, "/accept_cycles.hex"}, accept_mem, 0, case_occasions - 1);
      if (case_reports > 0)
        $readmemh({folder, "/report_cycles.hex"}, report_cycle_mem, 0, case_reports - 1);
    end
    note($sformatf("case %s: %0d occasions, %0d beats, %0d report beats, %0d configuration writes, flags %b",
                   name, case_occasions, total, case_reports, case_configs, case_flags[2:0]));
  endtask

  function automatic string describe_beat(input logic [67:0] beat);
    if (beat[64])
      return $sformatf("final carrier %0d detections %0d n %0d repetition %0d (%h)",
                       beat[61], beat[60:49], beat[48:45], beat[44:37], beat[63:0]);
    return $sformatf("detection carrier %0d root %0d zone %0d lag %0d n %0d value %0d (%h)",
                     beat[61], beat[60:58], beat[57:50], beat[49:42], beat[41:38], beat[31:0], beat[63:0]);
  endfunction

  function automatic logic [67:0] final_beat(input logic carrier, input int detections, input int taken,
                                             input int repetition);
    return {3'b000, 1'b1, 2'b10, carrier, 12'(detections), 4'(taken), 8'(repetition), 37'd0};
  endfunction

  // report sink and per-edge checks
  longint origin_edge = -1;
  int     sink_expected;
  int     sink_count;
  bit     sink_compare;
  bit     sink_cycles;
  int     sink_ready_mode;
  logic [31:0] sink_state;
  logic [67:0] received_beat  [0:MAX_REPORTS-1];
  int          received_cycle [0:MAX_REPORTS-1];
  realtime     last_report_time;
  bit          held_valid;
  logic [64:0] held_beat;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  function automatic int cycle_now();
    return int'(core_edges - origin_edge);
  endfunction

  task automatic sink_start(input int expected, input bit compare, input bit cycles, input int ready_mode);
    sink_expected = expected;
    sink_count = 0;
    sink_compare = compare;
    sink_cycles = cycles;
    sink_ready_mode = ready_mode;
    sink_state = 32'h2545F491;
  endtask

  initial begin
    logic [31:0] draw;
    logic [67:0] beat;
    int cycle;
    report_ready = 1'b0;
    held_valid = 1'b0;
    sink_count = 0;
    sink_expected = 0;
    sink_compare = 1'b0;
    sink_cycles = 1'b0;
    sink_ready_mode = READY_LOW;
    sink_state = 32'h2545F491;
    forever begin
      @(posedge core_clk);
      #(core_drive);
      if (checks_armed) begin
        if ($isunknown({prach_ready_seen, report_valid_seen}))
          fail("prach_ready or report_valid unknown after reset");
        if (core_in_reset(core_edges) && (prach_ready_seen || report_valid_seen))
          fail($sformatf("edge %0d: prach_ready %b report_valid %b while the core is in reset (fall sampled at edge %0d)",
                         core_edges, prach_ready_seen, report_valid_seen, core_fall_edge));
        if (held_valid && !core_reset_near(core_edges) &&
            (!report_valid_seen || {report_last_seen, report_data_seen} !== held_beat))
          fail($sformatf("report beat %h changed before it was accepted", held_beat));
        if (report_valid_seen && report_ready_seen) begin
          beat = {3'b000, report_last_seen, report_data_seen};
          cycle = cycle_now();
          if (sink_count < MAX_REPORTS) begin
            received_beat[sink_count] = beat;
            received_cycle[sink_count] = cycle;
          end
          if (sink_compare) begin
            if (sink_count >= sink_expected)
              fail($sformatf("case %s: unexpected report beat %0d at cycle %0d: %s",
                             case_name, sink_count, cycle, describe_beat(beat)));
            else begin
              if (beat !== report_mem[sink_count])
                fail($sformatf("case %s: report beat %0d at cycle %0d: expected %s, seen %s", case_name,
                               sink_count, cycle, describe_beat(report_mem[sink_count]), describe_beat(beat)));
              if (sink_cycles && !skip_report_cycles && cycle != int'(report_cycle_mem[sink_count]))
                fail($sformatf("case %s: report beat %0d accepted at cycle %0d, expected %0d", case_name,
                               sink_count, cycle, report_cycle_mem[sink_count]));
            end
          end
          if (verbose)
            note($sformatf("report beat %0d at cycle %0d: %s", sink_count, cycle, describe_beat(beat)));
          sink_count++;
          last_report_time = $realtime;
        end
        held_valid = report_valid_seen && !report_ready_seen;
        held_beat = {report_last_seen, report_data_seen};
      end
      case (sink_ready_mode)
        READY_HIGH:   report_ready = 1'b1;
        READY_RANDOM: begin
          draw = xorshift(sink_state);
          report_ready = draw[7];
        end
        default:      report_ready = 1'b0;
      endcase
    end
  end

  // front end
  bit   front_abort;
  int   front_last_accept;
  bit   front_gaps;
  logic [31:0] gap_state;

  // One process drives the input for every caller, so that callers stay small.
  int   front_requested = 0;
  int   front_served = 0;
  int   front_start_cycle;
  logic front_carrier;
  logic [2:0] front_index;
  int   front_total_beats;
  int   front_begin_beat;
  int   front_end_beat;
  bit   front_omit_first;
  bit   front_omit_last;
  int   front_data_base;
  int   front_first_accept;
  int   front_last_seen;
  bit   front_aborted;

  task automatic send_beats(input int start_cycle, input logic carrier, input logic [2:0] index,
                            input int total_beats, input int begin_beat, input int end_beat,
                            input bit omit_first, input bit omit_last, input int data_base,
                            output int first_accept, output int last_accept, output bit aborted);
    front_start_cycle = start_cycle;
    front_carrier = carrier;
    front_index = index;
    front_total_beats = total_beats;
    front_begin_beat = begin_beat;
    front_end_beat = end_beat;
    front_omit_first = omit_first;
    front_omit_last = omit_last;
    front_data_base = data_base;
    front_requested++;
    wait (front_served == front_requested);
    first_accept = front_first_accept;
    last_accept = front_last_seen;
    aborted = front_aborted;
  endtask

  task automatic serve_beats(input int start_cycle, input logic carrier, input logic [2:0] index,
                             input int total_beats, input int begin_beat, input int end_beat,
                             input bit omit_first, input bit omit_last, input int data_base,
                             output int first_accept, output int last_accept, output bit aborted);
    logic [31:0] draw;
    int waited;
    aborted = 1'b0;
    first_accept = -1;
    last_accept = -1;
    if (origin_edge >= 0) begin
      while (core_edges + 1 - origin_edge < longint'(start_cycle)) begin
        prach_valid = 1'b0;
        core_step();
        if (front_abort) begin
          aborted = 1'b1;
          return;
        end
      end
    end
    for (int beat = begin_beat; beat < end_beat; beat++) begin
      if (front_gaps) begin
        draw = xorshift(gap_state);
        if (draw[9:8] == 2'b00) begin
          prach_valid = 1'b0;
          core_step(1 + int'(draw[11:10]));
        end
      end
      if (data_base >= 0)
        prach_data = beat_mem[data_base + beat];
      else if (data_base == RANDOM_DATA)
        for (int word = 0; word < 16; word++)
          prach_data[32*word +: 32] = $urandom;
      else
        prach_data = '0;
      prach_first = beat == 0 && !omit_first;
      prach_last = beat == total_beats - 1 && !omit_last;
      prach_carrier = carrier;
      prach_occasion = index;
      prach_valid = 1'b1;
      if (origin_edge < 0)
        origin_edge = core_edges + 1;
      waited = 0;
      do begin
        core_step();
        if (front_abort) begin
          prach_valid = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (++waited == 50000) begin
          fail($sformatf("prach_ready low for 50,000 cycles with beat %0d of an occasion on carrier %0d waiting",
                         beat, carrier));
          prach_valid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end while (!prach_ready_seen);
      last_accept = cycle_now();
      if (beat == begin_beat)
        first_accept = last_accept;
    end
  endtask

  initial begin
    forever begin
      wait (front_served != front_requested);
      serve_beats(front_start_cycle, front_carrier, front_index, front_total_beats, front_begin_beat, front_end_beat,
                  front_omit_first, front_omit_last, front_data_base, front_first_accept, front_last_seen,
                  front_aborted);
      front_served++;
    end
  end

  task automatic send_occasion(input logic carrier, input logic [2:0] index, input int beats, input int data_base);
    int first_accept;
    int last_accept;
    bit aborted;
    send_beats(0, carrier, index, beats, 0, beats, 1'b0, 1'b0, data_base, first_accept, last_accept, aborted);
    prach_valid = 1'b0;
  endtask

  task automatic play_occasions(input int first, input int last);
    int start;
    int first_accept;
    int last_accept;
    bit aborted;
    logic [63:0] occasion;
    for (int i = first; i <= last; i++) begin
      occasion = occasion_mem[i];
      start = int'(occasion[63:32]);
      if (front_last_accept >= 0 && front_last_accept + 1 > start)
        start = front_last_accept + 1;
      send_beats(start, occasion[8], occasion[2:0], int'(occasion[31:16]), 0, int'(occasion[31:16]),
                 occasion[15], occasion[14], beat_base[i], first_accept, last_accept, aborted);
      accept_seen[i] = first_accept;
      if (aborted)
        break;
      if (last_accept >= 0)
        front_last_accept = last_accept;
    end
    prach_valid = 1'b0;
  endtask

  // AHB-Lite master: one queue of transfers, issued back to back
  logic        ahb_sel   [0:AHB_QUEUE-1];
  logic [1:0]  ahb_trans [0:AHB_QUEUE-1];
  logic        ahb_write [0:AHB_QUEUE-1];
  logic [11:0] ahb_addr  [0:AHB_QUEUE-1];
  logic [31:0] ahb_wdata [0:AHB_QUEUE-1];
  logic [2:0]  ahb_size  [0:AHB_QUEUE-1];
  logic [31:0] ahb_rdata [0:AHB_QUEUE-1];
  logic        ahb_error [0:AHB_QUEUE-1];
  int          ahb_count;

  task automatic ahb_queue(input bit write, input logic [11:0] addr, input logic [31:0] data,
                           input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input bit sel = 1'b1);
    ahb_sel[ahb_count] = sel;
    ahb_trans[ahb_count] = trans;
    ahb_write[ahb_count] = write;
    ahb_addr[ahb_count] = addr;
    ahb_wdata[ahb_count] = data;
    ahb_size[ahb_count] = size;
    ahb_count++;
  endtask

  // One process serves every queue of transfers, so that callers stay small. An OKAY transfer must
  // finish in its first data cycle, and an ERROR takes exactly two with hreadyout low in the first.
  int ahb_requested = 0;
  int ahb_served = 0;

  task automatic ahb_run();
    ahb_requested++;
    wait (ahb_served == ahb_requested);
  endtask

  // a single transfer, checked by the server
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_READ  = 3;

  bit          one_transfer = 1'b0;
  bit          one_write;
  logic [11:0] one_addr;
  logic [31:0] one_data;
  logic [2:0]  one_size;
  int          one_check;
  logic [31:0] one_expected;
  logic [31:0] one_mask;
  string       one_what;

  task automatic ahb_one(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                         input int check, input logic [31:0] expected = 32'h0, input logic [31:0] mask = 32'h0,
                         input string what = "");
    one_transfer = 1'b1;
    one_write = write;
    one_addr = addr;
    one_data = data;
    one_size = size;
    one_check = check;
    one_expected = expected;
    one_mask = mask;
    one_what = what;
    ahb_run();
  endtask

  initial begin
    int waits;
    logic first_resp;
    forever begin
      wait (ahb_served != ahb_requested);
      if (one_transfer) begin
        ahb_count = 0;
        ahb_queue(one_write, one_addr, one_data, one_size);
      end
      for (int i = 0; i <= ahb_count; i++) begin
        if (i < ahb_count) begin
          hsel = ahb_sel[i];
          htrans = ahb_trans[i];
          hwrite = ahb_write[i];
          haddr = ahb_addr[i];
          hsize = ahb_size[i];
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
        end
        if (i > 0 && ahb_write[i-1])
          hwdata = ahb_wdata[i-1];
        waits = 0;
        first_resp = 1'b0;
        hclk_step();
        // before the first reset the slave's outputs mean nothing, so each phase takes one cycle
        while (hreadyout_seen !== 1'b1 && checks_armed) begin
          if (waits == 0)
            first_resp = hresp_seen;
          waits++;
          if (waits > 8) begin
            fail($sformatf("AHB transfer to %h: hreadyout low for %0d cycles", i > 0 ? ahb_addr[i-1] : 12'h0, waits));
            break;
          end
          hclk_step();
        end
        if (i > 0) begin
          ahb_rdata[i-1] = hrdata_seen;
          ahb_error[i-1] = hresp_seen;
        end
        if (i > 0 && checks_armed) begin
          if (hresp_seen === 1'b1 && (waits != 1 || first_resp !== 1'b1))
            fail($sformatf("AHB ERROR to %h not in the two-cycle form (%0d wait cycles)", ahb_addr[i-1], waits));
          if (hresp_seen === 1'b0 && waits != 0)
            fail($sformatf("AHB OKAY to %h took %0d wait cycles", ahb_addr[i-1], waits));
          if ($isunknown(hresp_seen))
            fail($sformatf("AHB response to %h unknown", ahb_addr[i-1]));
        end
      end
      if (one_transfer) begin
        case (one_check)
          CHECK_OKAY:
            if (ahb_error[0] !== 1'b0)
              fail($sformatf("AHB %s %h: ERROR response", one_write ? "write to" : "read of", one_addr));
          CHECK_ERROR:
            if (ahb_error[0] !== 1'b1)
              fail($sformatf("%s: %s %h (size %0d) was not refused", one_what, one_write ? "write to" : "read of",
                             one_addr, one_size));
          CHECK_READ:
            if (ahb_error[0] !== 1'b0 || (ahb_rdata[0] & one_mask) !== (one_expected & one_mask))
              fail($sformatf("%s: read %h gave %h, expected %h (mask %h)", one_what, one_addr, ahb_rdata[0],
                             one_expected, one_mask));
          default: ;
        endcase
      end
      one_transfer = 1'b0;
      ahb_count = 0;
      ahb_served++;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] rdata, output logic error);
    ahb_one(write, addr, data, size, CHECK_NONE);
    rdata = ahb_rdata[0];
    error = ahb_error[0];
  endtask

  task automatic ahb_write_word(input logic [11:0] addr, input logic [31:0] data);
    ahb_one(1'b1, addr, data, 3'd2, CHECK_OKAY);
  endtask

  task automatic ahb_read_word(input logic [11:0] addr, output logic [31:0] data);
    ahb_one(1'b0, addr, 32'h0, 3'd2, CHECK_OKAY);
    data = ahb_rdata[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFFFFFF);
    ahb_one(1'b0, addr, 32'h0, 3'd2, CHECK_READ, expected, mask, what);
  endtask

  task automatic expect_write_error(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                                    input string what);
    ahb_one(1'b1, addr, data, size, CHECK_ERROR, 32'h0, 32'h0, what);
  endtask

  function automatic logic [11:0] carrier_addr(input int carrier, input int register);
    return 12'h100 + 12'(carrier * 'h40) + 12'(register * 4);
  endfunction

  function automatic logic [31:0] carrier_reset_value(input int register);
    case (register)
      CONFIG_REG:    return 32'h00104001;
      THRESHOLD_REG: return 32'h00000800;
      ROOT_0_3_REG:  return 32'h01010101;
      ROOT_4_7_REG:  return 32'h01010101;
      default:       return 32'h00000000;
    endcase
  endfunction

  // what software last wrote to the carrier registers
  logic [31:0] shadow [0:1][0:CARRIER_REGS-1];

  task automatic shadow_reset();
    for (int carrier = 0; carrier < 2; carrier++)
      for (int register = 0; register < CARRIER_REGS; register++)
        shadow[carrier][register] = carrier_reset_value(register);
  endtask

  task automatic shadow_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr >= 12'h100 && addr < 12'h180 && addr[5:0] < 6'h18)
      shadow[addr[6]][addr[5:2]] = data;
  endtask

  task automatic expect_shadow(input string what);
    for (int carrier = 0; carrier < 2; carrier++)
      for (int register = 0; register < CARRIER_REGS; register++)
        expect_read(carrier_addr(carrier, register), shadow[carrier][register], what);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read_word(STATUS_ADDR, status);
  endtask

  // status valid and no commit pending; the busy bits are left to the caller
  task automatic wait_settled(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 400) begin
        fail($sformatf("%s: STATUS still %h after %0d reads", what, status, reads));
        return;
      end
    end while ((status & 32'h1C) !== 32'h10);
  endtask

  task automatic wait_commit_clear(input int carrier);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 400) begin
        fail($sformatf("commit of carrier %0d still pending after %0d reads", carrier, reads));
        return;
      end
    end while (status[2 + carrier] !== 1'b0);
  endtask

  // resets
  task automatic core_reset_assert();
    if ($realtime - core_rise_time < 0.02 || core_next_rise - $realtime < 0.02)
      #0.05;
    core_rst_n = 1'b0;
    core_fall_edge = core_edges + 1;
    core_rise_edge = -1;
    core_fall_time = $realtime;
  endtask

  // at least 17 core_clk cycles and 4 hclk cycles
  task automatic core_reset_hold(input int extra_cycles = 0);
    while (core_edges < core_fall_edge + 16 + extra_cycles || $realtime - core_fall_time < 4.0 * HCLK_PERIOD)
      core_step();
  endtask

  task automatic core_reset_release();
    if ($realtime - core_rise_time < 0.02 || core_next_rise - $realtime < 0.02)
      #0.05;
    core_rst_n = 1'b1;
    core_rise_edge = core_edges + 1;
    front_abort = 1'b1;
  endtask

  task automatic core_reset_pulse(input int extra_cycles = 0);
    core_reset_assert();
    core_reset_hold(extra_cycles);
    core_reset_release();
  endtask

  // released in step with hclk, so a transfer may follow at once
  task automatic fabric_reset_pulse(input int cycles = 1, input bit align = 1'b1);
    if (align)
      hclk_step();
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hclk_step(cycles);
    hresetn = 1'b1;
  endtask

  task automatic both_reset(input int extra_cycles = 0);
    hclk_step();
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    core_reset_assert();
    core_reset_hold(extra_cycles);
    core_reset_release();
    hclk_step();
    hresetn = 1'b1;
    shadow_reset();
  endtask

  // configuration of the loaded case, then the quiet time that the model assumes
  task automatic apply_config(input bit with_commits = 1'b1);
    logic [11:0] addr;
    logic [31:0] data;
    // after a core reset the fabric sends the configuration again, and a write meanwhile is refused
    wait_settled("before the configuration writes");
    for (int i = 0; i < case_configs; i++) begin
      addr = config_mem[i][43:32];
      data = config_mem[i][31:0];
      if (addr == COMMIT_ADDR && !with_commits)
        continue;
      if (addr >= 12'h100 && addr < 12'h180)
        wait_commit_clear(int'(addr[6]));
      ahb_write_word(addr, data);
      shadow_write(addr, data);
    end
  endtask

  task automatic settle_and_wait(input string what);
    logic [31:0] status;
    wait_settled(what);
    read_status(status);
    if (status !== STATUS_IDLE)
      fail($sformatf("%s: STATUS %h before time zero, expected %h", what, status, STATUS_IDLE));
    core_step(400);
  endtask

  task automatic serve_start_case(input string name);
    load_case(name);
    both_reset(16);
    checks_armed = 1'b1;
    apply_config();
    settle_and_wait({"case ", name});
  endtask

  task automatic begin_play(input int ready_mode, input bit compare, input bit cycles);
    origin_edge = -1;
    front_last_accept = -1;
    front_abort = 1'b0;
    front_gaps = case_flags[2];
    gap_state = 32'h6C8E9CF5;
    sink_start(case_reports, compare, cycles && case_flags[0], ready_mode);
  endtask

  task automatic wait_reports(input int patience = 30000);
    int waited;
    int count;
    waited = 0;
    count = sink_count;
    while (sink_count < sink_expected) begin
      core_step();
      if (sink_count != count) begin
        count = sink_count;
        waited = 0;
      end else if (++waited > patience) begin
        fail($sformatf("case %s: %0d of %0d report beats after %0d idle cycles", case_name, sink_count,
                       sink_expected, patience));
        return;
      end
    end
  endtask

  task automatic check_accepts(input int first, input int last);
    if (!case_flags[0])
      return;
    for (int i = first; i <= last; i++)
      if (accept_seen[i] != int'(accept_mem[i]))
        fail($sformatf("case %s: occasion %0d first beat accepted at cycle %0d, expected %0d", case_name, i,
                       accept_seen[i], accept_mem[i]));
  endtask

  // the case as the model sees it: every report beat and, where valid, every cycle
  task automatic serve_play_case(input bit cycles);
    begin_play(case_flags[1] ? READY_RANDOM : READY_HIGH, 1'b1, cycles);
    play_occasions(0, case_occasions - 1);
    wait_reports();
    if (cycles)
      check_accepts(0, case_occasions - 1);
    core_step(300);
    // every case closes its repetitions, so both carriers must read idle again
    expect_read(STATUS_ADDR, STATUS_IDLE, {"case ", case_name, ": STATUS after the last final beat"});
    note($sformatf("case %s: %0d report beats checked", case_name, sink_count));
  endtask

  // one process resets, configures and plays cases for every caller
  int    case_requested = 0;
  int    case_served = 0;
  bit    case_play;
  bit    case_cycles;
  string case_request;

  task automatic start_case(input string name);
    case_request = name;
    case_play = 1'b0;
    case_requested++;
    wait (case_served == case_requested);
  endtask

  task automatic play_case(input bit cycles = 1'b1);
    case_cycles = cycles;
    case_play = 1'b1;
    case_requested++;
    wait (case_served == case_requested);
  endtask

  initial begin
    forever begin
      wait (case_served != case_requested);
      if (case_play)
        serve_play_case(case_cycles);
      else
        serve_start_case(case_request);
      case_served++;
    end
  end

  task automatic run_case(input string name);
    start_case(name);
    play_case();
  endtask

  function automatic int roots_per_occasion();
    int roots;
    roots = 0;
    for (int i = 0; i < case_configs; i++)
      if (config_mem[i][43:32] == 12'h100 || config_mem[i][43:32] == 12'h140)
        if (int'(config_mem[i][3:0]) > roots)
          roots = int'(config_mem[i][3:0]);
    return roots > 8 ? 8 : roots;
  endfunction

  // cycle at which the last root of the first occasion would start, from the model's accept cycles
  function automatic int first_root_cycle();
    int last_accept;
    last_accept = int'(accept_mem[0]) + int'(occasion_mem[0][31:16]) - 1;
    return ((last_accept + 6 + 255) / 256) * 256;
  endfunction

  // runs
  task automatic run_workload();
    int spacing;
    int roots;
    realtime start_ns;
    realtime end_ns;
    realtime idle_start_ns;
    run_case_timed("workload", start_ns);
    end_ns = last_report_time;
    roots = roots_per_occasion();
    spacing = 0;
    for (int i = 3; i < case_occasions; i++)
      if (accept_seen[i] - accept_seen[i-1] > spacing)
        spacing = accept_seen[i] - accept_seen[i-1];
    if (roots == 0 || case_occasions < 4)
      fail("workload: too few occasions or roots for the throughput figure");
    else if (spacing % roots == 0)
      $display("FIGURE root_cycles %0d", spacing / roots);
    else
      $display("FIGURE root_cycles %0.3f", real'(spacing) / real'(roots));
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);

    core_step(200);
    idle_start_ns = $realtime;
    core_step(6000);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (prach_ready_seen !== 1'b0)
      fail("workload: prach_ready still high after 6,000 idle cycles, so the lanes never stopped");
  endtask

  task automatic run_case_timed(input string name, output realtime start_ns);
    start_case(name);
    begin_play(case_flags[1] ? READY_RANDOM : READY_HIGH, 1'b1, 1'b1);
    start_ns = $realtime;
    play_occasions(0, case_occasions - 1);
    wait_reports();
    check_accepts(0, case_occasions - 1);
    note($sformatf("case %s: %0d report beats checked", case_name, sink_count));
  endtask

  task automatic run_directed();
    string names [12];
    names = '{"zero_delay", "strong_weak", "from_idle", "lengths", "overwrite", "repetition_ends", "short_ends",
              "release_edge", "double_close", "reject_meets_root", "threshold_edges", "full_scale"};
    foreach (names[i])
      run_case(names[i]);
  endtask

  // random back-pressure and input gaps, with one stall of 2,500 cycles from the first report beat on
  task automatic run_backpressure();
    int stalled_accepts;
    int stall_cycle;
    start_case("backpressure");
    begin_play(READY_RANDOM, 1'b1, 1'b0);
    front_gaps = 1'b1;
    stall_cycle = 0;
    fork
      play_occasions(0, case_occasions - 1);
      begin
        wait (report_valid_seen === 1'b1);
        sink_ready_mode = READY_LOW;
        stall_cycle = cycle_now();
        core_step(2500);
        sink_ready_mode = READY_RANDOM;
      end
    join
    wait_reports(40000);
    core_step(300);
    stalled_accepts = 0;
    for (int i = 0; i < case_occasions; i++)
      if (accept_seen[i] > stall_cycle)
        stalled_accepts++;
    note($sformatf("backpressure: %0d report beats checked; %0d occasions were still to come when the 2,500-cycle stall began at cycle %0d",
                   sink_count, stalled_accepts, stall_cycle));
  endtask

  task automatic wait_cycle(input int cycle);
    while (origin_edge < 0 || cycle_now() < cycle - 1)
      core_step();
  endtask

  // a STATUS read whose address phase falls in the first hclk cycle after a reset release
  task automatic release_core_for_hclk();
    while (hclk_next_rise - $realtime < 0.5 || hclk_next_rise - $realtime > 2.0)
      core_step();
    core_reset_release();
  endtask

  function automatic logic [31:0] pattern(input int pass, input int carrier, input int register);
    logic [31:0] value;
    value = 32'h9E3779B9 * 32'(1 + register + 6 * carrier);
    if (pass != 0)
      value = ~value;
    if (register == CONFIG_REG)
      value[31:24] = 8'h00;
    return value;
  endfunction

  task automatic wait_sink(input int count, input int patience, input string what);
    int waited;
    waited = 0;
    while (sink_count < count) begin
      core_step();
      if (++waited > patience) begin
        fail($sformatf("%s: %0d of %0d report beats after %0d cycles", what, sink_count, count, patience));
        return;
      end
    end
  endtask

  task automatic expect_received(input int index, input logic [67:0] expected, input string what);
    if (sink_count <= index)
      fail($sformatf("%s: report beat %0d missing", what, index));
    else if (received_beat[index] !== expected)
      fail($sformatf("%s: report beat %0d is %s, expected %s", what, index, describe_beat(received_beat[index]),
                     describe_beat(expected)));
  endtask

  task automatic wait_irq_status(input int bit_index, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      ahb_read_word(IRQ_STATUS_ADDR, data);
      if (++reads > 200) begin
        fail($sformatf("%s: IRQ_STATUS %h, bit %0d never set", what, data, bit_index));
        return;
      end
    end while (data[bit_index] !== 1'b1);
  endtask

  task automatic wait_status_valid(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      if (++reads > 400) begin
        fail($sformatf("%s: STATUS %h, never valid", what, status));
        return;
      end
    end while (status[4] !== 1'b1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    logic [11:0] unmapped [14];
    logic [2:0]  sizes [4];
    int first_accept;
    int last_accept;
    bit aborted;
    bit busy_seen;

    // reset values, the first transfer in the first cycle after hresetn rises
    both_reset(16);
    ahb_count = 0;
    ahb_queue(1'b0, ID_ADDR, 32'h0);
    ahb_queue(1'b0, STATUS_ADDR, 32'h0);
    ahb_run();
    checks_armed = 1'b1;
    if (ahb_rdata[0] !== ID_VALUE || ahb_error[0] !== 1'b0)
      fail($sformatf("ID read in the first cycle after hresetn: %h, response %b", ahb_rdata[0], ahb_error[0]));
    if (ahb_rdata[1][4] !== 1'b0 || ahb_rdata[1][1:0] !== 2'b11)
      fail($sformatf("STATUS right after both resets: %h, expected not valid and both busy", ahb_rdata[1]));
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS reset value");
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE reset value");
    expect_read(COUNTS_ADDR, 32'h0, "COUNTS reset value");
    expect_read(REVISION_ADDR, REVISION_VALUE, "REVISION reset value");
    expect_shadow("carrier register reset value");
    if (irq_seen !== 1'b0)
      fail("irq high after reset");
    wait_settled("after both resets");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS once settled");
    expect_read(COUNTS_ADDR, 32'h0, "COUNTS once settled");

    // every writable bit both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int carrier = 0; carrier < 2; carrier++)
        for (int register = 0; register < CARRIER_REGS; register++) begin
          ahb_write_word(carrier_addr(carrier, register), pattern(pass, carrier, register));
          shadow_write(carrier_addr(carrier, register), pattern(pass, carrier, register));
        end
      ahb_write_word(IRQ_ENABLE_ADDR, pass != 0 ? 32'h2 : 32'h5);
      expect_shadow($sformatf("read back, pattern %0d", pass));
      expect_read(IRQ_ENABLE_ADDR, pass != 0 ? 32'h2 : 32'h5, "IRQ_ENABLE read back");
    end

    // back-to-back transfers, a read right behind the write to the same register
    ahb_count = 0;
    ahb_queue(1'b1, carrier_addr(0, THRESHOLD_REG), 32'h13579BDF);
    ahb_queue(1'b0, carrier_addr(0, THRESHOLD_REG), 32'h0);
    ahb_queue(1'b1, carrier_addr(1, OFFSET_0_3_REG), 32'h02468ACE);
    ahb_queue(1'b1, IRQ_ENABLE_ADDR, 32'h6);
    ahb_queue(1'b0, carrier_addr(1, OFFSET_0_3_REG), 32'h0);
    ahb_queue(1'b0, IRQ_ENABLE_ADDR, 32'h0);
    ahb_queue(1'b0, ID_ADDR, 32'h0);
    ahb_run();
    for (int i = 0; i < 7; i++)
      if (ahb_error[i] !== 1'b0)
        fail($sformatf("back-to-back transfer %0d: ERROR response", i));
    if (ahb_rdata[1] !== 32'h13579BDF || ahb_rdata[4] !== 32'h02468ACE || ahb_rdata[5] !== 32'h6 ||
        ahb_rdata[6] !== ID_VALUE)
      fail($sformatf("back-to-back reads gave %h %h %h %h", ahb_rdata[1], ahb_rdata[4], ahb_rdata[5], ahb_rdata[6]));
    shadow_write(carrier_addr(0, THRESHOLD_REG), 32'h13579BDF);
    shadow_write(carrier_addr(1, OFFSET_0_3_REG), 32'h02468ACE);

    // read-only registers
    ahb_write_word(ID_ADDR, ~ID_VALUE);
    ahb_write_word(STATUS_ADDR, 32'hFFFFFFFF);
    ahb_write_word(COUNTS_ADDR, 32'hFFFFFFFF);
    ahb_write_word(REVISION_ADDR, ~REVISION_VALUE);
    expect_read(ID_ADDR, ID_VALUE, "ID after a write");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after a write");
    expect_read(COUNTS_ADDR, 32'h0, "COUNTS after a write");
    expect_read(REVISION_ADDR, REVISION_VALUE, "REVISION after a write");
    ahb_count = 0;
    ahb_queue(1'b1, REVISION_ADDR, ~REVISION_VALUE);
    ahb_queue(1'b0, REVISION_ADDR, 32'h0);
    ahb_run();
    if (ahb_error[0] !== 1'b0 || ahb_error[1] !== 1'b0 || ahb_rdata[1] !== REVISION_VALUE)
      fail($sformatf("REVISION read right behind a write to it: %h, responses %b %b", ahb_rdata[1], ahb_error[0],
                     ahb_error[1]));

    // unmapped addresses, some of them one address bit away from a register
    unmapped = '{12'h01C, 12'h020, 12'h038, 12'h0FC, 12'h118, 12'h13C, 12'h158, 12'h17C, 12'h180, 12'h1C0,
                 12'h200, 12'h818, 12'h900, 12'hFFC};
    foreach (unmapped[i])
      ahb_write_word(unmapped[i], 32'hFFFFFFFF);
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'h0, "unmapped address");
    expect_shadow("after writes to unmapped addresses");
    expect_read(IRQ_ENABLE_ADDR, 32'h6, "IRQ_ENABLE after writes to unmapped addresses");
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after writes to unmapped addresses");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after writes to unmapped addresses");
    expect_read(REVISION_ADDR, REVISION_VALUE, "REVISION after writes to unmapped addresses");

    // other sizes are refused
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4};
    foreach (sizes[i]) begin
      expect_write_error(carrier_addr(0, THRESHOLD_REG), 32'hCAFEF00D, sizes[i], "write of a size other than a word");
      expect_write_error(IRQ_ENABLE_ADDR, 32'h1, sizes[i], "write of a size other than a word");
      ahb_access(1'b0, ID_ADDR, 32'h0, sizes[i], data, error);
      if (error !== 1'b1)
        fail($sformatf("read of size %0d was not refused", sizes[i]));
    end
    expect_shadow("after refused writes");
    expect_read(IRQ_ENABLE_ADDR, 32'h6, "IRQ_ENABLE after refused writes");

    // idle transfers and transfers to another slave do nothing
    ahb_count = 0;
    ahb_queue(1'b1, carrier_addr(0, THRESHOLD_REG), 32'h11111111, 3'd2, 2'b00, 1'b1);
    ahb_queue(1'b1, carrier_addr(0, THRESHOLD_REG), 32'h22222222, 3'd2, 2'b10, 1'b0);
    ahb_run();
    if (ahb_error[0] !== 1'b0 || ahb_error[1] !== 1'b0)
      fail("idle or unselected transfer got an ERROR response");
    expect_shadow("after idle and unselected transfers");

    // a commit of idle carriers is taken
    for (int carrier = 0; carrier < 2; carrier++)
      for (int register = 0; register < CARRIER_REGS; register++) begin
        ahb_write_word(carrier_addr(carrier, register), carrier_reset_value(register));
        shadow_write(carrier_addr(carrier, register), carrier_reset_value(register));
      end
    ahb_write_word(IRQ_ENABLE_ADDR, 32'h0);
    ahb_write_word(COMMIT_ADDR, 32'h3);
    read_status(status);
    if (status[3:2] !== 2'b11)
      fail($sformatf("STATUS %h right after a commit of both carriers, expected both pending", status));
    wait_settled("commit of idle carriers");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after a commit of idle carriers");

    // a commit to a busy carrier stays pending, and occasions meanwhile use the old configuration
    core_step(400);
    begin_play(READY_LOW, 1'b0, 1'b0);
    send_beats(0, 1'b0, 3'd0, CLEAN_OCCASION_BEATS, 0, 10, 1'b0, 1'b0, ZERO_DATA, first_accept, last_accept, aborted);
    prach_valid = 1'b0;
    ahb_write_word(carrier_addr(0, CONFIG_REG), 32'h00104010);
    ahb_write_word(carrier_addr(0, THRESHOLD_REG), 32'h12345678);
    shadow_write(carrier_addr(0, CONFIG_REG), 32'h00104010);
    shadow_write(carrier_addr(0, THRESHOLD_REG), 32'h12345678);
    ahb_write_word(COMMIT_ADDR, 32'h1);
    busy_seen = 1'b0;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[2] !== 1'b1)
        fail($sformatf("STATUS %h: commit to carrier 0 cleared while an occasion was open", status));
      if (status[0] === 1'b1 && status[4] === 1'b1)
        busy_seen = 1'b1;
    end
    if (!busy_seen)
      fail("carrier 0 never showed busy while an occasion was open");
    expect_write_error(carrier_addr(0, THRESHOLD_REG), 32'hFFFF0000, 3'd2, "write to a carrier with a commit pending");
    expect_write_error(carrier_addr(0, OFFSET_4_7_REG), 32'hFFFF0000, 3'd2, "write to a carrier with a commit pending");
    expect_read(carrier_addr(0, THRESHOLD_REG), 32'h12345678, "register of a carrier with a commit pending");
    ahb_write_word(COMMIT_ADDR, 32'h1);
    ahb_write_word(carrier_addr(1, THRESHOLD_REG), 32'h00000800);
    core_step();
    send_beats(0, 1'b0, 3'd0, CLEAN_OCCASION_BEATS, 10, CLEAN_OCCASION_BEATS, 1'b0, 1'b0, ZERO_DATA, first_accept,
               last_accept, aborted);
    prach_valid = 1'b0;
    send_occasion(1'b0, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    core_step(4000);
    read_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b1)
      fail($sformatf("STATUS %h while a final beat waits, expected carrier 0 busy and pending", status));
    if (sink_count != 0 || report_valid_seen !== 1'b1)
      fail("the first repetition's final beat is not waiting on the report port");
    sink_ready_mode = READY_HIGH;
    wait_sink(2, 6000, "repetitions on the old configuration");
    expect_received(0, final_beat(1'b0, 0, 1, 0), "first repetition on the old configuration");
    expect_received(1, final_beat(1'b0, 0, 1, 1), "second repetition on the old configuration");
    wait_commit_clear(0);
    send_occasion(1'b0, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    core_step(3000);
    if (sink_count != 2)
      fail("an occasion on a carrier with ROOTS = 0 gave a report");

    // interrupts
    wait_irq_status(0, "repetition end of carrier 0");
    expect_read(IRQ_STATUS_ADDR, 32'h1, "IRQ_STATUS after two repetitions of carrier 0");
    if (irq_seen !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    ahb_write_word(IRQ_ENABLE_ADDR, 32'h1);
    hclk_step(2);
    if (irq_seen !== 1'b1)
      fail("irq low with IRQ_STATUS bit 0 set and enabled");
    ahb_write_word(IRQ_STATUS_ADDR, 32'h0);
    expect_read(IRQ_STATUS_ADDR, 32'h1, "IRQ_STATUS after writing zero");
    ahb_write_word(IRQ_STATUS_ADDR, 32'h1);
    hclk_step(2);
    if (irq_seen !== 1'b0)
      fail("irq still high after its status bit was cleared");
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after clearing bit 0");
    expect_read(COUNTS_ADDR, 32'h00000002, "COUNTS after two repetitions of carrier 0");

    // a rejected occasion with the carrier's last index still ends a repetition, with n = 0
    ahb_write_word(IRQ_ENABLE_ADDR, 32'h4);
    core_step();
    send_beats(0, 1'b1, 3'd0, 100, 0, 100, 1'b0, 1'b0, ZERO_DATA, first_accept, last_accept, aborted);
    prach_valid = 1'b0;
    wait_irq_status(2, "rejected occasion");
    hclk_step(2);
    if (irq_seen !== 1'b1)
      fail("irq low after a rejected occasion with IRQ_ENABLE bit 2 set");
    wait_sink(3, 6000, "repetition ended by a rejected occasion");
    expect_received(2, final_beat(1'b1, 0, 0, 0), "repetition ended by a rejected occasion");
    wait_irq_status(1, "repetition end of carrier 1");
    expect_read(COUNTS_ADDR, 32'h00010102, "COUNTS after a rejected occasion");
    ahb_write_word(IRQ_STATUS_ADDR, 32'h4);
    hclk_step(2);
    if (irq_seen !== 1'b0)
      fail("irq still high after the reject bit was cleared");
    ahb_write_word(IRQ_STATUS_ADDR, 32'h2);
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after clearing bits 1 and 2");

    core_step();
    send_occasion(1'b1, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    wait_sink(4, 6000, "repetition of carrier 1");
    expect_received(3, final_beat(1'b1, 0, 1, 1), "repetition of carrier 1");
    wait_irq_status(1, "repetition end of carrier 1");
    expect_read(COUNTS_ADDR, 32'h00010202, "COUNTS after a repetition of carrier 1");
    expect_read(IRQ_STATUS_ADDR, 32'h2, "IRQ_STATUS after a repetition of carrier 1");
    hclk_step(2);
    if (irq_seen !== 1'b0)
      fail("irq high for a status bit that is not enabled");
    ahb_write_word(IRQ_STATUS_ADDR, 32'h2);

    // a commit during a lone occasion stays pending after its last beat
    // Nothing else of the carrier is open or received when the last beat's outcome
    // crosses the scheduler, so that the carrier is busy there only through it.
    sink_ready_mode = READY_LOW;
    core_step();
    send_beats(0, 1'b1, 3'd0, CLEAN_OCCASION_BEATS, 0, 10, 1'b0, 1'b0, ZERO_DATA, first_accept, last_accept, aborted);
    prach_valid = 1'b0;
    ahb_write_word(carrier_addr(1, CONFIG_REG), 32'h00104021);
    shadow_write(carrier_addr(1, CONFIG_REG), 32'h00104021);
    ahb_write_word(COMMIT_ADDR, 32'h2);
    hclk_step(20);
    read_status(status);
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS %h: commit to carrier 1 cleared while its occasion was being received", status));
    send_beats(0, 1'b1, 3'd0, CLEAN_OCCASION_BEATS, 10, CLEAN_OCCASION_BEATS, 1'b0, 1'b0, ZERO_DATA, first_accept,
               last_accept, aborted);
    prach_valid = 1'b0;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS %h, read %0d after the last beat: commit to carrier 1 taken inside its repetition",
                       status, i));
    end
    core_step(3000);
    read_status(status);
    if (status[3] !== 1'b1 || status[1] !== 1'b1)
      fail($sformatf("STATUS %h while a lone occasion's final beat waits, expected carrier 1 busy and pending",
                     status));
    if (sink_count != 4 || report_valid_seen !== 1'b1)
      fail("the lone occasion's final beat is not waiting on the report port");
    sink_ready_mode = READY_HIGH;
    wait_sink(5, 6000, "lone occasion on the old configuration");
    expect_received(4, final_beat(1'b1, 0, 1, 2), "lone occasion on the old configuration");
    wait_commit_clear(1);

    // the commit taken after the final beat: two occasions to a repetition
    send_occasion(1'b1, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    core_step(3000);
    if (sink_count != 5)
      fail("occasion 0 of two ended a repetition of carrier 1");
    send_occasion(1'b1, 3'd1, CLEAN_OCCASION_BEATS, ZERO_DATA);
    wait_sink(6, 6000, "repetition of two occasions");
    expect_received(5, final_beat(1'b1, 0, 2, 3), "repetition of two occasions on the new configuration");
    ahb_write_word(carrier_addr(1, CONFIG_REG), carrier_reset_value(CONFIG_REG));
    shadow_write(carrier_addr(1, CONFIG_REG), carrier_reset_value(CONFIG_REG));
    ahb_write_word(COMMIT_ADDR, 32'h2);
    wait_commit_clear(1);
    for (int reads = 0; reads < 200; reads++) begin
      ahb_read_word(COUNTS_ADDR, data);
      if (data === 32'h00010402)
        break;
    end
    if (data !== 32'h00010402)
      fail($sformatf("COUNTS %h after the repetitions around the commit, expected 00010402", data));
    wait_irq_status(1, "repetition ends of carrier 1 around the commit");
    ahb_write_word(IRQ_STATUS_ADDR, 32'h2);
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after the repetitions around the commit");

    // a write and a read in the first hclk cycle after core_rst_n rises
    core_step();
    core_reset_assert();
    core_reset_hold();
    release_core_for_hclk();
    ahb_count = 0;
    ahb_queue(1'b1, IRQ_ENABLE_ADDR, 32'h3);
    ahb_queue(1'b0, STATUS_ADDR, 32'h0);
    ahb_queue(1'b0, IRQ_ENABLE_ADDR, 32'h0);
    ahb_queue(1'b0, ID_ADDR, 32'h0);
    ahb_run();
    if (ahb_error[0] !== 1'b0 || ahb_error[1] !== 1'b0 || ahb_rdata[2] !== 32'h3 || ahb_rdata[3] !== ID_VALUE)
      fail($sformatf("transfers right after core_rst_n rose: IRQ_ENABLE %h, ID %h", ahb_rdata[2], ahb_rdata[3]));
    if (ahb_rdata[1] !== 32'h0000000F)
      fail($sformatf("STATUS right after core_rst_n rose: %h, expected not valid, busy and both pending", ahb_rdata[1]));
    expect_shadow("after core_rst_n alone");
    wait_settled("after core_rst_n alone");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after core_rst_n alone");
    expect_read(COUNTS_ADDR, 32'h0, "COUNTS after core_rst_n alone");
    expect_read(REVISION_ADDR, REVISION_VALUE, "REVISION after core_rst_n alone");

    // a write and a read in the first hclk cycle after hresetn rises
    fabric_reset_pulse(1);
    ahb_count = 0;
    ahb_queue(1'b1, IRQ_ENABLE_ADDR, 32'h6);
    ahb_queue(1'b0, IRQ_ENABLE_ADDR, 32'h0);
    ahb_run();
    if (ahb_error[0] !== 1'b0 || ahb_rdata[1] !== 32'h6)
      fail($sformatf("write and read right after hresetn rose: IRQ_ENABLE %h", ahb_rdata[1]));
    shadow_reset();
    expect_shadow("after hresetn alone");
    fabric_reset_pulse(1);
    ahb_count = 0;
    ahb_queue(1'b0, STATUS_ADDR, 32'h0);
    ahb_queue(1'b0, ID_ADDR, 32'h0);
    ahb_queue(1'b0, REVISION_ADDR, 32'h0);
    ahb_run();
    if (ahb_rdata[0] !== STATUS_RESET || ahb_rdata[1] !== ID_VALUE)
      fail($sformatf("reads right after hresetn rose: STATUS %h ID %h", ahb_rdata[0], ahb_rdata[1]));
    if (ahb_error[2] !== 1'b0 || ahb_rdata[2] !== REVISION_VALUE)
      fail($sformatf("REVISION right after hresetn rose: %h, response %b", ahb_rdata[2], ahb_error[2]));
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after hresetn alone");
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after hresetn alone");
    if (irq_seen !== 1'b0)
      fail("irq high after hresetn alone");
    wait_status_valid("after hresetn alone");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after hresetn alone");

    // the core kept carrier 0 disabled although the registers are back at their reset values
    core_step(400);
    begin_play(READY_HIGH, 1'b0, 1'b0);
    send_occasion(1'b0, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    core_step();
    send_occasion(1'b1, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    wait_sink(1, 6000, "repetition after hresetn alone");
    core_step(3000);
    if (sink_count != 1)
      fail($sformatf("%0d report beats after hresetn alone, expected only carrier 1's", sink_count));
    expect_received(0, final_beat(1'b1, 0, 1, 0), "repetition of carrier 1 after hresetn alone");
  endtask

  // core_rst_n alone, then the case again on the configuration that the registers still hold
  task automatic clean_after_core_reset(input string what);
    wait_settled(what);
    expect_read(STATUS_ADDR, STATUS_IDLE, {what, ": STATUS"});
    expect_read(COUNTS_ADDR, 32'h0, {what, ": COUNTS"});
    expect_shadow({what, ": registers"});
    core_step(400);
    play_case();
  endtask

  task automatic core_reset_during(input int phase);
    string names [4];
    names = '{"during input beats", "during roots", "during drains", "during reports"};
    start_case(case_name);
    begin_play(READY_HIGH, 1'b1, 1'b0);
    fork
      play_occasions(0, case_occasions - 1);
      begin
        case (phase)
          0: wait_cycle(int'(accept_mem[0]) + 70);
          1: wait_cycle(first_root_cycle() + 200);
          2: wait_cycle(first_root_cycle() + 937);
          default: begin
            while (report_valid_seen !== 1'b1)
              core_step();
            sink_ready_mode = READY_LOW;
            // Beats of a repetition come about 130 cycles apart, so wait for the next one to be held.
            core_step();
            while (report_valid_seen !== 1'b1)
              core_step();
            core_step(20);
          end
        endcase
        note($sformatf("core reset %s at cycle %0d", names[phase], cycle_now() + 1));
        core_reset_pulse();
      end
    join
    clean_after_core_reset({"core reset ", names[phase]});
  endtask

  task automatic core_reset_at_offset(input int offset);
    core_step();
    begin_play(READY_HIGH, 1'b1, 1'b0);
    fork
      play_occasions(0, 0);
      begin
        core_step(offset);
        core_reset_pulse();
      end
    join
    wait_settled($sformatf("core reset %0d cycles into an occasion", offset));
  endtask

  task automatic core_reset_status_phase(input int spacing);
    core_step(spacing);
    core_reset_assert();
    core_reset_hold();
    release_core_for_hclk();
    expect_read(STATUS_ADDR, 32'h0000000F, $sformatf("STATUS right after core_rst_n rose, spacing %0d", spacing));
    wait_settled("core reset against the status crossing");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after core reset");
    expect_read(COUNTS_ADDR, 32'h0, "COUNTS after core reset");
  endtask

  // a first beat held across the release waits for the configuration and the wake-up
  task automatic ready_after_core_reset();
    longint accept_edge;
    int waited;
    core_step();
    core_reset_assert();
    prach_data = '0;
    prach_first = 1'b1;
    prach_last = 1'b0;
    prach_carrier = 1'b0;
    prach_occasion = 3'd0;
    prach_valid = 1'b1;
    core_reset_hold();
    core_reset_release();
    waited = 0;
    do begin
      core_step();
      if (++waited > 3000) begin
        fail("no beat accepted within 3,000 cycles of a core reset");
        break;
      end
    end while (prach_ready_seen !== 1'b1);
    accept_edge = core_edges;
    prach_valid = 1'b0;
    note($sformatf("first beat after core reset accepted %0d edges after the rise was sampled",
                   accept_edge - core_rise_edge));
    if (accept_edge < core_rise_edge + 3 + 8)
      fail($sformatf("beat accepted %0d edges after the core left reset, before configuration and wake-up",
                     accept_edge - core_rise_edge - 3));
    core_step();
    core_reset_pulse();
    wait_settled("after the held beat");
  endtask

  // Occasions 2 and 3 of a four-occasion repetition are played once from a clean start and once after
  // occasions 0 and 1 and a core reset. Both plays must give the same beats in the same cycles, a
  // repetition of its own (n = 2, or 1 with the last occasion rejected), repetition number 0.
  logic [67:0] reference_beat  [0:63];
  int          reference_cycle [0:63];
  int          reference_count;

  task automatic send_indexed(input int index, input int beats);
    int first_accept;
    int last_accept;
    bit aborted;
    int source;
    source = -1;
    for (int i = case_occasions - 1; i >= 0; i--)
      if (occasion_mem[i][8] == occasion_mem[0][8] && int'(occasion_mem[i][2:0]) == index)
        source = i;
    if (source < 0)
      $fatal(1, "case %s has no occasion of index %0d", case_name, index);
    send_beats(0, occasion_mem[source][8], 3'(index), beats, 0, beats, 1'b0, 1'b0, beat_base[source],
               first_accept, last_accept, aborted);
  endtask

  task automatic wait_final_beat(input string what);
    int waited;
    waited = 0;
    while (sink_count == 0 || received_beat[sink_count - 1][64] !== 1'b1) begin
      core_step();
      if (++waited > 20000) begin
        fail($sformatf("%s: no final beat after 20,000 cycles", what));
        return;
      end
    end
    core_step(300);
  endtask

  task automatic repetition_after_reset(input bit reject_last);
    int taken;
    string what;
    taken = reject_last ? 1 : 2;
    what = reject_last ? "repetition after a core reset, last occasion rejected" : "repetition after a core reset";

    start_case("strong_weak");
    begin_play(READY_HIGH, 1'b0, 1'b0);
    send_indexed(2, CLEAN_OCCASION_BEATS);
    send_indexed(3, reject_last ? 100 : CLEAN_OCCASION_BEATS);
    prach_valid = 1'b0;
    wait_final_beat(what);
    reference_count = sink_count > 64 ? 64 : sink_count;
    for (int i = 0; i < reference_count; i++) begin
      reference_beat[i] = received_beat[i];
      reference_cycle[i] = received_cycle[i];
      if (received_beat[i][64] ? (received_beat[i][48:45] != 4'(taken) || received_beat[i][44:37] != 8'd0)
                               : received_beat[i][41:38] != 4'(taken))
        fail($sformatf("%s: beat %s, expected n = %0d in repetition 0", what, describe_beat(received_beat[i]), taken));
    end

    start_case("strong_weak");
    begin_play(READY_HIGH, 1'b0, 1'b0);
    send_indexed(0, CLEAN_OCCASION_BEATS);
    send_indexed(1, CLEAN_OCCASION_BEATS);
    prach_valid = 1'b0;
    core_step(4000);
    if (sink_count != 0)
      fail($sformatf("%s: a report before the repetition's last occasion", what));
    core_reset_pulse();
    wait_settled(what);
    core_step(400);
    begin_play(READY_HIGH, 1'b0, 1'b0);
    send_indexed(2, CLEAN_OCCASION_BEATS);
    send_indexed(3, reject_last ? 100 : CLEAN_OCCASION_BEATS);
    prach_valid = 1'b0;
    wait_final_beat(what);
    if (sink_count != reference_count)
      fail($sformatf("%s: %0d report beats, %0d from a clean start", what, sink_count, reference_count));
    for (int i = 0; i < reference_count && i < sink_count; i++)
      if (received_beat[i] !== reference_beat[i] || received_cycle[i] != reference_cycle[i])
        fail($sformatf("%s: beat %0d is %s at cycle %0d, from a clean start %s at cycle %0d", what, i,
                       describe_beat(received_beat[i]), received_cycle[i], describe_beat(reference_beat[i]),
                       reference_cycle[i]));
  endtask

  // A commit cut by core_rst_n at any point: the core must come out of reset on what the registers
  // hold. Even rounds leave carrier 0 disabled, odd rounds restore it, and a zero-data occasion of the
  // last index tells the two apart.
  task automatic core_reset_commit_cut(input int offset);
    logic [31:0] config_word;
    bit disable_carrier;
    disable_carrier = offset % 2 == 0;
    config_word = disable_carrier ? {shadow[0][CONFIG_REG][31:4], 4'h0} : case_config(0, CONFIG_REG);
    ahb_write_word(carrier_addr(0, CONFIG_REG), config_word);
    shadow_write(carrier_addr(0, CONFIG_REG), config_word);
    ahb_write_word(COMMIT_ADDR, 32'h1);
    core_step(offset);
    core_reset_pulse();
    wait_settled($sformatf("core reset %0d cycles after a commit", offset));
    expect_shadow("registers after a core reset during a commit");
    core_step(400);
    begin_play(READY_HIGH, 1'b0, 1'b0);
    send_occasion(1'b0, 3'(case_occasions_of_carrier0() - 1), CLEAN_OCCASION_BEATS, ZERO_DATA);
    core_step(5000);
    if (disable_carrier && sink_count != 0)
      fail($sformatf("core reset %0d cycles after a commit: a disabled carrier reported", offset));
    if (!disable_carrier)
      expect_received(0, final_beat(1'b0, 0, 1, 0), $sformatf("core reset %0d cycles after a commit", offset));
  endtask

  function automatic logic [31:0] case_config(input int carrier, input int register);
    logic [31:0] value;
    value = carrier_reset_value(register);
    for (int i = 0; i < case_configs; i++)
      if (config_mem[i][43:32] == 64'(carrier_addr(carrier, register)))
        value = config_mem[i][31:0];
    return value;
  endfunction

  function automatic int case_occasions_of_carrier0();
    logic [3:0] occasions;
    occasions = case_config(0, CONFIG_REG)[7:4];
    return occasions == 0 ? 1 : occasions > 8 ? 8 : int'(occasions);
  endfunction

  task automatic run_core_reset();
    load_case("zero_delay");
    for (int phase = 0; phase < 4; phase++)
      core_reset_during(phase);
    for (int offset = 0; offset <= 160; offset++) begin
      core_reset_at_offset(offset);
      if (offset % 40 == 39 || offset == 160)
        clean_after_core_reset($sformatf("after core resets up to %0d cycles into an occasion", offset));
    end
    for (int spacing = 3; spacing < 90; spacing += 7)
      core_reset_status_phase(spacing);
    start_case("zero_delay");
    for (int offset = 0; offset < 33; offset++)
      core_reset_commit_cut(offset);
    ready_after_core_reset();
    repetition_after_reset(1'b0);
    repetition_after_reset(1'b1);
  endtask

  // hresetn alone in mid-traffic leaves the core's reports and cycles as they were
  task automatic fabric_reset_in_traffic();
    int finals [2];
    int cut;
    logic [31:0] counts;
    start_case("zero_delay");
    begin_play(READY_HIGH, 1'b1, 1'b1);
    cut = case_flags[0] && case_reports > 0 ? int'(report_cycle_mem[0]) / 2 : 300;
    fork
      play_occasions(0, case_occasions - 1);
      begin
        wait_cycle(cut);
        fabric_reset_pulse(1);
        shadow_reset();
        expect_read(STATUS_ADDR, STATUS_RESET, "STATUS in the first cycle after hresetn");
      end
    join
    wait_reports();
    check_accepts(0, case_occasions - 1);
    core_step(300);
    if (irq_seen !== 1'b0)
      fail("irq high after hresetn");
    expect_shadow("after hresetn in traffic");
    wait_status_valid("after hresetn in traffic");
    finals = '{0, 0};
    for (int i = 0; i < case_reports; i++)
      if (report_mem[i][64])
        finals[report_mem[i][61]]++;
    ahb_read_word(COUNTS_ADDR, counts);
    if (counts[7:0] !== 8'(finals[0]) || counts[15:8] !== 8'(finals[1]))
      fail($sformatf("COUNTS %h after hresetn, expected %0d and %0d repetitions", counts, finals[0], finals[1]));
  endtask

  // hresetn after odd and even numbers of commits and status transfers; the core keeps its configuration
  task automatic fabric_reset_commit_parity();
    start_case("zero_delay");
    for (int i = 0; i < 8; i++) begin
      if (i > 0)
        apply_config();
      for (int extra = 0; extra < i % 3; extra++) begin
        ahb_write_word(COMMIT_ADDR, 32'h3);
        wait_settled("extra commit");
      end
      hclk_step(3 * i + i % 2);
      fabric_reset_pulse(1);
      expect_read(STATUS_ADDR, STATUS_RESET, $sformatf("STATUS in the first cycle after hresetn, round %0d", i));
      shadow_reset();
      expect_shadow("after hresetn alone");
      wait_status_valid("after hresetn alone");
      expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after hresetn alone");
    end
    core_step(400);
    play_case();
  endtask

  // hresetn in each hclk cycle of a commit's transfer: the core takes all of it or none of it
  task automatic fabric_reset_commit_cut(input int offset, output int outcome);
    int carrier;
    int limit;
    int expected_count [2];
    int seen_count [2];
    bit agree [2];
    int e;
    int r;
    start_case("zero_delay");
    carrier = int'(occasion_mem[0][8]);
    ahb_write_word(carrier_addr(carrier, CONFIG_REG), {shadow[carrier][CONFIG_REG][31:4], 4'h0});
    ahb_write_word(carrier_addr(carrier, THRESHOLD_REG), 32'hFFFFFFFF);
    // offset 0 has hresetn sampled low at the first edge after the one that takes the COMMIT write
    ahb_write_word(COMMIT_ADDR, 32'(1 << carrier));
    hclk_step(offset);
    fabric_reset_pulse(1, 1'b0);
    shadow_reset();
    wait_status_valid("after hresetn during a commit");
    expect_read(STATUS_ADDR, STATUS_IDLE, "STATUS after hresetn during a commit");
    core_step(400);
    begin_play(READY_HIGH, 1'b0, 1'b0);
    play_occasions(0, case_occasions - 1);
    limit = 0;
    for (int i = 0; i < case_reports; i++)
      if (case_flags[0] && int'(report_cycle_mem[i]) > limit)
        limit = int'(report_cycle_mem[i]);
    wait_cycle(limit + 3000);

    // each carrier's beats in their own order
    for (int c = 0; c < 2; c++) begin
      expected_count[c] = 0;
      seen_count[c] = 0;
      agree[c] = 1'b1;
      for (int i = 0; i < case_reports; i++)
        if (int'(report_mem[i][61]) == c)
          expected_count[c]++;
      for (int i = 0; i < sink_count; i++)
        if (int'(received_beat[i][61]) == c)
          seen_count[c]++;
      if (seen_count[c] != expected_count[c])
        agree[c] = 1'b0;
      e = 0;
      r = 0;
      forever begin
        while (e < case_reports && int'(report_mem[e][61]) != c)
          e++;
        while (r < sink_count && int'(received_beat[r][61]) != c)
          r++;
        if (e >= case_reports || r >= sink_count)
          break;
        if (received_beat[r] !== report_mem[e])
          agree[c] = 1'b0;
        e++;
        r++;
      end
    end

    if (!agree[1 - carrier])
      fail($sformatf("commit cut %0d: carrier %0d, whose configuration did not change, gave %0d beats against %0d expected or other data",
                     offset, 1 - carrier, seen_count[1 - carrier], expected_count[1 - carrier]));
    if (expected_count[carrier] == 0)
      fail("commit cut: the case has no report on the carrier whose configuration changes");
    if (seen_count[carrier] == 0)
      outcome = 1;
    else if (agree[carrier])
      outcome = 0;
    else begin
      outcome = 2;
      fail($sformatf("commit cut %0d: carrier %0d gave %0d of %0d beats, neither the old nor the new configuration",
                     offset, carrier, seen_count[carrier], expected_count[carrier]));
    end
  endtask

  task automatic run_fabric_reset();
    int outcome;
    int old_count;
    int new_count;
    fabric_reset_in_traffic();
    fabric_reset_commit_parity();
    old_count = 0;
    new_count = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fabric_reset_commit_cut(offset, outcome);
      if (outcome == 0)
        old_count++;
      else if (outcome == 1)
        new_count++;
    end
    note($sformatf("hresetn during a commit: %0d cuts kept the old configuration, %0d took the new one",
                   old_count, new_count));
    if (old_count == 0 || new_count == 0)
      note("all cuts gave the same outcome, so the sweep may not span the whole transfer");
  endtask

  // random traffic on every port, then both resets at their minimum lengths
  task automatic random_prach();
    int first_accept;
    int last_accept;
    bit aborted;
    int beats;
    logic [31:0] draw;
    aborted = 1'b0;
    while (!aborted) begin
      draw = $urandom;
      beats = draw[3:0] == 0 ? int'(draw[11:4]) : CLEAN_OCCASION_BEATS;
      prach_valid = 1'b0;
      core_step(int'(draw[15:12]));
      if (front_abort)
        break;
      send_beats(0, draw[16], draw[19:17], beats, 0, beats, draw[23:20] == 0, draw[27:24] == 0, RANDOM_DATA, first_accept,
                 last_accept, aborted);
    end
    prach_valid = 1'b0;
  endtask

  task automatic random_ahb(input int transfers);
    logic [31:0] draw;
    logic [31:0] data;
    logic error;
    logic [11:0] addr;
    for (int i = 0; i < transfers; i++) begin
      draw = $urandom;
      case (draw[3:0])
        0, 1:    addr = COMMIT_ADDR;
        2:       addr = IRQ_STATUS_ADDR;
        3:       addr = IRQ_ENABLE_ADDR;
        4:       addr = STATUS_ADDR;
        default: addr = carrier_addr(int'(draw[4]), int'(draw[7:5]) % CARRIER_REGS);
      endcase
      ahb_access(draw[8], addr, $urandom, draw[12:9] == 0 ? 3'd0 : 3'd2, data, error);
      hclk_step(int'(draw[15:13]));
    end
  endtask

  task automatic both_resets_minimum();
    hclk_step();
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    core_reset_assert();
    core_reset_hold();
    if ($urandom_range(0, 1) == 0) begin
      core_reset_release();
      hclk_step($urandom_range(0, 2) + 1);
      hresetn = 1'b1;
    end else begin
      hclk_step();
      hresetn = 1'b1;
      core_step($urandom_range(0, 3));
      core_reset_release();
    end
    shadow_reset();
  endtask

  task automatic run_both_resets();
    for (int trial = 0; trial < 3; trial++) begin
      load_case("zero_delay");
      core_step();
      begin_play(READY_RANDOM, 1'b0, 1'b0);
      fork
        random_prach();
        begin
          random_ahb($urandom_range(20, 300));
          both_resets_minimum();
        end
      join
      checks_armed = 1'b1;
      apply_config();
      settle_and_wait("case zero_delay after both resets");
      play_case();
    end

    // with the fabric held in reset no configuration can load, so prach_ready stays low
    hclk_step();
    hresetn = 1'b0;
    core_reset_assert();
    core_reset_hold();
    core_reset_release();
    core_step();
    begin_play(READY_HIGH, 1'b0, 1'b0);
    prach_data = '0;
    prach_first = 1'b1;
    prach_last = 1'b0;
    prach_carrier = 1'b0;
    prach_occasion = 3'd0;
    prach_valid = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      core_step();
      if (prach_ready_seen !== 1'b0) begin
        fail("prach_ready high while hresetn holds the configuration back");
        break;
      end
    end
    hclk_step();
    hresetn = 1'b1;
    shadow_reset();
    core_step();
    begin_play(READY_HIGH, 1'b0, 1'b0);
    send_occasion(1'b0, 3'd0, CLEAN_OCCASION_BEATS, ZERO_DATA);
    wait_sink(1, 6000, "repetition on the reset configuration");
    expect_received(0, final_beat(1'b0, 0, 1, 0), "repetition on the reset configuration");
  endtask

  // plusargs and watchdog
  initial begin
    real limit_us;
    int seed;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    prach_valid = 1'b0;
    prach_data = '0;
    prach_first = 1'b0;
    prach_last = 1'b0;
    prach_carrier = 1'b0;
    prach_occasion = 3'd0;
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
    ahb_count = 0;
    case_occasions = 0;
    case_reports = 0;
    case_configs = 0;
    case_flags = 16'h0;
    front_abort = 1'b0;
    front_gaps = 1'b0;
    front_last_accept = -1;
    gap_state = 32'h6C8E9CF5;
    last_report_time = 0.0;
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    verbose = $test$plusargs("verbose");
    skip_report_cycles = $test$plusargs("skip_report_cycles");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_us = test_name == "workload" ? 400.0 : 250.0;

    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog, %s still running after %0.0f us", test_name, limit_us);
        $fatal(1, "watchdog");
      end
    join_none

    #(1.0);
    case (test_name)
      "workload":     run_workload();
      "one_root":     run_case("one_root");
      "directed":     run_directed();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "case":         run_case(case_name);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_edges);
    if (error_count != 0) begin
      $display("BENCH FAIL: %s, %0d mismatches", test_name, error_count);
      $fatal(1, "mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
