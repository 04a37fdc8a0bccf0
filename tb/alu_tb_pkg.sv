// Aabenraa-ALU testbench package

package alu_tb_pkg;

  // Stuck bit of the SRAM model, macro 5 * memory + k
  bit stuck_enable = 1'b0;
  int stuck_macro = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // Header record of tests/cases/NAME.hdr.hex
  localparam int HDR_RECORD_BITS = 1320;
  localparam int REC_ADATA_LSB = 1024;
  localparam int REC_ADDR0_LSB = 1280;
  localparam int REC_ADDR1_LSB = 1288;
  localparam int REC_HIT0_BIT = 1296;
  localparam int REC_HIT1_BIT = 1300;
  localparam int REC_GAP_LSB = 1304;

  // Script record of tests/cases/NAME.script.hex: op, a, b, c, d
  localparam int SCRIPT_RECORD_BITS = 128;

  localparam int MAX_HEADERS = 4096;
  localparam int MAX_SCRIPT = 8192;

  // Script operations
  localparam logic [7:0] SOP_END = 8'h00;
  localparam logic [7:0] SOP_BEGIN = 8'h01;
  localparam logic [7:0] SOP_WAIT = 8'h02;
  localparam logic [7:0] SOP_WRITE = 8'h03;
  localparam logic [7:0] SOP_READ = 8'h04;
  localparam logic [7:0] SOP_POLL = 8'h05;
  localparam logic [7:0] SOP_TRAFFIC = 8'h06;
  localparam logic [7:0] SOP_TRAFFIC_WAIT = 8'h07;
  localparam logic [7:0] SOP_DRAIN = 8'h08;
  localparam logic [7:0] SOP_RESET_CORE = 8'h09;
  localparam logic [7:0] SOP_RESET_AXI = 8'h0A;
  localparam logic [7:0] SOP_MBIST_MODE = 8'h0B;
  localparam logic [7:0] SOP_MBIST_START = 8'h0C;
  localparam logic [7:0] SOP_MBIST_WAIT = 8'h0D;
  localparam logic [7:0] SOP_STUCK = 8'h0E;
  localparam logic [7:0] SOP_MARK = 8'h0F;
  localparam logic [7:0] SOP_WRITE_READ = 8'h10;
  localparam logic [7:0] SOP_BACKGROUND = 8'h11;
  localparam logic [7:0] SOP_SCAN = 8'h12;
  localparam logic [7:0] SOP_SCAN_MODE = 8'h13;

  localparam logic [23:0] BEGIN_KEY = 24'h00A1B0;

  // Cycles that the bench allows around a reset pin and a mode pin.
  // The pins pass two synchronizer flops and up to two axi_clk registers,
  // and the core logic is reset eleven cycles after the AXI slave is blocked.
  // With scan_mode high the pins drive the synchronized resets directly.
  localparam int RESET_CORE_DELAY = 11;
  localparam int RESET_OUTPUTS_KEPT = 2 + RESET_CORE_DELAY;
  localparam int RESET_RELEASE_CYCLES = 3 + RESET_CORE_DELAY;
  localparam int RESET_BLOCK_CYCLES = 6;
  localparam int RESET_BLOCK_SCAN_CYCLES = 2;
  localparam int MODE_SETTLE_CYCLES = 6;

  // March C- on 64 words is 640 accesses
  localparam int MBIST_MIN_CYCLES = 640;
  localparam int MBIST_MAX_CYCLES = 720;

  localparam int LATENCY = 8;

  // About four times the longest case
  localparam int WATCHDOG_CYCLES = 60000;

  // Index of a macro from its instance path: the last two numbers after the design's own name
  function automatic int macro_index(string path);
    int numbers[$];
    int value;
    bit in_number;
    int start;
    start = 0;
    for (int position = 0; position + 4 <= path.len(); position++) begin
      if (path.substr(position, position + 3) == ".dut") begin
        start = position + 4;
      end
    end
    value = 0;
    in_number = 1'b0;
    for (int position = start; position < path.len(); position++) begin
      byte character;
      character = path.getc(position);
      if (character >= "0" && character <= "9") begin
        value = value * 10 + int'(character - "0");
        in_number = 1'b1;
      end else if (in_number) begin
        numbers.push_back(value);
        value = 0;
        in_number = 1'b0;
      end
    end
    if (in_number) begin
      numbers.push_back(value);
    end
    if (numbers.size() < 2) begin
      return -1;
    end
    return 5 * numbers[numbers.size() - 2] + numbers[numbers.size() - 1];
  endfunction

endpackage
