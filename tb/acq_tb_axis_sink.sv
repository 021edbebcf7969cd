// AXI4-Stream receiver of the acq_core testbench
`timescale 1ns/1ps

module acq_tb_axis_sink
  import acq_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam int BURST_BEATS = 512;

  // Ready pattern: hold_low forces tready low, otherwise tready is high on random_percent of the
  // cycles (100 gives a DMA that is always ready), or with toggle set high and low in turn, one cycle
  // each. With hold_at_beat set, tready also falls once that many beats have been taken, so the beat of
  // that number waits.
  bit hold_low = 1'b0;
  longint hold_at_beat = -1;
  int random_percent = 100;
  bit toggle = 1'b0;
  logic [31:0] lfsr = 32'h1234_5678;

  logic [63:0] beat_data [$];
  longint beat_count = 0;

  // Longest wait of an offered beat
  int longest_refusal = 0;
  int refusal_run = 0;

  // Beats taken and cycles with a beat refused while tready toggles
  longint toggle_beats = 0;
  longint toggle_refusals = 0;

  // Beat position in the burst, from 0 after a reset of clk
  int burst_beat = 0;

  logic [63:0] held_data;
  logic held_last;
  bit holding = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;

  initial begin
    tready = 1'b0;
  end

  function automatic void seed(int value);
    lfsr = 32'h9E37_79B9 ^ value;
    if (lfsr == 32'h0) begin
      lfsr = 32'h1;
    end
  endfunction

  always @(posedge clk) begin
    bit taking;
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    taking = rst_n === 1'b1 && tvalid === 1'b1 && tready === 1'b1;

    // Outputs are judged only once reset has acted
    if (rst_n !== 1'b1) begin
      release_edges <= 0;
      if (reset_edges < 8) begin
        reset_edges <= reset_edges + 1;
      end
    end else if (release_edges < 8) begin
      release_edges <= release_edges + 1;
    end

    // Ready pattern
    if (hold_low || (hold_at_beat >= 0 && beat_count + longint'(taking) >= hold_at_beat)) begin
      tready <= 1'b0;
    end else if (toggle) begin
      tready <= !tready;
    end else if (random_percent >= 100) begin
      tready <= 1'b1;
    end else begin
      tready <= (lfsr[15:0] % 100) < random_percent;
    end

    // Handshake rules and the beat log
    if (rst_n !== 1'b1) begin
      if (reset_edges >= 1) begin
        check(tvalid !== 1'b1, "m_axis_tvalid high while rst_n is asserted");
      end
      holding <= 1'b0;
      refusal_run <= 0;
      burst_beat <= 0;
    end else if (reset_edges >= 1 && release_edges < 3) begin
      check(tvalid !== 1'b1, "m_axis_tvalid high before the core reset is released");
    end else if (reset_edges >= 1) begin
      check(!$isunknown(tvalid), "m_axis_tvalid unknown after reset");
      if (holding && tvalid === 1'b1) begin
        check(tdata === held_data && tlast === held_last, "m_axis_tdata or tlast changed while waiting for tready");
      end
      if (tvalid === 1'b1 && tready === 1'b1) begin
        check(!$isunknown(tdata) && !$isunknown(tlast), "m_axis_tdata or tlast unknown in an accepted beat");
        if (tlast !== (burst_beat == BURST_BEATS - 1)) begin
          fail($sformatf("m_axis_tlast is %b on beat %0d of a burst", tlast, burst_beat));
        end
        burst_beat <= (burst_beat + 1) % BURST_BEATS;
        beat_data.push_back(tdata);
        beat_count <= beat_count + 1;
        if (toggle) begin
          toggle_beats <= toggle_beats + 1;
        end
        holding <= 1'b0;
        refusal_run <= 0;
      end else if (tvalid === 1'b1) begin
        if (toggle && !hold_low) begin
          toggle_refusals <= toggle_refusals + 1;
        end
        held_data <= tdata;
        held_last <= tlast;
        holding <= 1'b1;
        refusal_run <= refusal_run + 1;
        if (refusal_run + 1 > longest_refusal) begin
          longest_refusal <= refusal_run + 1;
        end
      end else begin
        check(!holding, "m_axis_tvalid dropped before the beat was taken");
        holding <= 1'b0;
      end
    end
  end

endmodule
