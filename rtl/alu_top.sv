// Aabenraa-ALU top level

module alu_top
  import alu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic hdr_in_valid,
  input  logic [1023:0] hdr_in_data,
  input  logic match_hit0,
  input  logic [5:0] match_addr0,
  input  logic match_hit1,
  input  logic [5:0] match_addr1,
  input  logic [255:0] match_adata,
  output logic hdr_out_valid,
  output logic [1023:0] hdr_out_data,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  input  logic scan_en,
  input  logic scan_mode,
  // Chains 32 to 47 are stitched after placement, so their inputs have no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0] scan_out
);

  // The core is first cleared at the twelfth clk edge after the AXI block
  // rises. In the worst case a write and a read are accepted at the second edge
  // and served in turn, the core answers the read two edges after it takes it,
  // and the last response register loads at the twelfth edge.
  localparam int RESET_DELAY = 11;

  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // Resets
  logic core_reset_n;
  logic axi_reset_n;
  logic core_reset_request;
  logic [RESET_DELAY-1:0] reset_delay;
  logic core_reset;
  logic core_block;
  logic axi_reset;

  // Header pipeline
  logic [8:1] valid;
  logic in_clk;
  logic spine_clk;
  logic spine_enable;
  logic out_enable;
  logic rd_clk;
  logic ir_clk;
  logic co_clk;
  logic out_clk;
  logic [HDR_BITS-1:0] in_header;
  logic [ADATA_BITS-1:0] in_adata;
  logic [IMEM_ADDR_BITS-1:0] in_address [2];
  logic [1:0] in_hit;
  logic [HDR_BITS-1:0] rd_header;
  logic [ADATA_BITS-1:0] rd_adata;
  logic [1:0] rd_hit;
  logic [HDR_BITS-1:0] ir_header [TILES/2];
  logic [ADATA_BITS-1:0] ir_adata [TILES/2];
  logic [VLIW_BITS-1:0] ir_vliw;
  logic [VLIW_BITS-1:0] merged;
  logic [HDR_BITS-1:0] result;
  logic [HDR_BITS-1:0] co_result;

  // Memories, commands and BIST
  logic [VLIW_BITS-1:0] read_data [2];
  logic [1:0] table_enable;
  logic [1:0] grant;
  logic grant_write;
  logic [IMEM_ADDR_BITS-1:0] command_address;
  logic [VLIW_BITS-1:0] staging;
  logic [VLIW_BITS-1:0] write_data;
  logic mbist_active;
  logic [IMEM_MACROS-1:0] mbist_active_pair;
  logic mbist_busy;
  logic mbist_result_done;
  logic mbist_result_fail;
  logic [2*IMEM_MACROS-1:0] mbist_fail_macro;
  logic bist_chip_enable;
  logic bist_write_enable;
  logic [IMEM_ADDR_BITS-1:0] bist_address;
  logic bist_write_data;
  logic bist_check;
  logic bist_expect;
  logic [2*IMEM_MACROS-1:0] bist_error;

  // AXI requests to the core
  logic request;
  logic request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_rdata;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_in_n(axi_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(axi_reset_n)
  );

  assign axi_reset = ~axi_reset_n;

  // Block the AXI slave first, then reset the core
  assign core_reset_request = ~core_reset_n;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[RESET_DELAY-2:0], core_reset_request};
  end

  assign core_reset = reset_delay[RESET_DELAY-1];
  assign core_block = core_reset_request | (|reset_delay);

  // Valid pipeline and qualified hits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], hdr_in_valid};
    end
  end

  assign hdr_out_valid = valid[8];

  // Drop hits in mbist mode. The enables clear one edge after the mode rises,
  // and the BIST owns the macros from that edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_hit <= 2'b00;
      rd_hit <= 2'b00;
    end else begin
      in_hit[0] <= hdr_in_valid & match_hit0 & table_enable[0] & ~mbist_active;
      in_hit[1] <= hdr_in_valid & match_hit1 & table_enable[1] & ~mbist_active;
      rd_hit <= in_hit & {2{~mbist_active}};
    end
  end

  // Stage 1, input bank
  clock_gate u_in_gate (
    .clk(clk),
    .enable(hdr_in_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_header <= hdr_in_data;
    in_adata <= match_adata;
    in_address[0] <= match_addr0;
    in_address[1] <= match_addr1;
  end

  // Spine clock gates. Hold the output bank in a core reset, so that
  // hdr_out_data keeps the last header that left while the valid bits clear.
  //
  // The spine gate's enable is registered one edge ahead: valid[7:1] after an
  // edge is {valid[6:1], hdr_in_valid} before it, or zero in a core reset, so
  // spine_enable equals |valid[7:1] at every edge after the first core reset.
  // As a register it reaches the gate early in the cycle; the OR of the valid
  // bits, from registers on the tree's late leaves, missed the gate's setup.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      spine_enable <= 1'b0;
    end else begin
      spine_enable <= hdr_in_valid | (|valid[6:1]);
    end
  end
  assign out_enable = valid[7] & ~core_reset;

  clock_gate u_spine_gate (
    .clk(clk),
    .enable(spine_enable),
    .test_enable(scan_en),
    .gated_clk(spine_clk)
  );

  clock_gate u_rd_gate (
    .clk(spine_clk),
    .enable(valid[1]),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  clock_gate u_ir_gate (
    .clk(spine_clk),
    .enable(valid[2]),
    .test_enable(scan_en),
    .gated_clk(ir_clk)
  );

  clock_gate u_co_gate (
    .clk(spine_clk),
    .enable(valid[6]),
    .test_enable(scan_en),
    .gated_clk(co_clk)
  );

  clock_gate u_out_gate (
    .clk(spine_clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // Stage 2, header and action data (the macros take the address)
  always_ff @(posedge rd_clk) begin
    rd_header <= in_header;
    rd_adata <= in_adata;
  end

  // Select the write data once for both memories, with each SRAM pair's
  // copy of the BIST mode
  for (genvar k = 0; k < IMEM_MACROS; k++) begin : g_write_data
    assign write_data[MACRO_BITS*k +: MACRO_BITS] =
      mbist_active_pair[k] ? {MACRO_BITS{bist_write_data}} : staging[MACRO_BITS*k +: MACRO_BITS];
  end

  // Instruction memories
  for (genvar m = 0; m < 2; m++) begin : g_imem
    imem u_imem (
      .clk(clk),
      .scan_en(scan_en),
      .read(in_hit[m]),
      .read_address(in_address[m]),
      .grant(grant[m]),
      .grant_write(grant_write),
      .command_address(command_address),
      .write_data(write_data),
      .read_data(read_data[m]),
      .bist_mode(mbist_active),
      .bist_mode_macro(mbist_active_pair),
      .bist_chip_enable(bist_chip_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_error(bist_error[IMEM_MACROS*m +: IMEM_MACROS])
    );
  end

  // Stage 3, merged instruction word
  for (genvar i = 0; i < CONTAINERS; i++) begin : g_merge
    slot_merge u_merge (
      .hit0(rd_hit[0]),
      .hit1(rd_hit[1]),
      .slot0(read_data[0][SLOT_BITS*i +: SLOT_BITS]),
      .slot1(read_data[1][SLOT_BITS*i +: SLOT_BITS]),
      .slot(merged[SLOT_BITS*i +: SLOT_BITS])
    );
  end

  always_ff @(posedge ir_clk) begin
    ir_vliw <= merged;
  end

  // Stage 3, header and action data: one copy for each tile column, beside
  // it, so that the path into T1 runs from the spine to the two tiles of
  // one column only. A single register for each bit drove all eight tiles'
  // pins across the spine's length: 933 ps from ir_adata[235] to
  // g_tile[7].u_tile/in_adata[235] at the slow corner on the sixth pass's
  // global route (setup -225.0 ps), against the T1 stage's reach of 250 um.
  // Keep each copy, so that synthesis does not merge them.
  for (genvar c = 0; c < TILES / 2; c++) begin : g_column
    logic [HDR_BITS-1:0] header;
    logic [ADATA_BITS-1:0] adata;

    (* keep *)
    always_ff @(posedge ir_clk) begin
      header <= rd_header;
      adata <= rd_adata;
    end

    assign ir_header[c] = header;
    assign ir_adata[c] = adata;
  end

  // Tiles, stages 4 to 6
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic clk_en;
    logic [CONT_BITS*SOURCE_REACH-1:0] window;

    // Open the tile clock for the edges that take a header into T1, T2 and T3.
    // Keep one register beside each tile, so that synthesis does not merge them.
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        clk_en <= 1'b0;
      end else begin
        clk_en <= valid[2] | valid[3] | valid[4];
      end
    end

    // Rotate the containers to the tile's position
    for (genvar k = 0; k < SOURCE_REACH; k++) begin : g_window
      assign window[CONT_BITS*k +: CONT_BITS] = ir_header[t / 2][CONT_BITS*((ALUS_PER_TILE*t + k) % CONTAINERS) +: CONT_BITS];
    end

    alu_tile u_tile (
      .clk(clk),
      .clk_en(clk_en),
      .in_cont(window),
      .in_adata(ir_adata[t / 2]),
      .in_instr(ir_vliw[TILE_INSTR_BITS*t +: TILE_INSTR_BITS]),
      .out_result(result[TILE_RESULT_BITS*t +: TILE_RESULT_BITS]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out(scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // Stage 7, collected results
  always_ff @(posedge co_clk) begin
    co_result <= result;
  end

  // Stage 8, header out
  always_ff @(posedge out_clk) begin
    hdr_out_data <= co_result;
  end

  // Control registers and commands
  cfg_regs u_cfg_regs (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .header_read(in_hit),
    .grant(grant),
    .grant_write(grant_write),
    .command_address(command_address),
    .staging(staging),
    .read_data0(read_data[0]),
    .read_data1(read_data[1]),
    .table_enable(table_enable),
    .mbist_active(mbist_active),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_result_done),
    .mbist_fail(mbist_result_fail),
    .mbist_fail_macro(mbist_fail_macro)
  );

  // AXI4-Lite slave
  axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .core_block(core_block),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  // Memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .axi_clk(axi_clk),
    .core_reset(core_reset),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .active(mbist_active),
    .active_pair(mbist_active_pair),
    .busy(mbist_busy),
    .done(mbist_result_done),
    .fail(mbist_result_fail),
    .fail_macro(mbist_fail_macro),
    .bist_chip_enable(bist_chip_enable),
    .bist_write_enable(bist_write_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(bist_error)
  );

  // Tie the top's own chains low until they are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SCAN_CHAINS-TOP_CHAINS] = '0;

endmodule
