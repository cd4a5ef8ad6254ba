// Bank steering

module fis_steer
  import fis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         header_valid,
  // The reserved bits of the header are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  header_t      header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  header_interval,
  output logic [3:0]   req_valid,
  output request_t     req_data,
  output logic [15:0]  tag,
  output logic [1:0]   bank,
  output logic [6:0]   set,
  output logic [6:0]   group,
  output logic         count_valid,
  output logic         count_up,
  output logic         count_down,
  output logic [15:0]  count_interval
);

  logic [8:0]  crc;
  logic [31:0] destination;
  logic [GROUP_BITS-1:0] group_next;
  logic        syn;
  logic        fin_or_rst;

  // Only the low nine bits pick the bank and set
  fis_crc32 #(.BITS(9)) u_crc32 (
    .key (header.key),
    .crc (crc)
  );

  // Fold the destination handle into a group
  assign destination = header.key[95:64];
  assign group_next = destination[6:0] ^ destination[13:7] ^ destination[20:14] ^ destination[27:21] ^ {3'b000, destination[31:28]};

  assign syn = header.flags[FLAG_SYN];
  assign fin_or_rst = header.flags[FLAG_FIN] | header.flags[FLAG_RST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 4'd0;
      count_valid <= 1'b0;
    end else begin
      req_valid <= {4{header_valid}} & (4'd1 << crc[1:0]);
      count_valid <= header_valid & (syn | fin_or_rst);
    end
  end

  // Build the request and side fields
  always_ff @(posedge clk) begin
    req_data.time_now <= header.time_now;
    req_data.dir <= header.dir;
    req_data.flags <= header.flags;
    req_data.length <= header.length;
    req_data.ack <= header.ack;
    req_data.seq <= header.seq;
    req_data.set <= crc[8:2];
    req_data.key <= header.key;
    tag <= header.tag;
    bank <= crc[1:0];
    set <= crc[8:2];
    group <= group_next;
    count_up <= syn;
    count_down <= fin_or_rst;
    count_interval <= header_interval;
  end

endmodule
