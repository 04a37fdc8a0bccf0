// Activity of the testbench's marked window

module power_window;

  alu_top_tb bench ();

  string activity_file;

  // Dump the design from the start of the marked window and stop at its end,
  // or at its start for a snapshot of the values there
  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      $display("WINDOW FAIL: +activity=FILE is needed");
      $finish;
    end
    wait (bench.measuring == 1'b1);
    $display("WINDOW START %0.3f ns at cycle %0d", $realtime, bench.cycle);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    if ($test$plusargs("snapshot")) begin
      $display("WINDOW SNAPSHOT with %0d bench errors", bench.errors);
      $finish;
    end
    wait (bench.measuring == 1'b0);
    $display("WINDOW END %0.3f ns at cycle %0d with %0d bench errors", $realtime, bench.cycle, bench.errors);
    $dumpflush;
    $finish;
  end

endmodule
