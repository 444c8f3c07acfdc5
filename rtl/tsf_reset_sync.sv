// Reset synchronizer

module tsf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  // Assert at once, release after two clk edges
  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Give scan test the pin itself. An AND-OR instead of a multiplexer keeps the reset net free of
  // glitches, because released is already low whenever the pin is low, and test_mode low still
  // blocks the pin in service.
  assign rst_sync_n = released | (test_mode & rst_n);

endmodule
