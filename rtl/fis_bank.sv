// Flow-cache bank

module fis_bank
  import fis_pkg::*;
#(
  parameter int WAYS = BANK_WAYS
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Request
  input  logic                   req_valid,
  input  logic [REQ_BITS-1:0]    req_data,

  // Control
  input  logic [15:0]            cfg_window,
  output logic                   init_done,

  // Result
  output logic                   rsp_valid,
  output logic [RSP_BITS-1:0]    rsp_verdict,
  output logic                   rsp_exp_valid,
  output logic [EXPORT_BITS-1:0] rsp_exp_data,

  // Test
  // Scan chains are stitched in the layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  logic                               clear_enable;
  logic [SET_BITS-1:0]                clear_set;

  logic                               input_valid;
  request_t                           input_request;
  logic [15:0]                        input_window;

  logic                               read_valid;
  request_t                           read_request;
  logic [15:0]                        read_window;
  logic [WAYS-1:0][EXPORT_BITS-1:0]   memory_record;

  logic                               decide_valid;
  request_t                           decide_request;
  logic [15:0]                        decide_window;
  logic                               decide_legal;
  logic                               decide_hit;
  logic [1:0]                         decide_way;
  logic                               decide_writes;
  logic                               decide_forward;
  logic [EXPORT_BITS-1:0]             decide_record;

  logic [WAYS-1:0]                    write_enable;
  logic [SET_BITS-1:0]                write_set;
  logic [EXPORT_BITS-1:0]             write_record;

  logic                               result_valid;
  result_t                            result;
  logic                               result_export;
  logic [EXPORT_BITS-1:0]             result_record;

  assign scan_out = '0;

  // Clear the table after reset
  fis_bank_clear u_clear (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear_enable (clear_enable),
    .clear_set    (clear_set),
    .init_done    (init_done)
  );

  // Register the request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      input_valid <= req_valid && init_done;
      read_valid  <= input_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_request <= request_t'(req_data);
    input_window  <= cfg_window;
    read_request  <= input_request;
    read_window   <= input_window;
  end

  // Flow table
  // Each way holds its key, state and counter words in two macros each.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    fis_sram_128x64 u_key_low (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .read_enable   (input_valid),
      .read_address  (input_request.set),
      .read_data     (memory_record[w][63:0]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_data    (write_record[63:0])
    );

    fis_sram_128x64 u_key_high (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .read_enable   (input_valid),
      .read_address  (input_request.set),
      .read_data     (memory_record[w][127:64]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_data    (write_record[127:64])
    );

    fis_sram_128x64 u_state_low (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .read_enable   (input_valid),
      .read_address  (input_request.set),
      .read_data     (memory_record[w][191:128]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_data    (write_record[191:128])
    );

    fis_sram_128x64 u_state_high (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .read_enable   (input_valid),
      .read_address  (input_request.set),
      .read_data     (memory_record[w][255:192]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_data    (write_record[255:192])
    );

    fis_sram_128x64 u_count_low (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .read_enable   (input_valid),
      .read_address  (input_request.set),
      .read_data     (memory_record[w][319:256]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_data    (write_record[319:256])
    );

    fis_sram_128x64 u_count_high (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .read_enable   (input_valid),
      .read_address  (input_request.set),
      .read_data     (memory_record[w][383:320]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_data    (write_record[383:320])
    );
  end

  // Compare and select
  fis_bank_compare #(
    .WAYS (WAYS)
  ) u_compare (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .read_valid     (read_valid),
    .read_request   (read_request),
    .read_window    (read_window),
    .memory_record  (memory_record),
    .write_enable   (write_enable),
    .write_set      (write_set),
    .write_record   (write_record),
    .decide_valid   (decide_valid),
    .decide_request (decide_request),
    .decide_window  (decide_window),
    .decide_legal   (decide_legal),
    .decide_hit     (decide_hit),
    .decide_way     (decide_way),
    .decide_writes  (decide_writes),
    .decide_forward (decide_forward),
    .decide_record  (decide_record)
  );

  // Update
  fis_bank_update #(
    .WAYS (WAYS)
  ) u_update (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear_enable   (clear_enable),
    .clear_set      (clear_set),
    .decide_valid   (decide_valid),
    .decide_request (decide_request),
    .decide_window  (decide_window),
    .decide_legal   (decide_legal),
    .decide_hit     (decide_hit),
    .decide_way     (decide_way),
    .decide_writes  (decide_writes),
    .decide_forward (decide_forward),
    .decide_record  (decide_record),
    .write_enable   (write_enable),
    .write_set      (write_set),
    .write_record   (write_record),
    .result_valid   (result_valid),
    .result         (result),
    .result_export  (result_export),
    .result_record  (result_record)
  );

  // Register the result
  // Results are zero while no result is valid, so that the top can OR the banks.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !result_valid) begin
      rsp_valid     <= 1'b0;
      rsp_verdict   <= '0;
      rsp_exp_valid <= 1'b0;
      rsp_exp_data  <= '0;
    end else begin
      rsp_valid     <= 1'b1;
      rsp_verdict   <= result;
      rsp_exp_valid <= result_export;
      rsp_exp_data  <= result_record;
    end
  end

endmodule
