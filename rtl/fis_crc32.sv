// Key CRC-32

module fis_crc32 #(
  parameter int BITS = 32
) (
  input  logic [127:0]     key,
  output logic [BITS-1:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Find the key bits and the constant behind each CRC bit
  // Stepping the register bit by bit gives a chain of 128 XORs, so each bit is built
  // as one balanced XOR of its key bits instead.
  function automatic logic [31:0][128:0] crc_terms();
    logic [31:0][128:0] remainder;
    logic [128:0]       feedback;
    for (int b = 0; b < 32; b++) begin
      remainder[b] = {1'b1, 128'd0};
    end
    for (int i = 0; i < 128; i++) begin
      feedback = remainder[0];
      feedback[i] = ~feedback[i];
      for (int b = 0; b < 32; b++) begin
        remainder[b] = (b < 31) ? remainder[b+1] : 129'd0;
        if (POLYNOMIAL[b]) begin
          remainder[b] = remainder[b] ^ feedback;
        end
      end
    end
    for (int b = 0; b < 32; b++) begin
      remainder[b][128] = ~remainder[b][128];
    end
    return remainder;
  endfunction

  localparam logic [31:0][128:0] TERMS = crc_terms();

  for (genvar b = 0; b < BITS; b++) begin : g_bit
    assign crc[b] = (^(key & TERMS[b][127:0])) ^ TERMS[b][128];
  end

endmodule
