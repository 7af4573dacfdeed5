module prach_lane #(
  parameter IDFT_ENGINES = 2
) (
  input          core_clk,
  input          rst_n,
  input          clk_en,
  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  input          in_valid,
  input          in_copy,
  input          in_first,
  input  [7:0]   in_addr,
  input  [127:0] in_data,

  input          cmd_valid,
  input          cmd_copy,
  input  [2:0]   cmd_slot,
  input  [7:0]   cmd_root,
  input  [7:0]   cmd_k,

  output         stat_done,
  output [39:0]  stat_noise_sum,
  output [8:0]   stat_noise_count,

  input          drain_start,
  input  [2:0]   drain_slot,
  output         drain_valid,
  output [31:0]  drain_data
);

  // Port-to-port latencies in core_clk edges, from the edge that samples the
  // input to the edge at which the top samples the result, or at which the
  // lane's profile macro is accessed. The 294 cycles are the command register
  // (1), root_gen (5), the reference delay (2), conj_mult (3), idft256 (276)
  // and seven in power_sum and profile_store, so they change with those units.
  localparam PASSES = (IDFT_ENGINES == 2) ? 2 : 4;
  localparam ROOT_CYCLES = 256 * PASSES + 294;
  localparam ROOT_FIRST_WRITE = 294;
  localparam DRAIN_LATENCY = 5;
  localparam DRAIN_LANE_CYCLES = 257;

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 8'd0;

  wire clk;
  wire reset;

  // control
  wire        gen_valid;
  wire        gen_first;
  wire [7:0]  gen_k;
  wire [7:0]  gen_root;
  wire        read_copy;
  wire [1:0]  read_pass;
  wire [7:0]  noise_factor;
  wire [24:0] threshold;
  wire        lag_valid;
  wire        lag_first;
  wire [2:0]  lag_slot;
  wire        lag_first_pass;
  wire        lag_last_pass;
  wire [24:0] lag_threshold;
  wire        drain_step;
  wire [7:0]  drain_lag;
  wire [2:0]  drain_step_slot;
  wire        engine_valid;
  wire        engine_first;

  lane_ctrl #(
    .IDFT_ENGINES (IDFT_ENGINES)
  ) u_ctrl (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .clk             (clk),
    .reset           (reset),
    .cmd_valid       (cmd_valid),
    .cmd_copy        (cmd_copy),
    .cmd_slot        (cmd_slot),
    .cmd_root        (cmd_root),
    .cmd_k           (cmd_k),
    .gen_valid       (gen_valid),
    .gen_first       (gen_first),
    .gen_k           (gen_k),
    .gen_root        (gen_root),
    .read_copy       (read_copy),
    .read_pass       (read_pass),
    .noise_factor    (noise_factor),
    .threshold       (threshold),
    .engine_valid    (engine_valid),
    .engine_first    (engine_first),
    .lag_valid       (lag_valid),
    .lag_first       (lag_first),
    .lag_slot        (lag_slot),
    .lag_first_pass  (lag_first_pass),
    .lag_last_pass   (lag_last_pass),
    .lag_threshold   (lag_threshold),
    .drain_start     (drain_start),
    .drain_slot      (drain_slot),
    .drain_step      (drain_step),
    .drain_lag       (drain_lag),
    .drain_step_slot (drain_step_slot)
  );

  // reference
  wire               ref_valid;
  wire               ref_first;
  wire               ref_zero;
  wire signed [15:0] ref_cos;
  wire signed [15:0] ref_sin;

  root_gen u_root (
    .clk       (clk),
    .root_u    (gen_root),
    .in_valid  (gen_valid),
    .in_first  (gen_first),
    .in_k      (gen_k),
    .out_valid (ref_valid),
    .out_first (ref_first),
    .out_cos   (ref_cos),
    .out_sin   (ref_sin),
    .out_zero  (ref_zero)
  );

  // occasion buffer
  wire                        sample_valid;
  wire                        sample_first;
  wire                        sample_zero;
  wire signed [15:0]          sample_cos;
  wire signed [15:0]          sample_sin;
  wire [32*IDFT_ENGINES-1:0]  sample_data;
  wire [40:0]                 energy_0;
  wire [40:0]                 energy_1;

  occasion_buffer #(
    .IDFT_ENGINES (IDFT_ENGINES)
  ) u_buffer (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_copy      (in_copy),
    .in_first     (in_first),
    .in_addr      (in_addr),
    .in_data      (in_data),
    .read_copy    (read_copy),
    .read_pass    (read_pass),
    .ref_valid    (ref_valid),
    .ref_first    (ref_first),
    .ref_zero     (ref_zero),
    .ref_cos      (ref_cos),
    .ref_sin      (ref_sin),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_zero  (sample_zero),
    .sample_cos   (sample_cos),
    .sample_sin   (sample_sin),
    .sample_data  (sample_data),
    .energy_0     (energy_0),
    .energy_1     (energy_1)
  );

  // engines
  wire [26*IDFT_ENGINES-1:0] engine_i;
  wire [26*IDFT_ENGINES-1:0] engine_q;

  wire               product_0_valid;
  wire               product_0_first;
  wire signed [17:0] product_0_i;
  wire signed [17:0] product_0_q;

  conj_mult u_mult_0 (
    .clk        (clk),
    .in_valid   (sample_valid),
    .in_first   (sample_first),
    .in_sample  (sample_data[31:0]),
    .in_cos     (sample_cos),
    .in_sin     (sample_sin),
    .in_zero    (sample_zero),
    .out_valid  (product_0_valid),
    .out_first  (product_0_first),
    .out_i      (product_0_i),
    .out_q      (product_0_q)
  );

  idft256 u_engine_0 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (product_0_valid),
    .in_first  (product_0_first),
    .in_i      (product_0_i),
    .in_q      (product_0_q),
    .out_valid (engine_valid),
    .out_first (engine_first),
    .out_i     (engine_i[25:0]),
    .out_q     (engine_q[25:0])
  );

  // The second engine runs in step with the first, so its valid and first
  // outputs are not used.
  generate
    if (IDFT_ENGINES == 2) begin : second_engine
      wire               product_1_valid;
      wire               product_1_first;
      wire signed [17:0] product_1_i;
      wire signed [17:0] product_1_q;
      wire               engine_1_valid;
      wire               engine_1_first;

      conj_mult u_mult_1 (
        .clk        (clk),
        .in_valid   (sample_valid),
        .in_first   (sample_first),
        .in_sample  (sample_data[63:32]),
        .in_cos     (sample_cos),
        .in_sin     (sample_sin),
        .in_zero    (sample_zero),
        .out_valid  (product_1_valid),
        .out_first  (product_1_first),
        .out_i      (product_1_i),
        .out_q      (product_1_q)
      );

      idft256 u_engine_1 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (product_1_valid),
        .in_first  (product_1_first),
        .in_i      (product_1_i),
        .in_q      (product_1_q),
        .out_valid (engine_1_valid),
        .out_first (engine_1_first),
        .out_i     (engine_i[51:26]),
        .out_q     (engine_q[51:26])
      );
    end
  endgenerate

  // power and profile
  wire [31:0] previous;
  wire [31:0] power_total;

  power_sum #(
    .IDFT_ENGINES (IDFT_ENGINES)
  ) u_power (
    .clk              (clk),
    .reset            (reset),
    .lag_valid        (lag_valid),
    .lag_first        (lag_first),
    .lag_last_pass    (lag_last_pass),
    .lag_threshold    (lag_threshold),
    .engine_i         (engine_i),
    .engine_q         (engine_q),
    .previous         (previous),
    .power_total      (power_total),
    .noise_factor     (noise_factor),
    .energy_copy      (read_copy),
    .energy_0         (energy_0),
    .energy_1         (energy_1),
    .threshold        (threshold),
    .stat_done        (stat_done),
    .stat_noise_sum   (stat_noise_sum),
    .stat_noise_count (stat_noise_count)
  );

  profile_store u_profile (
    .clk             (clk),
    .reset           (reset),
    .lag_valid       (lag_valid),
    .lag_first       (lag_first),
    .lag_slot        (lag_slot),
    .lag_first_pass  (lag_first_pass),
    .previous        (previous),
    .power_total     (power_total),
    .drain_step      (drain_step),
    .drain_lag       (drain_lag),
    .drain_step_slot (drain_step_slot),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data)
  );

endmodule
