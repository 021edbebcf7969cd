// Output FIFO, AXI4-Stream register slice and the capture side's clock gate terms.
//
// The FIFO is one single-port 512x64 macro on the capture clock: a packer word is written in the cycle it
// arrives, and otherwise a read is issued when the slice will have room for it. The read word reaches the FIFO read
// register two edges later and the slice, on its own gated clock, takes it at the third. The slice holds two words,
// and m_axis_tready only steers its registers.
module acq_out #(
  parameter bit SKID_SELECT = 1'b0
) (
  input  logic        clk,
  input  logic        slice_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        word_valid,
  input  logic [63:0] word,
  output logic [9:0]  fifo_level,
  output logic [8:0]  burst_position,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ring_busy,
  input  logic        comp_busy,
  input  logic        pack_busy,
  input  logic        flushing,
  input  logic        pack_finished,
  output logic        cap_busy,
  output logic        slice_busy,
  output logic        flush_done
);

  // FIFO side
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        read_issue;
  logic        read_sent;
  logic        read_loaded;
  logic        slice_room;
  logic [63:0] fifo_data;
  logic        skid_valid;

  assign slice_room = ({1'b0, m_axis_tvalid} + {1'b0, skid_valid} + {1'b0, read_sent} + {1'b0, read_loaded}) < 3'd2;
  assign read_issue = ~word_valid & (fifo_level != 10'd0) & slice_room;
  assign burst_position = write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent   <= 1'b0;
      read_loaded <= 1'b0;
    end else if (clear) begin
      read_sent   <= 1'b0;
      read_loaded <= 1'b0;
    end else begin
      read_sent   <= read_issue;
      read_loaded <= read_sent;
    end
  end

  // Pointers and level
  logic fifo_load;
  logic fifo_clk;

  assign fifo_load = clear | word_valid | read_issue;

  acq_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (fifo_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      fifo_level    <= 10'd0;
    end else if (clear) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      fifo_level    <= 10'd0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + 9'd1;
      fifo_level    <= fifo_level + 10'd1;
    end else begin
      read_pointer <= read_pointer + 9'd1;
      fifo_level   <= fifo_level - 10'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !fifo_load |=> $stable(write_pointer));
  assert property (@(posedge clk) disable iff (!rst_n) !fifo_load |=> $stable(read_pointer));
  assert property (@(posedge clk) disable iff (!rst_n) !fifo_load |=> $stable(fifo_level));
  assert property (@(posedge clk) disable iff (!rst_n) clear |-> fifo_load);
  assert property (@(posedge clk) disable iff (!rst_n) word_valid |-> fifo_load);

  acq_sram_512x64 u_fifo (
    .clk        (clk),
    .enable     (word_valid | read_issue),
    .write      (word_valid),
    .address    (word_valid ? write_pointer : read_pointer),
    .write_data (word),
    .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
    .read_data  (fifo_data)
  );

  // Register slice
  logic [63:0] skid_data;
  logic        skid_last;
  logic [8:0]  load_count;
  logic        load_last;
  logic        pop;

  assign load_last = (load_count == 9'd511);
  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= skid_valid | read_loaded;
      skid_valid    <= skid_valid & read_loaded;
    end else if (read_loaded & ~m_axis_tvalid) begin
      m_axis_tvalid <= 1'b1;
    end else if (read_loaded) begin
      skid_valid <= 1'b1;
    end
  end

  // Output beat
  // The enable takes m_axis_tready through pop, so the word is not clocked while a beat waits for the DMA.
  logic beat_load;
  logic beat_clk;

  assign beat_load = pop | (read_loaded & ~m_axis_tvalid);

  acq_clock_gate u_gate_beat (
    .clk         (slice_clk),
    .enable      (beat_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  if (SKID_SELECT) begin : g_skid_select
    // The fast grade keeps m_axis_tready off the 64-bit data select. Whenever the beat gate is open, skid_valid
    // alone picks the same word as pop & skid_valid, because skid_valid is only ever set with m_axis_tvalid.
    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        m_axis_tdata <= 64'd0;
        m_axis_tlast <= 1'b0;
      end else if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tdata <= fifo_data;
        m_axis_tlast <= load_last;
      end
    end

    assert property (@(posedge slice_clk) disable iff (!rst_n) skid_valid |-> m_axis_tvalid);
  end else begin : g_pop_select
    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        m_axis_tdata <= 64'd0;
        m_axis_tlast <= 1'b0;
      end else if (pop & skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tdata <= fifo_data;
        m_axis_tlast <= load_last;
      end
  end
  end

  assert property (@(posedge slice_clk) disable iff (!rst_n) !beat_load |=> $stable(m_axis_tdata));
  assert property (@(posedge slice_clk) disable iff (!rst_n) !beat_load |=> $stable(m_axis_tlast));
  assert property (@(posedge slice_clk) disable iff (!rst_n) pop & skid_valid |-> beat_load);

  // Arriving word
  logic arrival_load;
  logic arrival_clk;

  assign arrival_load = read_loaded;

  acq_clock_gate u_gate_arrival (
    .clk         (slice_clk),
    .enable      (arrival_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data  <= 64'd0;
      skid_last  <= 1'b0;
      load_count <= 9'd0;
    end else begin
      load_count <= load_count + 9'd1;

      // The skid register loads without looking at m_axis_tready, which keeps the
      // ready input on the valid and data-select paths only.
      if (m_axis_tvalid) begin
        skid_data <= fifo_data;
        skid_last <= load_last;
      end
    end
  end

  assert property (@(posedge slice_clk) disable iff (!rst_n) !arrival_load |=> $stable(skid_data));
  assert property (@(posedge slice_clk) disable iff (!rst_n) !arrival_load |=> $stable(skid_last));
  assert property (@(posedge slice_clk) disable iff (!rst_n) !arrival_load |=> $stable(load_count));
  assert property (@(posedge slice_clk) disable iff (!rst_n) m_axis_tvalid & read_loaded |-> arrival_load);

  // Gate terms and stop status
  logic fifo_empty;

  assign fifo_empty = (fifo_level == 10'd0);

  // The units drop their busy terms only in states that FIFO room or another unit's step must end. With the
  // FIFO too full for the second pass and the slice full, the capture gate therefore closes, and a read that
  // the slice has room for opens it again.
  assign cap_busy = ring_busy | comp_busy | pack_busy | (~fifo_empty & slice_room) | read_sent | read_loaded;
  assign slice_busy = m_axis_tvalid | skid_valid | ~fifo_empty | read_sent | read_loaded;
  assign flush_done = flushing & pack_finished & fifo_empty & ~read_sent & ~read_loaded & ~m_axis_tvalid & ~skid_valid;

  // Without a busy term the FIFO side may not change, or a closed gate would lose the step.
  assert property (@(posedge clk) disable iff (!rst_n) ~cap_busy & ~clear |=> $stable(fifo_level) &
                   $stable(write_pointer) & $stable(read_pointer) & ~read_sent & ~read_loaded);

endmodule
