module accumulator (
  input clk,
  input reset,
  input drain_go,
  input drain_carrier,
  input [2:0] drain_root,
  input [7:0] drain_offset,
  input drain_first,
  output weight_pop,
  input [23:0] weight,
  input combined_valid,
  input [33:0] combined_power,
  output drain_done,
  input search_read,
  input search_carrier,
  input [2:0] search_root,
  input [6:0] search_index,
  output search_data_valid,
  output [31:0] search_data_even,
  output [31:0] search_data_odd
);

  // job
  reg [2:0] job_root;
  reg job_first;
  reg [23:0] job_weight;
  reg [7:0] align_offset;
  reg access_carrier;
  reg drain_done_flag;

  assign weight_pop = drain_go;

  always @(posedge clk) begin
    if (drain_go) begin
      job_root <= drain_root;
      job_first <= drain_first;
      job_weight <= weight;
    end
  end

  // the offset returns to zero after the last write of a drain, so that
  // search reads pass the pair adders unchanged
  always @(posedge clk) begin
    if (reset) begin
      align_offset <= 8'd0;
    end else if (drain_go) begin
      align_offset <= drain_offset;
    end else if (drain_done_flag) begin
      align_offset <= 8'd0;
    end
  end

  always @(posedge clk) begin
    if (drain_go) begin
      access_carrier <= drain_carrier;
    end else if (search_read) begin
      access_carrier <= search_carrier;
    end
  end

  // beat pipeline
  // beat_valid[s] is set s edges after the beat is taken. The SRAM takes the
  // read at edge 2 and the write-back at edge 9.
  reg [7:0] beat_valid;
  reg [7:0] read_lag;
  reg [7:0] write_lag;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 8'd0;
    end else begin
      beat_valid <= {beat_valid[6:0], combined_valid};
    end
  end

  always @(posedge clk) begin
    if (drain_go) begin
      read_lag <= 8'd0;
    end else if (beat_valid[0]) begin
      read_lag <= read_lag + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (drain_go) begin
      write_lag <= 8'd0;
    end else if (beat_valid[7]) begin
      write_lag <= write_lag + 8'd1;
    end
  end

  // weighting
  // three 34x8 partial products, whose low bits are dropped once no later
  // addend can carry into v
  reg [33:0] power_in;
  reg [33:0] product_low;
  reg [41:0] product_middle;
  reg [41:0] product_high;
  reg [34:0] partial_high;
  reg [41:0] product_high_delayed;
  reg [31:0] value;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [41:0] low_product = {8'd0, power_in} * {34'd0, job_weight[7:0]};
  wire [42:0] partial_sum = {9'd0, product_low} + {1'b0, product_middle};
  wire [41:0] total_high = {7'd0, partial_high} + product_high_delayed;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (combined_valid) begin
      power_in <= combined_power;
    end
    if (beat_valid[0]) begin
      product_low <= low_product[41:8];
      product_middle <= {8'd0, power_in} * {34'd0, job_weight[15:8]};
      product_high <= {8'd0, power_in} * {34'd0, job_weight[23:16]};
    end
    if (beat_valid[1]) begin
      partial_high <= partial_sum[42:8];
      product_high_delayed <= product_high;
    end
    if (beat_valid[2]) begin
      value <= total_high[39:8];
    end
  end

  // access requests
  // lags read seven cycles apart differ in parity, so the read and the
  // write-back of one cycle always fall in different pairs. A first drain
  // reads nothing, and the read selection below then gives zero.
  wire read_parity = read_lag[0] ^ align_offset[0];
  wire write_parity = write_lag[0] ^ align_offset[0];
  wire access_half = search_read ? search_root[2] : job_root[2];
  wire [7:0] drain_read_request;
  wire [7:0] drain_write_request;
  wire [7:0] search_request;
  wire [7:0] pair_access;

  // The checks start at the first reset, since a random start state holds
  // requests from before it.
  reg checking;
  initial checking = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1)
      checking <= 1'b1;
  end

  // one access per pair and cycle
  always @(posedge clk) begin
    assert (!checking || reset || (drain_read_request & drain_write_request) == 8'd0);
    assert (!checking || reset || (drain_read_request & search_request) == 8'd0);
    assert (!checking || reset || (drain_write_request & search_request) == 8'd0);
  end

  reg [63:0] pair_lag;
  reg [7:0] pair_write;
  reg [15:0] bank_enable;
  reg [15:0] read_select;
  wire [63:0] pair_address;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : pair
      localparam integer GROUP = p / 2;
      localparam integer PARITY = p % 2;

      /* verilator lint_off UNUSEDSIGNAL */
      wire [7:0] aligned = pair_lag[8*p+7:8*p] + align_offset;
      /* verilator lint_on UNUSEDSIGNAL */

      assign drain_read_request[p] = beat_valid[0] & ~job_first & (job_root[1:0] == GROUP[1:0]) & (read_parity == PARITY[0]);
      assign drain_write_request[p] = beat_valid[7] & (job_root[1:0] == GROUP[1:0]) & (write_parity == PARITY[0]);
      assign search_request[p] = search_read & (search_root[1:0] == GROUP[1:0]);
      assign pair_access[p] = drain_read_request[p] | drain_write_request[p] | search_request[p];
      assign pair_address[8*p+7:8*p] = {access_carrier, aligned[7:1]};

      always @(posedge clk) begin
        if (search_request[p]) begin
          pair_lag[8*p+7:8*p] <= {search_index, PARITY[0]};
        end else if (drain_write_request[p]) begin
          pair_lag[8*p+7:8*p] <= write_lag;
        end else if (drain_read_request[p]) begin
          pair_lag[8*p+7:8*p] <= read_lag;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          pair_write[p] <= 1'b0;
          bank_enable[2*p] <= 1'b0;
          bank_enable[2*p+1] <= 1'b0;
          read_select[2*p] <= 1'b0;
          read_select[2*p+1] <= 1'b0;
        end else begin
          pair_write[p] <= drain_write_request[p];
          bank_enable[2*p] <= pair_access[p] & ~access_half;
          bank_enable[2*p+1] <= pair_access[p] & access_half;
          read_select[2*p] <= bank_enable[2*p] & ~pair_write[p];
          read_select[2*p+1] <= bank_enable[2*p+1] & ~pair_write[p];
        end
      end
    end
  endgenerate

  // accumulator banks
  // bank 2 * pair + half
  reg [31:0] write_data;
  wire [511:0] bank_data;

  sram_256x32 u_bank_0_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(pair_write[0]),
    .address(pair_address[7:0]),
    .write_data(write_data),
    .read_data(bank_data[31:0])
  );

  sram_256x32 u_bank_0_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(pair_write[0]),
    .address(pair_address[7:0]),
    .write_data(write_data),
    .read_data(bank_data[63:32])
  );

  sram_256x32 u_bank_1_0 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(pair_write[1]),
    .address(pair_address[15:8]),
    .write_data(write_data),
    .read_data(bank_data[95:64])
  );

  sram_256x32 u_bank_1_1 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(pair_write[1]),
    .address(pair_address[15:8]),
    .write_data(write_data),
    .read_data(bank_data[127:96])
  );

  sram_256x32 u_bank_2_0 (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(pair_write[2]),
    .address(pair_address[23:16]),
    .write_data(write_data),
    .read_data(bank_data[159:128])
  );

  sram_256x32 u_bank_2_1 (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(pair_write[2]),
    .address(pair_address[23:16]),
    .write_data(write_data),
    .read_data(bank_data[191:160])
  );

  sram_256x32 u_bank_3_0 (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(pair_write[3]),
    .address(pair_address[31:24]),
    .write_data(write_data),
    .read_data(bank_data[223:192])
  );

  sram_256x32 u_bank_3_1 (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(pair_write[3]),
    .address(pair_address[31:24]),
    .write_data(write_data),
    .read_data(bank_data[255:224])
  );

  sram_256x32 u_bank_4_0 (
    .clk(clk),
    .enable(bank_enable[8]),
    .write(pair_write[4]),
    .address(pair_address[39:32]),
    .write_data(write_data),
    .read_data(bank_data[287:256])
  );

  sram_256x32 u_bank_4_1 (
    .clk(clk),
    .enable(bank_enable[9]),
    .write(pair_write[4]),
    .address(pair_address[39:32]),
    .write_data(write_data),
    .read_data(bank_data[319:288])
  );

  sram_256x32 u_bank_5_0 (
    .clk(clk),
    .enable(bank_enable[10]),
    .write(pair_write[5]),
    .address(pair_address[47:40]),
    .write_data(write_data),
    .read_data(bank_data[351:320])
  );

  sram_256x32 u_bank_5_1 (
    .clk(clk),
    .enable(bank_enable[11]),
    .write(pair_write[5]),
    .address(pair_address[47:40]),
    .write_data(write_data),
    .read_data(bank_data[383:352])
  );

  sram_256x32 u_bank_6_0 (
    .clk(clk),
    .enable(bank_enable[12]),
    .write(pair_write[6]),
    .address(pair_address[55:48]),
    .write_data(write_data),
    .read_data(bank_data[415:384])
  );

  sram_256x32 u_bank_6_1 (
    .clk(clk),
    .enable(bank_enable[13]),
    .write(pair_write[6]),
    .address(pair_address[55:48]),
    .write_data(write_data),
    .read_data(bank_data[447:416])
  );

  sram_256x32 u_bank_7_0 (
    .clk(clk),
    .enable(bank_enable[14]),
    .write(pair_write[7]),
    .address(pair_address[63:56]),
    .write_data(write_data),
    .read_data(bank_data[479:448])
  );

  sram_256x32 u_bank_7_1 (
    .clk(clk),
    .enable(bank_enable[15]),
    .write(pair_write[7]),
    .address(pair_address[63:56]),
    .write_data(write_data),
    .read_data(bank_data[511:480])
  );

  // read selection
  reg [31:0] data_even;
  reg [31:0] data_odd;
  reg [1:0] search_stage;
  reg search_valid;
  reg [31:0] selected_even;
  reg [31:0] selected_odd;
  integer pair_index;

  // Each pair selects its half beside its own macros, so that one word per
  // pair crosses the spine to the read registers.
  (* keep *) wire [255:0] pair_read;

  generate
    for (p = 0; p < 8; p = p + 1) begin : pair_select
      assign pair_read[32*p +: 32] = (bank_data[64*p +: 32] & {32{read_select[2*p]}})
                                   | (bank_data[64*p+32 +: 32] & {32{read_select[2*p+1]}});
    end
  endgenerate

  always @(*) begin
    selected_even = 32'd0;
    selected_odd = 32'd0;
    for (pair_index = 0; pair_index < 8; pair_index = pair_index + 1) begin
      if (pair_index[0]) begin
        selected_odd = selected_odd | pair_read[32*pair_index +: 32];
      end else begin
        selected_even = selected_even | pair_read[32*pair_index +: 32];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      search_stage <= 2'd0;
      search_valid <= 1'b0;
    end else begin
      search_stage <= {search_stage[0], search_read};
      search_valid <= search_stage[1];
    end
  end

  always @(posedge clk) begin
    if (beat_valid[2] | search_stage[1]) begin
      data_even <= selected_even;
      data_odd <= selected_odd;
    end
  end

  assign search_data_valid = search_valid;
  assign search_data_even = data_even;
  assign search_data_odd = data_odd;

  // saturating update
  reg [31:0] update;
  reg [31:0] write_delay_first;
  reg [31:0] write_delay_second;
  reg [31:0] write_delay_third;

  wire [32:0] update_sum = {1'b0, data_even | data_odd} + {1'b0, value};

  always @(posedge clk) begin
    if (beat_valid[3]) begin
      update <= update_sum[32] ? 32'hffffffff : update_sum[31:0];
    end
  end

  // write-back delay
  // these stages only hold the loop at seven cycles, on which the pair
  // parities above depend
  always @(posedge clk) begin
    if (beat_valid[4]) begin
      write_delay_first <= update;
    end
    if (beat_valid[5]) begin
      write_delay_second <= write_delay_first;
    end
    if (beat_valid[6]) begin
      write_delay_third <= write_delay_second;
    end
    if (beat_valid[7]) begin
      write_data <= write_delay_third;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      drain_done_flag <= 1'b0;
    end else begin
      drain_done_flag <= beat_valid[7] & (write_lag == 8'd255);
    end
  end

  assign drain_done = drain_done_flag;

endmodule
