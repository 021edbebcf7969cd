// Control of the acquisition core in the free-running clk domain.
//
// Register accesses arrive from acq_regs over a four-phase handshake. We copy each request into local
// registers, carry it out in the next cycle and raise the acknowledge with the answer held beside it.
// A four-state machine (idle, clearing, running, flushing) drives clear, run and flush, and the enables
// of the four root clock gates follow from it. The status counters take an event of a gated unit only in
// a cycle in which that unit's gate is enabled, one cycle after it happened.
module acq_ctrl #(
  parameter int RING_DEPTH = 256,
  localparam int PRETRIG_BITS = $clog2(RING_DEPTH / 64)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic [11:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        trig_in,

  output logic        clear,
  output logic        run,
  output logic        flush,
  output logic        trigger,
  output logic [PRETRIG_BITS-1:0] cfg_pretrig,
  output logic [15:0] cfg_post_blocks,

  output logic        cic_en,
  output logic        lane_en,
  output logic        cap_en,
  output logic        slice_en,

  input  logic        stall,
  input  logic        cap_busy,
  input  logic        slice_busy,
  input  logic        flush_done,
  input  logic        hist_clear_done,
  input  logic        ring_clear_done,
  input  logic        set_done,
  input  logic        lane_busy,
  input  logic        cic_lost,
  input  logic [2:0]  ring_lost
);

  // Register word offsets
  localparam logic [9:0] ADDR_ID            = 10'd0;
  localparam logic [9:0] ADDR_CTRL          = 10'd1;
  localparam logic [9:0] ADDR_CONFIG        = 10'd2;
  localparam logic [9:0] ADDR_STATUS        = 10'd3;
  localparam logic [9:0] ADDR_SET_COUNT     = 10'd4;
  localparam logic [9:0] ADDR_SET_FIRST     = 10'd5;
  localparam logic [9:0] ADDR_SET_LAST      = 10'd6;
  localparam logic [9:0] ADDR_RUN_CYCLES    = 10'd7;
  localparam logic [9:0] ADDR_LANE_BUSY     = 10'd8;
  localparam logic [9:0] ADDR_STALL_CYCLES  = 10'd9;
  localparam logic [9:0] ADDR_STALL_PEAK    = 10'd10;
  localparam logic [9:0] ADDR_STALL_LONGEST = 10'd11;
  localparam logic [9:0] ADDR_LOST_CIC      = 10'd12;
  localparam logic [9:0] ADDR_LOST_RING     = 10'd13;

  // The deep ring sets bit 7 of the minor version and takes PRETRIG_HIGH in CONFIG bit 4, which the
  // standard core refuses. Both take TRIG_BOTH in CONFIG bit 5 (minor version 3).
  localparam logic [31:0] IDENTITY = (RING_DEPTH == 512) ? 32'h4B46_0183 : 32'h4B46_0103;
  localparam bit BIT4_RESERVED = (PRETRIG_BITS < 3);

  // Gray order, so that clear or run is state[0] alone
  localparam logic [1:0] STATE_IDLE     = 2'b00;
  localparam logic [1:0] STATE_CLEARING = 2'b01;
  localparam logic [1:0] STATE_RUNNING  = 2'b11;
  localparam logic [1:0] STATE_FLUSHING = 2'b10;

  localparam logic [9:0] WINDOW_LAST = 10'd1005;

  // Request handshake
  logic        request_seen;
  logic        request_taken;
  logic        request_copy;
  logic [11:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;

  acq_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  assign request_copy = request_seen & ~reg_ack & ~request_taken;

  // Request copy
  logic host_load;
  logic host_clk;

  assign host_load = request_copy;

  // This gate and the answer's stay closed in reset. Their registers have no reset to take, and an open
  // gate would load them at the edge that ends the reset.
  acq_clock_gate u_gate_host (
    .clk         (clk),
    .enable      (host_load),
    .test_enable (test_enable),
    .gated_clk   (host_clk)
  );

  // The copy needs no reset, because it is read only in the cycle after it is loaded.
  always_ff @(posedge host_clk) begin
    host_addr  <= reg_addr;
    host_write <= reg_write;
    host_wdata <= reg_wdata;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !host_load |=> $stable(host_addr));
  assert property (@(posedge clk) disable iff (!rst_n) !host_load |=> $stable(host_write));
  assert property (@(posedge clk) disable iff (!rst_n) !host_load |=> $stable(host_wdata));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_copy;
    end
  end

  // Decode
  logic [9:0] word;
  logic       mapped;
  logic       writable;
  logic       reserved_set;
  logic       both_commands;
  logic       refused;
  logic       write_ok;

  assign word = host_addr[11:2];
  assign mapped = (host_addr[1:0] == 2'd0) & (word <= ADDR_LOST_RING);
  assign writable = (word == ADDR_CTRL) | (word == ADDR_CONFIG);
  assign both_commands = (word == ADDR_CTRL) & host_wdata[0] & host_wdata[1];

  always_comb begin
    reserved_set = 1'b0;
    if (word == ADDR_CTRL) begin
      reserved_set = |host_wdata[31:3];
    end else if (word == ADDR_CONFIG) begin
      reserved_set = |host_wdata[15:6] | (BIT4_RESERVED & host_wdata[4]);
    end
  end

  assign refused = ~mapped | (host_write & (~writable | reserved_set | both_commands));
  assign write_ok = request_taken & host_write & ~refused;

  // Commands
  logic start_command;
  logic stop_command;
  logic trigger_command;
  logic config_write;

  assign start_command   = write_ok & (word == ADDR_CTRL) & host_wdata[0];
  assign stop_command    = write_ok & (word == ADDR_CTRL) & host_wdata[1];
  assign trigger_command = write_ok & (word == ADDR_CTRL) & host_wdata[2];
  assign config_write    = write_ok & (word == ADDR_CONFIG);

  // Configuration
  logic [PRETRIG_BITS-1:0] config_pretrig;
  logic [PRETRIG_BITS-1:0] pretrig_field;
  logic                    pretrig_high;
  logic        config_trig_enable;
  logic        config_trig_fall;
  logic        config_trig_both;
  logic [15:0] config_post_blocks;
  logic        config_load;
  logic        config_clk;

  assign config_load = config_write;

  if (PRETRIG_BITS == 3) begin : g_pretrig_high
    assign pretrig_field = {host_wdata[4], host_wdata[1:0]};
    assign pretrig_high  = config_pretrig[2];
  end else begin : g_pretrig
    assign pretrig_field = host_wdata[1:0];
    assign pretrig_high  = 1'b0;
  end

  acq_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pretrig     <= '0;
      config_trig_enable <= 1'b0;
      config_trig_fall   <= 1'b0;
      config_trig_both   <= 1'b0;
      config_post_blocks <= 16'd0;
    end else begin
      config_pretrig     <= pretrig_field;
      config_trig_enable <= host_wdata[2];
      config_trig_fall   <= host_wdata[3];
      config_trig_both   <= host_wdata[5];
      config_post_blocks <= host_wdata[31:16];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_pretrig));
  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_enable));
  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_fall));
  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_both));
  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_post_blocks));

  // Control state
  logic [1:0] state;
  logic [1:0] state_next;
  logic       start_pending;
  logic       stop_pending;
  logic       armed;
  logic       triggered;
  logic       running;
  logic       clears_done;
  logic       stopping;
  logic       start_held;
  logic       begin_clear;
  logic       begin_run;
  logic       take_trigger;

  assign running     = (state == STATE_RUNNING);
  assign clears_done = hist_clear_done & ring_clear_done;
  assign stopping    = running & (stop_command | stop_pending);
  assign start_held  = (start_pending | start_command) & ~stop_command;
  assign begin_clear = ((state == STATE_IDLE) & start_command) | ((state == STATE_FLUSHING) & flush_done & start_held);
  assign begin_run   = (state == STATE_CLEARING) & clears_done;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start_command) begin
          state_next = STATE_CLEARING;
        end
      end
      STATE_CLEARING: begin
        if (clears_done) begin
          state_next = STATE_RUNNING;
        end
      end
      STATE_RUNNING: begin
        if (stopping) begin
          state_next = STATE_FLUSHING;
        end
      end
      default: begin
        if (flush_done) begin
          state_next = start_held ? STATE_CLEARING : STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      flush <= 1'b0;
    end else begin
      state <= state_next;
      flush <= stopping;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stop_pending  <= 1'b0;
    end else begin
      start_pending <= (state == STATE_FLUSHING) & ~flush_done & start_held;
      if (stopping) begin
        stop_pending <= 1'b0;
      end else if ((state == STATE_CLEARING) & stop_command) begin
        stop_pending <= 1'b1;
      end
    end
  end

  assign clear = state[0] & ~state[1];
  assign run   = state[0] & state[1];

  // Parameters of the run
  logic parameters_load;
  logic parameters_clk;

  assign parameters_load = begin_clear;

  acq_clock_gate u_gate_parameters (
    .clk         (clk),
    .enable      (parameters_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (parameters_clk)
  );

  always_ff @(posedge parameters_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pretrig     <= '0;
      cfg_post_blocks <= 16'd0;
    end else begin
      cfg_pretrig     <= config_pretrig;
      cfg_post_blocks <= config_post_blocks;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !parameters_load |=> $stable(cfg_pretrig));
  assert property (@(posedge clk) disable iff (!rst_n) !parameters_load |=> $stable(cfg_post_blocks));

  // Trigger
  logic trig_sample;
  logic trig_previous;
  logic trig_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_sample   <= 1'b0;
      trig_previous <= 1'b0;
    end else begin
      trig_sample   <= trig_in;
      trig_previous <= trig_sample;
    end
  end

  // Both samples see the same select, so a change of TRIG_FALL or TRIG_BOTH alone never makes an edge.
  assign trig_edge = config_trig_both ? (trig_sample ^ trig_previous)
                                      : (trig_sample ^ config_trig_fall) & ~(trig_previous ^ config_trig_fall);
  assign take_trigger = running & armed & ~stopping & (trigger_command | (trig_edge & config_trig_enable));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger   <= 1'b0;
      armed     <= 1'b0;
      triggered <= 1'b0;
    end else begin
      trigger <= take_trigger;
      if (begin_run) begin
        armed <= ~stop_pending & ~stop_command;
      end else if (take_trigger | stopping) begin
        armed <= 1'b0;
      end
      if (begin_clear) begin
        triggered <= 1'b0;
      end else if (take_trigger) begin
        triggered <= 1'b1;
      end
    end
  end

  // Gate enables
  assign cic_en   = state[0];
  assign lane_en  = state[0] & ~stall;
  assign cap_en   = state[0] | flush | cap_busy;
  assign slice_en = run | slice_busy;

  // Events, registered
  logic       counter_clear;
  logic       run_tick;
  logic       busy_tick;
  logic       set_tick;
  logic       stall_tick;
  logic       cic_lost_tick;
  logic [2:0] ring_lost_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear  <= 1'b0;
      run_tick       <= 1'b0;
      busy_tick      <= 1'b0;
      set_tick       <= 1'b0;
      stall_tick     <= 1'b0;
      cic_lost_tick  <= 1'b0;
      ring_lost_tick <= 3'd0;
    end else begin
      counter_clear  <= begin_clear;
      run_tick       <= run;
      busy_tick      <= run & lane_en & lane_busy;
      set_tick       <= run & lane_en & set_done;
      stall_tick     <= run & stall;
      cic_lost_tick  <= cic_en & cic_lost;
      ring_lost_tick <= cap_en ? ring_lost : 3'd0;
    end
  end

  // Status counters
  // Each stops where the next step would wrap, which is the carry out of its adder.
  logic [31:0] set_count;
  logic [31:0] set_first;
  logic [31:0] set_last;
  logic [31:0] run_cycles;
  logic [31:0] lane_busy_cycles;
  logic [31:0] stall_cycles;
  logic [31:0] lost_cic;
  logic [31:0] lost_ring;
  logic [32:0] set_count_sum;
  logic [32:0] run_cycles_sum;
  logic [32:0] lane_busy_sum;
  logic [32:0] stall_cycles_sum;
  logic [32:0] lost_cic_sum;
  logic [32:0] lost_ring_sum;

  assign set_count_sum    = {1'b0, set_count} + 33'd1;
  assign run_cycles_sum   = {1'b0, run_cycles} + 33'd1;
  assign lane_busy_sum    = {1'b0, lane_busy_cycles} + 33'd1;
  assign stall_cycles_sum = {1'b0, stall_cycles} + 33'd1;
  assign lost_cic_sum     = {1'b0, lost_cic} + 33'd16;
  assign lost_ring_sum    = {1'b0, lost_ring} + {30'd0, ring_lost_tick};

  // Sets, and the run cycle of the first and last
  logic sets_load;
  logic sets_clk;

  assign sets_load = counter_clear | (set_tick & ~set_count_sum[32]);

  acq_clock_gate u_gate_sets (
    .clk         (clk),
    .enable      (sets_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sets_clk)
  );

  always_ff @(posedge sets_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= 32'd0;
      set_first <= 32'd0;
      set_last  <= 32'd0;
    end else if (counter_clear) begin
      set_count <= 32'd0;
      set_first <= 32'd0;
      set_last  <= 32'd0;
    end else begin
      set_count <= set_count_sum[31:0];
      set_last  <= run_cycles;
      if (set_count == 32'd0) begin
        set_first <= run_cycles;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !sets_load |=> $stable(set_count));
  assert property (@(posedge clk) disable iff (!rst_n) !sets_load |=> $stable(set_first));
  assert property (@(posedge clk) disable iff (!rst_n) !sets_load |=> $stable(set_last));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> sets_load);
  assert property (@(posedge clk) disable iff (!rst_n) set_tick & ~set_count_sum[32] |-> sets_load);

  // Running cycles
  logic run_cycles_load;
  logic run_cycles_clk;

  assign run_cycles_load = counter_clear | (run_tick & ~run_cycles_sum[32]);

  acq_clock_gate u_gate_run_cycles (
    .clk         (clk),
    .enable      (run_cycles_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (run_cycles_clk)
  );

  always_ff @(posedge run_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= 32'd0;
    end else if (counter_clear) begin
      run_cycles <= 32'd0;
    end else begin
      run_cycles <= run_cycles_sum[31:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !run_cycles_load |=> $stable(run_cycles));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> run_cycles_load);
  assert property (@(posedge clk) disable iff (!rst_n) run_tick & ~run_cycles_sum[32] |-> run_cycles_load);

  // Lane busy cycles
  logic lane_busy_cycles_load;
  logic lane_busy_cycles_clk;

  assign lane_busy_cycles_load = counter_clear | (busy_tick & ~lane_busy_sum[32]);

  acq_clock_gate u_gate_lane_busy_cycles (
    .clk         (clk),
    .enable      (lane_busy_cycles_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (lane_busy_cycles_clk)
  );

  always_ff @(posedge lane_busy_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy_cycles <= 32'd0;
    end else if (counter_clear) begin
      lane_busy_cycles <= 32'd0;
    end else begin
      lane_busy_cycles <= lane_busy_sum[31:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !lane_busy_cycles_load |=> $stable(lane_busy_cycles));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> lane_busy_cycles_load);
  assert property (@(posedge clk) disable iff (!rst_n) busy_tick & ~lane_busy_sum[32] |-> lane_busy_cycles_load);

  // Stall cycles
  logic stall_cycles_load;
  logic stall_cycles_clk;

  assign stall_cycles_load = counter_clear | (stall_tick & ~stall_cycles_sum[32]);

  acq_clock_gate u_gate_stall_cycles (
    .clk         (clk),
    .enable      (stall_cycles_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stall_cycles_clk)
  );

  always_ff @(posedge stall_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= 32'd0;
    end else if (counter_clear) begin
      stall_cycles <= 32'd0;
    end else begin
      stall_cycles <= stall_cycles_sum[31:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !stall_cycles_load |=> $stable(stall_cycles));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> stall_cycles_load);
  assert property (@(posedge clk) disable iff (!rst_n) stall_tick & ~stall_cycles_sum[32] |-> stall_cycles_load);

  // Samples lost in the CIC
  logic lost_cic_load;
  logic lost_cic_clk;

  assign lost_cic_load = counter_clear | (cic_lost_tick & ~lost_cic_sum[32]);

  acq_clock_gate u_gate_lost_cic (
    .clk         (clk),
    .enable      (lost_cic_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (lost_cic_clk)
  );

  always_ff @(posedge lost_cic_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_cic <= 32'd0;
    end else if (counter_clear) begin
      lost_cic <= 32'd0;
    end else begin
      lost_cic <= lost_cic_sum[31:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !lost_cic_load |=> $stable(lost_cic));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> lost_cic_load);
  assert property (@(posedge clk) disable iff (!rst_n) cic_lost_tick & ~lost_cic_sum[32] |-> lost_cic_load);

  // Samples lost in the ring
  // The sum is written in every cycle, but it changes only when the tick is not zero.
  logic lost_ring_load;
  logic lost_ring_clk;

  assign lost_ring_load = counter_clear | ((|ring_lost_tick) & ~lost_ring_sum[32]);

  acq_clock_gate u_gate_lost_ring (
    .clk         (clk),
    .enable      (lost_ring_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (lost_ring_clk)
  );

  always_ff @(posedge lost_ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_ring <= 32'd0;
    end else if (counter_clear) begin
      lost_ring <= 32'd0;
    end else begin
      lost_ring <= lost_ring_sum[31:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !lost_ring_load |=> $stable(lost_ring));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> lost_ring_load);
  assert property (@(posedge clk) disable iff (!rst_n) ~lost_ring_sum[32] & (|ring_lost_tick) |-> lost_ring_load);

  // Stall peak over consecutive windows of 1,006 running cycles
  logic [9:0]  window_position;
  logic        window_start;
  logic [10:0] window_stalls;
  logic [10:0] window_stalls_next;
  logic [10:0] stall_peak;
  logic [15:0] stall_length;
  logic [15:0] stall_length_next;
  logic [15:0] stall_longest;

  assign window_start = (window_position == 10'd0);
  assign window_stalls_next = (window_start ? 11'd0 : window_stalls) + {10'd0, stall_tick};
  assign stall_length_next = (stall_length == 16'hFFFF) ? stall_length : stall_length + 16'd1;

  // Window position
  logic window_load;
  logic window_clk;

  assign window_load = counter_clear | run_tick;

  acq_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_position <= 10'd0;
    end else if (counter_clear) begin
      window_position <= 10'd0;
    end else begin
      window_position <= (window_position == WINDOW_LAST) ? 10'd0 : window_position + 10'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !window_load |=> $stable(window_position));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> window_load);
  assert property (@(posedge clk) disable iff (!rst_n) run_tick |-> window_load);

  // Window stalls and peak
  // Every running cycle writes the window count, but its value changes only on a stall tick or at the
  // start of a window, and the peak never lies below it. The gate opens in those cycles alone.
  logic peak_load;
  logic peak_clk;

  assign peak_load = counter_clear | (run_tick & (stall_tick | window_start));

  acq_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stalls <= 11'd0;
      stall_peak    <= 11'd0;
    end else if (counter_clear) begin
      window_stalls <= 11'd0;
      stall_peak    <= 11'd0;
    end else begin
      window_stalls <= window_stalls_next;
      if (window_stalls_next > stall_peak) begin
        stall_peak <= window_stalls_next;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !peak_load |=> $stable(window_stalls));
  assert property (@(posedge clk) disable iff (!rst_n) !peak_load |=> $stable(stall_peak));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> peak_load);
  assert property (@(posedge clk) disable iff (!rst_n) run_tick & (window_stalls_next != window_stalls) |-> peak_load);
  assert property (@(posedge clk) disable iff (!rst_n) run_tick & (window_stalls_next > stall_peak) |-> peak_load);
  assert property (@(posedge clk) disable iff (!rst_n) peak_load |-> (counter_clear | stall_tick | window_start));

  // Stall length and the longest
  // The length returns to zero in the first cycle without a stall tick, so the gate stays open while it is
  // not zero. Without that term, two stalls with a short gap between them would count as one.
  logic stall_length_load;
  logic stall_length_clk;

  assign stall_length_load = counter_clear | stall_tick | (stall_length != 16'd0);

  acq_clock_gate u_gate_stall_length (
    .clk         (clk),
    .enable      (stall_length_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stall_length_clk)
  );

  always_ff @(posedge stall_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_length  <= 16'd0;
      stall_longest <= 16'd0;
    end else if (counter_clear) begin
      stall_length  <= 16'd0;
      stall_longest <= 16'd0;
    end else if (stall_tick) begin
      stall_length <= stall_length_next;
      if (stall_length_next > stall_longest) begin
        stall_longest <= stall_length_next;
      end
    end else begin
      stall_length <= 16'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !stall_length_load |=> $stable(stall_length));
  assert property (@(posedge clk) disable iff (!rst_n) !stall_length_load |=> $stable(stall_longest));
  assert property (@(posedge clk) disable iff (!rst_n) counter_clear |-> stall_length_load);
  assert property (@(posedge clk) disable iff (!rst_n) stall_tick |-> stall_length_load);
  assert property (@(posedge clk) disable iff (!rst_n) stall_length != 16'd0 |-> stall_length_load);

  // Read value
  logic [1:0]  state_code;
  logic [31:0] status;
  logic [31:0] read_value;

  assign state_code = {state[1], state[1] ^ state[0]};
  assign status = {24'd0, stall, flush_done, triggered, armed, stop_pending, start_pending, state_code};

  always_comb begin
    case (word)
      ADDR_ID:            read_value = IDENTITY;
      ADDR_CONFIG:        read_value = {config_post_blocks, 10'd0, config_trig_both, pretrig_high, config_trig_fall,
                                        config_trig_enable, config_pretrig[1:0]};
      ADDR_STATUS:        read_value = status;
      ADDR_SET_COUNT:     read_value = set_count;
      ADDR_SET_FIRST:     read_value = set_first;
      ADDR_SET_LAST:      read_value = set_last;
      ADDR_RUN_CYCLES:    read_value = run_cycles;
      ADDR_LANE_BUSY:     read_value = lane_busy_cycles;
      ADDR_STALL_CYCLES:  read_value = stall_cycles;
      ADDR_STALL_PEAK:    read_value = {21'd0, stall_peak};
      ADDR_STALL_LONGEST: read_value = {16'd0, stall_longest};
      ADDR_LOST_CIC:      read_value = lost_cic;
      ADDR_LOST_RING:     read_value = lost_ring;
      default:            read_value = 32'd0;
    endcase
  end

  // Answer, held while the acknowledge is up. No reset, for the same reason as the request copy.
  logic answer_load;
  logic answer_clk;

  assign answer_load = request_taken;

  acq_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= (host_write | refused) ? 32'd0 : read_value;
    reg_error <= refused;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !answer_load |=> $stable(reg_rdata));
  assert property (@(posedge clk) disable iff (!rst_n) !answer_load |=> $stable(reg_error));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (request_taken) begin
      reg_ack <= 1'b1;
    end else if (~request_seen) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
