// Aabenraa-ALU top-level testbench

module alu_top_tb;

  import alu_pkg::*;
  import alu_tb_pkg::*;

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Header and match ports
  logic hdr_in_valid;
  logic [HDR_BITS-1:0] hdr_in_data;
  logic match_hit0;
  logic [IMEM_ADDR_BITS-1:0] match_addr0;
  logic match_hit1;
  logic [IMEM_ADDR_BITS-1:0] match_addr1;
  logic [ADATA_BITS-1:0] match_adata;
  logic hdr_out_valid;
  logic [HDR_BITS-1:0] hdr_out_data;

  // AXI4-Lite
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Memory BIST and scan
  logic mbist_mode;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  alu_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_data(hdr_in_data),
    .match_hit0(match_hit0),
    .match_addr0(match_addr0),
    .match_hit1(match_hit1),
    .match_addr1(match_addr1),
    .match_adata(match_adata),
    .hdr_out_valid(hdr_out_valid),
    .hdr_out_data(hdr_out_data),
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
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cases
  string test_name;
  logic [SCRIPT_RECORD_BITS-1:0] script [MAX_SCRIPT];
  logic [HDR_RECORD_BITS-1:0] records [MAX_HEADERS];
  logic [HDR_BITS-1:0] expected [MAX_HEADERS];

  // Bench state, all set at time zero
  longint cycle;
  int errors;
  bit checking;
  real period_ns;

  // Header traffic
  bit traffic_active;
  bit traffic_loop;
  int traffic_first;
  int traffic_end;
  int traffic_index;
  int gap_left;
  bit segment_request;
  int request_first;
  int request_count;
  bit request_loop;
  longint last_drive_cycle;
  bit quiet;
  bit scan_pattern;

  // Header slots by drive cycle, checked LATENCY cycles later
  bit slot_valid [16];
  int slot_record [16];

  // Core reset episodes.
  // A pin that is still low rises at NEVER_CYCLE, which leaves room for the window sums without overflow.
  localparam longint NEVER_CYCLE = 64'h0100_0000_0000_0000;
  bit core_reset_request;
  int core_reset_hold;
  bit core_reset_active;
  longint core_fall;
  longint core_rise;
  bit prefix_open;
  bit suffix_started;
  int reset_first;
  int reset_count;

  // AXI reset episodes
  bit axi_reset_request;
  int axi_reset_hold;
  bit axi_reset_active;
  longint axi_fall;
  longint axi_rise;

  // Output history
  bit output_seen;
  logic [HDR_BITS-1:0] last_output;

  // Throughput and latency
  bit measuring;
  longint measure_first;
  longint measure_last;
  longint measure_count;
  longint drive_cycles [$];
  longint latency_max;

  // AXI bookkeeping
  int write_count;
  int read_count;
  int aw_accepted;
  int w_accepted;
  int b_seen;
  int ar_accepted;
  int r_seen;
  bit b_waiting;
  logic [1:0] b_held;
  bit r_waiting;
  logic [33:0] r_held;
  bit background_on;
  int background_running;
  logic [31:0] background_id;
  logic [11:0] background_address;

  localparam int AXI_OUTPUT_BITS = 43;
  logic [AXI_OUTPUT_BITS-1:0] axi_outputs;
  logic [AXI_OUTPUT_BITS-1:0] axi_outputs_before;

  assign axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, mbist_done, mbist_fail};

  // Memory BIST
  longint mode_change;
  longint mbist_start_cycle;
  longint mbist_done_cycle;
  bit mbist_running;
  bit mbist_hold;
  bit mbist_expected_fail;

  // Report an error, and stop after many
  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // Describe the first differing container
  function automatic string difference(logic [HDR_BITS-1:0] want, logic [HDR_BITS-1:0] seen);
    for (int index = 0; index < CONTAINERS; index++) begin
      if (want[CONT_BITS*index +: CONT_BITS] != seen[CONT_BITS*index +: CONT_BITS]) begin
        return $sformatf("container %0d expected %08h, seen %08h", index,
                         want[CONT_BITS*index +: CONT_BITS], seen[CONT_BITS*index +: CONT_BITS]);
      end
    end
    return "no difference";
  endfunction

  // Clocks: axi_clk rises on every second rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Wait for the falling clk edge that follows a rising axi_clk edge
  task automatic axi_tick();
    do begin
      @(negedge clk);
    end while (!axi_clk);
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Class of the header driven in cycle n around the last core reset
  typedef enum int {MUST, NEVER, MAY_PREFIX, MAY_SUFFIX} header_class_t;

  function automatic header_class_t header_class(longint drive);
    if (drive + LATENCY <= core_fall + RESET_OUTPUTS_KEPT) begin
      return MUST;
    end
    if (drive <= core_fall + 3) begin
      return MAY_PREFIX;
    end
    if (drive < core_rise) begin
      return NEVER;
    end
    if (drive < core_rise + RESET_RELEASE_CYCLES) begin
      return MAY_SUFFIX;
    end
    return MUST;
  endfunction

  // Check one header output slot
  function automatic void check_header_output();
    int slot;
    header_class_t kind;
    logic [HDR_BITS-1:0] want;
    slot = int'((cycle - LATENCY) % 16);
    if (cycle < LATENCY || !slot_valid[slot]) begin
      if (hdr_out_valid) begin
        fail("hdr_out_valid is high with no header due");
      end
    end else begin
      kind = header_class(cycle - LATENCY);
      want = expected[slot_record[slot]];
      if (hdr_out_valid && want != hdr_out_data) begin
        fail($sformatf("header %0d from cycle %0d: %s", slot_record[slot], cycle - LATENCY, difference(want, hdr_out_data)));
      end
      case (kind)
        MUST: begin
          if (!hdr_out_valid) begin
            fail($sformatf("header %0d from cycle %0d did not leave", slot_record[slot], cycle - LATENCY));
          end
        end
        NEVER: begin
          if (hdr_out_valid) begin
            fail($sformatf("header %0d from cycle %0d, taken during a core reset, left", slot_record[slot], cycle - LATENCY));
          end
        end
        MAY_PREFIX: begin
          if (!hdr_out_valid) begin
            prefix_open = 1'b0;
          end else if (!prefix_open) begin
            fail($sformatf("header %0d from cycle %0d left after an earlier one was dropped by the reset", slot_record[slot], cycle - LATENCY));
          end
        end
        MAY_SUFFIX: begin
          if (hdr_out_valid) begin
            suffix_started = 1'b1;
          end else if (suffix_started) begin
            fail($sformatf("header %0d from cycle %0d was dropped after a later reset release", slot_record[slot], cycle - LATENCY));
          end
        end
      endcase
    end

    // The output bank holds while no header leaves
    if (hdr_out_valid) begin
      output_seen = 1'b1;
      last_output = hdr_out_data;
    end else if (output_seen && hdr_out_data != last_output) begin
      fail($sformatf("hdr_out_data changed while hdr_out_valid was low: %s", difference(last_output, hdr_out_data)));
      last_output = hdr_out_data;
    end

    // Measure the headers that leave in the marked window
    if (measuring && hdr_out_valid) begin
      if (measure_count == 0) begin
        measure_first = cycle;
      end
      measure_last = cycle;
      measure_count++;
      if (drive_cycles.size() > 0) begin
        longint latency;
        latency = cycle - drive_cycles.pop_front();
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end
  endfunction

  // Check the AXI outputs that the specification fixes in every cycle
  function automatic void check_axi_levels();
    if (!axi_clk && axi_outputs != axi_outputs_before) begin
      fail("an AXI or BIST output changed at a falling edge of axi_clk");
    end
    if (!axi_bvalid && axi_bresp != 2'b00) begin
      fail("axi_bresp is not zero while axi_bvalid is low");
    end
    if (!axi_rvalid && (axi_rresp != 2'b00 || axi_rdata != 32'h0)) begin
      fail("axi_rdata or axi_rresp is not zero while axi_rvalid is low");
    end
    if (scan_out != '0) begin
      fail("scan_out is not zero while scan_en is low");
    end
    if (!mbist_mode && cycle >= mode_change + MODE_SETTLE_CYCLES && (mbist_done || mbist_fail)) begin
      fail("mbist_done or mbist_fail is high outside mbist mode");
    end
    if (mbist_running && cycle >= mbist_start_cycle + MODE_SETTLE_CYCLES && mbist_done && mbist_done_cycle == 0) begin
      mbist_done_cycle = cycle;
    end
    if (mbist_hold && mbist_mode && (!mbist_done || mbist_fail != mbist_expected_fail)) begin
      fail($sformatf("mbist_done %0b and mbist_fail %0b did not hold after the test", mbist_done, mbist_fail));
    end
  endfunction

`ifdef CLOCK_GATE_CHECK
  // Clock gates. Every gated clock must rise at exactly the edges for which
  // its enable or scan_en was high. The names reach into the RTL's hierarchy,
  // which a netlist does not keep, so only runs that define CLOCK_GATE_CHECK
  // compile this check.
  localparam int SRAM_GATE = 6;
  localparam int STAGE_GATE = 8;
  localparam int TILE_GATE = 9;
  localparam int GATES = TILE_GATE + TILES;

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_enable;

  function automatic string gate_label(int index);
    case (index)
      0: return "input bank";
      1: return "spine root";
      2: return "stage 2 bank";
      3: return "stage 3 bank";
      4: return "stage 7 bank";
      5: return "stage 8 bank";
      STAGE_GATE: return "staging register";
      default: begin
        if (index < STAGE_GATE) begin
          return $sformatf("memory %0d SRAM", index - SRAM_GATE);
        end
        return $sformatf("tile %0d root", index - TILE_GATE);
      end
    endcase
  endfunction

  // Input bank and spine
  assign gate_clock[0] = dut.u_in_gate.gated_clk;
  assign gate_enable[0] = hdr_in_valid;
  assign gate_clock[1] = dut.u_spine_gate.gated_clk;
  assign gate_enable[1] = |dut.valid[7:1];
  assign gate_clock[2] = dut.u_rd_gate.gated_clk;
  assign gate_enable[2] = dut.valid[1];
  assign gate_clock[3] = dut.u_ir_gate.gated_clk;
  assign gate_enable[3] = dut.valid[2];
  assign gate_clock[4] = dut.u_co_gate.gated_clk;
  assign gate_enable[4] = dut.valid[6];
  assign gate_clock[5] = dut.u_out_gate.gated_clk;
  assign gate_enable[5] = dut.valid[7] & ~dut.core_reset;

  // Memories, on a header read, a command grant or BIST
  for (genvar m = 0; m < 2; m++) begin : g_sram_gate
    assign gate_clock[SRAM_GATE + m] = dut.g_imem[m].u_imem.u_sram_gate.gated_clk;
    assign gate_enable[SRAM_GATE + m] = dut.in_hit[m] | dut.grant[m] | dut.mbist_active;
  end

  // Staging register, on a staging write or a read-back capture
  assign gate_clock[STAGE_GATE] = dut.u_cfg_regs.u_stage_gate.gated_clk;
  assign gate_enable[STAGE_GATE] = dut.u_cfg_regs.stage_write_late | dut.u_cfg_regs.capture;

  // Tile roots, open while stages 3, 4 or 5 hold a header. The expectation
  // is taken from the valid pipeline rather than from clk_en, so that a fault
  // in a tile's enable register is seen too.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_gate
    assign gate_clock[TILE_GATE + t] = dut.g_tile[t].u_tile.u_clock_gate.gated_clk;
    assign gate_enable[TILE_GATE + t] = |dut.valid[5:3];
  end

  // Take each enable before the clk edge, and judge the edge half a cycle later
  for (genvar g = 0; g < GATES; g++) begin : g_gate_check
    bit open;
    bit rose;

    always @(posedge clk) begin
      open = gate_enable[g] | scan_en;
    end

    always @(posedge gate_clock[g]) begin
      rose = 1'b1;
    end

    always @(negedge clk) begin
      if (checking && rose && !open) begin
        fail($sformatf("%s clock rose with its enable low", gate_label(g)));
      end
      if (checking && !rose && open) begin
        fail($sformatf("%s clock did not rise with its enable high", gate_label(g)));
      end
      rose = 1'b0;
    end
  end
`endif

  // Drive the header ports for one cycle
  task automatic drive_idle();
    hdr_in_valid <= 1'b0;
    if (!quiet) begin
      hdr_in_data <= {HDR_BITS/32{32'(cycle) ^ 32'h5A5A_0F0F}};
      match_hit0 <= cycle[0];
      match_hit1 <= cycle[1];
      match_addr0 <= 6'(cycle);
      match_addr1 <= 6'(cycle >> 3);
      match_adata <= {ADATA_BITS/32{32'(cycle) ^ 32'hC3C3_9999}};
    end
  endtask

  task automatic drive_record(int index);
    logic [HDR_RECORD_BITS-1:0] record;
    record = records[index];
    hdr_in_valid <= 1'b1;
    hdr_in_data <= record[HDR_BITS-1:0];
    match_adata <= record[REC_ADATA_LSB +: ADATA_BITS];
    match_addr0 <= record[REC_ADDR0_LSB +: IMEM_ADDR_BITS];
    match_addr1 <= record[REC_ADDR1_LSB +: IMEM_ADDR_BITS];
    match_hit0 <= record[REC_HIT0_BIT];
    match_hit1 <= record[REC_HIT1_BIT];
  endtask

  function automatic int record_gap(int index);
    logic [HDR_RECORD_BITS-1:0] record;
    record = records[index];
    return int'(record[REC_GAP_LSB +: 16]);
  endfunction

  task automatic start_segment(int first, int count, bit loop);
    traffic_active = count > 0;
    traffic_first = first;
    traffic_end = first + count;
    traffic_loop = loop;
    traffic_index = first;
    gap_left = count > 0 ? record_gap(first) : 0;
  endtask

  // Check the outputs, then drive resets and headers, at every falling clk edge
  always @(negedge clk) begin
    int slot;
    if (checking) begin
      check_header_output();
      check_axi_levels();
    end
    axi_outputs_before = axi_outputs;

    // Core reset
    if (core_reset_request && !core_reset_active) begin
      rst_n <= 1'b0;
      core_reset_active = 1'b1;
      core_fall = cycle;
      core_rise = NEVER_CYCLE;
      prefix_open = 1'b1;
      suffix_started = 1'b0;
    end else if (core_reset_active && cycle == core_fall + core_reset_hold / 2) begin
      // Switch the traffic only once the core is in reset, so that a pending command finds no free edge before it
      start_segment(reset_first, reset_count, 1'b1);
      segment_request = 1'b0;
    end else if (core_reset_active && cycle >= core_fall + core_reset_hold) begin
      rst_n <= 1'b1;
      core_reset_active = 1'b0;
      core_reset_request = 1'b0;
      core_rise = cycle;
    end

    // AXI reset
    if (axi_reset_request && !axi_reset_active) begin
      axi_rst_n <= 1'b0;
      axi_reset_active = 1'b1;
      axi_fall = cycle;
      axi_rise = NEVER_CYCLE;
    end else if (axi_reset_active && cycle >= axi_fall + axi_reset_hold) begin
      axi_rst_n <= 1'b1;
      axi_reset_active = 1'b0;
      axi_reset_request = 1'b0;
      axi_rise = cycle;
    end

    // Start a segment when the traffic is idle
    if (!traffic_active && segment_request) begin
      start_segment(request_first, request_count, request_loop);
      segment_request = 1'b0;
    end

    // Header or idle cycle
    slot = int'(cycle % 16);
    slot_valid[slot] = 1'b0;
    if (traffic_active && gap_left == 0) begin
      drive_record(traffic_index);
      slot_valid[slot] = 1'b1;
      slot_record[slot] = traffic_index;
      last_drive_cycle = cycle;
      if (measuring) begin
        drive_cycles.push_back(cycle);
      end

      // Move to the next record, or to a requested segment at this boundary
      if (segment_request) begin
        start_segment(request_first, request_count, request_loop);
        segment_request = 1'b0;
      end else begin
        traffic_index++;
        if (traffic_index == traffic_end) begin
          if (traffic_loop) begin
            traffic_index = traffic_first;
          end else begin
            traffic_active = 1'b0;
          end
        end
        if (traffic_active) begin
          gap_left = record_gap(traffic_index);
        end
      end
    end else begin
      drive_idle();
      if (traffic_active) begin
        gap_left--;
      end
    end

    // Scan inputs carry a pattern that must change nothing
    scan_in <= scan_pattern ? {SCAN_CHAINS/16{16'(cycle * 16'h9E37)}} : '0;
  end

  // Reset windows, as seen from the pins
  function automatic int block_cycles();
    return scan_mode ? RESET_BLOCK_SCAN_CYCLES : RESET_BLOCK_CYCLES;
  endfunction

  function automatic bit core_blocked();
    return cycle >= core_fall + block_cycles() && cycle <= core_rise + 1 + RESET_CORE_DELAY;
  endfunction

  function automatic bit axi_blocked();
    return cycle >= axi_fall + block_cycles() && cycle <= axi_rise + 2;
  endfunction

  // AXI handshakes and protocol at every axi_clk edge, with the values before the edge
  always @(posedge axi_clk) begin
    if (checking) begin
      if (core_blocked() || axi_blocked()) begin
        if (axi_awready || axi_wready || axi_arready) begin
          fail($sformatf("AXI ready high in reset (awready %0b wready %0b arready %0b)", axi_awready, axi_wready, axi_arready));
        end
      end
      if (axi_blocked() && (axi_bvalid || axi_rvalid)) begin
        fail("AXI response valid during an AXI reset");
      end

      // Responses hold until taken
      if (b_waiting && (!axi_bvalid || axi_bresp != b_held)) begin
        fail("axi_bvalid or axi_bresp changed before axi_bready");
      end
      if (r_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} != r_held)) begin
        fail("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");
      end
      b_waiting = axi_bvalid && !axi_bready;
      b_held = axi_bresp;
      r_waiting = axi_rvalid && !axi_rready;
      r_held = {axi_rresp, axi_rdata};

      // Count transfers; a response needs a request
      if (axi_reset_active) begin
        aw_accepted = 0;
        w_accepted = 0;
        b_seen = 0;
        ar_accepted = 0;
        r_seen = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else begin
        if (axi_awvalid && axi_awready) begin
          aw_accepted++;
        end
        if (axi_wvalid && axi_wready) begin
          w_accepted++;
        end
        if (axi_arvalid && axi_arready) begin
          ar_accepted++;
        end
        if (axi_bvalid && !axi_blocked() && cycle > axi_rise + RESET_BLOCK_CYCLES && (aw_accepted <= b_seen || w_accepted <= b_seen)) begin
          fail("axi_bvalid with no write accepted");
        end
        if (axi_rvalid && !axi_blocked() && cycle > axi_rise + RESET_BLOCK_CYCLES && ar_accepted <= r_seen) begin
          fail("axi_rvalid with no read accepted");
        end
        if (axi_bvalid && axi_bready) begin
          b_seen++;
        end
        if (axi_rvalid && axi_rready) begin
          r_seen++;
        end
      end
    end
  end

  // AXI master: one write, each channel held until taken.
  // Styles 1 and 4 send the address one or three cycles after the data,
  // styles 2 and 5 the data after the address, and style 3 delays axi_bready.
  localparam int WRITE_STYLES = 6;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int style, output logic [1:0] response);
    int waited;
    int data_waited;
    int delay;
    axi_tick();
    fork
      begin
        repeat (style == 1 ? 1 : style == 4 ? 3 : 0) begin
          axi_tick();
        end
        axi_awaddr = address;
        axi_awvalid = 1'b1;
        waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
          if (waited > 1000) begin
            fail($sformatf("write address %03h not accepted", address));
            break;
          end
        end while (!axi_awready);
        axi_tick();
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
      end
      begin
        repeat (style == 2 ? 1 : style == 5 ? 3 : 0) begin
          axi_tick();
        end
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1'b1;
        data_waited = 0;
        do begin
          @(posedge axi_clk);
          data_waited++;
          if (data_waited > 1000) begin
            fail($sformatf("write data for %03h not accepted", address));
            break;
          end
        end while (!axi_wready);
        axi_tick();
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
      end
    join

    // Take the response, sometimes after a delay
    delay = style == 3 ? 2 : 0;
    axi_bready = delay == 0;
    waited = 0;
    response = 2'b11;
    forever begin
      @(posedge axi_clk);
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (axi_bvalid) begin
        delay--;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no write response for %03h", address));
        break;
      end
      axi_tick();
      if (delay <= 0) begin
        axi_bready = 1'b1;
      end
    end
    axi_tick();
    axi_bready = 1'b0;
  endtask

  // AXI master: one read
  task automatic axi_read(input logic [11:0] address, input int style, output logic [1:0] response, output logic [31:0] data);
    int waited;
    int delay;
    axi_tick();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("read address %03h not accepted", address));
        break;
      end
    end while (!axi_arready);
    axi_tick();
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    delay = style == 1 ? 1 : 0;
    axi_rready = delay == 0;
    waited = 0;
    response = 2'b11;
    data = '0;
    forever begin
      @(posedge axi_clk);
      if (axi_rvalid && axi_rready) begin
        response = axi_rresp;
        data = axi_rdata;
        break;
      end
      if (axi_rvalid) begin
        delay--;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no read response for %03h", address));
        break;
      end
      axi_tick();
      if (delay <= 0) begin
        axi_rready = 1'b1;
      end
    end
    axi_tick();
    axi_rready = 1'b0;
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] want);
    logic [1:0] response;
    axi_write(address, data, strobe, write_count % WRITE_STYLES, response);
    write_count++;
    if (response != want) begin
      fail($sformatf("write %03h = %08h strobe %h: response %0d, expected %0d", address, data, strobe, response, want));
    end
  endtask

  task automatic read_checked(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask, input logic [1:0] want_response);
    logic [1:0] response;
    logic [31:0] data;
    axi_read(address, read_count % 2, response, data);
    read_count++;
    if (response != want_response || ((data ^ want) & mask) != 0) begin
      fail($sformatf("read %03h: %08h response %0d, expected %08h (mask %08h) response %0d", address, data, response, want, mask, want_response));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask, input int limit);
    logic [1:0] response;
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      axi_read(address, 0, response, data);
      if (response != 2'b00) begin
        fail($sformatf("poll of %03h: response %0d", address, response));
        break;
      end
      if ((data & mask) == want) begin
        break;
      end
      if (cycle > start + limit) begin
        fail($sformatf("poll of %03h: %08h after %0d cycles, waiting for %08h under mask %08h", address, data, limit, want, mask));
        break;
      end
    end
  endtask

  // Background AXI traffic that keeps both channels busy
  task automatic background_writes();
    logic [1:0] response;
    background_running++;
    while (background_on) begin
      axi_write(background_address, 32'hFFFF_FFFF, 4'hF, write_count % WRITE_STYLES, response);
      write_count++;
      if (response != RESP_SLVERR) begin
        fail($sformatf("background write of %03h: response %0d", background_address, response));
      end
    end
    background_running--;
  endtask

  task automatic background_reads();
    logic [1:0] response;
    logic [31:0] data;
    background_running++;
    while (background_on) begin
      axi_read(background_address, read_count % 2, response, data);
      read_count++;
      if (response != RESP_OKAY || data != background_id) begin
        fail($sformatf("background read of %03h: %08h response %0d", background_address, data, response));
      end
    end
    background_running--;
  endtask

  // Memory BIST pins, driven like the AXI inputs
  task automatic set_mbist_mode(input bit mode);
    axi_tick();
    mbist_mode = mode;
    mode_change = cycle;
    if (!mode) begin
      mbist_hold = 1'b0;
      mbist_running = 1'b0;
    end
    cycles(16);
  endtask

  task automatic pulse_mbist_start();
    axi_tick();
    mbist_start = 1'b1;
    mbist_hold = 1'b0;
    mbist_start_cycle = cycle;
    mbist_done_cycle = 0;
    mbist_running = mbist_mode;
    axi_tick();
    axi_tick();
    mbist_start = 1'b0;
  endtask

  task automatic wait_mbist(input bit want_fail);
    longint elapsed;
    while (mbist_done_cycle == 0 && cycle < mbist_start_cycle + MBIST_MAX_CYCLES + 200) begin
      @(negedge clk);
    end
    mbist_running = 1'b0;
    if (mbist_done_cycle == 0) begin
      fail("mbist_done did not rise");
      return;
    end
    elapsed = mbist_done_cycle - mbist_start_cycle;
    if (elapsed < MBIST_MIN_CYCLES || elapsed > MBIST_MAX_CYCLES) begin
      fail($sformatf("mbist_done rose %0d cycles after mbist_start, expected %0d to %0d", elapsed, MBIST_MIN_CYCLES, MBIST_MAX_CYCLES));
    end
    if (mbist_fail != want_fail) begin
      fail($sformatf("mbist_fail is %0b, expected %0b", mbist_fail, want_fail));
    end
    mbist_expected_fail = want_fail;
    mbist_hold = 1'b1;
  endtask

  // Wait until the traffic is idle, and then until its headers have left
  task automatic traffic_wait();
    while (traffic_active || segment_request) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    traffic_wait();
    while (cycle <= last_drive_cycle + LATENCY + 2) begin
      @(negedge clk);
    end
  endtask

  // Print the marked window and its figures
  task automatic mark(input int which);
    if (which == 0) begin
      $display("FIGURE traffic_start_ns %0.3f", $realtime);
      measuring = 1'b1;
      quiet = 1'b1;
      measure_count = 0;
      latency_max = 0;
      drive_cycles.delete();
    end else begin
      $display("FIGURE traffic_end_ns %0.3f", $realtime);
      measuring = 1'b0;
      quiet = 1'b0;
      if (measure_count > 0) begin
        $display("FIGURE headers_per_cycle %0.4f", real'(measure_count) / real'(measure_last - measure_first + 1));
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("%0d headers left in %0d cycles", measure_count, measure_last - measure_first + 1);
      end
    end
  endtask

  // Run one script record
  task automatic run_record(input int index, output bit finished);
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    {op, a, b, c, d} = script[index];
    finished = 1'b0;
    case (op)
      SOP_END: begin
        finished = 1'b1;
      end
      SOP_BEGIN: begin
      end
      SOP_WAIT: begin
        cycles(int'(a));
      end
      SOP_WRITE: begin
        write_checked(a[11:0], b, d[3:0], d[5:4]);
      end
      SOP_READ: begin
        read_checked(a[11:0], b, c, d[5:4]);
      end
      SOP_POLL: begin
        poll(a[11:0], b, c, int'(d));
      end
      SOP_TRAFFIC: begin
        request_first = int'(a);
        request_count = int'(b);
        request_loop = c[0];
        segment_request = 1'b1;
        @(negedge clk);
      end
      SOP_TRAFFIC_WAIT: begin
        traffic_wait();
      end
      SOP_DRAIN: begin
        drain();
      end
      SOP_RESET_CORE: begin
        $display("cycle %0d: core reset for %0d cycles", cycle, a);
        core_reset_hold = int'(a);
        reset_first = int'(b);
        reset_count = int'(c);
        core_reset_request = 1'b1;
        @(negedge clk);
        while (core_reset_request) begin
          @(negedge clk);
        end
      end
      SOP_RESET_AXI: begin
        $display("cycle %0d: AXI reset for %0d cycles", cycle, a);
        if (d[0]) begin
          axi_tick();
          axi_araddr = ADDR_ID;
          axi_arvalid = 1'b1;
          axi_rready = 1'b0;
          axi_tick();
        end
        axi_reset_hold = int'(a);
        axi_reset_request = 1'b1;
        @(negedge clk);
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        while (axi_reset_request) begin
          @(negedge clk);
        end
      end
      SOP_MBIST_MODE: begin
        set_mbist_mode(a[0]);
      end
      SOP_MBIST_START: begin
        pulse_mbist_start();
      end
      SOP_MBIST_WAIT: begin
        wait_mbist(b[0]);
      end
      SOP_STUCK: begin
        stuck_enable = a[0];
        stuck_macro = int'(b);
        stuck_bit = int'(c);
        stuck_value = d[0];
      end
      SOP_MARK: begin
        mark(int'(a));
      end
      SOP_WRITE_READ: begin
        fork
          axi_write(a[11:0], b, 4'hF, 0, write_response);
          axi_read(a[11:0], 0, read_response, read_data);
        join
        if (write_response != d[5:4] || read_response != d[9:8] || read_data != c) begin
          fail($sformatf("write and read of %03h: responses %0d and %0d, read %08h, expected %0d, %0d and %08h",
                         a[11:0], write_response, read_response, read_data, d[5:4], d[9:8], c));
        end
      end
      SOP_BACKGROUND: begin
        if (a[0]) begin
          background_id = b;
          background_address = c[11:0];
          background_on = 1'b1;
          fork
            background_writes();
            background_reads();
          join_none
          @(negedge clk);
        end else begin
          background_on = 1'b0;
          while (background_running > 0) begin
            @(negedge clk);
          end
        end
      end
      SOP_SCAN: begin
        scan_pattern = a[0];
      end
      SOP_SCAN_MODE: begin
        scan_mode = a[0];
        cycles(8);
      end
      default: begin
        fail($sformatf("unknown script operation %02h at record %0d", op, index));
        finished = 1'b1;
      end
    endcase
  endtask

  // Watchdog
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
    $finish;
  end

  // Main sequence
  initial begin
    bit finished;
    logic [SCRIPT_RECORD_BITS-1:0] first;

    // Start every bench variable and input at a known value
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    traffic_active = 1'b0;
    traffic_loop = 1'b0;
    traffic_first = 0;
    traffic_end = 0;
    traffic_index = 0;
    gap_left = 0;
    segment_request = 1'b0;
    request_first = 0;
    request_count = 0;
    request_loop = 1'b0;
    last_drive_cycle = 0;
    quiet = 1'b0;
    scan_pattern = 1'b0;
    for (int index = 0; index < 16; index++) begin
      slot_valid[index] = 1'b0;
      slot_record[index] = 0;
    end
    core_reset_request = 1'b0;
    core_reset_hold = 0;
    core_reset_active = 1'b0;
    core_fall = 0;
    core_rise = 20;
    prefix_open = 1'b1;
    suffix_started = 1'b0;
    reset_first = 0;
    reset_count = 0;
    axi_reset_request = 1'b0;
    axi_reset_hold = 0;
    axi_reset_active = 1'b0;
    axi_fall = 0;
    axi_rise = 20;
    output_seen = 1'b0;
    last_output = '0;
    measuring = 1'b0;
    measure_first = 0;
    measure_last = 0;
    measure_count = 0;
    latency_max = 0;
    write_count = 0;
    read_count = 0;
    aw_accepted = 0;
    w_accepted = 0;
    b_seen = 0;
    ar_accepted = 0;
    r_seen = 0;
    b_waiting = 1'b0;
    b_held = '0;
    r_waiting = 1'b0;
    r_held = '0;
    axi_outputs_before = '0;
    background_on = 1'b0;
    background_running = 0;
    background_id = '0;
    background_address = '0;
    mode_change = 0;
    mbist_start_cycle = 0;
    mbist_done_cycle = 0;
    mbist_running = 1'b0;
    mbist_hold = 1'b0;
    mbist_expected_fail = 1'b0;
    stuck_enable = 1'b0;
    stuck_macro = 0;
    stuck_bit = 0;
    stuck_value = 1'b0;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    hdr_in_valid = 1'b0;
    hdr_in_data = '0;
    match_hit0 = 1'b0;
    match_addr0 = '0;
    match_hit1 = 1'b0;
    match_addr1 = '0;
    match_adata = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Read the case
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
      forever @(negedge clk);
    end
    for (int index = 0; index < MAX_SCRIPT; index++) begin
      script[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".hdr.hex"}, records);
    $readmemh({"tests/cases/", test_name, ".exp.hex"}, expected);
    first = script[0];
    if (first[127:120] != SOP_BEGIN || first[119:96] != BEGIN_KEY) begin
      $display("BENCH FAIL: tests/cases/%s.script.hex is missing or does not begin a case", test_name);
      $finish;
      forever @(negedge clk);
    end
    $display("test %s", test_name);

    // Apply both resets, then judge the outputs
    cycles(10);
    checking = 1'b1;
    cycles(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise = cycle;
    axi_rise = cycle;
    cycles(20);

    // Run the script
    finished = 1'b0;
    for (int index = 1; index < MAX_SCRIPT && !finished; index++) begin
      run_record(index, finished);
      if (index % 200 == 0) begin
        $display("cycle %0d: script record %0d", cycle, index);
      end
    end
    drain();
    cycles(20);

    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end else begin
      $display("test %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
