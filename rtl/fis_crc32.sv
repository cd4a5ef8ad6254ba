// Key CRC-32

module fis_crc32 (
  input  logic [127:0] key,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] remainder;

  // Shift the key in from bit 0 upwards
  always_comb begin
    remainder = 32'hFFFFFFFF;
    for (int i = 0; i < 128; i++) begin
      remainder = (remainder >> 1) ^ (POLYNOMIAL & {32{remainder[0] ^ key[i]}});
    end
  end

  assign crc = ~remainder;

endmodule
