// Activity dump of the gate-level workload over one window, given on the command line
`timescale 1ns/1ps

module power_window;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file)) begin
      $display("POWER FAIL: +dump_from_ns, +dump_to_ns and +dump_file are needed");
      $fatal(1);
    end
    #(from_ns);
    $dumpfile(file);
    // Cell pins carry the activity that the power report reads, so the dump
    // goes down into the cells.
    $dumpvars(0, acq_core_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $finish;
  end
endmodule
