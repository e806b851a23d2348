// The link CRC functions as ports, for the link testbench.
module crc_bench
  import crc_pkg::*;
(
  input  logic [15:0] crc16_in,
  input  logic [31:0] crc32_in,
  input  logic [47:0] word,
  input  logic [15:0] slot,
  output logic [15:0] crc16_word,
  output logic [15:0] crc16_slot,
  output logic [31:0] crc32_word,
  output logic [31:0] crc32_slot,
  output logic [31:0] crc32_data,
  output logic [31:0] crc32_pair,
  output logic [15:0] crc16_status
);

  assign crc16_word = crc16_w48(crc16_in, word);
  assign crc16_slot = crc16_s16(crc16_in, slot);
  assign crc32_word = crc32_w48(crc32_in, word);
  assign crc32_slot = crc32_s16(crc32_in, slot);
  assign crc32_data = crc32_d48(crc32_in, word);
  assign crc32_pair = crc32_d32(crc32_in, word[31:0]);
  assign crc16_status = crc16_w80(crc16_in, {word, crc32_in});

endmodule
