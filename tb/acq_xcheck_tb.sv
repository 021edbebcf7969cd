// Four-state reset check of acq_core, of acq_core_deep with ACQ_CORE_DEEP defined and of acq_core_fast with
// ACQ_CORE_FAST defined: no control output is unknown once reset is released
`timescale 1ns/1ps

module acq_xcheck_tb;

  // Core clock and ID of the level
`ifdef ACQ_CORE_DEEP
  localparam real CLK_HALF_NS = 4.855;
  localparam logic [31:0] CORE_ID = 32'h4B46_0183;
`elsif ACQ_CORE_FAST
  localparam real CLK_HALF_NS = 3.88;
  localparam logic [31:0] CORE_ID = 32'h4B46_0103;
`else
  localparam real CLK_HALF_NS = 4.855;
  localparam logic [31:0] CORE_ID = 32'h4B46_0103;
`endif
  localparam real PCLK_HALF_NS = 20.0;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [15:0] mod_data;
  logic        mod_valid;
  logic        trig_in;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef ACQ_CORE_DEEP
  acq_core_deep dut (
`elsif ACQ_CORE_FAST
  acq_core_fast dut (
`else
  acq_core dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .mod_data      (mod_data),
    .mod_valid     (mod_valid),
    .trig_in       (trig_in),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, with pclk started off the clk grid
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Checks, from the release of each reset pin on
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;
  int unknown_count = 0;

  // Report the first few and count the rest
  localparam int REPORT_LIMIT = 10;

  always @(posedge clk) begin
    if (clk_checking && $isunknown({m_axis_tvalid, m_axis_tlast, scan_out})) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("unknown clk-domain control output at %0t: tvalid %b tlast %b scan_out %b", $time, m_axis_tvalid,
               m_axis_tlast, scan_out);
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("unknown APB control output at %0t: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
    if (pclk_checking && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("unknown apb_prdata with pready at %0t", $time);
      end
    end
  end

  // Beats taken, to show that the capture reached the stream
  int beat_count = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beat_count++;
    end
  end

  // Modulator: a strobe every 16 cycles, data from a 16-bit LFSR
  logic [15:0] lfsr;
  int strobe_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
      strobe_phase <= 0;
      mod_valid <= 1'b0;
    end else begin
      strobe_phase <= (strobe_phase == 15) ? 0 : strobe_phase + 1;
      mod_valid <= (strobe_phase == 15);
      if (strobe_phase == 15) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  end

  assign mod_data = lfsr;

  // APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1) begin
      $error("APB access to 0x%03h gets no pready", address);
    end
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wait_state(input logic [1:0] wanted);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h00C, 32'd0, status);
      polls++;
    end while (status[1:0] !== wanted && polls < 2000);
    if (status[1:0] !== wanted) begin
      $error("state %0d not reached, STATUS 0x%08h", wanted, status);
    end
  endtask

  // Sequence: reset, a short capture, stop
  initial begin
    logic [31:0] value;

    rst_n = 1'b0;
    presetn = 1'b0;
    trig_in = 1'b0;
    m_axis_tready = 1'b1;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    #200;
    rst_n = 1'b1;
    clk_checking = 1'b1;
    #13;
    presetn = 1'b1;
    pclk_checking = 1'b1;

    apb_access(1'b0, 12'h000, 32'd0, value);
    if (value !== CORE_ID) begin
      $error("ID reads 0x%08h", value);
    end

    // Pre-trigger one block, capture until stop
    apb_access(1'b1, 12'h008, 32'h0000_0001, value);
    apb_access(1'b1, 12'h004, 32'h0000_0001, value);
    wait_state(2'd2);
    $display("running at %0t", $time);
    repeat (3000) @(posedge clk);
    apb_access(1'b1, 12'h004, 32'h0000_0004, value);
    repeat (6000) @(posedge clk);
    apb_access(1'b1, 12'h004, 32'h0000_0002, value);
    wait_state(2'd0);
    $display("idle again at %0t after %0d beats", $time, beat_count);
    repeat (500) @(posedge clk);

    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", unknown_count);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog: the sequence did not finish");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
