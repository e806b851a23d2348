// Training pattern and host frame sizes shared by the link units.
package link_pkg;

  // Nibble k of the training period in bits [4k+3:4k]
  localparam logic [31:0] TRAINING_PATTERN = 32'h74D6_4A95;

  localparam logic [11:0] TABLE_LENGTH = 12'd112;
  localparam logic [8:0]  TABLE_WORDS = 9'd111;
  localparam logic [11:0] TABLE_SLOTS = 12'd332;

  function automatic logic [3:0] training_nibble(input logic [2:0] k);
    return TRAINING_PATTERN[4*k +: 4];
  endfunction

  // Index of the current nibble when the previous one precedes it in the
  // pattern, with the valid flag in bit 3
  function automatic logic [3:0] training_step(input logic [3:0] previous, input logic [3:0] current);
    logic [3:0] found;
    found = 4'b0000;
    for (int k = 0; k < 8; k++)
      if (previous == training_nibble(3'(k + 7)) && current == training_nibble(3'(k)))
        found = {1'b1, 3'(k)};
    return found;
  endfunction

  // Index of a pattern nibble, taking the first of the two places of 4
  function automatic logic [2:0] training_index(input logic [3:0] nibble);
    logic [2:0] found;
    found = '0;
    for (int k = 7; k >= 0; k--) if (nibble == training_nibble(3'(k))) found = 3'(k);
    return found;
  endfunction

  function automatic logic in_training_pattern(input logic [3:0] nibble);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 8; k++) if (nibble == training_nibble(3'(k))) hit = 1'b1;
    return hit;
  endfunction

  // Frame length and stored data words of a TU with 2^s coefficients
  function automatic logic [11:0] tu_length(input logic [3:0] s);
    case (s)
      4'd0: return 12'd1;
      4'd1: return 12'd2;
      4'd2: return 12'd2;
      4'd3: return 12'd4;
      4'd4: return 12'd6;
      4'd5: return 12'd12;
      4'd6: return 12'd22;
      4'd7: return 12'd44;
      4'd8: return 12'd86;
      4'd9: return 12'd172;
      4'd10: return 12'd342;
      default: return 12'd0;
    endcase
  endfunction

  function automatic logic [8:0] tu_words(input logic [3:0] s);
    case (s)
      4'd0: return 9'd1;
      4'd1: return 9'd1;
      4'd2: return 9'd2;
      4'd3: return 9'd3;
      4'd4: return 9'd6;
      4'd5: return 9'd11;
      4'd6: return 9'd22;
      4'd7: return 9'd43;
      4'd8: return 9'd86;
      4'd9: return 9'd171;
      4'd10: return 9'd342;
      default: return 9'd0;
    endcase
  endfunction

endpackage
