// APB registers

module fis_apb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // Byte lanes and the top write bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [15:0]  window,
  output logic [15:0]  drift,
  output logic [23:0]  threshold,
  output logic [12:0]  interval_length,
  output logic         clear_pending,
  input  logic         settings_load,
  input  logic         settings_done,
  input  logic         settings_clear,
  input  logic         init_done,
  input  logic [127:0] alarm_map,
  input  logic [31:0]  headers,
  input  logic [31:0]  exports,
  input  logic [15:0]  interval
);

  localparam logic [31:0] ID_VALUE = 32'h46495301;

  localparam logic [9:0] ID              = 10'h000;
  localparam logic [9:0] CTRL            = 10'h001;
  localparam logic [9:0] STATUS          = 10'h002;
  localparam logic [9:0] WINDOW          = 10'h004;
  localparam logic [9:0] CUSUM_DRIFT     = 10'h005;
  localparam logic [9:0] CUSUM_THRESHOLD = 10'h006;
  localparam logic [9:0] CUSUM_INTERVAL  = 10'h007;
  localparam logic [9:0] ALARM0          = 10'h008;
  localparam logic [9:0] ALARM1          = 10'h009;
  localparam logic [9:0] ALARM2          = 10'h00A;
  localparam logic [9:0] ALARM3          = 10'h00B;
  localparam logic [9:0] HEADERS         = 10'h00C;
  localparam logic [9:0] EXPORTS         = 10'h00D;
  localparam logic [9:0] INTERVAL        = 10'h00E;

  logic [9:0]  index;
  logic        access;
  logic        mapped;
  logic        writable;
  logic        write;
  logic        clear_write;
  logic        fresh_q;
  logic [31:0] read_word;

  assign index = paddr[11:2];
  assign pready = port_enable;
  assign access = psel & penable & port_enable;

  // Decode the register map
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_word = 32'd0;
    case (index)
      ID: begin
        read_word = ID_VALUE;
      end
      CTRL: begin
        writable = 1'b1;
        read_word = {31'd0, clear_pending};
      end
      STATUS: begin
        read_word = {31'd0, init_done};
      end
      WINDOW: begin
        writable = 1'b1;
        read_word = {16'd0, window};
      end
      CUSUM_DRIFT: begin
        writable = 1'b1;
        read_word = {16'd0, drift};
      end
      CUSUM_THRESHOLD: begin
        writable = 1'b1;
        read_word = {8'd0, threshold};
      end
      CUSUM_INTERVAL: begin
        writable = 1'b1;
        read_word = {19'd0, interval_length};
      end
      ALARM0: begin
        read_word = alarm_map[31:0];
      end
      ALARM1: begin
        read_word = alarm_map[63:32];
      end
      ALARM2: begin
        read_word = alarm_map[95:64];
      end
      ALARM3: begin
        read_word = alarm_map[127:96];
      end
      HEADERS: begin
        read_word = headers;
      end
      EXPORTS: begin
        read_word = exports;
      end
      INTERVAL: begin
        read_word = {16'd0, interval};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign prdata = (access & ~pwrite) ? read_word : 32'd0;
  assign pslverr = access & (~mapped | (pwrite & ~writable));
  assign write = access & pwrite & writable;
  assign clear_write = write & (index == CTRL) & pwdata[0];

  // Write the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 16'hFFFF;
      drift <= 16'h0040;
      threshold <= 24'h001000;
      interval_length <= 13'h03D1;
    end else if (write) begin
      case (index)
        WINDOW: begin
          window <= pwdata[15:0];
        end
        CUSUM_DRIFT: begin
          drift <= pwdata[15:0];
        end
        CUSUM_THRESHOLD: begin
          threshold <= pwdata[23:0];
        end
        CUSUM_INTERVAL: begin
          interval_length <= pwdata[12:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Drop the clear once a transfer that carried it is acknowledged. A clear written after
  // that word was taken is kept for the next transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      clear_pending <= clear_write | (clear_pending & ~(settings_done & settings_clear & ~fresh_q));
      fresh_q <= clear_write | (fresh_q & ~settings_load);
    end
  end

endmodule
