// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_n;
  logic second_n;

  // Sample the reset pin on the local clock
  always_ff @(posedge clk) begin
    first_n <= reset_in_n;
    second_n <= first_n;
  end

  // Bypass the flip-flops in scan mode so that the pin controls the reset in capture
  assign reset_out_n = scan_mode ? reset_in_n : second_n;

endmodule
