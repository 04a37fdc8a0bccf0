// Instruction SRAM with BIST access

module sram_64x256 (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic bist_mode,
  input  logic bist_chip_enable,
  input  logic bist_write_enable,
  input  logic [5:0] bist_address,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  logic background;
  logic [15:0] mismatch;
  logic macro_chip_enable;
  logic macro_write_enable;
  logic [5:0] macro_address;

  // Select the port owner. The top selects the write data, once for both memories.
  assign macro_chip_enable = bist_mode ? bist_chip_enable : chip_enable;
  assign macro_write_enable = bist_mode ? bist_write_enable : write_enable;
  assign macro_address = bist_mode ? bist_address : address;

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(macro_address),
    .we_in(macro_write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_chip_enable)
  );

  // Compare a BIST read against its background in the cycle after the read.
  // The background and the result are registered beside the macro, because
  // the controller sits at the spine's centre, up to 200 um away. Each wrapper
  // keeps its own background register, so synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    background <= bist_expect;
  end

  // Reduce the compare over two edges, sixteen bits a group first, because
  // the whole word behind the macro's read missed the clock at placement
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      mismatch[group] <= bist_check & (|(read_data[group*16 +: 16] ^ {16{background}}));
    end
  end

  always_ff @(posedge clk) begin
    bist_error <= |mismatch;
  end

endmodule
