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

  // functional and test terms
  (* keep *) wire functional_reset;
  (* keep *) wire test_reset;

  assign functional_reset = !reset_n_synced && !test_mode;
  assign test_reset = !reset_n_in && test_mode;
  assign reset = functional_reset || test_reset;

endmodule
