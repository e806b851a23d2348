// Parallel link CRCs, most significant bit first, no reflection and no final inversion.
package crc_pkg;

  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

  // GENERAL FORM
  // Each result bit is the parity of a fixed set of state and data bits. The
  // sets are found by running the serial register on bit masks, which are
  // constants at elaboration, so synthesis sees one balanced XOR per bit
  // instead of a chain through every data bit.
  function automatic logic [15:0] crc16_bits(input logic [15:0] crc, input logic [127:0] data, input int count);
    logic [15:0][15:0]  state_mask;
    logic [15:0][127:0] data_mask;
    logic [15:0]        feedback_state;
    logic [127:0]       feedback_data;
    logic [15:0]        result;
    for (int j = 0; j < 16; j++) begin
      state_mask[j] = 16'd1 << j;
      data_mask[j]  = '0;
    end
    for (int i = count - 1; i >= 0; i--) begin
      feedback_state = state_mask[15];
      feedback_data  = data_mask[15] ^ (128'd1 << i);
      for (int j = 15; j > 0; j--) begin
        state_mask[j] = state_mask[j-1] ^ (CRC16_POLY[j] ? feedback_state : '0);
        data_mask[j]  = data_mask[j-1] ^ (CRC16_POLY[j] ? feedback_data : '0);
      end
      state_mask[0] = CRC16_POLY[0] ? feedback_state : '0;
      data_mask[0]  = CRC16_POLY[0] ? feedback_data : '0;
    end
    for (int j = 0; j < 16; j++) result[j] = ^(crc & state_mask[j]) ^ ^(data & data_mask[j]);
    return result;
  endfunction

  function automatic logic [31:0] crc32_bits(input logic [31:0] crc, input logic [63:0] data, input int count);
    logic [31:0][31:0] state_mask;
    logic [31:0][63:0] data_mask;
    logic [31:0]       feedback_state;
    logic [63:0]       feedback_data;
    logic [31:0]       result;
    for (int j = 0; j < 32; j++) begin
      state_mask[j] = 32'd1 << j;
      data_mask[j]  = '0;
    end
    for (int i = count - 1; i >= 0; i--) begin
      feedback_state = state_mask[31];
      feedback_data  = data_mask[31] ^ (64'd1 << i);
      for (int j = 31; j > 0; j--) begin
        state_mask[j] = state_mask[j-1] ^ (CRC32_POLY[j] ? feedback_state : '0);
        data_mask[j]  = data_mask[j-1] ^ (CRC32_POLY[j] ? feedback_data : '0);
      end
      state_mask[0] = CRC32_POLY[0] ? feedback_state : '0;
      data_mask[0]  = CRC32_POLY[0] ? feedback_data : '0;
    end
    for (int j = 0; j < 32; j++) result[j] = ^(crc & state_mask[j]) ^ ^(data & data_mask[j]);
    return result;
  endfunction

  // CRC-16
  function automatic logic [15:0] crc16_s16(input logic [15:0] crc, input logic [15:0] slot);
    return crc16_bits(crc, {112'd0, slot}, 16);
  endfunction

  function automatic logic [15:0] crc16_w32(input logic [15:0] crc, input logic [31:0] bits);
    return crc16_bits(crc, {96'd0, bits}, 32);
  endfunction

  function automatic logic [15:0] crc16_w48(input logic [15:0] crc, input logic [47:0] word);
    return crc16_bits(crc, {80'd0, word}, 48);
  endfunction

  // S0 and S1[47:16] of STATUS, or H0, H1 and H2[47:16] of a host header
  function automatic logic [15:0] crc16_w80(input logic [15:0] crc, input logic [79:0] bits);
    return crc16_bits(crc, {48'd0, bits}, 80);
  endfunction

  // CRC-32
  function automatic logic [31:0] crc32_s16(input logic [31:0] crc, input logic [15:0] slot);
    return crc32_bits(crc, {48'd0, slot}, 16);
  endfunction

  // A header word, bit 47 first
  function automatic logic [31:0] crc32_w48(input logic [31:0] crc, input logic [47:0] word);
    return crc32_bits(crc, {16'd0, word}, 48);
  endfunction

  // A payload word of three data slots, low slot first
  function automatic logic [31:0] crc32_d48(input logic [31:0] crc, input logic [47:0] word);
    return crc32_bits(crc, {16'd0, word[15:0], word[31:16], word[47:32]}, 48);
  endfunction

  // The first two slots of a payload word
  function automatic logic [31:0] crc32_d32(input logic [31:0] crc, input logic [31:0] bits);
    return crc32_bits(crc, {32'd0, bits[15:0], bits[31:16]}, 32);
  endfunction

endpackage
