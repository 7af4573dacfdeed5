module occasion_buffer #(
  parameter IDFT_ENGINES = 2
) (
  input                           clk,
  input                           reset,

  input                           in_valid,
  input                           in_copy,
  input                           in_first,
  input  [7:0]                    in_addr,
  input  [127:0]                  in_data,

  input                           read_copy,
  input  [1:0]                    read_pass,
  input                           ref_valid,
  input                           ref_first,
  input                           ref_zero,
  input  signed [15:0]            ref_cos,
  input  signed [15:0]            ref_sin,

  output                          sample_valid,
  output                          sample_first,
  output                          sample_zero,
  output signed [15:0]            sample_cos,
  output signed [15:0]            sample_sin,
  output [32*IDFT_ENGINES-1:0]    sample_data,

  output [40:0]                   energy_0,
  output [40:0]                   energy_1
);

  // input port
  reg         in_valid_q;
  reg         in_copy_q;
  reg         in_first_q;
  reg [7:0]   in_addr_q;
  reg [127:0] in_data_q;

  always @(posedge clk) begin
    if (reset)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      in_copy_q <= in_copy;
      in_first_q <= in_first;
      in_addr_q <= in_addr;
      in_data_q <= in_data;
    end
  end

  // read sequence, one step behind the reference
  reg [7:0] read_index;
  reg       read_enable_q;
  reg [7:0] read_address_q;
  reg       read_copy_q;
  reg [1:0] read_pass_q;

  wire [7:0] next_index = ref_first ? 8'd0 : read_index + 8'd1;

  always @(posedge clk) begin
    if (reset)
      read_index <= 8'd0;
    else if (ref_valid)
      read_index <= next_index;
  end

  always @(posedge clk) begin
    if (reset)
      read_enable_q <= 1'b0;
    else
      read_enable_q <= ref_valid && !ref_zero;
  end

  always @(posedge clk) begin
    read_address_q <= {next_index[0], next_index[1], next_index[2], next_index[3],
                       next_index[4], next_index[5], next_index[6], next_index[7]};
    if (ref_valid && ref_first) begin
      read_copy_q <= read_copy;
      read_pass_q <= read_pass;
    end
  end

  // macros
  wire       write_0 = in_valid_q && !in_copy_q;
  wire       write_1 = in_valid_q && in_copy_q;
  wire       read_0 = read_enable_q && !read_copy_q;
  wire       read_1 = read_enable_q && read_copy_q;
  wire [7:0] address_0 = write_0 ? in_addr_q : read_address_q;
  wire [7:0] address_1 = write_1 ? in_addr_q : read_address_q;
  // The checks start with the first reset of at least RESET_EDGES edges. A
  // random start state can hold the lane's own reset register low for an
  // edge or two, which leaves requests in the unreset root_gen and conj_mult
  // stages. A minimum core reset gives the lane 17 edges.
  localparam RESET_EDGES = 12;

  reg [3:0] reset_edges;
  reg       checking;

  initial begin
    reset_edges = 4'd0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (reset !== 1'b1)
      reset_edges <= 4'd0;
    else if (reset_edges != RESET_EDGES)
      reset_edges <= reset_edges + 4'd1;
    if (reset === 1'b1 && reset_edges == RESET_EDGES - 1)
      checking <= 1'b1;
  end

  // one access per copy and cycle
  always @(posedge clk) begin
    assert (!checking || reset || !(write_0 && read_0));
    assert (!checking || reset || !(write_1 && read_1));
  end

  wire [3:0] selected = (IDFT_ENGINES == 2) ? {{2{read_pass_q[0]}}, {2{~read_pass_q[0]}}}
                                            : (4'b0001 << read_pass_q);
  wire [31:0] word [0:7];

  sram_256x32 u_ram_0_0 (
    .clk        (clk),
    .enable     (write_0 || (read_0 && selected[0])),
    .write      (write_0),
    .address    (address_0),
    .write_data (in_data_q[31:0]),
    .read_data  (word[0])
  );

  sram_256x32 u_ram_0_1 (
    .clk        (clk),
    .enable     (write_0 || (read_0 && selected[1])),
    .write      (write_0),
    .address    (address_0),
    .write_data (in_data_q[63:32]),
    .read_data  (word[1])
  );

  sram_256x32 u_ram_0_2 (
    .clk        (clk),
    .enable     (write_0 || (read_0 && selected[2])),
    .write      (write_0),
    .address    (address_0),
    .write_data (in_data_q[95:64]),
    .read_data  (word[2])
  );

  sram_256x32 u_ram_0_3 (
    .clk        (clk),
    .enable     (write_0 || (read_0 && selected[3])),
    .write      (write_0),
    .address    (address_0),
    .write_data (in_data_q[127:96]),
    .read_data  (word[3])
  );

  sram_256x32 u_ram_1_0 (
    .clk        (clk),
    .enable     (write_1 || (read_1 && selected[0])),
    .write      (write_1),
    .address    (address_1),
    .write_data (in_data_q[31:0]),
    .read_data  (word[4])
  );

  sram_256x32 u_ram_1_1 (
    .clk        (clk),
    .enable     (write_1 || (read_1 && selected[1])),
    .write      (write_1),
    .address    (address_1),
    .write_data (in_data_q[63:32]),
    .read_data  (word[5])
  );

  sram_256x32 u_ram_1_2 (
    .clk        (clk),
    .enable     (write_1 || (read_1 && selected[2])),
    .write      (write_1),
    .address    (address_1),
    .write_data (in_data_q[95:64]),
    .read_data  (word[6])
  );

  sram_256x32 u_ram_1_3 (
    .clk        (clk),
    .enable     (write_1 || (read_1 && selected[3])),
    .write      (write_1),
    .address    (address_1),
    .write_data (in_data_q[127:96]),
    .read_data  (word[7])
  );

  // read data select, registered with the address and applied after the macros
  reg       select_copy;
  reg [1:0] select_pass;

  always @(posedge clk) begin
    select_copy <= read_copy_q;
    select_pass <= read_pass_q;
  end

  // The selected read data goes straight to the multipliers, which register it.
  genvar e;
  generate
    for (e = 0; e < IDFT_ENGINES; e = e + 1) begin : engine
      wire [1:0] antenna = (IDFT_ENGINES == 2) ? {select_pass[0], e[0]} : select_pass;

      assign sample_data[32*e+31:32*e] = word[{select_copy, antenna}];
    end
  endgenerate

  // reference delay to meet the read data
  reg               reference_valid [0:1];
  reg               reference_first [0:1];
  reg               reference_zero [0:1];
  reg signed [15:0] reference_cos [0:1];
  reg signed [15:0] reference_sin [0:1];

  always @(posedge clk) begin
    if (reset) begin
      reference_valid[0] <= 1'b0;
      reference_valid[1] <= 1'b0;
    end else begin
      reference_valid[0] <= ref_valid;
      reference_valid[1] <= reference_valid[0];
    end
  end

  always @(posedge clk) begin
    reference_first[0] <= ref_first;
    reference_zero[0] <= ref_zero;
    reference_cos[0] <= ref_cos;
    reference_sin[0] <= ref_sin;
    reference_first[1] <= reference_first[0];
    reference_zero[1] <= reference_zero[0];
    reference_cos[1] <= reference_cos[0];
    reference_sin[1] <= reference_sin[0];
  end

  assign sample_valid = reference_valid[1];
  assign sample_first = reference_first[1];
  assign sample_zero = reference_zero[1];
  assign sample_cos = reference_cos[1];
  assign sample_sin = reference_sin[1];

  // symbol energy
  // Each square is split at bit 8 into three byte products, so that no
  // stage holds more than an 8x8 multiply.
  reg        energy_valid [1:4];
  reg        energy_first [1:4];
  reg        energy_copy [1:4];
  reg [15:0] product_high [0:7];
  reg signed [16:0] product_cross [0:7];
  reg [15:0] product_low [0:7];
  reg [31:0] antenna_energy [0:3];
  reg [33:0] beat_energy;
  reg [20:0] energy_low [0:1];
  reg        energy_carry;
  reg [12:0] energy_upper;
  reg [19:0] energy_high [0:1];

  integer s;
  integer n;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 1; s < 5; s = s + 1)
        energy_valid[s] <= 1'b0;
    end else begin
      energy_valid[1] <= in_valid_q;
      for (s = 2; s < 5; s = s + 1)
        energy_valid[s] <= energy_valid[s-1];
    end
  end

  always @(posedge clk) begin
    energy_first[1] <= in_first_q;
    energy_copy[1] <= in_copy_q;
    for (s = 2; s < 5; s = s + 1) begin
      energy_first[s] <= energy_first[s-1];
      energy_copy[s] <= energy_copy[s-1];
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      product_high[n] <= $signed(in_data_q[16*n+15 -: 8]) * $signed(in_data_q[16*n+15 -: 8]);
      product_cross[n] <= $signed(in_data_q[16*n+15 -: 8]) * $signed({1'b0, in_data_q[16*n+7 -: 8]});
      product_low[n] <= in_data_q[16*n+7 -: 8] * in_data_q[16*n+7 -: 8];
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 4; n = n + 1) begin
      antenna_energy[n] <= {product_high[2*n], 16'd0}
                         + {{6{product_cross[2*n][16]}}, product_cross[2*n], 9'd0}
                         + {16'd0, product_low[2*n]}
                         + {product_high[2*n+1], 16'd0}
                         + {{6{product_cross[2*n+1][16]}}, product_cross[2*n+1], 9'd0}
                         + {16'd0, product_low[2*n+1]};
    end
  end

  always @(posedge clk) begin
    beat_energy <= {2'd0, antenna_energy[0]} + {2'd0, antenna_energy[1]}
                 + {2'd0, antenna_energy[2]} + {2'd0, antenna_energy[3]};
  end

  // 41-bit sum split at bit 21, the carry taken one stage later
  always @(posedge clk) begin
    if (energy_valid[3]) begin
      {energy_carry, energy_low[energy_copy[3]]} <= (energy_first[3] ? 22'd0 : {1'b0, energy_low[energy_copy[3]]})
                                                   + {1'b0, beat_energy[20:0]};
    end
    energy_upper <= beat_energy[33:21];
  end

  always @(posedge clk) begin
    if (energy_valid[4]) begin
      energy_high[energy_copy[4]] <= (energy_first[4] ? 20'd0 : energy_high[energy_copy[4]])
                                   + {7'd0, energy_upper} + {19'd0, energy_carry};
    end
  end

  assign energy_0 = {energy_high[0], energy_low[0]};
  assign energy_1 = {energy_high[1], energy_low[1]};

endmodule
