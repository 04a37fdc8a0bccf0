// Priority merge of one ALU slot

module slot_merge
  import alu_pkg::*;
(
  input  logic hit0,
  input  logic hit1,
  input  logic [SLOT_BITS-1:0] slot0,
  input  logic [SLOT_BITS-1:0] slot1,
  output logic [SLOT_BITS-1:0] slot
);

  logic take0;
  logic take1;

  // Pass a table 0 no-op over, so that table 1 can fill the slot
  assign take0 = hit0 & (slot0[OP_MSB:OP_LSB] != OP_NOP);
  assign take1 = hit1 & ~take0;

  // Give the no-op when neither table applies
  assign slot = ({SLOT_BITS{take0}} & slot0) | ({SLOT_BITS{take1}} & slot1);

endmodule
