// Flow-table clear after reset

module fis_bank_clear
  import fis_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                clear_enable,
  output logic [SET_BITS-1:0] clear_set,
  output logic                init_done
);

  // Step through every set once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_enable <= 1'b1;
      clear_set    <= '0;
    end else if (clear_enable) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1)) begin
        clear_enable <= 1'b0;
      end
    end
  end

  // Signal the end one cycle after the last set is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= !clear_enable;
    end
  end

endmodule
