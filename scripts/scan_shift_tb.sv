// Scan shift through every chain of a gate-level core
`timescale 1ns/1ps

// The core's module, acq_core unless the build names another
`ifndef SCAN_TOP
`define SCAN_TOP acq_core
`endif

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int LONGEST = 1200;
  localparam int CYCLES = 2 * LONGEST;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Shift mode: test_mode and scan_en high, resets released, data inputs quiet
  `SCAN_TOP dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .mod_data(16'h0), .mod_valid(1'b0), .trig_in(1'b0),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tready(1'b0),
    .apb_paddr(12'h0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'h0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // Both clocks at 25 MHz
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  initial begin
    int flops;
    int total;
    int failed;
    int length;
    bit same;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops=N given");
      $fatal(1);
    end

    // Random bits into every chain, and what leaves them
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
    end

    // A chain's length is the one delay at which its output repeats its input,
    // judged after the longest chain has been flushed of its unknown start.
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        same = 1'b1;
        for (int t = LONGEST + 1; t < CYCLES && same; t++)
          if (seen[t][chain] !== sent[t - delay][chain])
            same = 1'b0;
        if (same)
          length = delay;
      end
      if (length == 0) begin
        $display("SCAN FAIL: chain %0d does not pass its input to its output", chain);
        failed++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops", chain, length);
      end
      total += length;
    end

    // Every scan flop of the netlist must lie on a chain.
    if (total != flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
      failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end
endmodule
