// Output queue

module fis_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             test_mode,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pop
);

  // The head register is one of the twelve entries
  localparam int SLOTS = 11;
  localparam logic [3:0] LAST_SLOT = 4'd10;

  logic                       head_valid_q;
  logic [WIDTH-1:0]           head_q;
  logic                       head_clk;
  logic                       head_free;
  logic                       take_slot;
  logic                       write_head;
  logic                       write_slot;
  logic [3:0]                 count_q;
  logic [3:0]                 read_q;
  logic [3:0]                 write_q;
  logic [SLOTS-1:0][WIDTH-1:0] slot_data;
  logic [WIDTH-1:0]           oldest;

  assign out_valid = head_valid_q & port_enable;
  assign out_data = head_q & {WIDTH{out_valid}};
  assign pop = out_valid & out_ready;

  // Refill the head from the oldest slot, else from the write
  assign head_free = ~head_valid_q | pop;
  assign take_slot = head_free & (count_q != 4'd0);
  assign write_head = head_free & (count_q == 4'd0) & write_valid;
  assign write_slot = write_valid & ~write_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      count_q <= 4'd0;
      read_q <= 4'd0;
      write_q <= 4'd0;
    end else begin
      head_valid_q <= ~head_free | take_slot | write_head;
      count_q <= count_q + {3'd0, write_slot} - {3'd0, take_slot};
      if (take_slot) begin
        read_q <= (read_q == LAST_SLOT) ? 4'd0 : read_q + 4'd1;
      end
      if (write_slot) begin
        write_q <= (write_q == LAST_SLOT) ? 4'd0 : write_q + 4'd1;
      end
    end
  end

  fis_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (take_slot | write_head),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  // Select the oldest slot
  always_comb begin
    oldest = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_q == 4'(i)) begin
        oldest = oldest | slot_data[i];
      end
    end
  end

  // Pick the source from the count alone, so the late pop only reaches the gate
  always_ff @(posedge head_clk) begin
    head_q <= (count_q != 4'd0) ? oldest : write_data;
  end

  // Store behind the head, one clock gate per slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data_q;

    fis_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot & (write_q == 4'(i))),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= write_data;
    end

    assign slot_data[i] = data_q;
  end

endmodule
