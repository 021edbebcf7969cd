// Sixteen fourth-order CIC decimators by 8 that share one comb pipeline.
// Every accepted strobe advances the integrators of all channels at once, with a bit
// counting as +1 or -1 in 14-bit wrap-around arithmetic. After each eighth strobe the
// last integrators are copied into a snapshot shift register, and the four comb stages
// work through the channels one per cycle from that copy, so the next strobe can never
// disturb them. The results shift back into the snapshot register and are committed as
// one set to the buffer that the sequencer takes. The integrator stages, comb stages,
// snapshot and set buffer each have a clock gate that opens only in the cycles when they load.
module acq_cic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,
  input  logic [15:0]  mod_data,
  input  logic         mod_valid,
  input  logic         lane_en,
  input  logic         set_take,
  output logic         set_ready,
  output logic [383:0] set_data,
  output logic         cic_lost
);

  localparam int CHANNELS = 16;
  localparam int ORDER = 4;
  localparam int WIDTH = 14;
  localparam int SAMPLE_BITS = 24;

  typedef logic [WIDTH-1:0] word_t;

  // Input register

  logic [CHANNELS-1:0] bits;
  logic                strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= mod_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    bits <= mod_data;
  end

  // Integrators
  // Each stage has its own gate, opened by an accepted strobe or a clear.

  word_t integrator [ORDER][CHANNELS];
  logic  integrator_load;

  assign integrator_load = strobe | clear;

  for (genvar s = 0; s < ORDER; s++) begin : g_integrator
    logic  stage_clk;
    word_t addend [CHANNELS];
    word_t value [CHANNELS];

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (integrator_load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    // Each integrator adds what its predecessor held before this strobe. A 0 bit adds all
    // ones, which is -1.
    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (s == 0) begin
          addend[c] = {{(WIDTH - 1){~bits[c]}}, 1'b1};
        end else begin
          addend[c] = integrator[(s == 0) ? 0 : s - 1][c];
        end
      end
    end

    always_ff @(posedge stage_clk) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (clear) begin
          value[c] <= '0;
        end else begin
          value[c] <= value[c] + addend[c];
        end
      end
    end

    assign integrator[s] = value;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_hold
      assert property (@(posedge clk) disable iff (!rst_n) rst_n && !integrator_load |=> (integrator[s][c] === $past(integrator[s][c])));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) clear |-> integrator_load);

  // Decimation phase

  logic [2:0] phase;
  logic       load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      load <= 1'b0;
    end else if (clear) begin
      phase <= '0;
      load <= 1'b0;
    end else begin
      if (strobe) begin
        phase <= phase + 3'd1;
      end
      load <= strobe & (phase == 3'd7);
    end
  end

  // Comb sequencing

  logic [3:0]       channel;
  logic             feeding;
  logic [ORDER-1:1] behind;
  logic [ORDER-1:0] active;
  logic             commit;

  assign active = {behind, feeding};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      feeding <= 1'b0;
      behind <= '0;
      commit <= 1'b0;
    end else if (clear) begin
      channel <= '0;
      feeding <= 1'b0;
      behind <= '0;
      commit <= 1'b0;
    end else begin
      if (load) begin
        channel <= '0;
        feeding <= 1'b1;
      end else if (feeding) begin
        channel <= channel + 4'd1;
        feeding <= (channel != 4'd15);
      end
      behind <= active[ORDER-2:0];
      commit <= active[ORDER-1] & ~active[ORDER-2];
    end
  end

  // Comb datapath

  word_t snapshot [CHANNELS];
  word_t history [ORDER][CHANNELS];
  word_t pipe [ORDER-1];
  word_t comb_in [ORDER];
  word_t difference [ORDER];

  always_comb begin
    comb_in[0] = snapshot[0];
    for (int s = 1; s < ORDER; s++) begin
      comb_in[s] = pipe[s-1];
    end
    for (int s = 0; s < ORDER; s++) begin
      difference[s] = comb_in[s] - history[s][0];
    end
  end

  // Every comb stage keeps one previous value per channel in a 16-word ring that turns
  // once per set, so channel c is always at the head when the stage works on it. The ring
  // and the stage's output register share a gate, opened while the stage works or on a
  // clear.
  logic [ORDER-1:0] stage_load;

  assign stage_load = active | {ORDER{clear}};

  for (genvar s = 0; s < ORDER; s++) begin : g_comb
    logic  stage_clk;
    word_t ring [CHANNELS];

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (clear) begin
        for (int c = 0; c < CHANNELS; c++) begin
          ring[c] <= '0;
        end
      end else begin
        for (int c = 0; c < CHANNELS - 1; c++) begin
          ring[c] <= ring[c+1];
        end
        ring[CHANNELS-1] <= comb_in[s];
      end
    end

    assign history[s] = ring;

    if (s < ORDER - 1) begin : g_pipe
      word_t stage_out;

      always_ff @(posedge stage_clk) begin
        if (active[s]) begin
          stage_out <= difference[s];
        end
      end

      assign pipe[s] = stage_out;

      assert property (@(posedge clk) disable iff (!rst_n) rst_n && !stage_load[s] |=> (pipe[s] === $past(pipe[s])));
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_hold
      assert property (@(posedge clk) disable iff (!rst_n) rst_n && !stage_load[s] |=> (history[s][c] === $past(history[s][c])));
    end

    assert property (@(posedge clk) disable iff (!rst_n) (active[s] | clear) |-> stage_load[s]);
  end

  // The snapshot shifts 19 times per set: the first stage reads channels 0 to 15 at the
  // head while the last stage appends their results at the tail, three cycles behind, so
  // after the last shift word c holds the result of channel c.
  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = load | active[0] | active[ORDER-1];

  acq_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (load) begin
      for (int c = 0; c < CHANNELS; c++) begin
        snapshot[c] <= integrator[ORDER-1][c];
      end
    end else begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        snapshot[c] <= snapshot[c+1];
      end
      snapshot[CHANNELS-1] <= difference[ORDER-1];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_snapshot_hold
    assert property (@(posedge clk) disable iff (!rst_n) rst_n && !snapshot_load |=> (snapshot[c] === $past(snapshot[c])));
  end

  assert property (@(posedge clk) disable iff (!rst_n) load |-> snapshot_load);

  // Set buffer

  word_t buffer [CHANNELS];
  logic  buffer_clk;
  logic  taken;

  acq_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (commit | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      buffer[c] <= snapshot[c];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_buffer_hold
    assert property (@(posedge clk) disable iff (!rst_n) rst_n && !commit |=> (buffer[c] === $past(buffer[c])));
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      set_data[SAMPLE_BITS*c +: SAMPLE_BITS] = {buffer[c], 10'b0};
    end
  end

  // set_take comes from the lane clock, so it counts only on a cycle when that clock runs.
  assign taken = set_take & lane_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ready <= 1'b0;
      cic_lost <= 1'b0;
    end else if (clear) begin
      set_ready <= 1'b0;
      cic_lost <= 1'b0;
    end else begin
      set_ready <= commit | (set_ready & ~taken);
      cic_lost <= commit & set_ready & ~taken;
    end
  end

  // The comb needs 20 cycles per set and eight strobes take at least 120.
  assert property (@(posedge clk) disable iff (!rst_n) load |-> !(|active || commit));

endmodule
