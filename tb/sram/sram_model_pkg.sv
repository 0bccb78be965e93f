// ===========================================================================
// sram_model_pkg.sv  Fault selection shared by the SRAM macro models
// ===========================================================================

`timescale 1ns/1ps

package sram_model_pkg;

  // Held read bit, by a part of the macro's instance path
  string part      = "";
  int    bit_index = 0;
  bit    level     = 1'b0;
  int    selection = 0;

  // Project models present, and the BIST port rule on or off
  int    models    = 0;
  bit    port_rule = 1'b1;

  // The models take a new selection at their next clock edge
  function automatic void hold_read_bit(string macro_part, int index, bit value);
    part      = macro_part;
    bit_index = index;
    level     = value;
    selection++;
  endfunction

  function automatic void release_read_bit();
    part = "";
    selection++;
  endfunction

  function automatic bit path_has(string path, string text);
    if (text.len() == 0)
      return 1'b0;
    for (int at = 0; at + text.len() <= path.len(); at++)
      if (path.substr(at, at + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
