// Aabenraa-ALU shared definitions

package alu_pkg;

  // Header vector and VLIW word
  localparam int CONTAINERS = 32;
  localparam int CONT_BITS = 32;
  localparam int HDR_BITS = CONTAINERS * CONT_BITS;
  localparam int ADATA_WORDS = 8;
  localparam int ADATA_BITS = ADATA_WORDS * CONT_BITS;
  localparam int SLOT_BITS = 40;
  localparam int VLIW_BITS = CONTAINERS * SLOT_BITS;

  // Containers that each operand can select, set from the first synthesis
  localparam int SOURCE_REACH = 32;

  // Tiles
  localparam int TILES = 8;
  localparam int ALUS_PER_TILE = 4;
  localparam int TILE_INSTR_BITS = ALUS_PER_TILE * SLOT_BITS;
  localparam int TILE_RESULT_BITS = ALUS_PER_TILE * CONT_BITS;
  localparam int TILE_SCAN_CHAINS = 4;

  // Instruction memories
  localparam int IMEM_WORDS = 64;
  localparam int IMEM_ADDR_BITS = 6;
  localparam int IMEM_MACROS = 5;
  localparam int MACRO_BITS = 256;

  // Scan chains at the top: tiles first, then the top's own
  localparam int TOP_CLK_CHAINS = 15;
  localparam int TOP_AXI_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // Slot fields
  localparam int OP_MSB = 39;
  localparam int OP_LSB = 36;
  localparam int SRC_A_MSB = 35;
  localparam int SRC_A_LSB = 30;
  localparam int SRC_B_MSB = 29;
  localparam int SRC_B_LSB = 24;
  localparam int FIELD_MSB = 23;
  localparam int FIELD_LSB = 0;

  // Opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_MOVE = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_AND = 4'd4;
  localparam logic [3:0] OP_OR = 4'd5;
  localparam logic [3:0] OP_XOR = 4'd6;
  localparam logic [3:0] OP_ANDN = 4'd7;
  localparam logic [3:0] OP_DEPOSIT = 4'd8;
  localparam logic [3:0] OP_CMPEQ = 4'd9;
  localparam logic [3:0] OP_CMPNE = 4'd10;
  localparam logic [3:0] OP_CMPLTU = 4'd11;
  localparam logic [3:0] OP_CMPLTS = 4'd12;

  // Source select codes
  localparam logic [5:0] SEL_ADATA0 = 6'd32;
  localparam logic [5:0] SEL_IMM = 6'd40;

  // AXI register map, byte addresses
  localparam logic [11:0] ADDR_STAGE0 = 12'h000;
  localparam logic [11:0] ADDR_STAGE39 = 12'h09C;
  localparam logic [11:0] ADDR_CMD = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h104;
  localparam logic [11:0] ADDR_CTRL = 12'h108;
  localparam logic [11:0] ADDR_ID = 12'h10C;

  localparam logic [31:0] ID_VALUE = {16'h414C, 8'h01, 8'(SOURCE_REACH)};

  // Command operations (CMD[13:12])
  localparam logic [1:0] CMD_COMMIT = 2'd1;
  localparam logic [1:0] CMD_READBACK = 2'd2;
  localparam logic [1:0] CMD_ABORT = 2'd3;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
