// Header input and credits

module fis_header_input
  import fis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         test_mode,
  input  logic         tables_ready,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic [15:0]  interval,
  input  logic         verdict_pop,
  input  logic         export_pop,
  input  logic         export_skip,
  output logic         header_valid,
  output header_t      header,
  output logic [15:0]  header_interval,
  output logic [31:0]  headers
);

  localparam logic [4:0] QUEUE_DEPTH = 5'd12;

  logic       accept;
  logic       header_clk;
  logic       ready_q;
  logic       ready_next;
  logic [4:0] verdict_credit_q;
  logic [4:0] export_credit_q;
  logic [4:0] verdict_credit_next;
  logic [4:0] export_credit_next;

  assign hdr_ready = ready_q & port_enable;
  assign accept = hdr_valid & hdr_ready;

  // Count queue entries plus headers in flight
  assign verdict_credit_next = verdict_credit_q + {4'd0, accept} - {4'd0, verdict_pop};
  assign export_credit_next = export_credit_q + {4'd0, accept} - {4'd0, export_pop} - {4'd0, export_skip};

  // A header accepted at the next edge must find room even if nothing is popped before it is
  // written, so ready is raised only while both counts stay below the depth after this edge.
  // At full rate a header is counted from its accepting edge to its pop nine edges later, so
  // the counts settle at 9 and ready stays high.
  assign ready_next = tables_ready & (verdict_credit_next < QUEUE_DEPTH) & (export_credit_next < QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      verdict_credit_q <= 5'd0;
      export_credit_q <= 5'd0;
      header_valid <= 1'b0;
      headers <= 32'd0;
    end else begin
      ready_q <= ready_next;
      verdict_credit_q <= verdict_credit_next;
      export_credit_q <= export_credit_next;
      header_valid <= accept;
      if (accept) begin
        headers <= headers + 32'd1;
      end
    end
  end

  // Load the header only when one is accepted
  fis_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (accept),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= hdr_data;
    header_interval <= interval;
  end

endmodule
