// Bench package for Icarus runs of the SRAM model

// Icarus has no string getc, which the bench's own package uses to find a
// macro's index. These runs never set a stuck bit, so no index is needed.
package alu_tb_pkg;

  bit stuck_enable = 1'b0;
  int stuck_macro = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic int macro_index(string path);
    return -1;
  endfunction

endpackage
