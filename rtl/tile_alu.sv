// Container ALU

module tile_alu #(
  parameter int SOURCE_REACH = alu_pkg::SOURCE_REACH
) (
  input  logic clk,
  input  logic [alu_pkg::CONT_BITS*SOURCE_REACH-1:0] cont,
  input  logic [alu_pkg::ADATA_BITS-1:0] adata,
  input  logic [alu_pkg::SLOT_BITS-1:0] slot,
  input  logic [alu_pkg::CONT_BITS-1:0] dest,
  output logic [alu_pkg::CONT_BITS-1:0] result
);

  import alu_pkg::*;

  logic [CONT_BITS-1:0] operand_a;
  logic [CONT_BITS-1:0] operand_b;
  logic logic_both;
  logic logic_a_only;
  logic logic_b_only;
  logic add_enable;
  logic subtract;
  logic compare_eq;
  logic compare_ne;
  logic compare_ltu;
  logic compare_lts;
  logic [4:0] rotate;
  logic [CONT_BITS-1:0] mask;
  logic [CONT_BITS-1:0] dest_mask;

  logic [CONT_BITS-1:0] operand_a_t2;
  logic [CONT_BITS-1:0] operand_b_t2;
  logic logic_both_t2;
  logic logic_a_only_t2;
  logic logic_b_only_t2;
  logic add_enable_t2;
  logic subtract_t2;
  logic compare_eq_t2;
  logic compare_ne_t2;
  logic compare_ltu_t2;
  logic compare_lts_t2;
  logic [4:0] rotate_t2;
  logic [CONT_BITS-1:0] mask_t2;
  logic [CONT_BITS-1:0] dest_kept_t2;

  logic [CONT_BITS-1:0] execute_result;

  // Source crossbar
  tile_operand_select #(
    .SOURCE_REACH(SOURCE_REACH)
  ) u_select_a (
    .select(slot[SRC_A_MSB:SRC_A_LSB]),
    .cont(cont),
    .adata(adata),
    .immediate(slot[FIELD_MSB:FIELD_LSB]),
    .operand(operand_a)
  );

  tile_operand_select #(
    .SOURCE_REACH(SOURCE_REACH)
  ) u_select_b (
    .select(slot[SRC_B_MSB:SRC_B_LSB]),
    .cont(cont),
    .adata(adata),
    .immediate(slot[FIELD_MSB:FIELD_LSB]),
    .operand(operand_b)
  );

  // Slot decode
  tile_decode u_decode (
    .op(slot[OP_MSB:OP_LSB]),
    .bounds(slot[FIELD_LSB+14:FIELD_LSB]),
    .logic_both(logic_both),
    .logic_a_only(logic_a_only),
    .logic_b_only(logic_b_only),
    .add_enable(add_enable),
    .subtract(subtract),
    .compare_eq(compare_eq),
    .compare_ne(compare_ne),
    .compare_ltu(compare_ltu),
    .compare_lts(compare_lts),
    .rotate(rotate),
    .mask(mask),
    .dest_mask(dest_mask)
  );

  // T2 operand and control registers
  always_ff @(posedge clk) begin
    operand_a_t2 <= operand_a;
    operand_b_t2 <= operand_b;
    logic_both_t2 <= logic_both;
    logic_a_only_t2 <= logic_a_only;
    logic_b_only_t2 <= logic_b_only;
    add_enable_t2 <= add_enable;
    subtract_t2 <= subtract;
    compare_eq_t2 <= compare_eq;
    compare_ne_t2 <= compare_ne;
    compare_ltu_t2 <= compare_ltu;
    compare_lts_t2 <= compare_lts;
    rotate_t2 <= rotate;
    mask_t2 <= mask;
    dest_kept_t2 <= dest & dest_mask;
  end

  // Operation
  tile_execute u_execute (
    .a(operand_a_t2),
    .b(operand_b_t2),
    .logic_both(logic_both_t2),
    .logic_a_only(logic_a_only_t2),
    .logic_b_only(logic_b_only_t2),
    .add_enable(add_enable_t2),
    .subtract(subtract_t2),
    .compare_eq(compare_eq_t2),
    .compare_ne(compare_ne_t2),
    .compare_ltu(compare_ltu_t2),
    .compare_lts(compare_lts_t2),
    .rotate(rotate_t2),
    .mask(mask_t2),
    .dest_kept(dest_kept_t2),
    .result(execute_result)
  );

  // T3 result register
  always_ff @(posedge clk) begin
    result <= execute_result;
  end

endmodule
