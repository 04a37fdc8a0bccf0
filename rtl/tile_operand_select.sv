// Operand select

module tile_operand_select #(
  parameter int SOURCE_REACH = alu_pkg::SOURCE_REACH
) (
  input  logic [5:0] select,
  input  logic [alu_pkg::CONT_BITS*SOURCE_REACH-1:0] cont,
  input  logic [alu_pkg::ADATA_BITS-1:0] adata,
  input  logic [alu_pkg::FIELD_MSB-alu_pkg::FIELD_LSB:0] immediate,
  output logic [alu_pkg::CONT_BITS-1:0] operand
);

  import alu_pkg::*;

  localparam int SOURCES = SOURCE_REACH + ADATA_WORDS + 1;
  localparam int IMM_SOURCE = SOURCE_REACH + ADATA_WORDS;

  logic [SOURCES-1:0] enable;
  logic [CONT_BITS-1:0] source [SOURCES];

  // Every enable is one AND of a decode of each half of the select code, so
  // the half decodes are shared and the enables stay two levels deep.
  // Codes that name no source get no enable and read zero.

  // Containers in reach
  for (genvar k = 0; k < SOURCE_REACH; k++) begin : g_cont
    assign enable[k] = (select[5:3] == 3'(k / 8)) & (select[2:0] == 3'(k % 8));
    assign source[k] = cont[CONT_BITS*k +: CONT_BITS];
  end

  // Action-data words
  for (genvar w = 0; w < ADATA_WORDS; w++) begin : g_adata
    localparam int CODE = int'(SEL_ADATA0) + w;
    assign enable[SOURCE_REACH + w] = (select[5:3] == 3'(CODE / 8)) & (select[2:0] == 3'(CODE % 8));
    assign source[SOURCE_REACH + w] = adata[CONT_BITS*w +: CONT_BITS];
  end

  // Immediate
  assign enable[IMM_SOURCE] = (select[5:3] == SEL_IMM[5:3]) & (select[2:0] == SEL_IMM[2:0]);
  assign source[IMM_SOURCE] = CONT_BITS'(immediate);

  // AND-OR select, one bit at a time
  for (genvar b = 0; b < CONT_BITS; b++) begin : g_bit
    logic [SOURCES-1:0] column;
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign column[s] = source[s][b];
    end
    assign operand[b] = |(column & enable);
  end

endmodule
