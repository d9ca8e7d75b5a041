// CRC-64/ECMA-182 of the 156-bit message, cut in two stages. Since the initial
// value is zero the CRC is linear, so every CRC bit is the XOR of the message bits
// whose own CRC has that bit set. The first stage XORs each 39-bit slice into a
// 56-bit partial, and the second XORs the four partials into the indices.
module rse_hash (
  input  logic [155:0]      message,
  output logic [3:0][55:0]  partials,
  input  logic [3:0][55:0]  h1_partials,
  output logic [3:0][13:0]  index
);

  localparam logic [63:0] Polynomial = 64'h42F0_E1EB_A9EA_3693;

  // Bit j of CRC(message) is the XOR over i of message[i] & table[156*j + i],
  // where column i of the table is the CRC of a message with only bit i set.
  function automatic logic [56*156-1:0] crc_table();
    logic [56*156-1:0]  table_bits;
    logic [63:0]        crc;
    logic               feedback;
    for (int position = 0; position < 156; position++) begin
      crc = '0;
      for (int bit_number = 155; bit_number >= 0; bit_number--) begin
        feedback = crc[63] ^ (bit_number == position);
        crc = {crc[62:0], 1'b0} ^ (feedback ? Polynomial : 64'd0);
      end
      for (int output_bit = 0; output_bit < 56; output_bit++) begin
        table_bits[156*output_bit + position] = crc[output_bit];
      end
    end
    return table_bits;
  endfunction

  localparam logic [56*156-1:0] CrcTable = crc_table();

  // first stage, one partial per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar output_bit = 0; output_bit < 56; output_bit++) begin : g_bit
      assign partials[slice][output_bit] = ^(message[39*slice +: 39] & CrcTable[156*output_bit + 39*slice +: 39]);
    end
  end

  // second stage
  assign index = h1_partials[0] ^ h1_partials[1] ^ h1_partials[2] ^ h1_partials[3];

endmodule
