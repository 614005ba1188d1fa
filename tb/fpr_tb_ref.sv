`timescale 1ns/1ps

package fpr_tb_ref;

  localparam int CHIPS = 63;
  localparam int COLUMNS = 16;
  localparam int BAND_WORDS = 252;
  localparam int BAND_PIXELS = 1008;

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic int wrap28(longint value);
    logic [27:0] low;
    low = value[27:0];
    return int'($signed(low));
  endfunction

  // round half up, then saturate to 16 bits
  function automatic int scale(int sum, int shift);
    longint value;
    value = longint'(sum);
    if (shift > 0)
      value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (value > 32767)
      value = 32767;
    else if (value < -32768)
      value = -32768;
    return int'(value);
  endfunction

  // corrected pixel before saturation
  function automatic longint quotient(int d, int offset, int gain);
    return ((longint'(d) - 64 * longint'(offset)) * longint'(gain) + 64) >>> 7;
  endfunction

  function automatic bit clips(int d, int offset, int gain);
    longint value;
    value = quotient(d, offset, gain);
    return value < 0 || value > 4095;
  endfunction

  function automatic int correct(int d, int offset, int gain);
    longint value;
    value = quotient(d, offset, gain);
    if (value > 4095)
      value = 4095;
    else if (value < 0)
      value = 0;
    return int'(value);
  endfunction

  // row r carries code bit (chip - r) mod 63
  function automatic logic [62:0] drive_word(logic [62:0] code, int chip);
    logic [62:0] word;
    for (int row = 0; row < CHIPS; row++)
      word[row] = code[(chip - row + CHIPS) % CHIPS];
    return word;
  endfunction

  // the drive word of chip 0 holds the whole code
  function automatic logic [62:0] code_of_drive(logic [62:0] word);
    logic [62:0] code;
    for (int bit_index = 0; bit_index < CHIPS; bit_index++)
      code[bit_index] = word[(CHIPS - bit_index) % CHIPS];
    return code;
  endfunction

  function automatic int ones_of(logic [62:0] code);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < CHIPS; bit_index++)
      total += int'(code[bit_index]);
    return total;
  endfunction

endpackage
