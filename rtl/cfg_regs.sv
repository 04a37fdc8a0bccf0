// Control registers and instruction loading

module cfg_regs
  import alu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic axi_reset,
  input  logic request,
  input  logic request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0] request_wstrb,
  output logic acknowledge,
  output logic response_error,
  output logic [31:0] response_rdata,
  input  logic [1:0] header_read,
  output logic [1:0] grant,
  output logic grant_write,
  output logic [IMEM_ADDR_BITS-1:0] command_address,
  output logic [VLIW_BITS-1:0] staging,
  input  logic [VLIW_BITS-1:0] read_data0,
  input  logic [VLIW_BITS-1:0] read_data1,
  output logic [1:0] table_enable,
  input  logic mbist_active,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic [2*IMEM_MACROS-1:0] mbist_fail_macro
);

  localparam int STAGE_WORDS = VLIW_BITS / CONT_BITS;

  logic take;
  logic full_strobe;
  logic is_stage;
  logic is_command;
  logic is_status;
  logic is_control;
  logic is_id;
  logic read_mapped;
  logic [1:0] new_op;
  logic write_take;
  logic stage_write;
  logic command_start;
  logic abort;
  logic control_write;
  logic write_done;
  logic cancel;
  logic pending;
  logic capture;
  logic [STAGE_WORDS-1:0] capture_word;
  logic grant_any;
  logic [1:0] command_op;
  logic command_table;
  logic command_readback;
  logic stage_clk;
  logic stage_clk_enable;
  logic [VLIW_BITS-1:0] capture_data;
  logic [STAGE_WORDS-1:0][CONT_BITS-1:0] stage_word;
  logic [31:0] command_value;
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic read_take;
  logic read_select;
  logic read_last;
  logic [7:2] read_address;
  logic read_is_stage;
  logic read_error;
  logic [2:0] read_group;
  logic [IMEM_MACROS-1:0][CONT_BITS-1:0] group_word;
  logic [31:0] register_word;
  logic stage_write_late;
  logic [5:0] stage_write_word;
  logic [31:0] stage_write_data;

  // Request decode
  assign take = request & ~acknowledge & ~read_select & ~read_last & ~core_reset & ~axi_reset;
  assign full_strobe = &request_wstrb;
  assign is_stage = request_address <= ADDR_STAGE39[11:2];
  assign is_command = request_address == ADDR_CMD[11:2];
  assign is_status = request_address == ADDR_STATUS[11:2];
  assign is_control = request_address == ADDR_CTRL[11:2];
  assign is_id = request_address == ADDR_ID[11:2];
  assign read_mapped = is_stage | is_command | is_status | is_control | is_id;
  assign new_op = request_wdata[13:12];

  // Writes that take effect. Every other write is refused.
  assign write_take = take & request_write & full_strobe;
  assign stage_write = write_take & is_stage & ~pending;
  assign command_start = write_take & is_command & ~pending & ~mbist_active & (new_op == CMD_COMMIT || new_op == CMD_READBACK);
  assign abort = write_take & is_command & (new_op == CMD_ABORT);
  assign control_write = write_take & is_control & ~mbist_active;
  assign write_done = stage_write | command_start | abort | control_write;

  // Handshake with the AXI slave. A write is answered at the edge that takes
  // it; a read two edges later, because the staging words lie along the whole
  // spine and their 40-way select needs two register stages.
  assign read_take = take & ~request_write;

  always_ff @(posedge clk) begin
    if (core_reset || axi_reset) begin
      acknowledge <= 1'b0;
      read_select <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_select <= read_take;
      read_last <= read_select;
      if ((take && request_write) || read_last) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && request_write) begin
      response_error <= ~write_done;
    end else if (read_last) begin
      response_error <= read_error;
      response_rdata <= read_is_stage ? group_word[read_group] : register_word;
    end
  end

  // Table enables, held clear in mbist mode
  always_ff @(posedge clk) begin
    if (core_reset || mbist_active) begin
      table_enable <= 2'b00;
    end else if (control_write) begin
      table_enable <= request_wdata[1:0];
    end
  end

  // Last accepted command
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_op <= 2'd0;
      command_table <= 1'b0;
      command_address <= '0;
    end else if (command_start) begin
      command_op <= new_op;
      command_table <= request_wdata[8];
      command_address <= request_wdata[5:0];
    end
  end

  assign command_readback = command_op == CMD_READBACK;

  // Grant the pending command a memory that the header in stage 1 leaves free
  assign cancel = core_reset | axi_reset | mbist_active;

  for (genvar m = 0; m < 2; m++) begin : g_grant
    assign grant[m] = pending & ~capture & ~cancel & (command_table == m) & ~header_read[m];
  end

  assign grant_any = |grant;
  assign grant_write = ~command_readback;

  // Pending command. An abort taken at the edge at which the command executes
  // has no effect, so a read-back that has read still captures.
  always_ff @(posedge clk) begin
    if (cancel) begin
      pending <= 1'b0;
    end else if (command_start) begin
      pending <= 1'b1;
    end else if (capture || (grant_any && !command_readback) || (abort && !grant_any)) begin
      pending <= 1'b0;
    end
  end

  // Capture a read-back at the edge after the read. Each staging word takes
  // its own copy of the capture, because one register driving all 1,280 bits
  // along the spine missed the clock by 82 ps at placement.
  always_ff @(posedge clk) begin
    capture <= grant_any & command_readback;
  end

  for (genvar i = 0; i < STAGE_WORDS; i++) begin : g_capture
    (* keep *)
    always_ff @(posedge clk) begin
      capture_word[i] <= grant_any & command_readback;
    end
  end

  // Staging register. A write is taken into the core at the centre of the
  // spine and reaches its word one edge later, because the words lie along
  // the whole spine. A command is taken at least three edges after it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_write_late <= 1'b0;
    end else begin
      stage_write_late <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_write_word <= request_address[7:2];
      stage_write_data <= request_wdata;
    end
  end

  assign stage_clk_enable = stage_write_late | capture;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_clk_enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  assign capture_data = command_table ? read_data1 : read_data0;

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < STAGE_WORDS; i++) begin
      if (capture_word[i]) begin
        stage_word[i] <= capture_data[CONT_BITS*i +: CONT_BITS];
      end else if (stage_write_late && stage_write_word == 6'(i)) begin
        stage_word[i] <= stage_write_data;
      end
    end
  end

  assign staging = stage_word;

  // Read data
  assign command_value = {18'd0, command_op, 3'd0, command_table, 2'd0, command_address};
  assign status_value = {6'd0, mbist_fail_macro, 4'd0, mbist_fail, mbist_done, mbist_busy, mbist_active, 5'd0, pending & command_table, pending & command_readback, pending};

  assign register_value = ({32{is_command}} & command_value)
                        | ({32{is_status}} & status_value)
                        | ({32{is_control}} & {30'd0, table_enable})
                        | ({32{is_id}} & ID_VALUE);

  // Read select, first stage: the address, and the registers that are not staging
  always_ff @(posedge clk) begin
    if (read_take) begin
      read_address <= request_address[7:2];
      read_is_stage <= is_stage;
      read_error <= ~read_mapped;
      register_word <= register_value;
    end
  end

  // Read select, second stage: one word of each macro's eight, beside its SRAM pair
  always_ff @(posedge clk) begin
    if (read_select) begin
      read_group <= read_address[7:5];
      for (int g = 0; g < IMEM_MACROS; g++) begin
        group_word[g] <= stage_word[8 * g + int'(read_address[4:2])];
      end
    end
  end

endmodule
