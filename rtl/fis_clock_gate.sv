// Clock gate

module fis_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_mode,
  output logic gated_clk
);

  // Hold the gate open during reset so that every register behind it is reset
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
