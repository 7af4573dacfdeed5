module profile_store (
  input             clk,
  input             reset,

  input             lag_valid,
  input             lag_first,
  input      [2:0]  lag_slot,
  input             lag_first_pass,
  output     [31:0] previous,
  input      [31:0] power_total,

  input             drain_step,
  input      [7:0]  drain_lag,
  input      [2:0]  drain_step_slot,
  output reg        drain_valid,
  output reg [31:0] drain_data
);

  // engine side tags
  reg       valid [1:4];
  reg       first [1:4];
  reg       odd [1:4];
  reg [7:0] lag;
  reg [2:0] slot [1:4];
  reg       load_previous [1:2];
  reg       zero_previous [1:2];

  wire [7:0] next_lag = lag_first ? 8'd0 : lag + 8'd1;

  integer s;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 1; s < 5; s = s + 1)
        valid[s] <= 1'b0;
      for (s = 1; s < 3; s = s + 1)
        load_previous[s] <= 1'b0;
    end else begin
      valid[1] <= lag_valid;
      load_previous[1] <= lag_valid && !next_lag[0];
      load_previous[2] <= load_previous[1];
      for (s = 2; s < 5; s = s + 1)
        valid[s] <= valid[s-1];
    end
  end

  always @(posedge clk) begin
    if (reset)
      lag <= 8'd0;
    else if (lag_valid)
      lag <= next_lag;
  end

  always @(posedge clk) begin
    first[1] <= lag_first;
    odd[1] <= next_lag[0];
    slot[1] <= lag_slot;
    zero_previous[1] <= lag_first_pass;
    zero_previous[2] <= zero_previous[1];
    for (s = 2; s < 5; s = s + 1) begin
      first[s] <= first[s-1];
      odd[s] <= odd[s-1];
      slot[s] <= slot[s-1];
    end
  end

  // Lags are read a word ahead at even lags and written back a word at odd
  // lags, so reads and writes of one pass fall on opposite cycles.
  reg [6:0] write_word;

  wire       engine_read = lag_valid && !lag_first_pass && !next_lag[0];
  wire [7:0] engine_read_address = {lag_slot[2], next_lag[7:1]};
  wire       engine_write = valid[4] && odd[4];
  wire [7:0] engine_write_address = {slot[4][2], write_word};
  wire       drain_read = drain_step && !drain_lag[0];
  wire [7:0] drain_address = {drain_step_slot[2], drain_lag[7:1]};

  always @(posedge clk) begin
    if (reset)
      write_word <= 7'd0;
    else if (valid[4] && first[4])
      write_word <= 7'd0;
    else if (engine_write)
      write_word <= write_word + 7'd1;
  end

  // macro pins, registered per pair
  // A drain into the pair that the engines use loses the macro to them; the
  // top keeps them apart by slot.
  reg [3:0]  pin_enable;
  reg [3:0]  pin_write;
  reg [7:0]  pin_address [0:3];
  reg [31:0] pin_even;
  reg [31:0] pin_odd;
  reg [31:0] even_hold;

  integer p;

  always @(posedge clk) begin
    if (reset) begin
      pin_enable <= 4'd0;
      pin_write <= 4'd0;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        pin_enable[p] <= (engine_read && (lag_slot[1:0] == p[1:0]))
                      || (engine_write && (slot[4][1:0] == p[1:0]))
                      || (drain_read && (drain_step_slot[1:0] == p[1:0]));
        pin_write[p] <= engine_write && (slot[4][1:0] == p[1:0]);
      end
    end
  end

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

  // one access per word-pair and cycle
  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      assert (!checking || reset || !(engine_read && (lag_slot[1:0] == p[1:0]) && engine_write && (slot[4][1:0] == p[1:0])));
      assert (!checking || reset || !(engine_read && (lag_slot[1:0] == p[1:0]) && drain_read && (drain_step_slot[1:0] == p[1:0])));
      assert (!checking || reset || !(engine_write && (slot[4][1:0] == p[1:0]) && drain_read && (drain_step_slot[1:0] == p[1:0])));
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (engine_write && (slot[4][1:0] == p[1:0]))
        pin_address[p] <= engine_write_address;
      else if (engine_read && (lag_slot[1:0] == p[1:0]))
        pin_address[p] <= engine_read_address;
      else
        pin_address[p] <= drain_address;
    end
  end

  always @(posedge clk) begin
    if (valid[4] && !odd[4])
      even_hold <= power_total;
    if (engine_write) begin
      pin_even <= even_hold;
      pin_odd <= power_total;
    end
  end

  wire [31:0] word_even [0:3];
  wire [31:0] word_odd [0:3];

  sram_256x32 u_ram_0_0 (
    .clk        (clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .address    (pin_address[0]),
    .write_data (pin_even),
    .read_data  (word_even[0])
  );

  sram_256x32 u_ram_0_1 (
    .clk        (clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .address    (pin_address[0]),
    .write_data (pin_odd),
    .read_data  (word_odd[0])
  );

  sram_256x32 u_ram_1_0 (
    .clk        (clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .address    (pin_address[1]),
    .write_data (pin_even),
    .read_data  (word_even[1])
  );

  sram_256x32 u_ram_1_1 (
    .clk        (clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .address    (pin_address[1]),
    .write_data (pin_odd),
    .read_data  (word_odd[1])
  );

  sram_256x32 u_ram_2_0 (
    .clk        (clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .address    (pin_address[2]),
    .write_data (pin_even),
    .read_data  (word_even[2])
  );

  sram_256x32 u_ram_2_1 (
    .clk        (clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .address    (pin_address[2]),
    .write_data (pin_odd),
    .read_data  (word_odd[2])
  );

  sram_256x32 u_ram_3_0 (
    .clk        (clk),
    .enable     (pin_enable[3]),
    .write      (pin_write[3]),
    .address    (pin_address[3]),
    .write_data (pin_even),
    .read_data  (word_even[3])
  );

  sram_256x32 u_ram_3_1 (
    .clk        (clk),
    .enable     (pin_enable[3]),
    .write      (pin_write[3]),
    .address    (pin_address[3]),
    .write_data (pin_odd),
    .read_data  (word_odd[3])
  );

  // earlier passes' value, zero in the first pass
  reg [31:0] previous_even;
  reg [31:0] previous_odd;
  reg [1:0]  read_pair;

  always @(posedge clk) begin
    read_pair <= slot[1][1:0];
    if (load_previous[2]) begin
      previous_even <= zero_previous[2] ? 32'd0 : word_even[read_pair];
      previous_odd <= zero_previous[2] ? 32'd0 : word_odd[read_pair];
    end
  end

  assign previous = odd[3] ? previous_odd : previous_even;

  // drain output, one lag a cycle
  reg        drain_pipe_valid [1:2];
  reg        drain_pipe_odd [1:2];
  reg [1:0]  drain_pair [1:2];
  reg [31:0] drain_odd_hold;

  always @(posedge clk) begin
    if (reset) begin
      drain_pipe_valid[1] <= 1'b0;
      drain_pipe_valid[2] <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      drain_pipe_valid[1] <= drain_step;
      drain_pipe_valid[2] <= drain_pipe_valid[1];
      drain_valid <= drain_pipe_valid[2];
    end
  end

  always @(posedge clk) begin
    drain_pipe_odd[1] <= drain_lag[0];
    drain_pipe_odd[2] <= drain_pipe_odd[1];
    drain_pair[1] <= drain_step_slot[1:0];
    drain_pair[2] <= drain_pair[1];
  end

  always @(posedge clk) begin
    if (!drain_pipe_odd[2])
      drain_odd_hold <= word_odd[drain_pair[2]];
    drain_data <= drain_pipe_odd[2] ? drain_odd_hold : word_even[drain_pair[2]];
  end

endmodule
