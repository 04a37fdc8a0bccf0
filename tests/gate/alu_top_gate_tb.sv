// Gate-level driver of alu_top

`timescale 1ns / 1ps

module alu_top_gate_tb;

  import alu_pkg::*;

  localparam int MAX_CYCLES = 8192;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic hdr_in_valid;
  logic [HDR_BITS-1:0] hdr_in_data;
  logic match_hit0;
  logic [IMEM_ADDR_BITS-1:0] match_addr0;
  logic match_hit1;
  logic [IMEM_ADDR_BITS-1:0] match_addr1;
  logic [ADATA_BITS-1:0] match_adata;
  logic hdr_out_valid;
  logic [HDR_BITS-1:0] hdr_out_data;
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

  string run_name;
  string out_name;
  string pattern_name;
  int out_file;
  int cycles;
  int reset_cycles;
  int edges;
  bit shift_clocks;
  real period_ns;
  logic [SCAN_CHAINS-1:0] pattern [MAX_CYCLES];

  // Write every output as the current cycle shows it
  task automatic write_outputs();
    $fwrite(out_file, "cycle=%0d rst_n=%b axi_rst_n=%b hdr_out_valid=%b axi_awready=%b axi_wready=%b",
            edges, rst_n, axi_rst_n, hdr_out_valid, axi_awready, axi_wready);
    $fwrite(out_file, " axi_bvalid=%b axi_bresp=%b axi_arready=%b axi_rvalid=%b axi_rresp=%b",
            axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp);
    $fwrite(out_file, " mbist_done=%b mbist_fail=%b scan_out=%b axi_rdata=%b hdr_out_data=%b\n",
            mbist_done, mbist_fail, scan_out, axi_rdata, hdr_out_data);
  endtask

  // Shift the pattern through every chain, both clocks at the shift clock
  task automatic shift_run();
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = pattern[0];
    #(period_ns / 4.0);
    $fwrite(out_file, "%b\n", scan_out);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fwrite(out_file, "%b\n", scan_out);
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
    end
  endtask

  // Hold both resets from power-up, release them together, and keep running
  task automatic reset_run();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    while (edges < cycles) begin
      @(negedge clk);
      write_outputs();
      if (edges == reset_cycles) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    end
  endtask

  // Clocks: axi_clk rises with every second clk edge, or with every clk
  // edge at the shift clock
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edges = 0;
    shift_clocks = $test$plusargs("run=shift");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = shift_clocks ? 10.0 : 0.8333;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = shift_clocks ? 1'b1 : ~axi_clk;
      edges++;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (shift_clocks) begin
        axi_clk = 1'b0;
      end
    end
  end

  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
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
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Read the run's settings
    if (!$value$plusargs("run=%s", run_name) || !$value$plusargs("out=%s", out_name)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("GATE FAIL: +run, +out and +cycles are needed");
      $finish;
    end
    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $display("GATE FAIL: cannot write %s", out_name);
      $finish;
    end

    // Run
    if (run_name == "shift") begin
      if (!$value$plusargs("pattern=%s", pattern_name) || cycles > MAX_CYCLES) begin
        $display("GATE FAIL: +pattern is needed and +cycles may be at most %0d", MAX_CYCLES);
        $finish;
      end
      $readmemb(pattern_name, pattern);
      shift_run();
    end else if (run_name == "reset") begin
      if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
        $display("GATE FAIL: +reset_cycles is needed");
        $finish;
      end
      reset_run();
    end else begin
      $display("GATE FAIL: unknown run %s", run_name);
      $finish;
    end
    $fclose(out_file);
    $display("GATE DONE: %s, %0d cycles", run_name, cycles);
    $finish;
  end

endmodule
