module ahb_regs (
  input          hclk,
  input          hresetn,
  input          hsel,
  input  [11:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input          hready,
  input  [31:0]  hwdata,
  output [31:0]  hrdata,
  output         hreadyout,
  output         hresp,
  output         irq,
  output [183:0] cfg_vector_0,
  output [183:0] cfg_vector_1,
  output [1:0]   cfg_commit,
  input  [1:0]   cfg_pending,
  input          status_load,
  input  [25:0]  status_data,
  input          core_in_reset
);

  localparam [31:0] ID_VALUE = 32'h4D505243;

  localparam [2:0] INDEX_ID = 3'd0;
  localparam [2:0] INDEX_COMMIT = 3'd1;
  localparam [2:0] INDEX_STATUS = 3'd2;
  localparam [2:0] INDEX_IRQ_STATUS = 3'd3;
  localparam [2:0] INDEX_IRQ_ENABLE = 3'd4;
  localparam [2:0] INDEX_COUNTS = 3'd5;
  localparam [2:0] INDEX_REVISION = 3'd6;

  localparam [7:0] METAL_REVISION = 8'd0;

  localparam [2:0] INDEX_CONFIG = 3'd0;
  localparam [2:0] INDEX_THRESHOLD = 3'd1;
  localparam [2:0] INDEX_ROOT_0_3 = 3'd2;
  localparam [2:0] INDEX_ROOT_4_7 = 3'd3;
  localparam [2:0] INDEX_OFFSET_0_3 = 3'd4;
  localparam [2:0] INDEX_OFFSET_4_7 = 3'd5;

  reg        data_write;
  reg        data_read;
  reg        data_global;
  reg        data_carrier_space;
  reg        data_carrier;
  reg [2:0]  data_index;
  reg        error_first;
  reg        error_second;

  reg [23:0] config_reg [0:1];
  reg [31:0] threshold [0:1];
  reg [31:0] root_0_3 [0:1];
  reg [31:0] root_4_7 [0:1];
  reg [31:0] offset_0_3 [0:1];
  reg [31:0] offset_4_7 [0:1];

  reg [2:0]  irq_status;
  reg [2:0]  irq_enable;
  reg        status_valid;
  reg [1:0]  busy;
  reg [23:0] counts;

  reg [31:0] read_value;

  integer c;

  // address phase
  wire access = hsel & htrans[1] & hready;
  wire word_size = hsize == 3'b010;
  wire address_global = haddr[11:5] == 7'd0;
  wire address_carrier_space = haddr[11:7] == 5'b00010 && !haddr[5];
  wire address_carrier = haddr[6];
  wire carrier_register = address_carrier_space && !(haddr[4] && haddr[3]);

  // a COMMIT in its data phase already locks the carrier for the transfer behind it
  wire commit_write = data_write && data_global && data_index == INDEX_COMMIT;
  wire [1:0] locked = cfg_pending | ({2{commit_write}} & hwdata[1:0]);

  wire refuse = access && (!word_size || (hwrite && carrier_register && locked[address_carrier]));

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= access && hwrite && !refuse;
      data_read <= access && !hwrite && !refuse;
      error_first <= refuse;
      error_second <= error_first;
    end
  end

  always @(posedge hclk) begin
    data_global <= address_global;
    data_carrier_space <= address_carrier_space;
    data_carrier <= address_carrier;
    data_index <= haddr[4:2];
  end

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // carrier registers
  wire carrier_write = data_write && data_carrier_space;

  always @(posedge hclk) begin
    if (!hresetn) begin
      for (c = 0; c < 2; c = c + 1) begin
        config_reg[c] <= 24'h104001;
        threshold[c] <= 32'h00000800;
        root_0_3[c] <= 32'h01010101;
        root_4_7[c] <= 32'h01010101;
        offset_0_3[c] <= 32'h00000000;
        offset_4_7[c] <= 32'h00000000;
      end
    end else if (carrier_write) begin
      case (data_index)
        INDEX_CONFIG: config_reg[data_carrier] <= hwdata[23:0];
        INDEX_THRESHOLD: threshold[data_carrier] <= hwdata;
        INDEX_ROOT_0_3: root_0_3[data_carrier] <= hwdata;
        INDEX_ROOT_4_7: root_4_7[data_carrier] <= hwdata;
        INDEX_OFFSET_0_3: offset_0_3[data_carrier] <= hwdata;
        INDEX_OFFSET_4_7: offset_4_7[data_carrier] <= hwdata;
        default: ;
      endcase
    end
  end

  assign cfg_vector_0 = {offset_4_7[0], offset_0_3[0], root_4_7[0], root_0_3[0], threshold[0], config_reg[0]};
  assign cfg_vector_1 = {offset_4_7[1], offset_0_3[1], root_4_7[1], root_0_3[1], threshold[1], config_reg[1]};

  assign cfg_commit = {2{commit_write}} & hwdata[1:0];

  // status from the core
  wire [2:0] count_changed;
  assign count_changed[0] = status_data[9:2] != counts[7:0];
  assign count_changed[1] = status_data[17:10] != counts[15:8];
  assign count_changed[2] = status_data[25:18] != counts[23:16];

  // the first status after a reset of either side is a baseline and raises no interrupt
  wire [2:0] irq_set = {3{status_load && status_valid}} & count_changed;

  always @(posedge hclk) begin
    if (!hresetn) begin
      status_valid <= 1'b0;
      counts <= 24'd0;
    end else begin
      if (core_in_reset) begin
        status_valid <= 1'b0;
      end else if (status_load) begin
        status_valid <= 1'b1;
      end
      if (status_load) begin
        counts <= status_data[25:2];
      end
    end
  end

  always @(posedge hclk) begin
    if (status_load) begin
      busy <= status_data[1:0];
    end
  end

  // interrupts
  wire irq_status_write = data_write && data_global && data_index == INDEX_IRQ_STATUS;
  wire irq_enable_write = data_write && data_global && data_index == INDEX_IRQ_ENABLE;
  wire [2:0] irq_clear = {3{irq_status_write}} & hwdata[2:0];

  always @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (irq_enable_write) begin
        irq_enable <= hwdata[2:0];
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // metal revision, one tie cell a bit
  wire [7:0] revision;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : revision_bit
      metal_tie #(
        .VALUE (METAL_REVISION[b])
      ) u_tie (
        .value (revision[b])
      );
    end
  endgenerate

  // read data
  wire [1:0] busy_read = status_valid ? busy : 2'b11;

  always @(*) begin
    read_value = 32'd0;
    if (data_global) begin
      case (data_index)
        INDEX_ID: read_value = ID_VALUE;
        INDEX_STATUS: read_value = {27'd0, status_valid, cfg_pending, busy_read};
        INDEX_IRQ_STATUS: read_value = {29'd0, irq_status};
        INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
        INDEX_COUNTS: read_value = {8'd0, counts};
        INDEX_REVISION: read_value = {24'd0, revision};
        default: read_value = 32'd0;
      endcase
    end else if (data_carrier_space) begin
      case (data_index)
        INDEX_CONFIG: read_value = {8'd0, config_reg[data_carrier]};
        INDEX_THRESHOLD: read_value = threshold[data_carrier];
        INDEX_ROOT_0_3: read_value = root_0_3[data_carrier];
        INDEX_ROOT_4_7: read_value = root_4_7[data_carrier];
        INDEX_OFFSET_0_3: read_value = offset_0_3[data_carrier];
        INDEX_OFFSET_4_7: read_value = offset_4_7[data_carrier];
        default: read_value = 32'd0;
      endcase
    end
  end

  assign hrdata = data_read ? read_value : 32'd0;

endmodule
