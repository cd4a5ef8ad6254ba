// Reset synchronizer

module fis_reset (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n,
  output logic port_enable
);

  logic sync_rst_n;
  logic rst_q;

  // Synchronize assertion and release
  fis_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (sync_rst_n)
  );

  // Delay the logic reset by one edge
  always_ff @(posedge clk) begin
    rst_q <= sync_rst_n;
  end

  assign rst_n = rst_q;

  // Close the ports one edge before the logic is reset
  assign port_enable = sync_rst_n & rst_q;

endmodule
