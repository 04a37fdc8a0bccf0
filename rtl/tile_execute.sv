// ALU operation

module tile_execute (
  input  logic [alu_pkg::CONT_BITS-1:0] a,
  input  logic [alu_pkg::CONT_BITS-1:0] b,
  input  logic logic_both,
  input  logic logic_a_only,
  input  logic logic_b_only,
  input  logic add_enable,
  input  logic subtract,
  input  logic compare_eq,
  input  logic compare_ne,
  input  logic compare_ltu,
  input  logic compare_lts,
  input  logic [4:0] rotate,
  input  logic [alu_pkg::CONT_BITS-1:0] mask,
  input  logic [alu_pkg::CONT_BITS-1:0] dest_kept,
  output logic [alu_pkg::CONT_BITS-1:0] result
);

  import alu_pkg::*;

  logic [CONT_BITS-1:0] rotate_stage [6];
  logic [CONT_BITS-1:0] addend;
  logic [CONT_BITS-1:0] sum;
  logic carry;
  logic equal;
  logic less_unsigned;
  logic less_signed;
  logic compare;
  logic [CONT_BITS-1:0] logic_result;

  // Rotate A left
  assign rotate_stage[0] = a;
  for (genvar s = 0; s < 5; s++) begin : g_rotate
    localparam int SHIFT = 1 << s;
    assign rotate_stage[s+1] = rotate[s]
        ? {rotate_stage[s][CONT_BITS-SHIFT-1:0], rotate_stage[s][CONT_BITS-1:CONT_BITS-SHIFT]}
        : rotate_stage[s];
  end

  // Add or subtract
  assign addend = b ^ {CONT_BITS{subtract}};
  assign {carry, sum} = {1'b0, a} + {1'b0, addend} + {{CONT_BITS{1'b0}}, subtract};

  // Compare through the subtraction, whose carry out is set when A >= B
  assign equal = a == b;
  assign less_unsigned = ~carry;
  assign less_signed = less_unsigned ^ a[CONT_BITS-1] ^ b[CONT_BITS-1];
  assign compare = (compare_eq & equal)
                 | (compare_ne & ~equal)
                 | (compare_ltu & less_unsigned)
                 | (compare_lts & less_signed);

  // Logic operations and MOVE
  assign logic_result = (a & b & {CONT_BITS{logic_both}})
                      | (a & ~b & {CONT_BITS{logic_a_only}})
                      | (~a & b & {CONT_BITS{logic_b_only}});

  // Merge the results
  // Every term but the selected one is zero, because the decode clears the
  // mask, the kept destination bits and the enables of unused operations.
  assign result = (rotate_stage[5] & mask)
                | dest_kept
                | logic_result
                | (sum & {CONT_BITS{add_enable}})
                | {{(CONT_BITS-1){1'b0}}, compare};

endmodule
