// Top-level bench with the ring's stall flag forced from outside
`timescale 1ns/1ps

// Logic of the core under the bench's dut, one level down in acq_core_deep and acq_core_fast
`ifdef ACQ_CORE_DEEP
`define STALL_CORE bench.dut.u_core
`elsif ACQ_CORE_FAST
`define STALL_CORE bench.dut.u_core
`else
`define STALL_CORE bench.dut
`endif

module acq_stall_tb;
  import acq_tb_pkg::*;

  // The top-level bench runs its "stall" capture and checks it against the model as usual, with the
  // stall counters expected from the pattern forced here.
  acq_core_tb bench ();

  localparam int WINDOW = 1006;

  // Random stalls stay within a budget, so that no CIC set is lost: at most SEGMENT_BUDGET forced
  // cycles in any 126 cycles and WINDOW_BUDGET in any 1,006. The probe windows then hold the peak.
  localparam int SEGMENT_SPAN = 126;
  localparam int SEGMENT_BUDGET = 24;
  localparam int WINDOW_BUDGET = 40;

  // Two probe windows hold the peak: four stall cycles at each end and PROBE_MIDDLE between, with no
  // other stall within PROBE_GUARD cycles of either end. A window that begins one cycle early or late
  // then misses one end group.
  localparam int PROBE_WINDOWS [2] = '{20, 70};
  localparam int PROBE_END = 4;
  localparam int PROBE_MIDDLE = 44;
  localparam int PROBE_GUARD = 150;

  int seed = 1;

  // Between bursts the net is forced low, and it is released only when the run ends. A simulator may
  // merge the net with the ring's register, and a released register keeps the forced value until its
  // gated clock next loads it.
  bit forced = 1'b0;
  bit holding = 1'b0;

  // Running cycles since the last start-up clear, and the pattern in them
  longint run_index = 0;
  bit recent [SEGMENT_SPAN];
  bit window_history [WINDOW];
  int recent_sum = 0;
  int window_sum = 0;

  // Expected counters
  longint stall_cycles = 0;
  longint stall_length = 0;
  longint stall_longest = 0;
  longint window_stalls [longint];
  longint stall_peak = 0;

  // What the bursts hit
  int bursts = 0;
  int back_to_back = 0;
  int merged = 0;
  int on_result = 0;
  int on_take = 0;
  int on_write = 0;
  int on_first = 0;
  int on_last = 0;
  int probe_hits = 0;

  // Pattern
  function automatic bit near_probe(longint index);
    foreach (PROBE_WINDOWS[p]) begin
      longint start = longint'(PROBE_WINDOWS[p]) * WINDOW;
      if ((index >= start - PROBE_GUARD && index < start + PROBE_GUARD) ||
          (index >= start + WINDOW - PROBE_GUARD && index < start + WINDOW + PROBE_GUARD)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit probe_cycle(longint index);
    foreach (PROBE_WINDOWS[p]) begin
      longint offset = index - longint'(PROBE_WINDOWS[p]) * WINDOW;
      if (offset >= 0 && offset < WINDOW) begin
        if (offset < PROBE_END || offset >= WINDOW - PROBE_END) begin
          return 1'b1;
        end
        // The middle stalls come 4 at a time, 40 cycles apart, from cycle 400
        if (offset >= 400 && offset < 400 + 10 * PROBE_MIDDLE && (offset - 400) % 40 < 4) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_probe_window(longint index);
    foreach (PROBE_WINDOWS[p]) begin
      longint offset = index - longint'(PROBE_WINDOWS[p]) * WINDOW;
      if (offset >= -PROBE_GUARD && offset < WINDOW + PROBE_GUARD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A burst is 1 to 4 cycles. One in three is followed by another after 0 to 2 free cycles, and a
  // gap of 0 joins the two into one longer stall.
  initial begin : pattern
    int remaining;
    int gap;
    bit chained;
    int length;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    remaining = 0;
    gap = -1;
    forever begin
      @(posedge bench.clk);
      #(1.0);
      if (`STALL_CORE.run !== 1'b1) begin
        if (holding) begin
          release `STALL_CORE.stall;
          holding = 1'b0;
          forced = 1'b0;
        end
        remaining = 0;
        gap = -1;
        continue;
      end

      // run_index is the index of the cycle that starts now
      if (in_probe_window(run_index)) begin
        remaining = 0;
        gap = -1;
        set_forced(probe_cycle(run_index));
        continue;
      end

      if (remaining == 0 && gap > 0) begin
        gap--;
      end else if (remaining == 0 && gap == 0) begin
        length = $urandom_range(4, 1);
        if (fits(length)) begin
          remaining = length;
          back_to_back++;
          if (forced) begin
            merged++;
          end
          count_burst();
        end
        gap = -1;
      end else if (remaining == 0) begin
        // Aim one start in three at a stage-3 result, the rest fall anywhere
        length = $urandom_range(4, 1);
        if (($urandom_range(40) == 0 || (`STALL_CORE.s3_valid === 1'b1 && $urandom_range(2) == 0)) && fits(length)) begin
          remaining = length;
          count_burst();
        end
      end

      if (remaining > 0) begin
        remaining--;
        set_forced(1'b1);
        if (remaining == 0) begin
          chained = $urandom_range(2) == 0;
          gap = chained ? $urandom_range(2) : -1;
        end
      end else begin
        set_forced(1'b0);
      end
    end
  end

  function automatic bit fits(int length);
    return !near_probe(run_index) && !near_probe(run_index + length) && recent_sum + length <= SEGMENT_BUDGET &&
           window_sum + length <= WINDOW_BUDGET;
  endfunction

  function automatic void count_burst();
    bursts++;
    on_result += `STALL_CORE.s3_valid === 1'b1;
    on_take += `STALL_CORE.set_take === 1'b1;
    on_write += `STALL_CORE.hist_write === 1'b1;
    on_first += `STALL_CORE.lane_first === 1'b1;
    on_last += `STALL_CORE.lane_last === 1'b1;
  endfunction

  task automatic set_forced(bit value);
    if (!holding || value != forced) begin
      if (value) begin
        force `STALL_CORE.stall = 1'b1;
      end else begin
        force `STALL_CORE.stall = 1'b0;
      end
    end
    holding = 1'b1;
    forced = value;
  endtask

  // Expected counters, from the pattern of each running cycle, taken mid-cycle
  always @(negedge bench.clk) begin
    if (`STALL_CORE.clear === 1'b1) begin
      run_index = 0;
      stall_cycles = 0;
      stall_length = 0;
      stall_longest = 0;
      stall_peak = 0;
      window_stalls.delete();
      recent_sum = 0;
      window_sum = 0;
      foreach (recent[i]) recent[i] = 1'b0;
      foreach (window_history[i]) window_history[i] = 1'b0;
    end else if (`STALL_CORE.run === 1'b1) begin
      // The forced net hides the ring's own flag, which must stay low in this capture
      check(`STALL_CORE.u_ring.full0 !== 1'b1 && `STALL_CORE.u_ring.full1 !== 1'b1,
            $sformatf("stall: the ring's own stall flag would rise in running cycle %0d", run_index));
      recent_sum += int'(forced) - int'(recent[run_index % SEGMENT_SPAN]);
      recent[run_index % SEGMENT_SPAN] = forced;
      window_sum += int'(forced) - int'(window_history[run_index % WINDOW]);
      window_history[run_index % WINDOW] = forced;
      if (forced) begin
        stall_cycles++;
        stall_length++;
        if (stall_length > stall_longest) begin
          stall_longest = stall_length;
        end
        if (!window_stalls.exists(run_index / WINDOW)) begin
          window_stalls[run_index / WINDOW] = 0;
        end
        window_stalls[run_index / WINDOW]++;
        if (window_stalls[run_index / WINDOW] > stall_peak) begin
          stall_peak = window_stalls[run_index / WINDOW];
        end
        probe_hits += probe_cycle(run_index);
      end else begin
        stall_length = 0;
      end
      run_index++;
    end else begin
      stall_length = 0;
    end
    bench.stall_cycles_expected = stall_cycles;
    bench.stall_peak_expected = stall_peak;
    bench.stall_longest_expected = stall_longest;
  end

  // Freeze. Everything on the lane clock, taken mid-cycle: each lane's pipeline, the sequencer's
  // outputs and step state, and the pin registers and read data of both history macros.
  wire [234:0] lane0_state = {`STALL_CORE.u_lane0.sample, `STALL_CORE.u_lane0.weight, `STALL_CORE.u_lane0.partial_high,
                              `STALL_CORE.u_lane0.partial_low, `STALL_CORE.u_lane0.product, `STALL_CORE.u_lane0.accumulator,
                              `STALL_CORE.u_lane0.result, `STALL_CORE.u_lane0.first_pipe, `STALL_CORE.u_lane0.last_pipe};
  wire [234:0] lane1_state = {`STALL_CORE.u_lane1.sample, `STALL_CORE.u_lane1.weight, `STALL_CORE.u_lane1.partial_high,
                              `STALL_CORE.u_lane1.partial_low, `STALL_CORE.u_lane1.product, `STALL_CORE.u_lane1.accumulator,
                              `STALL_CORE.u_lane1.result, `STALL_CORE.u_lane1.first_pipe, `STALL_CORE.u_lane1.last_pipe};
  wire [234:0] lane2_state = {`STALL_CORE.u_lane2.sample, `STALL_CORE.u_lane2.weight, `STALL_CORE.u_lane2.partial_high,
                              `STALL_CORE.u_lane2.partial_low, `STALL_CORE.u_lane2.product, `STALL_CORE.u_lane2.accumulator,
                              `STALL_CORE.u_lane2.result, `STALL_CORE.u_lane2.first_pipe, `STALL_CORE.u_lane2.last_pipe};
  wire [234:0] lane3_state = {`STALL_CORE.u_lane3.sample, `STALL_CORE.u_lane3.weight, `STALL_CORE.u_lane3.partial_high,
                              `STALL_CORE.u_lane3.partial_low, `STALL_CORE.u_lane3.product, `STALL_CORE.u_lane3.accumulator,
                              `STALL_CORE.u_lane3.result, `STALL_CORE.u_lane3.first_pipe, `STALL_CORE.u_lane3.last_pipe};
  wire [56:0] sequencer_state = {`STALL_CORE.u_seq.active, `STALL_CORE.u_seq.step, `STALL_CORE.u_seq.segment,
                                 `STALL_CORE.u_seq.hist_address, `STALL_CORE.u_seq.hist_enable, `STALL_CORE.u_seq.hist_write,
                                 `STALL_CORE.u_seq.set_take, `STALL_CORE.u_seq.first, `STALL_CORE.u_seq.last,
                                 `STALL_CORE.u_seq.s3_valid, `STALL_CORE.u_seq.s3_slot, `STALL_CORE.u_seq.set_done,
                                 `STALL_CORE.u_seq.coefficient};
  wire [194:0] hist0_state = {`STALL_CORE.u_hist0.pin_enable, `STALL_CORE.u_hist0.pin_write, `STALL_CORE.u_hist0.pin_address,
                              `STALL_CORE.u_hist0.pin_low, `STALL_CORE.u_hist0.pin_high, `STALL_CORE.u_hist0.read_word,
                              `STALL_CORE.u_hist0.u_sram.macro_dout};
  wire [194:0] hist1_state = {`STALL_CORE.u_hist1.pin_enable, `STALL_CORE.u_hist1.pin_write, `STALL_CORE.u_hist1.pin_address,
                              `STALL_CORE.u_hist1.pin_low, `STALL_CORE.u_hist1.pin_high, `STALL_CORE.u_hist1.read_word,
                              `STALL_CORE.u_hist1.u_sram.macro_dout};

  // Rising edges of the lane clock and of each history macro's clock pin
  int lane_edges = 0;
  int hist0_edges = 0;
  int hist1_edges = 0;

  always @(posedge `STALL_CORE.lane_clk) lane_edges++;
  always @(posedge `STALL_CORE.u_hist0.u_sram.u_macro.A_CLK) hist0_edges++;
  always @(posedge `STALL_CORE.u_hist1.u_sram.u_macro.A_CLK) hist1_edges++;

  logic [234:0] lane_before [4];
  logic [56:0] sequencer_before;
  logic [194:0] hist_before [2];
  bit stall_before = 1'b0;
  bit run_before = 1'b0;
  bit enable_before = 1'b0;
  int edges_before [3];
  int frozen_edges = 0;
  int frozen_in_run = 0;
  int freeze_errors = 0;

  function automatic void freeze_error(string message);
    freeze_errors++;
    fail(message);
  endfunction

  always @(negedge bench.clk) begin
    if (`STALL_CORE.core_rst_n === 1'b1 && `STALL_CORE.test_mode === 1'b0) begin
      if (stall_before) begin
        frozen_edges++;
        // The forced cycle was counted while running, so its edge counts here even when run falls at it
        frozen_in_run += run_before;
        if (lane_edges != edges_before[0] || hist0_edges != edges_before[1] || hist1_edges != edges_before[2]) begin
          freeze_error($sformatf("stall: clock edges at the edge after the flag (lanes %0d, history macros %0d and %0d)",
                                 lane_edges - edges_before[0], hist0_edges - edges_before[1],
                                 hist1_edges - edges_before[2]));
        end
        if ({lane0_state, lane1_state, lane2_state, lane3_state} !== {lane_before[0], lane_before[1], lane_before[2],
                                                                      lane_before[3]}) begin
          freeze_error("stall: a lane register changed at the edge after the flag");
        end
        if (sequencer_state !== sequencer_before) begin
          freeze_error("stall: the sequencer moved at the edge after the flag");
        end
        if ({hist0_state, hist1_state} !== {hist_before[0], hist_before[1]}) begin
          freeze_error("stall: a history macro or its pin registers changed at the edge after the flag");
        end
      end else if (enable_before) begin
        if (lane_edges != edges_before[0] + 1 || hist0_edges != edges_before[1] + 1 ||
            hist1_edges != edges_before[2] + 1) begin
          freeze_error($sformatf("stall: lane clock missing with the flag low (lanes %0d, history macros %0d and %0d)",
                                 lane_edges - edges_before[0], hist0_edges - edges_before[1],
                                 hist1_edges - edges_before[2]));
        end
      end
    end
    stall_before = `STALL_CORE.stall === 1'b1;
    run_before = `STALL_CORE.run === 1'b1;
    enable_before = `STALL_CORE.stall === 1'b0 && (`STALL_CORE.run === 1'b1 || `STALL_CORE.clear === 1'b1);
    edges_before = '{lane_edges, hist0_edges, hist1_edges};
    lane_before = '{lane0_state, lane1_state, lane2_state, lane3_state};
    sequencer_before = sequencer_state;
    hist_before = '{hist0_state, hist1_state};
  end

  // Report, after the top-level bench's own
  final begin
    string problem;
    problem = "";
    if (bursts < 100 || back_to_back < 10 || merged < 3) begin
      problem = $sformatf("only %0d bursts, %0d back to back, %0d joined", bursts, back_to_back, merged);
    end else if (on_result == 0 || on_take == 0 || on_write == 0 || on_first == 0 || on_last == 0) begin
      problem = $sformatf("bursts at a stage-3 result %0d, a set take %0d, a history write %0d, a first tap %0d, a last tap %0d",
                          on_result, on_take, on_write, on_first, on_last);
    end else if (probe_hits != 2 * (2 * PROBE_END + PROBE_MIDDLE)) begin
      problem = $sformatf("the probe windows got %0d of %0d stall cycles", probe_hits, 2 * (2 * PROBE_END + PROBE_MIDDLE));
    end else if (frozen_in_run != stall_cycles) begin
      problem = $sformatf("%0d frozen edges while running for %0d forced cycles", frozen_in_run, stall_cycles);
    end
    $display("STALL seed %0d: %0d bursts (%0d back to back, %0d joined), %0d stall cycles, peak %0d, longest %0d, %0d frozen edges checked, %0d freeze errors",
             seed, bursts, back_to_back, merged, stall_cycles, stall_peak, stall_longest, frozen_edges, freeze_errors);
    $display("STALL bursts starting at a stage-3 result %0d, a set take %0d, a history write %0d, a first tap %0d, a last tap %0d",
             on_result, on_take, on_write, on_first, on_last);
    if (error_count == 0 && problem == "") begin
      $display("STALL PASS");
    end else if (problem != "") begin
      $display("STALL FAIL: %s", problem);
    end else begin
      $display("STALL FAIL: %0d errors, first: %s", error_count, first_error);
    end
  end

endmodule
