module cfg_cdc (
  input          hclk,
  input          hresetn,
  input  [183:0] cfg_vector_0,
  input  [183:0] cfg_vector_1,
  input  [1:0]   cfg_commit,
  output [1:0]   cfg_pending,
  output         status_load,
  output [25:0]  status_data,
  output         core_in_reset,
  input          core_clk,
  input          core_reset,
  output [1:0]   core_cfg_request,
  output [183:0] core_cfg_data_0,
  output [183:0] core_cfg_data_1,
  input  [1:0]   core_cfg_take,
  input  [25:0]  core_status
);

  reg [1:0]   settle;
  reg [1:0]   commit;
  reg [1:0]   resend;
  reg [1:0]   loading;
  reg [1:0]   request;
  reg [183:0] shadow_0;
  reg [183:0] shadow_1;
  reg         status_ack;

  reg [1:0]   take_held;
  reg [1:0]   armed;
  reg         status_request;
  reg [25:0]  status_hold;

  wire [1:0]  take_synced;
  wire        status_request_synced;
  wire        core_reset_synced;
  wire [1:0]  request_synced;
  wire        status_ack_synced;

  // synchronizers into hclk
  sync_2ff #(.WIDTH(2)) take_fabric_sync (
    .clk (hclk),
    .d   (take_held),
    .q   (take_synced)
  );

  sync_2ff status_fabric_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  sync_2ff reset_fabric_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_synced)
  );

  // synchronizers into core_clk
  sync_2ff #(.WIDTH(2)) request_core_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  sync_2ff status_core_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_synced)
  );

  // settle after hresetn
  // a request cut by hresetn can still be taken for three core cycles, and
  // that acknowledge shows at the synchronizer output up to three hclk edges
  // after the reset, so nothing starts or is captured before then
  always @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  wire ready = settle[1] && !core_reset_synced;

  // configuration, fabric side
  wire [1:0] pending = commit | resend;
  wire [1:0] start = pending & ~loading & ~request & ~take_synced & {2{ready}};
  wire [1:0] taken = request & take_synced;

  always @(posedge hclk) begin
    if (!hresetn) begin
      commit <= 2'b00;
      loading <= 2'b00;
      request <= 2'b00;
    end else begin
      commit <= (commit | cfg_commit) & ~taken;
      loading <= start;
      request <= ((request & ~taken) | (loading & ~take_synced)) & {2{!core_reset_synced}};
    end
  end

  // hresetn leaves the resend alone, so a core reset that ends inside a
  // longer hresetn still gets both configurations sent
  always @(posedge hclk) begin
    if (core_reset_synced) begin
      resend <= 2'b11;
    end else begin
      resend <= resend & ~taken;
    end
  end

  // shadow copies, held from the load until the next start
  always @(posedge hclk) begin
    if (start[0]) begin
      shadow_0 <= cfg_vector_0;
    end
    if (start[1]) begin
      shadow_1 <= cfg_vector_1;
    end
  end

  assign cfg_pending = pending;
  assign core_in_reset = core_reset_synced;

  // configuration, core side
  // after a core reset a request is served only once it has been seen low,
  // so a request abandoned at that reset is never taken
  always @(posedge core_clk) begin
    if (core_reset) begin
      take_held <= 2'b00;
      armed <= 2'b00;
    end else begin
      take_held <= core_cfg_take | (take_held & request_synced);
      armed <= armed | ~request_synced;
    end
  end

  assign core_cfg_request = request_synced & armed & ~take_held;
  assign core_cfg_data_0 = shadow_0;
  assign core_cfg_data_1 = shadow_1;

  // status, core side
  wire status_start = !status_request && !status_ack_synced && !core_reset;

  always @(posedge core_clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_synced) begin
      status_request <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (status_start) begin
      status_hold <= core_status;
    end
  end

  // status, fabric side
  assign status_load = status_request_synced && !status_ack && settle[1];
  assign status_data = status_hold;

  always @(posedge hclk) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (!status_request_synced) begin
      status_ack <= 1'b0;
    end
  end

endmodule
