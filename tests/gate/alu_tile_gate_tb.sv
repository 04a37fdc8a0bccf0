// Gate-level driver of alu_tile

`timescale 1ns / 1ps

module alu_tile_gate_tb;

  import alu_pkg::*;

  localparam int MAX_CYCLES = 8192;

  logic clk;
  logic clk_en;
  logic [CONT_BITS*SOURCE_REACH-1:0] in_cont;
  logic [ADATA_BITS-1:0] in_adata;
  logic [TILE_INSTR_BITS-1:0] in_instr;
  logic [TILE_RESULT_BITS-1:0] out_result;
  logic scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  alu_tile dut (
    .clk(clk),
    .clk_en(clk_en),
    .in_cont(in_cont),
    .in_adata(in_adata),
    .in_instr(in_instr),
    .out_result(out_result),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string run_name;
  string out_name;
  string pattern_name;
  int out_file;
  int cycles;
  real period_ns;
  logic [TILE_SCAN_CHAINS-1:0] pattern [MAX_CYCLES];

  // Write the outputs that the current cycle shows
  task automatic write_outputs(input int cycle);
    $fwrite(out_file, "cycle=%0d scan_out=%b out_result=%b\n", cycle, scan_out, out_result);
  endtask

  // Shift the pattern through every chain, one bit a chain each edge
  task automatic shift_run();
    scan_en = 1'b1;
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

  // The tile has no reset: run with idle inputs from the start
  task automatic idle_run();
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      write_outputs(cycle);
    end
  endtask

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    clk_en = 1'b0;
    in_cont = '0;
    in_adata = '0;
    in_instr = '0;
    scan_en = 1'b0;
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
    end else if (run_name == "idle") begin
      idle_run();
    end else begin
      $display("GATE FAIL: unknown run %s", run_name);
      $finish;
    end
    $fclose(out_file);
    $display("GATE DONE: %s, %0d cycles", run_name, cycles);
    $finish;
  end

endmodule
