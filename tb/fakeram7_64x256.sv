// SRAM macro model for simulation

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] mem [0:63];
  int index;
  logic [255:0] word;

  // Find which of the ten macros this is
  initial begin
    index = alu_tb_pkg::macro_index($sformatf("%m"));
  end

  // Read or write one word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        word = mem[addr_in];
        if (alu_tb_pkg::stuck_enable && alu_tb_pkg::stuck_macro == index) begin
          word[alu_tb_pkg::stuck_bit[7:0]] = alu_tb_pkg::stuck_value;
        end
        rd_out <= word;
      end
    end
  end

endmodule
