// Instruction memory

module imem
  import alu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic read,
  input  logic [IMEM_ADDR_BITS-1:0] read_address,
  input  logic grant,
  input  logic grant_write,
  input  logic [IMEM_ADDR_BITS-1:0] command_address,
  input  logic [VLIW_BITS-1:0] write_data,
  output logic [VLIW_BITS-1:0] read_data,
  input  logic bist_mode,
  input  logic [IMEM_MACROS-1:0] bist_mode_macro,
  input  logic bist_chip_enable,
  input  logic bist_write_enable,
  input  logic [IMEM_ADDR_BITS-1:0] bist_address,
  input  logic bist_check,
  input  logic bist_expect,
  output logic [IMEM_MACROS-1:0] bist_error
);

  logic sram_clk;
  logic sram_clk_enable;
  logic chip_enable;
  logic write_enable;
  logic [IMEM_ADDR_BITS-1:0] address;

  // SRAM clock gate
  assign sram_clk_enable = read | grant | bist_mode;

  clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_clk_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  // Select the header read or the granted command, which is never granted with a read
  assign chip_enable = read | grant;
  assign write_enable = grant & grant_write;
  assign address = read ? read_address : command_address;

  // Five macros side by side in the word
  for (genvar k = 0; k < IMEM_MACROS; k++) begin : g_macro
    sram_64x256 u_sram (
      .clk(sram_clk),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data[MACRO_BITS*k +: MACRO_BITS]),
      .read_data(read_data[MACRO_BITS*k +: MACRO_BITS]),
      .bist_mode(bist_mode_macro[k]),
      .bist_chip_enable(bist_chip_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_error(bist_error[k])
    );
  end

endmodule
