// Handshake sender

module fis_cdc_send #(
  parameter int WIDTH = 8,
  parameter int QUIET_CYCLES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] held,
  output logic             request,
  input  logic             acknowledge,
  output logic             load,
  output logic             done
);

  logic       acknowledge_sync;
  logic [5:0] quiet_q;
  logic       quiet_over;

  fis_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Hold the request low for a while after reset. A reset shorter than the receiver's
  // synchronizer could otherwise change the word while the receiver still sees the old request.
  assign quiet_over = (quiet_q == 6'(QUIET_CYCLES));

  // Start a transfer only once the previous acknowledge has fallen
  assign load = quiet_over & ~request & ~acknowledge_sync;
  assign done = request & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 6'd0;
      request <= 1'b0;
    end else begin
      if (!quiet_over) begin
        quiet_q <= quiet_q + 6'd1;
      end
      if (load) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
    end
  end

  // Keep the word stable while the request is up
  // A clock gate would open during reset and change the word while the other side may still
  // see the request high, so the word uses an enable instead.
  always_ff @(posedge clk) begin
    if (load) begin
      held <= data;
    end
  end

endmodule
