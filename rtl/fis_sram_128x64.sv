// 128x64 register file

module fis_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Gate each port clock
  fis_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  fis_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
