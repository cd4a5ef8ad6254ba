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
  input  logic         status_updated,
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
  logic        status_register;
  logic        status_seen_q;
  logic        status_fresh_q;
  logic [4:0]  status_idle_q;
  logic        status_down;
  logic        status_wait;

  localparam logic [4:0] STATUS_IDLE_LIMIT = 5'd20;

  assign index = paddr[11:2];
  assign access = psel & penable & port_enable;

  // Track the status copy. The first word after an APB reset may have been held
  // through the reset, so the copy is fresh from the second word on. With no word
  // for 20 cycles the core domain is taken as down and the copy reads as reset.
  assign status_down = (status_idle_q == STATUS_IDLE_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_seen_q <= 1'b0;
      status_fresh_q <= 1'b0;
      status_idle_q <= 5'd0;
    end else if (status_updated) begin
      status_seen_q <= 1'b1;
      status_fresh_q <= status_fresh_q | status_seen_q;
      status_idle_q <= 5'd0;
    end else if (!status_down) begin
      status_idle_q <= status_idle_q + 5'd1;
    end
  end

  // Hold a status read until the copy is fresh or the core domain is down
  assign status_wait = psel & penable & ~pwrite & status_register & ~status_fresh_q & ~status_down;
  assign pready = port_enable & ~status_wait;

  // Decode the register map
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    status_register = 1'b0;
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
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : {31'd0, init_done};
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
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : alarm_map[31:0];
      end
      ALARM1: begin
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : alarm_map[63:32];
      end
      ALARM2: begin
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : alarm_map[95:64];
      end
      ALARM3: begin
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : alarm_map[127:96];
      end
      HEADERS: begin
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : headers;
      end
      EXPORTS: begin
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : exports;
      end
      INTERVAL: begin
        status_register = 1'b1;
        read_word = status_down ? 32'd0 : {16'd0, interval};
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
