// ALU tile

module alu_tile #(
  parameter int SOURCE_REACH = alu_pkg::SOURCE_REACH
) (
  input  logic clk,
  input  logic clk_en,
  input  logic [alu_pkg::CONT_BITS*SOURCE_REACH-1:0] in_cont,
  input  logic [alu_pkg::ADATA_BITS-1:0] in_adata,
  input  logic [alu_pkg::TILE_INSTR_BITS-1:0] in_instr,
  output logic [alu_pkg::TILE_RESULT_BITS-1:0] out_result,
  input  logic scan_en,
  // The chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [alu_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [alu_pkg::TILE_SCAN_CHAINS-1:0] scan_out
);

  import alu_pkg::*;

  logic tile_clk;
  logic [CONT_BITS*SOURCE_REACH-1:0] cont_t1;
  logic [ADATA_BITS-1:0] adata_t1;
  logic [TILE_INSTR_BITS-1:0] instr_t1;

  // Root clock gate
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clk_en),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // T1 input registers
  always_ff @(posedge tile_clk) begin
    cont_t1 <= in_cont;
    adata_t1 <= in_adata;
    instr_t1 <= in_instr;
  end

  // Container ALUs
  for (genvar lane = 0; lane < ALUS_PER_TILE; lane++) begin : g_alu
    tile_alu #(
      .SOURCE_REACH(SOURCE_REACH)
    ) u_alu (
      .clk(tile_clk),
      .cont(cont_t1),
      .adata(adata_t1),
      .slot(instr_t1[SLOT_BITS*lane +: SLOT_BITS]),
      .dest(cont_t1[CONT_BITS*lane +: CONT_BITS]),
      .result(out_result[CONT_BITS*lane +: CONT_BITS])
    );
  end

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
