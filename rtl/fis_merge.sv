// Result merge

module fis_merge
  import fis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           tag,
  input  logic [1:0]            bank,
  input  logic [6:0]            set,
  input  logic [6:0]            group,
  input  logic [3:0]            rsp_valid,
  input  logic [3:0][8:0]       rsp_verdict,
  input  logic [3:0]            rsp_exp_valid,
  input  logic [3:0][383:0]     rsp_exp_data,
  input  logic [127:0]          alarm_map,
  output logic                  verdict_valid,
  output logic [42:0]           verdict,
  output logic                  export_valid,
  output logic [383:0]          export_data
);

  localparam int SIDE_STAGES = 5;

  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  bank;
    logic [6:0]  set;
    logic [6:0]  group;
  } side_t;

  side_t                      side_in;
  side_t [SIDE_STAGES-1:0]    side_q;
  side_t                      side;
  logic                       west_valid;
  logic                       east_valid;
  logic                       result_valid;
  logic [8:0]                 west_verdict;
  logic [8:0]                 east_verdict;
  result_t                    result;
  logic                       west_exp_valid;
  logic                       east_exp_valid;
  logic                       result_exp_valid;
  logic [383:0]               west_exp_data;
  logic [383:0]               east_exp_data;
  logic [383:0]               result_exp_data;

  // Carry the side fields past the banks
  assign side_in.tag = tag;
  assign side_in.bank = bank;
  assign side_in.set = set;
  assign side_in.group = group;

  always_ff @(posedge clk) begin
    side_q[0] <= side_in;
    for (int i = 1; i < SIDE_STAGES; i++) begin
      side_q[i] <= side_q[i-1];
    end
  end

  assign side = side_q[SIDE_STAGES-1];

  // OR the two banks of each half near their ports, then both halves
  assign west_valid = rsp_valid[0] | rsp_valid[2];
  assign east_valid = rsp_valid[1] | rsp_valid[3];
  assign result_valid = west_valid | east_valid;

  assign west_verdict = rsp_verdict[0] | rsp_verdict[2];
  assign east_verdict = rsp_verdict[1] | rsp_verdict[3];
  assign result = west_verdict | east_verdict;

  assign west_exp_valid = rsp_exp_valid[0] | rsp_exp_valid[2];
  assign east_exp_valid = rsp_exp_valid[1] | rsp_exp_valid[3];
  assign result_exp_valid = west_exp_valid | east_exp_valid;

  assign west_exp_data = rsp_exp_data[0] | rsp_exp_data[2];
  assign east_exp_data = rsp_exp_data[1] | rsp_exp_data[3];
  assign result_exp_data = west_exp_data | east_exp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      export_valid <= 1'b0;
    end else begin
      verdict_valid <= result_valid;
      export_valid <= result_valid & result_exp_valid;
    end
  end

  // Assemble the verdict word below its zero top bits
  always_ff @(posedge clk) begin
    verdict <= {side.group, result.state_rev, result.state_fwd, side.set, result.way, side.bank, result_exp_valid, alarm_map[side.group], result.code, side.tag};
    export_data <= result_exp_data;
  end

endmodule
