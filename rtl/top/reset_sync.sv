// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  // Assert at once and release on the second clock edge
  sync_cell u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(sync_rst_n)
  );

endmodule
