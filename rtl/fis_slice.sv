// Flow-inspection slice

module fis_slice
  import fis_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Headers
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,

  // Verdicts
  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [63:0]  vrd_data,

  // Export records
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [383:0] exp_data,

  // Pass-through
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_side,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched in the layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  localparam int SETTINGS_BITS = 70;
  localparam int STATUS_BITS = 209;
  localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = {1'b0, 13'h03D1, 24'h001000, 16'h0040, 16'hFFFF};

  // Core reset
  logic core_logic_rst_n;
  logic core_port_enable;

  fis_reset u_core_reset (
    .clk         (core_clk),
    .raw_rst_n   (core_rst_n),
    .rst_n       (core_logic_rst_n),
    .port_enable (core_port_enable)
  );

  // APB reset
  logic apb_logic_rst_n;
  logic apb_port_enable;

  fis_reset u_apb_reset (
    .clk         (apb_pclk),
    .raw_rst_n   (apb_presetn),
    .rst_n       (apb_logic_rst_n),
    .port_enable (apb_port_enable)
  );

  // Pass-through
  fis_passthrough u_passthrough (
    .clk      (core_clk),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

  // Core copy of the settings
  logic [SETTINGS_BITS-1:0] settings_apb;
  logic [SETTINGS_BITS-1:0] settings_held;
  logic [SETTINGS_BITS-1:0] settings_core;
  logic                     settings_request;
  logic                     settings_acknowledge;
  logic                     settings_load;
  logic                     settings_done;
  logic                     settings_updated;
  logic [15:0]              window;
  logic [15:0]              drift;
  logic [23:0]              threshold;
  logic [12:0]              interval_length;
  logic                     alarm_clear;

  assign window = settings_core[15:0];
  assign drift = settings_core[31:16];
  assign threshold = settings_core[55:32];
  assign interval_length = settings_core[68:56];
  assign alarm_clear = settings_updated & settings_core[69];

  // Header input
  header_t     header;
  logic        header_valid;
  logic [15:0] header_interval;
  logic [31:0] headers;
  logic        tables_ready;
  logic        verdict_pop;
  logic        export_pop;
  logic        export_skip;
  logic [15:0] interval;
  logic [3:0]  bank_init_done;
  logic        cusum_clear_done;

  assign tables_ready = (&bank_init_done) & cusum_clear_done;

  fis_header_input u_header_input (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .port_enable     (core_port_enable),
    .test_mode       (test_mode),
    .tables_ready    (tables_ready),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .interval        (interval),
    .verdict_pop     (verdict_pop),
    .export_pop      (export_pop),
    .export_skip     (export_skip),
    .header_valid    (header_valid),
    .header          (header),
    .header_interval (header_interval),
    .headers         (headers)
  );

  // Steering
  logic [3:0]  req_valid;
  request_t    req_data;
  logic [15:0] steer_tag;
  logic [1:0]  steer_bank;
  logic [6:0]  steer_set;
  logic [6:0]  steer_group;
  logic        count_valid;
  logic        count_up;
  logic        count_down;
  logic [15:0] count_interval;

  fis_steer u_steer (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .header_valid    (header_valid),
    .header          (header),
    .header_interval (header_interval),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .tag             (steer_tag),
    .bank            (steer_bank),
    .set             (steer_set),
    .group           (steer_group),
    .count_valid     (count_valid),
    .count_up        (count_up),
    .count_down      (count_down),
    .count_interval  (count_interval)
  );

  // Banks
  logic [3:0]             rsp_valid;
  logic [3:0][8:0]        rsp_verdict;
  logic [3:0]             rsp_exp_valid;
  logic [3:0][383:0]      rsp_exp_data;

  fis_bank u_bank0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_logic_rst_n),
    .req_valid     (req_valid[0]),
    .req_data      (req_data),
    .cfg_window    (window),
    .init_done     (bank_init_done[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_verdict   (rsp_verdict[0]),
    .rsp_exp_valid (rsp_exp_valid[0]),
    .rsp_exp_data  (rsp_exp_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  fis_bank u_bank1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_logic_rst_n),
    .req_valid     (req_valid[1]),
    .req_data      (req_data),
    .cfg_window    (window),
    .init_done     (bank_init_done[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_verdict   (rsp_verdict[1]),
    .rsp_exp_valid (rsp_exp_valid[1]),
    .rsp_exp_data  (rsp_exp_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  fis_bank u_bank2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_logic_rst_n),
    .req_valid     (req_valid[2]),
    .req_data      (req_data),
    .cfg_window    (window),
    .init_done     (bank_init_done[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_verdict   (rsp_verdict[2]),
    .rsp_exp_valid (rsp_exp_valid[2]),
    .rsp_exp_data  (rsp_exp_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  fis_bank u_bank3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_logic_rst_n),
    .req_valid     (req_valid[3]),
    .req_data      (req_data),
    .cfg_window    (window),
    .init_done     (bank_init_done[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_verdict   (rsp_verdict[3]),
    .rsp_exp_valid (rsp_exp_valid[3]),
    .rsp_exp_data  (rsp_exp_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // Top chains are stitched in the layout
  assign scan_out[47:32] = 16'd0;

  // CUSUM detector
  logic [127:0] alarm_map;

  fis_cusum u_cusum (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .test_mode       (test_mode),
    .hdr_ready       (hdr_ready),
    .count_valid     (count_valid),
    .count_up        (count_up),
    .count_down      (count_down),
    .count_group     (steer_group),
    .count_interval  (count_interval),
    .drift           (drift),
    .threshold       (threshold),
    .interval_length (interval_length),
    .alarm_clear     (alarm_clear),
    .interval        (interval),
    .alarm_map       (alarm_map),
    .clear_done      (cusum_clear_done)
  );

  // Merge
  logic         merge_valid;
  logic [42:0]  merge_verdict;
  logic         merge_export_valid;
  logic [383:0] merge_export;

  fis_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .tag           (steer_tag),
    .bank          (steer_bank),
    .set           (steer_set),
    .group         (steer_group),
    .rsp_valid     (rsp_valid),
    .rsp_verdict   (rsp_verdict),
    .rsp_exp_valid (rsp_exp_valid),
    .rsp_exp_data  (rsp_exp_data),
    .alarm_map     (alarm_map),
    .verdict_valid (merge_valid),
    .verdict       (merge_verdict),
    .export_valid  (merge_export_valid),
    .export_data   (merge_export)
  );

  assign export_skip = merge_valid & ~merge_export_valid;

  // Verdict queue
  logic [42:0] verdict_out;

  fis_queue #(.WIDTH(43)) u_verdict_queue (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .port_enable (core_port_enable),
    .test_mode   (test_mode),
    .write_valid (merge_valid),
    .write_data  (merge_verdict),
    .out_valid   (vrd_valid),
    .out_ready   (vrd_ready),
    .out_data    (verdict_out),
    .pop         (verdict_pop)
  );

  // Zero the unused top of the verdict word
  assign vrd_data = {21'd0, verdict_out};

  // Export queue
  fis_queue #(.WIDTH(384)) u_export_queue (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .port_enable (core_port_enable),
    .test_mode   (test_mode),
    .write_valid (merge_export_valid),
    .write_data  (merge_export),
    .out_valid   (exp_valid),
    .out_ready   (exp_ready),
    .out_data    (exp_data),
    .pop         (export_pop)
  );

  // Count export transfers
  logic [31:0] exports;

  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      exports <= 32'd0;
    end else if (export_pop) begin
      exports <= exports + 32'd1;
    end
  end

  // Settings from the APB domain
  fis_cdc_send #(.WIDTH(SETTINGS_BITS)) u_settings_send (
    .clk         (apb_pclk),
    .rst_n       (apb_logic_rst_n),
    .data        (settings_apb),
    .held        (settings_held),
    .request     (settings_request),
    .acknowledge (settings_acknowledge),
    .load        (settings_load),
    .done        (settings_done)
  );

  fis_cdc_receive #(.WIDTH(SETTINGS_BITS), .RESET_VALUE(SETTINGS_RESET)) u_settings_receive (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .test_mode   (test_mode),
    .request     (settings_request),
    .held        (settings_held),
    .acknowledge (settings_acknowledge),
    .data        (settings_core),
    .updated     (settings_updated)
  );

  // Status to the APB domain, the map, counters and interval taken in one cycle
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_held;
  logic [STATUS_BITS-1:0] status_apb;
  logic                   status_request;
  logic                   status_acknowledge;
  logic                   status_updated;

  assign status_core = {tables_ready, interval, exports, headers, alarm_map};

  // The quiet time covers two APB cycles after a short core reset
  /* verilator lint_off PINCONNECTEMPTY */
  fis_cdc_send #(.WIDTH(STATUS_BITS), .QUIET_CYCLES(32)) u_status_send (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .data        (status_core),
    .held        (status_held),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .load        (),
    .done        ()
  );

  fis_cdc_receive #(.WIDTH(STATUS_BITS)) u_status_receive (
    .clk         (apb_pclk),
    .rst_n       (apb_logic_rst_n),
    .test_mode   (test_mode),
    .request     (status_request),
    .held        (status_held),
    .acknowledge (status_acknowledge),
    .data        (status_apb),
    .updated     (status_updated)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // APB slave and settings
  logic [15:0] apb_window;
  logic [15:0] apb_drift;
  logic [23:0] apb_threshold;
  logic [12:0] apb_interval_length;
  logic        apb_clear_pending;

  assign settings_apb = {apb_clear_pending, apb_interval_length, apb_threshold, apb_drift, apb_window};

  fis_apb u_apb (
    .clk             (apb_pclk),
    .rst_n           (apb_logic_rst_n),
    .port_enable     (apb_port_enable),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .window          (apb_window),
    .drift           (apb_drift),
    .threshold       (apb_threshold),
    .interval_length (apb_interval_length),
    .clear_pending   (apb_clear_pending),
    .settings_load   (settings_load),
    .settings_done   (settings_done),
    .settings_clear  (settings_held[69]),
    .status_updated  (status_updated),
    .init_done       (status_apb[208]),
    .alarm_map       (status_apb[127:0]),
    .headers         (status_apb[159:128]),
    .exports         (status_apb[191:160]),
    .interval        (status_apb[207:192])
  );

endmodule
