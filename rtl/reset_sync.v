module reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset
);

  wire reset_n_synced;

  // both edges pass the flops, since scan flops have no asynchronous reset
  sync_2ff u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_synced)
  );

  assign reset = test_mode ? !reset_n_in : !reset_n_synced;

endmodule
