// Self-checking top-level testbench of acq_core, of acq_core_deep with ACQ_CORE_DEEP defined and of
// acq_core_fast with ACQ_CORE_FAST defined
`timescale 1ns/1ps

module acq_core_tb;
  import acq_tb_pkg::*;
  import acq_tb_stream_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SET_COUNT = 12'h010;
  localparam logic [11:0] REG_SET_FIRST = 12'h014;
  localparam logic [11:0] REG_SET_LAST = 12'h018;
  localparam logic [11:0] REG_RUN_CYCLES = 12'h01C;
  localparam logic [11:0] REG_LANE_BUSY = 12'h020;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h024;
  localparam logic [11:0] REG_STALL_PEAK = 12'h028;
  localparam logic [11:0] REG_STALL_LONGEST = 12'h02C;
  localparam logic [11:0] REG_LOST_CIC = 12'h030;
  localparam logic [11:0] REG_LOST_RING = 12'h034;

  // The deep core differs in ring depth, ID and the cases it runs, and the fast grade only in its clock
`ifdef ACQ_CORE_DEEP
  localparam int RING_DEPTH = 512;
  localparam logic [31:0] ID_VALUE = 32'h4B46_0183;
  localparam string CASE_FOLDER = "tests/cases/deep/";
`else
  localparam int RING_DEPTH = 256;
  localparam logic [31:0] ID_VALUE = 32'h4B46_0103;
  localparam string CASE_FOLDER = "tests/cases/";
`endif
  localparam int RING_BLOCKS = RING_DEPTH / BLOCK_SAMPLES;
  localparam int BANK_WORDS = 4 * RING_DEPTH;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;
  localparam logic [31:0] CTRL_TRIGGER = 32'h4;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CLEARING = 1;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_FLUSHING = 3;
  localparam int STATUS_START_PENDING = 2;
  localparam int STATUS_STOP_PENDING = 3;
  localparam int STATUS_ARMED = 4;
  localparam int STATUS_TRIGGERED = 5;
  localparam int STATUS_FLUSH_DONE = 6;

  // Timing of the specification
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam real CORE_RESET_NS = 160.0;
  localparam real APB_RESET_NS = 40.0;
  localparam int STALL_WINDOW = 1006;
  localparam int STROBES_PER_SET = 64;
  localparam int MAX_SETS = 1024;

  // Bench outputs driven from procedures change this long after a clock edge
  localparam real DRIVE_DELAY = 1.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [15:0] mod_data;
  logic        mod_valid;
  logic        trig_in = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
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

  acq_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  acq_tb_modulator u_mod (
    .clk       (clk),
    .mod_data  (mod_data),
    .mod_valid (mod_valid)
  );

  acq_tb_axis_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  // Clocks
  real clk_period_ns = 9.71;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 9.71;
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // pclk starts at an odd offset, and 40 ns against 9.71 ns lets the phase between the clocks walk.
  initial begin
    #7.3;
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  // Cycle count and watchdog
  longint cycle = 0;
  longint watchdog_cycles = 100_000;
  string test_name = "workload";

  // +watchdog=N replaces the limit of the test, for instance to see the watchdog act
  longint watchdog_override = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == (watchdog_override > 0 ? watchdog_override : watchdog_cycles)) begin
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
      finish_bench();
    end
  end

  // Core reset tracking. rst_n resets both halves of the register handshake: the clk side leaves
  // reset on the third clk edge after rst_n rises, the pclk side on the third pclk edge.
  int core_release_edges = 3;
  int apb_core_release_edges = 4;
  real core_reset_fall_ns = 0.0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 3) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge pclk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      apb_core_release_edges <= 0;
    end else if (apb_core_release_edges < 4) begin
      apb_core_release_edges <= apb_core_release_edges + 1;
    end
  end

  always @(negedge rst_n) begin
    core_reset_fall_ns = $realtime;
  end

  // From a random start the first reset finds its synchronizers low already and gives the APB
  // registers no reset edge, so it has acted only at the first pclk edge inside it.
  bit core_reset_acted = 1'b0;

  always @(posedge pclk) begin
    if (rst_n !== 1'b1) begin
      core_reset_acted <= 1'b1;
    end
  end

  // No APB answer from the moment rst_n falls until both halves are out of reset. The value is
  // judged just after every pclk edge and just after rst_n falls. A value set at the third pclk edge
  // after the rise still comes from a register in reset, so the fourth edge is the first that may
  // raise apb_pready.
  function automatic bit core_reset_window();
    return rst_n !== 1'b1 || core_release_edges < 3 || apb_core_release_edges < 4;
  endfunction

  initial begin : core_reset_pready
    forever begin
      @(posedge pclk or negedge rst_n);
      #(0.5);
      if (core_reset_acted && core_reset_window()) begin
        check(apb_pready !== 1'b1, $sformatf("apb_pready high %0.1f ns after rst_n fell, before both halves left reset",
                                             $realtime - core_reset_fall_ns));
      end
    end
  end

  // Bench report
  task automatic finish_bench();
    note($sformatf("test %s: %0d clk cycles, %0d checks, %0d errors, %0d beats received, %0d APB transfers",
                   test_name, cycle, check_count, error_count, u_sink.beat_count, u_apb.transfer_count));
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else if (check_count == 0) begin
      $display("BENCH FAIL: test %s made no checks", test_name);
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endtask

  // Register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    u_apb.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  // PRETRIG_HIGH (bit 4) carries bit 2 of the pre-trigger length, which only the deep core has
  function automatic logic [31:0] config_word(int pretrig, bit trigger_enable, int post_blocks,
                                              bit trigger_fall = 1'b0, bit trigger_both = 1'b0);
    return {16'(post_blocks), 10'h0, trigger_both, 1'(pretrig >> 2), trigger_fall, trigger_enable, 2'(pretrig)};
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_for_state(int state, longint limit, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (int'(status[1:0]) == state) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.STATE is %0d after %0d cycles waiting for %s", status[1:0], cycle - start, what));
        break;
      end
    end
  endtask

  // Counters: SET_COUNT read before and after the rest, again if it moved
  task automatic read_counters(output counters_t counters);
    logic [31:0] value;
    logic [31:0] again;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(REG_SET_COUNT, value);
      counters.set_count = value;
      reg_read(REG_SET_FIRST, value);
      counters.set_first = value;
      reg_read(REG_SET_LAST, value);
      counters.set_last = value;
      reg_read(REG_RUN_CYCLES, value);
      counters.run_cycles = value;
      reg_read(REG_LANE_BUSY, value);
      counters.lane_busy = value;
      reg_read(REG_STALL_CYCLES, value);
      counters.stall_cycles = value;
      reg_read(REG_STALL_PEAK, value);
      counters.stall_peak = value;
      reg_read(REG_STALL_LONGEST, value);
      counters.stall_longest = value;
      reg_read(REG_LOST_CIC, value);
      counters.lost_cic = value;
      reg_read(REG_LOST_RING, value);
      counters.lost_ring = value;
      reg_read(REG_SET_COUNT, again);
      if (longint'(again) == counters.set_count) begin
        break;
      end
    end
    note($sformatf("counters: sets %0d, first %0d, last %0d, run %0d, lane busy %0d, stall %0d, peak %0d, longest %0d, lost %0d + %0d",
                   counters.set_count, counters.set_first, counters.set_last, counters.run_cycles,
                   counters.lane_busy, counters.stall_cycles, counters.stall_peak, counters.stall_longest,
                   counters.lost_cic, counters.lost_ring));
  endtask

  // Case data, written from the case descriptions by the model: strobes for the modulator, the
  // model's output sets, the expected stream and the case settings, from tests/cases.
  localparam int MAX_BEATS = 8192;

  string case_name = "";
  logic [31:0] case_cfg [64];
  logic [31:0] expected_words [MAX_SETS * CHANNELS];
  logic [63:0] expected_beats [MAX_BEATS];
  int expected_sets = 0;
  real strobe_gap_mean = 0.0;

  task automatic load_case(string name, string folder = CASE_FOLDER);
    case_name = name;
    for (int i = 0; i < 64; i++) begin
      case_cfg[i] = NONE;
    end
    for (int i = 0; i < MAX_SETS * CHANNELS; i++) begin
      expected_words[i] = NONE;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected_beats[i] = '0;
    end
    u_mod.load({folder, name, ".strobes.hex"});
    $readmemh({folder, name, ".cfg.hex"}, case_cfg);
    $readmemh({folder, name, ".samples.hex"}, expected_words);
    $readmemh({folder, name, ".stream.hex"}, expected_beats);
    expected_sets = int'(case_cfg[CFG_SETS]);
    check(case_cfg[CFG_STROBES] == u_mod.strobe_total && expected_sets > 0 && expected_sets <= MAX_SETS &&
          case_cfg[CFG_BEATS] <= MAX_BEATS && expected_words[expected_sets * CHANNELS - 1][31] == 1'b0,
          $sformatf("case %s: vector files do not agree with its settings", name));
    check(cfg_value(CFG_RING_DEPTH, 256) == RING_DEPTH,
          $sformatf("case %s is written for a ring of %0d samples, the core has %0d", name,
                    cfg_value(CFG_RING_DEPTH, 256), RING_DEPTH));
    strobe_gap_mean = real'(case_cfg[CFG_GAP_SUM]) / real'(u_mod.strobe_total);
    note($sformatf("case %s: %0d strobes (mean gap %0.3f cycles), %0d output sets, %0d expected beats", name,
                   u_mod.strobe_total, strobe_gap_mean, expected_sets, case_cfg[CFG_BEATS]));
  endtask

  function automatic int cfg_value(int address, int otherwise);
    return case_cfg[address] == NONE ? otherwise : int'(case_cfg[address]);
  endfunction

  function automatic acq_tb_stream new_stream(string label);
    acq_tb_stream stream;
    stream = new(label);
    stream.pretrig_blocks = cfg_value(CFG_PRETRIG, 0);
    stream.post_blocks = cfg_value(CFG_POST_BLOCKS, 0);
    stream.stop_expected = case_cfg[CFG_STOP_SET] != NONE;
    stream.loss_allowed = case_cfg[CFG_DROPPED] != 32'h0;
    stream.expected_sets = expected_sets;
    stream.expected = new[expected_sets * CHANNELS];
    for (int i = 0; i < expected_sets * CHANNELS; i++) begin
      stream.expected[i] = int'({{8{expected_words[i][23]}}, expected_words[i][23:0]});
    end
    for (int i = 0; i < 64; i++) begin
      stream.settings[i] = case_cfg[i];
    end
    stream.model_beats = new[int'(case_cfg[CFG_BEATS])];
    for (int i = 0; i < int'(case_cfg[CFG_BEATS]); i++) begin
      stream.model_beats[i] = expected_beats[i];
    end
    return stream;
  endfunction

  acq_tb_stream last_stream;

  // Decode the beats of one capture, compare them with the model's stream and its settings
  function automatic void check_capture(string label, int first_beat, int last_beat, counters_t counters);
    acq_tb_stream stream;
    stream = new_stream(label);
    for (int i = first_beat; i < last_beat; i++) begin
      stream.words.push_back(u_sink.beat_data[i]);
    end
    stream.decode();
    stream.summary();
    stream.compare_model(counters.lost_ring, counters.set_count);
    last_stream = stream;
  endfunction

  // Acquisition control
  longint run_seen_cycle = 0;

  // The clear lasts one cycle more than a ring bank has words (1,024, or 2,048 in the deep core). The
  // bench counts from the answer to its START write to the STATUS read that sees the running state,
  // which adds at most one read of about 30 cycles.
  localparam int CLEAR_CYCLES_MAX = BANK_WORDS + 46;

  task automatic begin_capture(int pretrig, int post_blocks, bit trigger_enable, bit trigger_fall = 1'b0,
                               bit trigger_both = 1'b0);
    logic [31:0] status;
    longint start;
    longint clear_cycles;
    u_mod.halt();
    reg_write(REG_CONFIG, config_word(pretrig, trigger_enable, post_blocks, trigger_fall, trigger_both));
    reg_write(REG_CTRL, CTRL_START);
    start = cycle;
    read_status(status);
    check(int'(status[1:0]) == STATE_CLEARING, $sformatf("STATE %0d right after START, not clearing", status[1:0]));
    wait_for_state(STATE_RUNNING, 3000, "the start-up clear");
    begin_running();
    clear_cycles = cycle - start;
    check(clear_cycles >= BANK_WORDS && clear_cycles <= CLEAR_CYCLES_MAX,
          $sformatf("the start-up clear took %0d cycles as the bench sees it, not %0d to %0d", clear_cycles,
                    BANK_WORDS, CLEAR_CYCLES_MAX));
  endtask

  // The first strobe of the case comes in the running state
  task automatic begin_running();
    run_seen_cycle = cycle;
    u_mod.play();
  endtask

  // Wait until SET_COUNT reaches a value. Set s - 1 completes with CIC set 8 s + 7, after strobe 64 s + 63,
  // so polling from strobe 64 s + 32 on sees the count within one register read of its change.
  longint set_count_seen = 0;

  task automatic wait_set_count(int target);
    logic [31:0] value;
    int first_strobe;
    int polls;
    longint limit;
    if (set_count_seen >= target) begin
      return;
    end
    u_mod.wait_strobes(STROBES_PER_SET * target + 32);
    first_strobe = u_mod.next_strobe;
    polls = 0;
    limit = cycle + 4 * STALL_WINDOW;
    forever begin
      reg_read(REG_SET_COUNT, value);
      polls++;
      if (longint'(value) >= target || cycle > limit) begin
        break;
      end
    end
    check(value == target, $sformatf("SET_COUNT reads %0d waiting for %0d", value, target));
    if (first_strobe <= STROBES_PER_SET * target + 40) begin
      check(polls > 1, $sformatf("SET_COUNT reached %0d by strobe %0d, before its last set could complete", target,
                                 first_strobe));
    end
    set_count_seen = value;
  endtask

  task automatic pulse_trig_in();
    @(posedge clk);
    #(DRIVE_DELAY);
    trig_in = 1'b1;
    repeat (2) @(posedge clk);
    #(DRIVE_DELAY);
    trig_in = 1'b0;
  endtask

  longint stop_strobes = 0;
  longint stop_cycle = 0;

  task automatic request_stop();
    stop_strobes = u_mod.next_strobe;
    stop_cycle = cycle;
    reg_write(REG_CTRL, CTRL_STOP);
  endtask

  task automatic finish_stop(longint limit);
    logic [31:0] status;
    wait_for_state(STATE_IDLE, limit, "the flush");
    read_status(status);
    check(status[STATUS_FLUSH_DONE] == 1'b1, "STATUS.FLUSH_DONE low after the flush");
    u_mod.halt();
    u_mod.idle_strobes = 1'b1;
  endtask

  task automatic stop_capture(longint limit);
    request_stop();
    finish_stop(limit);
  endtask

  // The trigger of the case: SET_COUNT at the trigger set, then the case's delay. With the software
  // trigger, trig_in is pulsed first and must be ignored because TRIG_EN is low.
  task automatic case_trigger();
    logic [31:0] status;
    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
    repeat (cfg_value(CFG_TRIGGER_DELAY, 0)) @(posedge clk);
    pulse_trig_in();
    if (cfg_value(CFG_SOFTWARE_TRIGGER, 0) != 0) begin
      read_status(status);
      check(status[STATUS_ARMED] == 1'b1 && status[STATUS_TRIGGERED] == 1'b0,
            $sformatf("%s: STATUS 0x%08h after trig_in with TRIG_EN low", case_name, status));
      reg_write(REG_CTRL, CTRL_TRIGGER);
    end
    read_status(status);
    check(status[STATUS_ARMED] == 1'b0 && status[STATUS_TRIGGERED] == 1'b1,
          $sformatf("%s: STATUS 0x%08h after the trigger", case_name, status));
  endtask

  // One capture as the case describes it: start, trigger, m_axis_tready holds and stop, each placed
  // by SET_COUNT. A second trig_in edge two sets after the trigger must be ignored. With rearm set the
  // stop is only requested, and the caller writes the next start during the flush.
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;

  task automatic run_case(longint flush_limit, bit rearm = 1'b0);
    int holds;
    int hold_start [4];
    int hold_end [4];
    bit trigger_done;
    bit second_done;
    int second_set;
    int next_set;
    longint limit;
    longint first_beat;

    holds = cfg_value(CFG_HOLDS, 0);
    for (int i = 0; i < 4; i++) begin
      hold_start[i] = cfg_value(CFG_HOLD_LIST + 2 * i, 1 << 30);
      hold_end[i] = cfg_value(CFG_HOLD_LIST + 2 * i + 1, 1 << 30);
    end
    set_count_seen = 0;
    first_beat = u_sink.beat_count;
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    u_sink.toggle = cfg_value(CFG_READY_TOGGLE, 0) != 0;
    begin_capture(cfg_value(CFG_PRETRIG, 0), cfg_value(CFG_POST_BLOCKS, 0),
                  cfg_value(CFG_SOFTWARE_TRIGGER, 0) == 0);

    // Events in order of their set: holds first, then the trigger, then the second edge
    trigger_done = case_cfg[CFG_TRIGGER_SET] == NONE;
    second_set = cfg_value(CFG_TRIGGER_SET, 0) + 2;
    second_done = trigger_done;
    forever begin
      next_set = 1 << 30;
      for (int i = 0; i < holds; i++) begin
        if (hold_start[i] < next_set && hold_start[i] >= 0) begin
          next_set = hold_start[i];
        end
        if (hold_end[i] < next_set && hold_end[i] >= 0) begin
          next_set = hold_end[i];
        end
      end
      if (!trigger_done && int'(case_cfg[CFG_TRIGGER_SET]) < next_set) begin
        case_trigger();
        trigger_done = 1'b1;
        load_start_ns = $realtime;
        continue;
      end
      if (!second_done && second_set < next_set && (case_cfg[CFG_STOP_SET] == NONE ||
                                                     second_set < int'(case_cfg[CFG_STOP_SET]))) begin
        wait_set_count(second_set);
        pulse_trig_in();
        second_done = 1'b1;
        continue;
      end
      if (next_set == (1 << 30)) begin
        break;
      end
      wait_set_count(next_set);
      for (int i = 0; i < holds; i++) begin
        if (hold_start[i] == next_set) begin
          u_sink.hold_low = 1'b1;
          hold_start[i] = -1;
        end
        if (hold_end[i] == next_set) begin
          u_sink.hold_low = 1'b0;
          hold_end[i] = -1;
        end
      end
    end

    // Stop at the stop set, or once the capture has ended by its block count
    if (case_cfg[CFG_STOP_SET] != NONE) begin
      wait_set_count(int'(case_cfg[CFG_STOP_SET]));
    end else begin
      limit = run_seen_cycle + longint'(case_cfg[CFG_DONE_CYCLES]) + 20_000;
      while (u_sink.beat_count - first_beat < longint'(case_cfg[CFG_BEATS]) && cycle < limit) begin
        @(posedge clk);
      end
      check(u_sink.beat_count - first_beat == longint'(case_cfg[CFG_BEATS]),
            $sformatf("%s: %0d beats by cycle %0d, the model sends %0d", case_name, u_sink.beat_count - first_beat,
                      cycle, case_cfg[CFG_BEATS]));
      repeat (100) @(posedge clk);
    end
    load_end_ns = $realtime;
    if (rearm) begin
      check(case_cfg[CFG_STOP_SET] != NONE,
            $sformatf("%s: a capture followed by a held start needs a stop set", case_name));
      request_stop();
    end else begin
      stop_capture(flush_limit);
    end
  endtask


  // Stall counters of the running capture
  longint stall_cycles_expected = 0;
  longint stall_peak_expected = 0;
  longint stall_longest_expected = 0;

  // Counter checks that hold in every run
  task automatic check_counters(counters_t counters, string label);
    longint run_low;
    if (case_cfg[CFG_STOP_SET] != NONE) begin
      check(counters.set_count == longint'(case_cfg[CFG_STOP_SET]),
            $sformatf("%s: SET_COUNT %0d after the stop at set %0d", label, counters.set_count,
                      case_cfg[CFG_STOP_SET]));
    end else begin
      check(counters.set_count >= stop_strobes / STROBES_PER_SET - 2 &&
            counters.set_count <= stop_strobes / STROBES_PER_SET,
            $sformatf("%s: SET_COUNT %0d with input for %0d sets at the stop", label, counters.set_count,
                      stop_strobes / STROBES_PER_SET));
    end
    run_low = stop_cycle - run_seen_cycle;
    check(counters.run_cycles >= run_low && counters.run_cycles <= run_low + 400,
          $sformatf("%s: RUN_CYCLES %0d, the bench saw %0d to %0d running cycles", label, counters.run_cycles,
                    run_low, run_low + 400));
    check(counters.set_first <= counters.set_last && counters.set_last <= counters.run_cycles,
          $sformatf("%s: SET_FIRST %0d, SET_LAST %0d and RUN_CYCLES %0d out of order", label,
                    counters.set_first, counters.set_last, counters.run_cycles));
    check(counters.set_first >= longint'(STROBES_PER_SET * 15) && counters.set_first <= 3 * STALL_WINDOW,
          $sformatf("%s: the first set completed %0d cycles into the run", label, counters.set_first));
    check(counters.lane_busy >= busy_after(stop_strobes / 8 - 1) && counters.lane_busy <= busy_after(stop_strobes / 8 + 1),
          $sformatf("%s: LANE_BUSY %0d after %0d CIC sets, the schedule gives %0d to %0d", label, counters.lane_busy,
                    stop_strobes / 8, busy_after(stop_strobes / 8 - 1), busy_after(stop_strobes / 8 + 1)));

    // Stage-3 results come about 250 cycles apart, so the stall flag never rises on its own. Only a bench
    // that forces the flag sets other expected values.
    check(counters.stall_cycles == stall_cycles_expected && counters.stall_peak == stall_peak_expected &&
          counters.stall_longest == stall_longest_expected,
          $sformatf("%s: STALL_CYCLES %0d, STALL_PEAK %0d, STALL_LONGEST %0d, expected %0d, %0d, %0d", label,
                    counters.stall_cycles, counters.stall_peak, counters.stall_longest, stall_cycles_expected,
                    stall_peak_expected, stall_longest_expected));
    check(counters.lost_cic == 0, $sformatf("%s: LOST_CIC is %0d", label, counters.lost_cic));
  endtask

  // Lane cycles of the first segments after a start: 40 in even segments, 81 in odd ones
  function automatic longint busy_after(longint segments);
    return segments <= 0 ? 0 : 40 * ((segments + 1) / 2) + 81 * (segments / 2);
  endfunction

  function automatic real set_cycles_of(counters_t counters);
    if (counters.set_count < 2) begin
      return 0.0;
    end
    return real'(counters.set_last - counters.set_first) / real'(counters.set_count - 1);
  endfunction

  // Sets follow the strobes, so their mean period is 64 strobe gaps
  task automatic check_set_rate(counters_t counters, string label);
    real measured;
    real input_rate;
    measured = set_cycles_of(counters);
    input_rate = STROBES_PER_SET * strobe_gap_mean;
    check(measured > input_rate - 2.0 && measured < input_rate + 2.0,
          $sformatf("%s: %0.2f cycles per set, the strobes give %0.2f", label, measured, input_rate));
  endtask

  task automatic print_loss_figures(counters_t counters);
    figure_int("lost_samples", counters.lost_cic + counters.lost_ring);
    figure_real("peak_stall_pct", 100.0 * real'(counters.stall_peak) / real'(STALL_WINDOW));
    figure_int("longest_stall_cycles", counters.stall_longest);
  endtask

  // The stream must be quiet: nothing offered and nothing accepted
  task automatic check_quiet(int cycles, string label);
    longint beats;
    beats = u_sink.beat_count;
    repeat (cycles) begin
      @(posedge clk);
      check(m_axis_tvalid === 1'b0, $sformatf("%s: m_axis_tvalid high in the idle state", label));
    end
    check(u_sink.beat_count == beats, $sformatf("%s: beats received in the idle state", label));
  endtask

  // One case from start to idle, with the checks every capture gets. The work runs in a process of
  // its own and callers wait for it, so the simulator builds one copy of it for all the tests.
  string capture_name = "";
  longint capture_limit = 0;
  counters_t capture_counters;
  int capture_issued = 0;
  int capture_served = 0;

  task automatic capture_case(string name, longint flush_limit, output counters_t counters);
    capture_name = name;
    capture_limit = flush_limit;
    capture_issued++;
    wait (capture_served == capture_issued);
    counters = capture_counters;
  endtask

  initial begin : capture_process
    int first_beat;
    forever begin
      wait (capture_issued != capture_served);
      load_case(capture_name);
      first_beat = u_sink.beat_data.size();
      run_case(capture_limit);
      read_counters(capture_counters);
      check_counters(capture_counters, capture_name);
      check_capture(capture_name, first_beat, u_sink.beat_data.size(), capture_counters);
      capture_served++;
    end
  end

  // Sustained acquisition: throughput, every sample, and the windows for the power estimate
  task automatic test_workload();
    counters_t counters;
    counters_t wait_counters;
    real idle_start_ns;
    real idle_end_ns;
    real wait_start_ns;
    real wait_end_ns;

    watchdog_cycles = 330_000;
    capture_case("workload", 20_000, counters);

    // Stopped acquisition with both clocks running and the modulator strobing
    repeat (500) @(posedge clk);
    idle_start_ns = $realtime;
    check_quiet(8_000, "workload idle window");
    idle_end_ns = $realtime;

    check_set_rate(counters, "workload");
    check(last_stream.constant_blocks >= 2, $sformatf("workload: %0d blocks of constant samples, expected 2 or more",
                                                      last_stream.constant_blocks));
    check(set_cycles_of(counters) <= 1006.0, "workload: more than 1,006 cycles per output set");

    // Stopped with a beat waiting on m_axis_tready, behind a full FIFO
    wait_for_beat(wait_counters, wait_start_ns, wait_end_ns);

    figure_real("set_cycles", set_cycles_of(counters));
    figure_real("lane_busy_pct", counters.run_cycles == 0 ? 0.0 :
                100.0 * real'(counters.lane_busy) / real'(counters.run_cycles));
    print_loss_figures(counters);
    figure_real("load_start_ns", load_start_ns);
    figure_real("load_end_ns", load_end_ns);
    figure_real("idle_start_ns", idle_start_ns);
    figure_real("idle_end_ns", idle_end_ns);
    figure_real("wait_start_ns", wait_start_ns);
    figure_real("wait_end_ns", wait_end_ns);
    note("workload checked: stream beat for beat and every decoded sample against the model, counters against the bench's own counts, set rate against the strobes, constant blocks in three words, a quiet idle window, a window stopped with a beat waiting, and the held capture complete afterwards");
  endtask

  // A capture held on m_axis_tready from its start and stopped while its two pre-trigger blocks,
  // more than the FIFO holds, are still being sent. The window opens once the flush can make no more
  // progress, and the same beat must wait on the port throughout. Afterwards the last beat of the
  // capture is held once more, alone in the slice.
  localparam int WAIT_SETTLE_CYCLES = 3_000;
  localparam int WAIT_WINDOW_CYCLES = 8_000;

  task automatic wait_for_beat(output counters_t counters, output real start_ns, output real end_ns);
    logic [31:0] status;
    longint beats;
    int first_beat;
    int offered;
    longint last_beat;
    longint limit;

    load_case("waiting");
    set_count_seen = 0;
    first_beat = u_sink.beat_data.size();
    u_sink.hold_low = 1'b1;
    begin_capture(cfg_value(CFG_PRETRIG, 0), 0, 1'b1);
    case_trigger();
    wait_set_count(int'(case_cfg[CFG_STOP_SET]));
    request_stop();
    u_mod.halt();
    u_mod.idle_strobes = 1'b1;
    repeat (WAIT_SETTLE_CYCLES) @(posedge clk);
    read_status(status);
    check(int'(status[1:0]) == STATE_FLUSHING && m_axis_tvalid === 1'b1,
          $sformatf("waiting: STATUS 0x%08h and tvalid %b with the output held after the stop", status, m_axis_tvalid));

    beats = u_sink.beat_count;
    offered = 0;
    start_ns = $realtime;
    repeat (WAIT_WINDOW_CYCLES) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1) begin
        offered++;
      end
    end
    end_ns = $realtime;
    check(offered == WAIT_WINDOW_CYCLES && u_sink.beat_count == beats,
          $sformatf("waiting: a beat offered in %0d of %0d window cycles, %0d beats taken", offered,
                    WAIT_WINDOW_CYCLES, u_sink.beat_count - beats));

    // The last beat alone in the slice, with the FIFO empty: the flush is not done until it is taken
    last_beat = first_beat + longint'(case_cfg[CFG_BEATS]) - 1;
    u_sink.hold_at_beat = last_beat;
    u_sink.hold_low = 1'b0;
    limit = cycle + 20_000;
    while (u_sink.beat_count < last_beat && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    read_status(status);
    check(u_sink.beat_count == last_beat && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 &&
          int'(status[1:0]) == STATE_FLUSHING && status[STATUS_FLUSH_DONE] == 1'b0,
          $sformatf("waiting: STATUS 0x%08h with %0d of %0d beats taken and the last one held (tvalid %b, tlast %b)",
                    status, u_sink.beat_count - first_beat, case_cfg[CFG_BEATS], m_axis_tvalid, m_axis_tlast));
    u_sink.hold_at_beat = -1;
    finish_stop(20_000);
    read_counters(counters);
    check_counters(counters, "waiting");
    check_capture("waiting", first_beat, u_sink.beat_data.size(), counters);
    check(u_sink.longest_refusal >= WAIT_SETTLE_CYCLES + WAIT_WINDOW_CYCLES,
          $sformatf("waiting: the longest wait of a beat is %0d cycles", u_sink.longest_refusal));
  endtask

  // Drain of 64 pre-trigger samples per channel while the DMA holds m_axis_tready low
  task automatic test_drain64();
    counters_t counters;
    int hold_sets;

    watchdog_cycles = 130_000;
    capture_case("drain64", 20_000, counters);
    hold_sets = int'(case_cfg[CFG_HOLD_LIST + 1] - case_cfg[CFG_HOLD_LIST]);
    check(u_sink.longest_refusal >= (hold_sets - 2) * STALL_WINDOW,
          $sformatf("drain64: a beat waited at most %0d cycles in a hold-off of %0d sets", u_sink.longest_refusal,
                    hold_sets));
    print_loss_figures(counters);
    figure_int("holdoff_cycles", u_sink.longest_refusal);
    note($sformatf("drain64 checked: a hold-off of %0d sets from the trigger set, %0d cycles with a beat waiting, zero loss in the counters and the stream, stalls within four cycles, every beat and sample against the model",
                   hold_sets, u_sink.longest_refusal));
  endtask

  // Strobes exactly 15 cycles apart, and a trigger in the first sets with a 192-sample history
  task automatic test_gap15();
    counters_t counters;
    watchdog_cycles = 90_000;
    capture_case("gap15", 20_000, counters);
    check(strobe_gap_mean == 15.0, "gap15: the case does not hold 15-cycle gaps");
    check_set_rate(counters, "gap15");
    check(last_stream.first_set < 0, "gap15: the pre-trigger history does not reach before the start");
    print_loss_figures(counters);
    note($sformatf("gap15 checked: 15-cycle strobe gaps, all sixteen channels sample by sample, zeros before the start, a %0d-sample drain, a capture ended by its block count",
                   BLOCK_SAMPLES * cfg_value(CFG_PRETRIG, 0)));
  endtask

  // Strobes a little fast, 15.6 cycles on average: the schedule must follow the input
  task automatic test_fast();
    counters_t counters;
    watchdog_cycles = 250_000;
    capture_case("fast", 20_000, counters);
    check_set_rate(counters, "fast");
    print_loss_figures(counters);
    figure_real("fast_set_cycles", set_cycles_of(counters));
    lanes_behind();
    stops_across_losses();
    note("fast checked: 15.6-cycle mean strobe gap, the set rate following the input, zero loss, every beat and sample against the model, then strobes 7 cycles apart with every CIC set either taken by the lanes or counted in LOST_CIC, LOST_CIC cleared by rst_n, and stops swept across the losses of strobes 3 cycles apart");
  endtask

  // Strobes 7 cycles apart, against the port's minimum of 15. A CIC set then comes every 56 cycles,
  // and the lanes need 508 cycles for eight segments against 448, so they fall behind and some sets
  // are overwritten in the set buffer. Every CIC set of the run must either start a segment or count
  // 16 in LOST_CIC, and none may be taken without its segment.
  localparam int FAST_GAP = 7;
  localparam int FAST_RUN_CYCLES = 6_000;

  task automatic lanes_behind();
    counters_t counters;
    longint first_strobe;
    longint strobes;
    longint cic_low;
    longint cic_high;
    longint lost_sets;
    longint taken_low;
    longint taken_high;

    u_mod.halt();
    reg_write(REG_CONFIG, config_word(0, 1'b0, 0));
    reg_write(REG_CTRL, CTRL_START);
    wait_for_state(STATE_RUNNING, 3000, "the start-up clear");
    run_seen_cycle = cycle;
    first_strobe = u_mod.strobes_sent;
    u_mod.idle_gap = FAST_GAP;
    u_mod.idle_strobes = 1'b1;
    repeat (FAST_RUN_CYCLES) @(posedge clk);
    strobes = u_mod.strobes_sent - first_strobe;
    request_stop();
    finish_stop(20_000);
    u_mod.idle_gap = 0;
    read_counters(counters);

    // The stop is served within about 30 cycles of its request, so up to five more strobes count,
    // and one set may still wait in the buffer when the lanes stop.
    cic_low = strobes / 8;
    cic_high = (strobes + 5) / 8;
    lost_sets = counters.lost_cic / 16;
    taken_low = cic_low - lost_sets - 1;
    taken_high = cic_high - lost_sets;
    check(counters.lost_cic > 0 && counters.lost_cic % 16 == 0,
          $sformatf("lanes behind: LOST_CIC %0d after %0d CIC sets 56 cycles apart", counters.lost_cic, cic_low));
    check(counters.lane_busy >= busy_after(taken_low - 1) && counters.lane_busy <= busy_after(taken_high),
          $sformatf("lanes behind: LANE_BUSY %0d for %0d to %0d sets taken (%0d CIC sets, %0d lost), the schedule gives %0d to %0d",
                    counters.lane_busy, taken_low, taken_high, cic_low, lost_sets, busy_after(taken_low - 1),
                    busy_after(taken_high)));
    check(counters.set_count >= (taken_low - 9) / 8 && counters.set_count <= (taken_high - 8) / 8,
          $sformatf("lanes behind: SET_COUNT %0d after %0d to %0d segments", counters.set_count, taken_low, taken_high));
    check(counters.stall_cycles == 0 && counters.lost_ring == 0,
          $sformatf("lanes behind: STALL_CYCLES %0d, LOST_RING %0d", counters.stall_cycles, counters.lost_ring));
    check(counters.run_cycles >= stop_cycle - run_seen_cycle && counters.run_cycles <= stop_cycle - run_seen_cycle + 400,
          $sformatf("lanes behind: RUN_CYCLES %0d, the bench saw %0d running cycles", counters.run_cycles,
                    stop_cycle - run_seen_cycle));
    note($sformatf("lanes behind: %0d strobes %0d cycles apart, %0d CIC sets, %0d lost, %0d output sets", strobes,
                   FAST_GAP, cic_low, lost_sets, counters.set_count));

    // rst_n at its minimum length clears LOST_CIC with the other counters
    #(3.7);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    first_access("rst_n after the lost sets", REG_LOST_CIC, 32'h0, 32'hFFFF_FFFF, 1'b1, 1'b1);
    check_counters_clear("after rst_n with sets lost");
  endtask

  // Stops swept across the loss events. With strobes 3 cycles apart a CIC set comes every 24 cycles
  // and most are overwritten, and the stop of each short run comes one cycle later than the last. A
  // loss in the cycle in which the CIC clock stops stays visible in the stopped CIC and must still be
  // counted once, not in every idle cycle after it.
  localparam int STOP_SWEEP_RUNS = 30;
  localparam int STOP_SWEEP_GAP = 3;

  task automatic stops_across_losses();
    logic [31:0] lost;
    longint first_strobe;
    longint strobes;
    longint lost_total;

    lost_total = 0;
    for (int run = 0; run < STOP_SWEEP_RUNS; run++) begin
      u_mod.halt();
      reg_write(REG_CTRL, CTRL_START);
      wait_for_state(STATE_RUNNING, 3000, "the start-up clear");
      first_strobe = u_mod.strobes_sent;
      u_mod.idle_gap = STOP_SWEEP_GAP;
      u_mod.idle_strobes = 1'b1;
      repeat (300 + run) @(posedge clk);
      request_stop();
      wait_for_state(STATE_IDLE, 3000, "the stop");
      u_mod.halt();
      strobes = u_mod.strobes_sent - first_strobe;
      repeat (100) @(posedge clk);
      reg_read(REG_LOST_CIC, lost);
      check(lost > 0 && lost % 16 == 0 && longint'(lost) <= 16 * (strobes / 8),
            $sformatf("stop sweep %0d: LOST_CIC %0d after %0d strobes %0d cycles apart", run, lost, strobes,
                      STOP_SWEEP_GAP));
      lost_total += longint'(lost) / 16;
    end
    u_mod.idle_gap = 0;
    u_mod.idle_strobes = 1'b1;
    note($sformatf("stop sweep: %0d runs with strobes %0d cycles apart, %0d sets lost in all", STOP_SWEEP_RUNS,
                   STOP_SWEEP_GAP, lost_total));
  endtask

  // Drain of 192 pre-trigger samples from a ring of real samples
  task automatic test_drain192();
    counters_t counters;
    int marked_block;

    watchdog_cycles = 230_000;
    capture_case("drain192", 20_000, counters);
    check(last_stream.first_set > 0, "drain192: the pre-trigger history reaches before the start");
    print_loss_figures(counters);
    note("drain192 checked: 192 pre-trigger samples from a full ring, 15-cycle strobe gaps, stalls within four cycles, zero loss, every beat and sample against the model");

    // Two hold-offs with three free sets between them. Block 6 is dropped, and when block 8 begins only
    // blocks 4 and 5 are queued, block 4 uncoded at the head in queue entry 0, so block 8 must be dropped too.
    watchdog_cycles = 680_000;
    capture_case("rehold", 40_000, counters);
    marked_block = -1;
    foreach (last_stream.blocks[b]) begin
      if (last_stream.blocks[b].loss && last_stream.blocks[b].channel == 0) begin
        marked_block = last_stream.blocks[b].sequence_number;
      end
    end
    check(last_stream.missing_blocks == 1 && last_stream.dropped_at_end == 1 && last_stream.short_count == -1 &&
          last_stream.loss_headers == CHANNELS && marked_block == 7 &&
          counters.lost_ring == longint'(case_cfg[CFG_LOST]),
          $sformatf("rehold: %0d blocks missing and %0d dropped at the end, short block %0d, L in %0d headers (block %0d), LOST_RING %0d, where the model drops blocks 6 and 8, marks block 7 and counts %0d",
                    last_stream.missing_blocks, last_stream.dropped_at_end, last_stream.short_count,
                    last_stream.loss_headers, marked_block, counters.lost_ring, case_cfg[CFG_LOST]));
    figure_int("rehold_lost_samples", counters.lost_ring);
    note($sformatf("rehold checked: hold-offs from the trigger set to set 270 and from 273 to 396, block 6 dropped, L in all headers of block %0d, block 8 dropped with only two blocks queued, %0d samples in LOST_RING, the stream beat for beat and every sample against the model",
                   marked_block, counters.lost_ring));
  endtask

  // A hold-off beyond the bound: a whole block dropped, counted and marked. The hold-off starts while block 3
  // is coded and holds block 4, so block 8 is dropped and block 9, the ninth block written, takes its loss flag
  // to block queue entry 0. The next capture follows without a reset, and its trigger must clear that flag.
  task automatic test_overrun();
    counters_t counters;
    int early_words;
    int marked_block;
    watchdog_cycles = 1_060_000;
    capture_case("overrun", 40_000, counters);
    marked_block = -1;
    foreach (last_stream.blocks[b]) begin
      if (last_stream.blocks[b].loss && last_stream.blocks[b].channel == 0) begin
        marked_block = last_stream.blocks[b].sequence_number;
      end
    end
    check(last_stream.missing_blocks >= 1, "overrun: no block was dropped");
    check(last_stream.loss_headers == CHANNELS * last_stream.gap_count,
          $sformatf("overrun: %0d headers carry L after %0d gaps", last_stream.loss_headers, last_stream.gap_count));
    check(marked_block == 9 && last_stream.gap_count == 1,
          $sformatf("overrun: L in block %0d after %0d gaps, where the case marks block 9 alone", marked_block,
                    last_stream.gap_count));
    figure_real("peak_stall_pct", 100.0 * real'(counters.stall_peak) / real'(STALL_WINDOW));
    figure_int("longest_stall_cycles", counters.stall_longest);
    figure_int("overrun_lost_samples", counters.lost_ring);
    figure_int("overrun_dropped_blocks", last_stream.missing_blocks);

    // A hold-off inside the bound while blocks of other ring regions wait: nothing may be dropped.
    // Blocks 0 and 1 must take more words than the FIFO, the slice and the packer hold (515), so that
    // coding stops inside block 1, and blocks 1 and 2 still wait when the ring decides about block 4.
    u_sink.longest_refusal = 0;
    capture_case("protect", 40_000, counters);
    early_words = 0;
    foreach (last_stream.blocks[b]) begin
      if (last_stream.blocks[b].sequence_number <= 1) begin
        early_words += last_stream.blocks[b].words;
      end
    end
    check(early_words > 515, $sformatf("protect: blocks 0 and 1 take only %0d words", early_words));
    check(last_stream.loss_headers == 0,
          $sformatf("protect: %0d headers carry L in a capture without loss after the flag that overrun left",
                    last_stream.loss_headers));
    check(last_stream.missing_blocks == 0 && counters.lost_ring == 0 && u_sink.longest_refusal >= 68 * STALL_WINDOW,
          $sformatf("protect: %0d blocks dropped, LOST_RING %0d, longest wait %0d cycles", last_stream.missing_blocks,
                    counters.lost_ring, u_sink.longest_refusal));

    // Two blocks dropped in a row, the second cut by the stop: nothing after block 6 is sent, no block
    // is short, and LOST_RING counts block 7 whole and the sets of block 8 before the stop.
    capture_case("dropstop", 40_000, counters);
    check(last_stream.dropped_at_end == 2 && last_stream.missing_blocks == 0 && last_stream.short_count == -1 &&
          counters.lost_ring > BLOCK_SAMPLES * CHANNELS && counters.lost_ring < 2 * BLOCK_SAMPLES * CHANNELS,
          $sformatf("dropstop: %0d blocks dropped at the end, %0d missing, short block %0d, LOST_RING %0d",
                    last_stream.dropped_at_end, last_stream.missing_blocks, last_stream.short_count,
                    counters.lost_ring));
    figure_int("dropstop_lost_samples", counters.lost_ring);
    note($sformatf("overrun checked: a hold-off from set 68 to set 330, block 8 dropped, absent from the stream and counted in LOST_RING, L in block %0d of every channel, the rest against the model; then a 70-set hold-off from the trigger with blocks 0 and 1 at %0d words, nothing dropped and no L left from the first capture; then blocks 7 and 8 dropped in a row with the stop inside block 8, %0d samples lost",
                   marked_block, early_words, counters.lost_ring));
  endtask

  // Longest hold-off from the trigger set without loss. Block RING_BLOCKS + 1 is the first that needs
  // its region's previous block (block 1) coded, and the specification keeps 8 sets in hand.
  function automatic int holdoff_bound(int pretrig);
    return BLOCK_SAMPLES * (RING_BLOCKS + 1 - pretrig) - 8;
  endfunction

  // Drain of 448 pre-trigger samples from a ring that has wrapped, with m_axis_tready held low from the
  // trigger set for the longest hold-off without loss at seven blocks
  task automatic test_drain448();
    counters_t counters;
    int hold_sets;

    watchdog_cycles = 720_000;
    capture_case("drain448", 40_000, counters);
    hold_sets = int'(case_cfg[CFG_HOLD_LIST + 1] - case_cfg[CFG_HOLD_LIST]);
    check(cfg_value(CFG_PRETRIG, 0) == RING_BLOCKS - 1 && last_stream.first_set > 0 &&
          cfg_value(CFG_TRIGGER_SET, 0) >= RING_DEPTH,
          $sformatf("drain448: %0d pre-trigger blocks from set %0d, not the longest history of a wrapped ring",
                    cfg_value(CFG_PRETRIG, 0), last_stream.first_set));
    check(hold_sets == holdoff_bound(cfg_value(CFG_PRETRIG, 0)),
          $sformatf("drain448: a hold-off of %0d sets, the bound is %0d", hold_sets,
                    holdoff_bound(cfg_value(CFG_PRETRIG, 0))));
    check(u_sink.longest_refusal >= (hold_sets - 2) * STROBES_PER_SET * strobe_gap_mean,
          $sformatf("drain448: a beat waited at most %0d cycles in a hold-off of %0d sets", u_sink.longest_refusal,
                    hold_sets));
    check(last_stream.block_indices == RING_BLOCKS + 2 && last_stream.missing_blocks == 0,
          $sformatf("drain448: %0d block indices sent and %0d missing, the capture reaches block %0d",
                    last_stream.block_indices, last_stream.missing_blocks, RING_BLOCKS + 1));
    print_loss_figures(counters);
    figure_int("drain448_holdoff_cycles", u_sink.longest_refusal);
    note($sformatf("drain448 checked: %0d pre-trigger samples per channel from sets %0d to %0d of a wrapped ring, a hold-off of %0d sets from the trigger set with a beat waiting %0d cycles, block %0d written after it, zero loss in the counters and the stream, every beat and sample against the model",
                   BLOCK_SAMPLES * cfg_value(CFG_PRETRIG, 0), last_stream.first_set, last_stream.trigger_set, hold_sets,
                   u_sink.longest_refusal, RING_BLOCKS + 1));
  endtask

  // Hold-offs past the bound of seven pre-trigger blocks, whose dropped blocks and L marks must be the model's.
  // The two drops put the marked blocks 15 and 18 into entries 6 and 0 of the block queue, and the second
  // capture, with no reset between, must find those marks cleared by its trigger.
  task automatic test_holdoff();
    counters_t counters;
    int hold_sets;
    int second_hold_sets;
    string marked_blocks;
    int dropped_blocks;
    longint lost_ring;

    watchdog_cycles = 850_000;
    capture_case("holdoff", 40_000, counters);
    hold_sets = int'(case_cfg[CFG_HOLD_LIST + 1] - case_cfg[CFG_HOLD_LIST]);
    second_hold_sets = int'(case_cfg[CFG_HOLD_LIST + 3] - case_cfg[CFG_HOLD_LIST + 2]);
    check(hold_sets > holdoff_bound(cfg_value(CFG_PRETRIG, 0)),
          $sformatf("holdoff: a hold-off of %0d sets with %0d pre-trigger blocks is not past the bound of %0d", hold_sets,
                    cfg_value(CFG_PRETRIG, 0), holdoff_bound(cfg_value(CFG_PRETRIG, 0))));
    check(last_stream.missing_blocks == int'(case_cfg[CFG_DROPPED]) && last_stream.missing_blocks >= 2 &&
          last_stream.dropped_at_end == 0,
          $sformatf("holdoff: %0d blocks missing from the stream and %0d dropped at its end, the model drops %0d",
                    last_stream.missing_blocks, last_stream.dropped_at_end, case_cfg[CFG_DROPPED]));
    check(last_stream.gap_count >= 2 && last_stream.loss_headers == CHANNELS * last_stream.gap_count,
          $sformatf("holdoff: %0d headers carry L after %0d gaps", last_stream.loss_headers, last_stream.gap_count));
    foreach (last_stream.blocks[b]) begin
      if (last_stream.blocks[b].loss && last_stream.blocks[b].channel == 0) begin
        marked_blocks = {marked_blocks, $sformatf(" %0d", last_stream.blocks[b].sequence_number)};
      end
    end
    dropped_blocks = last_stream.missing_blocks;
    lost_ring = counters.lost_ring;
    figure_real("peak_stall_pct", 100.0 * real'(counters.stall_peak) / real'(STALL_WINDOW));
    figure_int("longest_stall_cycles", counters.stall_longest);
    figure_int("holdoff_lost_samples", counters.lost_ring);
    figure_int("holdoff_dropped_blocks", last_stream.missing_blocks);
    figure_int("holdoff_loss_headers", last_stream.loss_headers);

    // Second capture
    capture_case("holdoff2", 60_000, counters);
    check(cfg_value(CFG_PRETRIG, 0) == RING_BLOCKS - 1 && last_stream.loss_headers == 0,
          $sformatf("holdoff2: %0d headers carry L in a capture of %0d pre-trigger blocks without loss",
                    last_stream.loss_headers, cfg_value(CFG_PRETRIG, 0)));
    note($sformatf("holdoff checked: hold-offs of %0d and %0d sets, %0d blocks dropped and counted in LOST_RING (%0d samples), L in all headers of blocks%s, the first after each gap, the stream beat for beat and every sample against the model; then a capture of %0d pre-trigger blocks without a reset between, with no L",
                   hold_sets, second_hold_sets, dropped_blocks,
                   lost_ring, marked_blocks, cfg_value(CFG_PRETRIG, 0)));
  endtask

  // Commands in each state, a stop in mid-capture with a beat waiting, and a start held by the flush
  task automatic test_stop();
    counters_t first_counters;
    counters_t second_counters;
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit done;
    longint beats;
    longint limit;
    int first_end;

    watchdog_cycles = 100_000;

    // Commands while idle
    reg_write(REG_CTRL, CTRL_TRIGGER);
    reg_write(REG_CTRL, CTRL_STOP);
    read_status(status);
    check(status == 32'h0, $sformatf("stop: STATUS 0x%08h after TRIGGER and STOP in idle", status));
    u_apb.access(1'b1, REG_CTRL, CTRL_START | CTRL_STOP, 1'b0, data, error, done);
    check(done && error, "stop: START and STOP in one write not refused");
    read_status(status);
    check(status == 32'h0, $sformatf("stop: STATUS 0x%08h after a refused START and STOP", status));

    // Stop during the start-up clear: held, then nothing to send
    u_mod.halt();
    beats = u_sink.beat_count;
    reg_write(REG_CONFIG, config_word(1, 1'b1, 0));
    reg_write(REG_CTRL, CTRL_START);
    reg_write(REG_CTRL, CTRL_STOP);
    reg_write(REG_CTRL, CTRL_START);
    reg_write(REG_CTRL, CTRL_TRIGGER);
    read_status(status);
    check(int'(status[1:0]) == STATE_CLEARING && status[STATUS_STOP_PENDING] == 1'b1 &&
          status[STATUS_START_PENDING] == 1'b0,
          $sformatf("stop: STATUS 0x%08h after STOP, START and TRIGGER in the clear", status));
    wait_for_state(STATE_IDLE, 3000, "the held stop");
    read_status(status);
    check(status[STATUS_FLUSH_DONE] == 1'b1 && status[STATUS_STOP_PENDING] == 1'b0 &&
          status[STATUS_TRIGGERED] == 1'b0, $sformatf("stop: STATUS 0x%08h after the held stop", status));
    check_quiet(200, "stop after the clear");
    check(u_sink.beat_count == beats, "stop: a stop during the clear sent beats");

    // First capture. The CONFIG written while it runs belongs to the next start.
    load_case("stop");
    set_count_seen = 0;
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    begin_capture(cfg_value(CFG_PRETRIG, 0), 0, 1'b1);
    read_status(status);
    check(status[STATUS_ARMED] == 1'b1 && status[STATUS_TRIGGERED] == 1'b0 && status[STATUS_FLUSH_DONE] == 1'b0,
          $sformatf("stop: STATUS 0x%08h at the start of the run", status));
    reg_write(REG_CONFIG, config_word(2, 1'b1, 0));
    reg_write(REG_CTRL, CTRL_START);
    read_status(status);
    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_START_PENDING] == 1'b0,
          $sformatf("stop: STATUS 0x%08h after START while running", status));
    case_trigger();
    u_sink.hold_low = 1'b1;
    wait_set_count(int'(case_cfg[CFG_STOP_SET]));
    check(m_axis_tvalid === 1'b1, "stop: no beat waiting on tready at the stop");
    request_stop();
    read_status(status);
    check(int'(status[1:0]) == STATE_FLUSHING, $sformatf("stop: STATE %0d with the output held, not flushing",
                                                         status[1:0]));
    read_counters(first_counters);
    check_counters(first_counters, "stop");

    // Triggers of both kinds are dropped in the flush
    pulse_trig_in();
    reg_write(REG_CTRL, CTRL_TRIGGER);

    // Start during the flush: held and shown while the output waits
    reg_write(REG_CTRL, CTRL_START);
    read_status(status);
    check(int'(status[1:0]) == STATE_FLUSHING && status[STATUS_START_PENDING] == 1'b1,
          $sformatf("stop: STATUS 0x%08h after START in the flush", status));
    reg_write(REG_CTRL, CTRL_STOP);
    read_status(status);
    check(int'(status[1:0]) == STATE_FLUSHING && status[STATUS_START_PENDING] == 1'b0,
          $sformatf("stop: STATUS 0x%08h after STOP cancelled the held start", status));
    reg_write(REG_CTRL, CTRL_START);
    repeat (3000) @(posedge clk);
    read_status(status);
    check(int'(status[1:0]) == STATE_FLUSHING && status[STATUS_START_PENDING] == 1'b1 && m_axis_tvalid === 1'b1,
          $sformatf("stop: STATUS 0x%08h 3,000 cycles into the held flush", status));
    u_mod.halt();
    u_sink.hold_low = 1'b0;
    u_sink.random_percent = 70;

    // The held start begins the clear once the output is empty
    limit = cycle + 30_000;
    do begin
      read_status(status);
    end while (int'(status[1:0]) == STATE_FLUSHING && cycle < limit);
    first_end = u_sink.beat_data.size();
    check(int'(status[1:0]) == STATE_CLEARING && status[STATUS_START_PENDING] == 1'b0 &&
          status[STATUS_FLUSH_DONE] == 1'b0, $sformatf("stop: STATUS 0x%08h after the flush with a held start", status));
    check(m_axis_tvalid !== 1'b1 && u_sink.beat_count % BURST_BEATS == 0,
          $sformatf("stop: the clear began with %0d beats sent and tvalid %b", u_sink.beat_count, m_axis_tvalid));
    check_capture("stop", 0, first_end, first_counters);
    check(last_stream.short_count > 0, "stop: the first capture has no short block");

    // Second capture, from the held start, with the CONFIG written during the first
    load_case("stop2");
    set_count_seen = 0;
    wait_for_state(STATE_RUNNING, 3000, "the clear of the held start");
    begin_running();
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    case_trigger();
    wait_set_count(int'(case_cfg[CFG_STOP_SET]));
    stop_capture(20_000);
    read_counters(second_counters);
    check_counters(second_counters, "stop2");
    check_capture("stop2", first_end, u_sink.beat_data.size(), second_counters);
    print_loss_figures(first_counters);
    note("stop checked: commands in idle, in the clear, while running and in the flush, a stop with a beat waiting, the short block against SET_COUNT and the model, the padded burst with tlast, a start held by the flush and shown in STATUS, CONFIG taken at the next start, a clean second capture");

    watchdog_cycles = cycle + 360_000;
    rearm_captures();
  endtask

  // The re-arm pair alone, which the stop run also runs at its end
  task automatic test_rearm();
    watchdog_cycles = 360_000;
    rearm_captures();
  endtask

  // CONFIG for a case's capture, from its settings file, without loading the case
  task automatic read_case_config(string name, output logic [31:0] value);
    logic [31:0] settings [64];
    for (int i = 0; i < 64; i++) begin
      settings[i] = NONE;
    end
    $readmemh({CASE_FOLDER, name, ".cfg.hex"}, settings);
    check(settings[CFG_PRETRIG] != NONE && settings[CFG_POST_BLOCKS] != NONE,
          $sformatf("case %s: no pre-trigger length or block count in its settings", name));
    value = config_word(int'(settings[CFG_PRETRIG]), settings[CFG_SOFTWARE_TRIGGER] == 32'h0,
                        int'(settings[CFG_POST_BLOCKS]));
  endtask

  // Every beat of a capture taken while m_axis_tready toggles
  function automatic void check_toggled(string label, longint beats, longint refusals);
    check(beats == longint'(case_cfg[CFG_BEATS]),
          $sformatf("%s: %0d of %0d beats taken with m_axis_tready toggling", label, beats, case_cfg[CFG_BEATS]));
    note($sformatf("%s: %0d beats taken with m_axis_tready toggling, %0d cycles with a beat refused by a low cycle",
                   label, beats, refusals));
  endfunction

  // A start written during the flush begins the clear once the output is empty. The stream of the first
  // capture ends on a burst boundary with no fill block, so the clear follows its last ring reads closely,
  // and the second capture reaches back before its start into ring positions that the first one wrote.
  // m_axis_tready toggles every cycle in both, from the first beat to the last, and in the first the
  // backlog of a hold-off that filled the FIFO goes out under the toggling.
  task automatic rearm_captures();
    counters_t first_counters;
    counters_t second_counters;
    logic [31:0] status;
    logic [31:0] next_config;
    int first_beat;
    int second_beat;
    longint toggle_beats;
    longint toggle_refusals;
    longint limit;

    read_case_config("rearm2", next_config);
    load_case("rearm");
    set_count_seen = 0;
    first_beat = u_sink.beat_data.size();
    toggle_beats = u_sink.toggle_beats;
    toggle_refusals = u_sink.toggle_refusals;
    run_case(0, 1'b1);
    u_mod.halt();
    read_counters(first_counters);
    reg_write(REG_CONFIG, next_config);
    reg_write(REG_CTRL, CTRL_START);
    read_status(status);
    check(int'(status[1:0]) == STATE_FLUSHING && status[STATUS_START_PENDING] == 1'b1 &&
          status[STATUS_FLUSH_DONE] == 1'b0, $sformatf("rearm: STATUS 0x%08h after START in the flush", status));

    // The held start goes from the flush straight to the clear
    limit = cycle + 40_000;
    do begin
      read_status(status);
    end while (int'(status[1:0]) == STATE_FLUSHING && cycle < limit);
    check(int'(status[1:0]) == STATE_CLEARING && status[STATUS_START_PENDING] == 1'b0 &&
          status[STATUS_FLUSH_DONE] == 1'b0,
          $sformatf("rearm: STATUS 0x%08h after the flush with a held start", status));
    check_counters(first_counters, "rearm");
    check_capture("rearm", first_beat, u_sink.beat_data.size(), first_counters);
    check(last_stream.fill_blocks == 0,
          "rearm: the stream ends with a fill block, so the clear does not follow the last reads closely");
    check_toggled("rearm", u_sink.toggle_beats - toggle_beats, u_sink.toggle_refusals - toggle_refusals);

    // Second capture, from the held start, with the CONFIG written in the flush
    load_case("rearm2");
    set_count_seen = 0;
    second_beat = u_sink.beat_data.size();
    toggle_beats = u_sink.toggle_beats;
    toggle_refusals = u_sink.toggle_refusals;
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    u_sink.toggle = cfg_value(CFG_READY_TOGGLE, 0) != 0;
    wait_for_state(STATE_RUNNING, 3000, "the clear of the held start");
    begin_running();
    case_trigger();
    wait_set_count(int'(case_cfg[CFG_STOP_SET]));
    stop_capture(60_000);
    read_counters(second_counters);
    check_counters(second_counters, "rearm2");
    check_capture("rearm2", second_beat, u_sink.beat_data.size(), second_counters);
    check(last_stream.first_set < 0 && RING_DEPTH + last_stream.first_set < first_counters.set_count,
          $sformatf("rearm2: the history starts at set %0d and reads no ring position that rearm wrote",
                    last_stream.first_set));
    check_toggled("rearm2", u_sink.toggle_beats - toggle_beats, u_sink.toggle_refusals - toggle_refusals);
    u_sink.toggle = 1'b0;
    note($sformatf("rearm checked: a start written in the flush of a capture whose stream ends on a burst boundary, the clear straight after it, the second capture's history from set %0d reading ring positions %0d to %0d, which the first wrote, as zeros, both captures against the model with m_axis_tready toggling every cycle, the first with a hold-off that filled the FIFO while the ring went on writing",
                   last_stream.first_set, RING_DEPTH + last_stream.first_set, first_counters.set_count - 1));
  endtask

  // Triggers at several points of an output set, and the software trigger
  task automatic test_midset();
    counters_t counters;
    int lengths [4];
    watchdog_cycles = 150_000;
    for (int capture = 0; capture < 4; capture++) begin
      capture_case($sformatf("midset%0d", capture), 60_000, counters);
      lengths[capture] = cfg_value(CFG_PRETRIG, 0);
    end
    print_loss_figures(counters);
    note($sformatf("midset checked: four captures with triggers 0, 350, 600 and 850 cycles after set 2 completes and pre-trigger lengths of %0d, %0d, %0d and %0d blocks, one trigger set for all channels, the software trigger, trig_in ignored with TRIG_EN low and after the first trigger",
                   lengths[0], lengths[1], lengths[2], lengths[3]));
  endtask

  // One capture with a drain. acq_stall_tb runs it with the stall flag forced, and alone it runs without stalls.
  task automatic test_stall();
    counters_t counters;
    watchdog_cycles = 130_000;
    capture_case("stall", 20_000, counters);
    check_set_rate(counters, "stall");
    print_loss_figures(counters);
    note($sformatf("stall checked: every beat and sample against the model, zero loss, STALL_CYCLES %0d, STALL_PEAK %0d and STALL_LONGEST %0d as expected",
                   counters.stall_cycles, counters.stall_peak, counters.stall_longest));
  endtask

  // Edge select (CONFIG.TRIG_FALL)
  bit trig_fall_now = 1'b0;

  task automatic drive_trig_in(bit level);
    @(posedge clk);
    #(DRIVE_DELAY);
    trig_in = level;
  endtask

  task automatic check_armed(string label);
    logic [31:0] status;
    read_status(status);
    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_ARMED] == 1'b1 && status[STATUS_TRIGGERED] == 1'b0,
          $sformatf("%s: STATUS 0x%08h, expected running, armed and not triggered", label, status));
  endtask

  task automatic check_triggered(string label);
    logic [31:0] status;
    read_status(status);
    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_ARMED] == 1'b0 && status[STATUS_TRIGGERED] == 1'b1,
          $sformatf("%s: STATUS 0x%08h, expected running and triggered", label, status));
  endtask

  task automatic write_trig_fall(bit trigger_fall);
    logic [31:0] data;
    reg_write(REG_CONFIG, config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, cfg_value(CFG_POST_BLOCKS, 0), trigger_fall));
    reg_read(REG_CONFIG, data);
    check(data == config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, cfg_value(CFG_POST_BLOCKS, 0), trigger_fall),
          $sformatf("%s: CONFIG reads 0x%08h after TRIG_FALL %0d was written", case_name, data, trigger_fall));
    trig_fall_now = trigger_fall;
  endtask

  // Stop at the case's stop set, then the counters and the stream against the model
  task automatic end_edge_capture(int first_beat);
    counters_t counters;
    wait_set_count(int'(case_cfg[CFG_STOP_SET]));
    stop_capture(30_000);
    read_counters(counters);
    check_counters(counters, case_name);
    check_capture(case_name, first_beat, u_sink.beat_data.size(), counters);
  endtask

  // One capture of an edge case with TRIG_EN set and TRIG_FALL from the case. trig_in starts at the level
  // that the trigger edge leaves, set while idle where edges are dropped. At set 1 it takes the other
  // level, an edge of the wrong direction, and TRIG_FALL is flipped and restored while it holds. The
  // trigger edge comes at the trigger set, and the wrong edge and the trigger edge again two sets later.
  task automatic edge_capture(string name);
    int first_beat;
    bit fall;
    string edge_name;

    load_case(name);
    fall = cfg_value(CFG_TRIG_FALL, 0) != 0;
    edge_name = "falling";
    if (fall) begin
      edge_name = "rising";
    end
    set_count_seen = 0;
    first_beat = u_sink.beat_data.size();
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    drive_trig_in(!fall);
    begin_capture(cfg_value(CFG_PRETRIG, 0), cfg_value(CFG_POST_BLOCKS, 0), 1'b1, fall);
    trig_fall_now = fall;
    check_armed($sformatf("%s: start with trig_in %0d", name, !fall));

    wait_set_count(1);
    drive_trig_in(fall);
    check_armed($sformatf("%s: %s edge with TRIG_FALL %0d", name, edge_name, fall));
    write_trig_fall(!fall);
    check_armed($sformatf("%s: TRIG_FALL %0d written with trig_in held at %0d", name, !fall, fall));
    write_trig_fall(fall);
    check_armed($sformatf("%s: TRIG_FALL %0d written with trig_in held at %0d", name, fall, fall));

    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
    repeat (cfg_value(CFG_TRIGGER_DELAY, 0)) @(posedge clk);
    drive_trig_in(!fall);
    check_triggered($sformatf("%s: trigger edge with TRIG_FALL %0d", name, fall));

    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]) + 2);
    drive_trig_in(fall);
    repeat (3) @(posedge clk);
    drive_trig_in(!fall);
    end_edge_capture(first_beat);
    drive_trig_in(1'b0);
  endtask

  task automatic test_edges();
    watchdog_cycles = 120_000;
    edge_capture("falling");
    edge_capture("rising");
    note("edges checked: a capture triggered by a falling edge of trig_in with TRIG_FALL 1 and one by a rising edge with TRIG_FALL 0, each against the model beat for beat, with the edge of the other direction ignored, TRIG_FALL flipped and restored while trig_in is held high and held low without a trigger, and CONFIG read back after each write");
    trial_capture("both_rising0");
    trial_capture("both_falling0");
    trial_capture("both_rising1");
    trial_capture("both_falling1");
    note("edges checked with TRIG_BOTH: a rising and a falling edge each triggering with TRIG_BOTH 1 under TRIG_FALL 0 and 1, four captures against the model beat for beat, TRIG_BOTH changed both ways while trig_in is held high and held low without a trigger, the edge that TRIG_FALL does not select ignored with TRIG_BOTH 0, and CONFIG read back after each write");
  endtask

  // TRIG_FALL written in the clk cycle in which trig_in changes. A CONFIG write is carried out in the
  // cycle that begins at the third clk edge after the pclk edge that ends its setup phase (two stages of
  // acq_sync, then the copy of the request), so TRIG_FALL takes its new value at the fourth edge, W.
  // An event needs the two trig_in samples to differ, which they do only in the cycle after the edge that
  // samples the change. A change sampled at W is therefore judged by the new TRIG_FALL, and one sampled
  // at W - 1 by the old one. The expected outcome follows from the event formula with that select:
  // TRIG_FALL 0 to 1 with a rising edge gives nothing at W and a trigger at W - 1, and with a falling
  // edge the reverse. Every trial writes the other TRIG_FALL, and the one that triggers comes at the
  // case's trigger set, so that the capture can be compared with the model.
  task automatic select_write(bit level, int sample_edge);
    logic [31:0] status;
    bit old_level;
    bit select;
    bit expected;
    string sampled;
    string label;

    old_level = trig_in;
    select = sample_edge == 0 ? !trig_fall_now : trig_fall_now;
    expected = (level ^ select) & ~(old_level ^ select);
    sampled = "W";
    if (sample_edge != 0) begin
      sampled = "W - 1";
    end
    label = $sformatf("%s: TRIG_FALL %0d to %0d with trig_in %0d to %0d sampled at %s", case_name, trig_fall_now,
                      !trig_fall_now, old_level, level, sampled);
    check(old_level != level, $sformatf("%s: no edge", label));

    // The previous acknowledge must be seen low, or the request waits for it and W moves
    repeat (8) @(posedge pclk);
    fork
      reg_write(REG_CONFIG, config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, 0, !trig_fall_now));
      begin
        do begin
          @(posedge pclk);
        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
        repeat (3 + sample_edge) @(posedge clk);
        #(DRIVE_DELAY);
        trig_in = level;
      end
    join
    trig_fall_now = !trig_fall_now;

    read_status(status);
    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_TRIGGERED] == expected &&
          status[STATUS_ARMED] == !expected,
          $sformatf("%s: STATUS 0x%08h, expected TRIGGERED %0d", label, status, expected));
    note($sformatf("%s: TRIGGERED %0d as expected", label, expected));
  endtask

  // One capture of the edgewrite case from a TRIG_FALL and a trig_in level set while idle
  int edgewrite_first_beat = 0;

  task automatic begin_edgewrite(bit trigger_fall, bit level);
    load_case("edgewrite");
    set_count_seen = 0;
    edgewrite_first_beat = u_sink.beat_data.size();
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    drive_trig_in(level);
    begin_capture(cfg_value(CFG_PRETRIG, 0), 0, 1'b1, trigger_fall);
    trig_fall_now = trigger_fall;
    wait_set_count(1);
  endtask

  task automatic trigger_edgewrite(bit level, int sample_edge);
    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
    select_write(level, sample_edge);
    end_edge_capture(edgewrite_first_beat);
    drive_trig_in(1'b0);
  endtask

  task automatic test_edgewrite();
    watchdog_cycles = 60_000;

    begin_edgewrite(1'b0, 1'b0);
    select_write(1'b1, 0);
    select_write(1'b0, 0);
    trigger_edgewrite(1'b1, -1);

    begin_edgewrite(1'b0, 1'b1);
    select_write(1'b0, -1);
    select_write(1'b1, -1);
    trigger_edgewrite(1'b0, 0);

    begin_edgewrite(1'b1, 1'b0);
    trigger_edgewrite(1'b1, 0);

    begin_edgewrite(1'b1, 1'b1);
    trigger_edgewrite(1'b0, -1);
    note("edgewrite checked: TRIG_FALL written in the clk cycle of a trig_in edge and one cycle after it, for both directions of each, four without a trigger and four captures triggered at the case's set and compared with the model");

    watchdog_cycles = 150_000;
    trial_capture("write_before_rising");
    trial_capture("write_before_falling");
    trial_capture("write_same_falling");
    trial_capture("write_same_rising");
    note("edgewrite checked with TRIG_BOTH: TRIG_BOTH written 0 to 1 and 1 to 0 in the clk cycle of a rising and of a falling trig_in edge and one cycle after it, each of the eight once, four without a trigger and four captures triggered at the case's set and compared with the model, TRIG_FALL written between them with trig_in held");
    if (RING_DEPTH == 512) begin
      check(cfg_value(CFG_PRETRIG, 0) >= 4, "write_same_rising: the deep case writes no PRETRIG_HIGH");
      note("edgewrite checked with PRETRIG_HIGH: the write that triggers on the rising edge sets PRETRIG_HIGH and TRIG_BOTH together, and the capture of four pre-trigger blocks matches the model");
    end
  endtask

  // Trials of the both-edge trigger (CONFIG.TRIG_BOTH), judged by the model. A case lists them in order:
  // a CONFIG write with trig_in held, a write that meets a trig_in change sampled at W (same) or at W - 1
  // (before), as select_write places them, or a change of trig_in alone. Every trial but the last runs at
  // set 1, and the last one, the only one that triggers, at the trigger set.
  localparam int TRIAL_HELD = 0;
  localparam int TRIAL_SAME = 1;
  localparam int TRIAL_BEFORE = 2;
  localparam int TRIAL_EDGE = 3;

  bit trig_both_now = 1'b0;
  string trial_kinds [4] = '{"held", "same", "before", "edge"};

  task automatic edge_trial(int number);
    logic [31:0] trial;
    logic [31:0] setting;
    logic [31:0] data;
    logic [31:0] status;
    int kind;
    bit level;
    bit expected;
    string label;

    trial = case_cfg[CFG_TRIAL_LIST + number];
    kind = int'(trial[5:4]);
    level = trial[2];
    expected = trial[8];
    setting = config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, cfg_value(CFG_POST_BLOCKS, 0), trial[0], trial[1]);
    label = $sformatf("%s trial %0d (%s): TRIG_FALL %0d to %0d, TRIG_BOTH %0d to %0d, trig_in %0d to %0d", case_name,
                      number, trial_kinds[kind], trig_fall_now, trial[0], trig_both_now, trial[1], trig_in, level);
    if (kind == TRIAL_EDGE) begin
      drive_trig_in(level);
    end else begin
      repeat (8) @(posedge pclk);
      fork
        reg_write(REG_CONFIG, setting);
        begin
          if (kind != TRIAL_HELD) begin
            do begin
              @(posedge pclk);
            end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
            repeat (kind == TRIAL_SAME ? 3 : 2) @(posedge clk);
            #(DRIVE_DELAY);
            trig_in = level;
          end
        end
      join
      reg_read(REG_CONFIG, data);
      check(data == setting, $sformatf("%s: CONFIG reads 0x%08h, written 0x%08h", label, data, setting));
    end
    trig_fall_now = trial[0];
    trig_both_now = trial[1];

    read_status(status);
    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_TRIGGERED] == expected &&
          status[STATUS_ARMED] == !expected,
          $sformatf("%s: STATUS 0x%08h, the model expects TRIGGERED %0d", label, status, expected));
    note($sformatf("%s: TRIGGERED %0d as the model expects", label, expected));
  endtask

  // One capture of a trial case. trig_in takes its start level while idle, where edges are dropped, and
  // two sets after the trigger both of its edges must be ignored.
  task automatic trial_capture(string name);
    int first_beat;
    int trials;
    bit level;

    load_case(name);
    trials = cfg_value(CFG_TRIALS, 0);
    check(trials > 0 && int'(case_cfg[CFG_TRIAL_LIST + trials - 1][8]) == 1,
          $sformatf("%s: no trial that triggers", name));
    set_count_seen = 0;
    first_beat = u_sink.beat_data.size();
    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
    drive_trig_in(cfg_value(CFG_TRIG_LEVEL, 0) != 0);
    trig_fall_now = cfg_value(CFG_TRIG_FALL, 0) != 0;
    trig_both_now = cfg_value(CFG_TRIG_BOTH, 0) != 0;
    begin_capture(cfg_value(CFG_PRETRIG, 0), cfg_value(CFG_POST_BLOCKS, 0), 1'b1, trig_fall_now, trig_both_now);
    check_armed($sformatf("%s: start with TRIG_FALL %0d, TRIG_BOTH %0d and trig_in %0d", name, trig_fall_now,
                          trig_both_now, trig_in));

    wait_set_count(1);
    for (int number = 0; number < trials - 1; number++) begin
      edge_trial(number);
    end
    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
    repeat (cfg_value(CFG_TRIGGER_DELAY, 0)) @(posedge clk);
    edge_trial(trials - 1);

    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]) + 2);
    level = trig_in;
    drive_trig_in(!level);
    repeat (3) @(posedge clk);
    drive_trig_in(level);
    end_edge_capture(first_beat);
    drive_trig_in(1'b0);
  endtask

  // Register file rules: reset values, refused accesses, read-back, and the register view against the
  // model's. CONFIG bit 4 is PRETRIG_HIGH in the deep core and reserved in the standard one.
  localparam logic [15:0] CONFIG_RESERVED = RING_DEPTH == 512 ? 16'hFFC0 : 16'hFFD0;
  localparam logic [31:0] CONFIG_FULL = RING_DEPTH == 512 ? 32'h5432_0039 : 32'h5432_0029;

  task automatic check_registers();
    logic [31:0] data;
    bit error;
    bit done;

    load_case("registers");
    check(case_cfg[CFG_ID] == ID_VALUE && case_cfg[CFG_CONFIG_RESERVED] == 32'(CONFIG_RESERVED),
          $sformatf("the model gives ID 0x%08h and reserved CONFIG bits 0x%04h, the bench 0x%08h and 0x%04h",
                    case_cfg[CFG_ID], case_cfg[CFG_CONFIG_RESERVED], ID_VALUE, CONFIG_RESERVED));
    reg_read(REG_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
    u_apb.access(1'b0, 12'h038, 32'h0, 1'b0, data, error, done);
    check(done && error && data == 32'h0, "a read of an unmapped offset is not refused with 0");
    u_apb.access(1'b0, 12'h00E, 32'h0, 1'b0, data, error, done);
    check(done && error && data == 32'h0, "a misaligned read is not refused with 0");
    u_apb.access(1'b1, REG_ID, 32'h1234_5678, 1'b0, data, error, done);
    check(done && error, "a write to ID is not refused");
    u_apb.access(1'b1, REG_SET_COUNT, 32'h1, 1'b0, data, error, done);
    check(done && error, "a write to SET_COUNT is not refused");
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (CONFIG_RESERVED[bit_index]) begin
        u_apb.access(1'b1, REG_CONFIG, (CONFIG_FULL & 32'h0000_FFFF) | (32'h1 << bit_index), 1'b0, data, error, done);
        check(done && error, $sformatf("a write to reserved CONFIG bit %0d is not refused", bit_index));
      end
    end
    u_apb.access(1'b1, REG_CTRL, 32'h0000_0008, 1'b0, data, error, done);
    check(done && error, "a write to a reserved CTRL bit is not refused");
    reg_read(REG_CONFIG, data);
    check(data == 32'h0, $sformatf("CONFIG reads 0x%08h after refused writes", data));
    u_apb.access(1'b1, REG_CONFIG, CONFIG_FULL, 1'b0, data, error, done);
    check(done && !error && data == 32'h0, "a CONFIG write of every defined bit is refused or answers with data");
    reg_read(REG_CONFIG, data);
    check(data == CONFIG_FULL, $sformatf("CONFIG reads 0x%08h, written 0x%08h", data, CONFIG_FULL));
    u_apb.access(1'b1, REG_CONFIG, 32'hABCD_0006, 1'b0, data, error, done);
    check(done && !error && data == 32'h0, "a CONFIG write is refused or answers with data");
    reg_read(REG_CONFIG, data);
    check(data == 32'hABCD_0006, $sformatf("CONFIG reads 0x%08h, written 0xABCD0006", data));
    u_apb.access(1'b0, REG_CTRL, 32'h0, 1'b0, data, error, done);
    check(done && !error && data == 32'h0, "a CTRL read is refused or not 0");
    reg_write(REG_CONFIG, 32'h0);
    load_case("resets");
  endtask

  // An access that starts in the first cycle after a reset ends. It must wait for the side that
  // was reset, then read expected. Like the captures, it runs in a process of its own.
  string first_label;
  logic [11:0] first_address;
  logic [31:0] first_expected;
  logic [31:0] first_mask;
  bit first_after_core;
  bit first_after_apb;
  int first_issued = 0;
  int first_served = 0;
  longint first_edges_min = 1000;

  task automatic first_access(string label, logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                              bit after_core, bit after_apb);
    first_label = label;
    first_address = address;
    first_expected = expected;
    first_mask = mask;
    first_after_core = after_core;
    first_after_apb = after_apb;
    first_issued++;
    wait (first_served == first_issued);
  endtask

  // The pclk side acts first at the fourth pclk edge after its reset pin rises, and the handshake
  // then needs at least three wait states, so the answer is sampled at the eighth edge at the earliest.
  localparam int FIRST_ANSWER_EDGES = 8;

  longint pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  initial begin : first_access_process
    logic [31:0] data;
    bit error;
    bit done;
    real done_ns;
    real core_ready_ns;
    real apb_ready_ns;
    longint start_edge;
    longint answer_edges;
    forever begin
      wait (first_issued != first_served);
      core_ready_ns = 0.0;
      apb_ready_ns = 0.0;
      start_edge = pclk_edges;
      fork
        begin
          u_apb.access(1'b0, first_address, 32'h0, 1'b1, data, error, done);
          done_ns = $realtime;
          answer_edges = pclk_edges - start_edge;
        end
        begin
          if (first_after_core) begin
            repeat (3) @(posedge clk);
            core_ready_ns = $realtime;
          end
        end
        begin
          if (first_after_apb) begin
            repeat (3) @(posedge pclk);
            apb_ready_ns = $realtime;
          end
        end
      join
      check(done && !error, $sformatf("%s: first access after the reset not completed", first_label));
      check((data & first_mask) == first_expected,
            $sformatf("%s: first access after the reset reads 0x%08h from 0x%03h, expected 0x%08h", first_label,
                      data, first_address, first_expected));
      check(done_ns > core_ready_ns && done_ns > apb_ready_ns,
            $sformatf("%s: first access answered at %0.1f ns, before the reset release (%0.1f, %0.1f)", first_label,
                      done_ns, core_ready_ns, apb_ready_ns));
      if (first_after_apb) begin
        check(answer_edges >= FIRST_ANSWER_EDGES,
              $sformatf("%s: first access answered at pclk edge %0d after the reset, before edge %0d", first_label,
                        answer_edges, FIRST_ANSWER_EDGES));
        first_edges_min = answer_edges < first_edges_min ? answer_edges : first_edges_min;
      end
      first_served++;
    end
  end

  // rst_n while a capture is sending: the burst is cut, and the next capture starts clean
  task automatic core_reset_in_traffic();
    counters_t counters;
    logic [31:0] data;
    longint limit;

    load_case("resets");
    begin_capture(1, 0, 1'b1, 1'b0, 1'b1);
    u_sink.random_percent = 30;
    reg_write(REG_CTRL, CTRL_TRIGGER);
    limit = cycle + 20_000;
    while ((u_sink.beat_count < 20 || m_axis_tvalid !== 1'b1) && cycle < limit) begin
      @(posedge clk);
    end
    check(u_sink.beat_count >= 20 && m_axis_tvalid === 1'b1, "resets: no burst in progress for the clk reset");
    #(1.9);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    u_mod.halt();
    u_mod.idle_strobes = 1'b1;
    first_access("rst_n in mid-burst", REG_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1, 1'b1);
    read_counters(counters);
    check(counters.set_count == 0 && counters.run_cycles == 0 && counters.lane_busy == 0 &&
          counters.lost_ring == 0 && counters.set_last == 0, "resets: counters not 0 after rst_n");
    reg_read(REG_CONFIG, data);
    check(data == 32'h0, $sformatf("resets: CONFIG 0x%08h after rst_n", data));

    // The next capture starts from a clean core and a new burst. Seven pre-trigger blocks in the deep
    // core take about 40,000 cycles to code after the stop.
    capture_case("resets", 60_000, counters);
    print_loss_figures(counters);
  endtask

  // Transfers in flight at a core reset: CONFIG writes, START writes, reads
  int reset_in_flight [3] = '{0, 0, 0};

  // rst_n alone, asserted in clk cycle offset of a register transfer to the clk side. The transfer
  // is a CONFIG write, a START write or a RUN_CYCLES read. One still in flight when rst_n falls must
  // wait for both halves to leave reset and then be served as a new transfer, so a write takes
  // effect after the reset and a read returns the reset value.
  task automatic core_reset_sweep(int offset, int transfer_cycles);
    logic [31:0] data;
    logic [31:0] target;
    logic [11:0] address;
    bit error;
    bit done;
    bit write;
    bit in_flight;
    string answered;
    real done_ns;
    real fall_ns;
    real rise_ns;

    begin_capture(0, 0, 1'b0);
    repeat (10 + (offset * 7) % 13) @(posedge clk);
    write = (offset % 2 == 0);
    if (!write) begin
      address = REG_RUN_CYCLES;
      target = 32'h0;
    end else if (offset % 4 == 0) begin
      address = REG_CONFIG;
      target = config_word(offset % 4, 1'b1, 100 + offset, 1'b0, 1'b1);
    end else begin
      address = REG_CTRL;
      target = CTRL_START;
    end
    fork
      begin
        u_apb.access(write, address, target, 1'b0, data, error, done);
        done_ns = u_apb.answer_ns;
      end
      begin
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        #(2.3);
        rst_n = 1'b0;
        fall_ns = $realtime;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        rise_ns = $realtime;
      end
    join
    u_mod.halt();
    u_mod.idle_strobes = 1'b1;
    in_flight = done_ns > fall_ns;
    answered = "before";
    if (in_flight) begin
      answered = "after";
      reset_in_flight[address == REG_CONFIG ? 0 : address == REG_CTRL ? 1 : 2]++;
    end
    check(done && !error, $sformatf("rst_n at offset %0d: the transfer did not complete", offset));
    check(!in_flight || done_ns > rise_ns,
          $sformatf("rst_n at offset %0d: a transfer in flight answered at %0.1f ns, in the reset from %0.1f to %0.1f ns",
                    offset, done_ns, fall_ns, rise_ns));
    if (address == REG_CONFIG) begin
      reg_read(REG_CONFIG, data);
      check(data == (in_flight ? target : 32'h0),
            $sformatf("rst_n at offset %0d: CONFIG 0x%08h after a write answered %s rst_n fell", offset, data,
                      answered));
    end else if (address == REG_RUN_CYCLES) begin
      check(in_flight ? data == 32'h0 : data != 32'h0,
            $sformatf("rst_n at offset %0d: RUN_CYCLES read %0d, answered %s rst_n fell", offset, data, answered));
    end
    reg_read(REG_STATUS, data);
    if (address == REG_CTRL && in_flight) begin
      check(int'(data[1:0]) == STATE_CLEARING || int'(data[1:0]) == STATE_RUNNING,
            $sformatf("rst_n at offset %0d: STATUS 0x%08h, the START in flight was not carried out after the reset",
                      offset, data));
      stop_capture(20_000);
    end else begin
      check(data == 32'h0, $sformatf("rst_n at offset %0d: STATUS 0x%08h after the reset", offset, data));
    end

    // A reset on an idle bus, and an access in its first cycle after
    reg_write(REG_CONFIG, config_word(offset % 4, 1'b0, 100 + offset, 1'b1, 1'b1));
    #(3.3 + 0.7 * (offset % 5));
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    first_access($sformatf("rst_n on an idle bus, sweep %0d", offset), REG_CONFIG, 32'h0, 32'hFFFF_FFFF, 1'b1, 1'b1);
  endtask

  // presetn alone, asserted in a pclk cycle of a transfer while the clk side runs on
  logic [31:0] apb_sweep_config = 32'h0;
  longint apb_sweep_run_cycles = 0;

  task automatic apb_reset_sweep(int offset, real phase_ns);
    logic [31:0] data;
    logic [31:0] target;
    bit error;
    bit done;

    target = config_word(offset % 4, 1'b0, 200 + offset, 1'b0, 1'b1);
    fork
      begin
        u_apb.access(1'b1, REG_CONFIG, target, 1'b0, data, error, done);
      end
      begin
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(phase_ns);
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join
    first_access($sformatf("presetn at offset %0d", offset), REG_STATUS, 32'(STATE_RUNNING), 32'h3, 1'b0, 1'b1);
    reg_read(REG_CONFIG, data);
    if (done) begin
      check(data == target, $sformatf("presetn at offset %0d: CONFIG 0x%08h after a completed write", offset, data));
    end else begin
      check(data == target || data == apb_sweep_config,
            $sformatf("presetn at offset %0d: CONFIG 0x%08h, neither old 0x%08h nor new 0x%08h", offset, data,
                      apb_sweep_config, target));
    end
    apb_sweep_config = data;
    reg_read(REG_RUN_CYCLES, data);
    check(longint'(data) > apb_sweep_run_cycles, $sformatf("presetn at offset %0d: the run did not go on", offset));
    apb_sweep_run_cycles = data;
  endtask

  // Both resets at their minimum lengths, in either order, from clk cycle offset of a transfer
  task automatic both_reset_sweep(int offset);
    logic [31:0] data;
    logic [31:0] target;
    bit error;
    bit done;

    begin_capture(0, 0, 1'b0);
    repeat (10 + (offset * 5) % 11) @(posedge clk);
    target = config_word(offset % 4, 1'b0, 300 + offset, 1'b0, 1'b1);
    fork
      begin
        u_apb.access(1'b1, REG_CONFIG, target, 1'b0, data, error, done);
      end
      begin
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        #(1.1);
        if (offset % 2 == 0) begin
          rst_n = 1'b0;
          presetn = 1'b0;
          #(APB_RESET_NS);
          presetn = 1'b1;
          #(CORE_RESET_NS - APB_RESET_NS);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          #(20.0);
          rst_n = 1'b0;
          #(APB_RESET_NS - 20.0);
          presetn = 1'b1;
          #(CORE_RESET_NS - APB_RESET_NS + 20.0);
          rst_n = 1'b1;
        end
      end
    join
    u_mod.halt();
    u_mod.idle_strobes = 1'b1;
    first_access($sformatf("both resets at offset %0d", offset), REG_CONFIG, 32'h0, 32'hFFFF_FFFF, 1'b1, 1'b1);
    reg_read(REG_STATUS, data);
    check(data == 32'h0, $sformatf("both resets at offset %0d: STATUS 0x%08h", offset, data));
  endtask

  task automatic test_resets();
    int step;
    longint start;
    int transfer_cycles;
    int transfer_pclk;
    logic [31:0] data;
    real phases [3] = '{3.1, 17.9, 31.3};

    if (!$value$plusargs("sweep_step=%d", step)) begin
      step = 1;
    end
    watchdog_cycles = 300_000;
    load_case("resets");
    check_registers();

    // Length of one register transfer with the core running
    begin_capture(0, 0, 1'b0);
    @(posedge pclk);
    start = cycle;
    reg_read(REG_RUN_CYCLES, data);
    transfer_cycles = int'(cycle - start);
    transfer_pclk = int'(real'(transfer_cycles) * clk_period_ns / PCLK_PERIOD_NS) + 1;
    note($sformatf("a register read takes %0d clk cycles (%0d pclk cycles)", transfer_cycles, transfer_pclk));

    // presetn alone, the run goes on
    apb_sweep_config = 32'h0;
    apb_sweep_run_cycles = 0;
    for (int offset = 0; offset <= transfer_pclk + 1; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        apb_reset_sweep(offset, phases[phase]);
      end
    end
    stop_capture(20_000);

    core_reset_in_traffic();
    for (int offset = 0; offset <= transfer_cycles + 3; offset += step) begin
      core_reset_sweep(offset, transfer_cycles);
    end
    for (int offset = 0; offset <= transfer_cycles + 3; offset += step) begin
      both_reset_sweep(offset);
    end
    check(reset_in_flight[0] > 0 && reset_in_flight[1] > 0 && reset_in_flight[2] > 0,
          $sformatf("resets: in flight at rst_n were %0d CONFIG writes, %0d START writes and %0d reads, not each kind",
                    reset_in_flight[0], reset_in_flight[1], reset_in_flight[2]));
    note($sformatf("resets checked: presetn alone at %0d points, rst_n alone and both together at every %0d of %0d clk cycles of a transfer (in flight at rst_n: %0d CONFIG writes, %0d START writes, %0d reads, each served once after the reset), rst_n in mid-burst, first accesses after each reset (answered from pclk edge %0d on), ports quiet in reset",
                   3 * (transfer_pclk + 2), step, transfer_cycles + 4, reset_in_flight[0], reset_in_flight[1],
                   reset_in_flight[2], first_edges_min));
  endtask

  // Initial reset, both domains, longer than either minimum
  task automatic initial_reset();
    logic [31:0] value;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CORE_RESET_NS + 43.1);
    presetn = 1'b1;
    #(13.7);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    u_mod.idle_strobes = 1'b1;
    reg_read(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads 0x%08h after reset", value));
    reg_read(REG_STATUS, value);
    check(value == 32'h0, $sformatf("STATUS reads 0x%08h after reset", value));
    reg_read(REG_CONFIG, value);
    check(value == 32'h0, $sformatf("CONFIG reads 0x%08h after reset", value));
    check_counters_clear("after the first reset");
  endtask

  // Every status counter reads 0 after rst_n
  task automatic check_counters_clear(string label);
    counters_t counters;
    read_counters(counters);
    check(counters.set_count == 0 && counters.set_first == 0 && counters.set_last == 0 && counters.run_cycles == 0 &&
          counters.lane_busy == 0 && counters.stall_cycles == 0 && counters.stall_peak == 0 &&
          counters.stall_longest == 0 && counters.lost_cic == 0 && counters.lost_ring == 0,
          $sformatf("status counters not all 0 %s", label));
  endtask

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_override)) begin
      watchdog_override = 0;
    end
    u_sink.seed(seed);
    note($sformatf("test %s, clk period %0.3f ns, seed %0d", test_name, clk_period_ns, seed));
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "drain64": test_drain64();
      "gap15": test_gap15();
      "fast": test_fast();
      "drain192": test_drain192();
      "overrun": test_overrun();
      "drain448": test_drain448();
      "holdoff": test_holdoff();
      "stop": test_stop();
      "rearm": test_rearm();
      "midset": test_midset();
      "resets": test_resets();
      "stall": test_stall();
      "edges": test_edges();
      "edgewrite": test_edgewrite();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
