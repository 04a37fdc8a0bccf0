// Slot decode

module tile_decode (
  input  logic [3:0] op,
  input  logic [14:0] bounds,
  output logic logic_both,
  output logic logic_a_only,
  output logic logic_b_only,
  output logic add_enable,
  output logic subtract,
  output logic compare_eq,
  output logic compare_ne,
  output logic compare_ltu,
  output logic compare_lts,
  output logic [4:0] rotate,
  output logic [alu_pkg::CONT_BITS-1:0] mask,
  output logic [alu_pkg::CONT_BITS-1:0] dest_mask
);

  import alu_pkg::*;

  logic deposit;
  logic keep_dest;
  logic [4:0] low;
  logic [4:0] high;
  logic [CONT_BITS-1:0] from_low;
  logic [CONT_BITS-1:0] to_high;

  // MOVE and the logic operations as a truth table over bit pairs of A and B
  assign logic_both = (op == OP_MOVE) | (op == OP_AND) | (op == OP_OR);
  assign logic_a_only = (op == OP_MOVE) | (op == OP_OR) | (op == OP_XOR) | (op == OP_ANDN);
  assign logic_b_only = (op == OP_OR) | (op == OP_XOR);

  // Adder and compare controls
  assign add_enable = (op == OP_ADD) | (op == OP_SUB);
  assign subtract = (op == OP_SUB) | (op == OP_CMPLTU) | (op == OP_CMPLTS);
  assign compare_eq = op == OP_CMPEQ;
  assign compare_ne = op == OP_CMPNE;
  assign compare_ltu = op == OP_CMPLTU;
  assign compare_lts = op == OP_CMPLTS;

  // Deposit fields
  assign rotate = bounds[4:0];
  assign low = bounds[9:5];
  assign high = bounds[14:10];
  assign deposit = op == OP_DEPOSIT;

  // Build the deposit mask, which is empty when low is above high
  assign from_low = {CONT_BITS{1'b1}} << low;
  assign to_high = {CONT_BITS{1'b1}} >> ~high;
  assign mask = from_low & to_high & {CONT_BITS{deposit}};

  // Keep D under NOP, reserved codes and the clear part of a deposit
  assign keep_dest = (op == OP_NOP) | deposit | (op > OP_CMPLTS);
  assign dest_mask = ~mask & {CONT_BITS{keep_dest}};

endmodule
