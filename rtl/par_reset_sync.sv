// Reset synchronizer

module par_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic rst_n
);

  logic synced_n;

  // Sample the pin in this domain
  par_sync u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (synced_n)
  );

  // Let the pin through in test mode so that scan controls every reset
  assign rst_n = test_mode ? reset_pin_n : synced_n;

endmodule
