// Handshake receiver

module fis_cdc_receive #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             request,
  input  logic [WIDTH-1:0] held,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data,
  output logic             updated
);

  logic request_sync;
  logic load;
  logic data_clk;

  fis_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Capture on a new request and acknowledge it
  assign load = request_sync & ~acknowledge;

  // Flag the cycle in which the new word is in the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      updated <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      updated <= load;
    end
  end

  fis_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
    end else begin
      data <= held;
    end
  end

endmodule
