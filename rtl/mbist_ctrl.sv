// Memory BIST controller

module mbist_ctrl
  import alu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic core_reset,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  output logic active,
  output logic [IMEM_MACROS-1:0] active_pair,
  output logic busy,
  output logic done,
  output logic fail,
  output logic [2*IMEM_MACROS-1:0] fail_macro,
  output logic bist_chip_enable,
  output logic bist_write_enable,
  output logic [IMEM_ADDR_BITS-1:0] bist_address,
  output logic bist_write_data,
  output logic bist_check,
  output logic bist_expect,
  input  logic [2*IMEM_MACROS-1:0] bist_error
);

  localparam logic [IMEM_ADDR_BITS-1:0] LAST_ADDRESS = IMEM_ADDR_BITS'(IMEM_WORDS - 1);

  logic mode_pin;
  logic start_pin;
  logic start_seen;
  logic start;
  logic [2:0] element;
  logic second;
  logic read_op;
  logic write_op;
  logic step;
  logic down;
  logic element_end;
  logic last_op;
  logic finish;
  logic [1:0] finish_late;
  logic [1:0] check_late;

  // Pin registers
  always_ff @(posedge axi_clk) begin
    mode_pin <= mbist_mode;
    start_pin <= mbist_start & mbist_mode;
    mbist_done <= done & mbist_mode;
    mbist_fail <= fail & mbist_mode;
  end

  // Take the mode and the start edge on clk
  always_ff @(posedge clk) begin
    active <= mode_pin;
    start_seen <= start_pin & active;
  end

  // Copies of active for the SRAM pairs' write-data and port selects, one
  // for each pair, placed beside it. A single register drove all 1,280
  // write-data selects and every macro's port selects across the spine:
  // -151.5 ps at the slow corner into the macros' wd_in pins on the seventh
  // pass's global route. Keep each copy, so that synthesis does not merge
  // them.
  for (genvar k = 0; k < IMEM_MACROS; k++) begin : g_pair
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= mode_pin;
    end

    assign active_pair[k] = copy;
  end

  assign start = start_pin & active & ~start_seen;

  // March C- elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign read_op = busy & (element != 3'd0) & ~second;
  assign write_op = busy & ((element == 3'd0) | second);
  assign step = write_op | (read_op & (element == 3'd5));
  assign down = (element == 3'd3) | (element == 3'd4);
  assign element_end = down ? (bist_address == '0) : (bist_address == LAST_ADDRESS);
  assign last_op = step & element_end & (element == 3'd5);

  // Element and address sequence
  always_ff @(posedge clk) begin
    if (core_reset || !active) begin
      busy <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= '0;
    end else if (start) begin
      busy <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= '0;
    end else if (read_op && !step) begin
      second <= 1'b1;
    end else if (step) begin
      second <= 1'b0;
      if (element_end) begin
        busy <= ~last_op;
        element <= element + 3'd1;
        bist_address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
      end else if (down) begin
        bist_address <= bist_address - 1'b1;
      end else begin
        bist_address <= bist_address + 1'b1;
      end
    end
  end

  // SRAM ports
  assign bist_chip_enable = busy;
  assign bist_write_enable = write_op;
  assign bist_write_data = element[0];

  // Compare each read in the cycle after it
  // The wrappers reduce their compares over two edges, so the results and the
  // end of the test are taken two edges later, and only for compares of this
  // test.
  always_ff @(posedge clk) begin
    if (core_reset || !active || start) begin
      bist_check <= 1'b0;
      check_late <= '0;
      finish <= 1'b0;
      finish_late <= '0;
    end else begin
      bist_check <= read_op;
      check_late <= {check_late[0], bist_check};
      finish <= last_op;
      finish_late <= {finish_late[0], finish};
    end
  end

  // Expect ones in elements 2 and 4; each wrapper registers the bit beside its macro
  assign bist_expect = ~element[0];

  // Results, held until the next start
  always_ff @(posedge clk) begin
    if (core_reset || !active || start) begin
      done <= 1'b0;
      fail_macro <= '0;
    end else begin
      done <= done | finish_late[1];
      fail_macro <= fail_macro | (bist_error & {2*IMEM_MACROS{check_late[1]}});
    end
  end

  assign fail = done & (|fail_macro);

endmodule
