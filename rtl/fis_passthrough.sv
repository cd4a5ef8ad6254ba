// Pass-through bus

module fis_passthrough (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_side,
  output logic [511:0] out_data,
  output logic [63:0]  out_side
);

  logic [575:0] west_q;
  logic [575:0] east_q;

  // Register near the west and east edges
  always_ff @(posedge clk) begin
    west_q <= {in_side, in_data};
    east_q <= west_q;
  end

  assign out_data = east_q[511:0];
  assign out_side = east_q[575:512];

endmodule
