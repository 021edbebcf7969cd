// Ring of the last RING_DEPTH output sets of every channel, and the block bookkeeping of a capture.
//
// One set counter gives every channel of a set the same ring position, and a trigger fixes the trigger set at the
// next completed set. From then on the capture is cut into 64-set blocks, which are queued for the packer once
// written. A block whose ring positions still hold an uncoded block is dropped for every channel and counted, and
// the next written block carries the loss flag.
module acq_ring #(
  parameter int RING_DEPTH = 256,
  parameter bit TWO_CYCLE_READ = (RING_DEPTH == 512),
  localparam int REGION_BITS = $clog2(RING_DEPTH / 64),
  localparam int POSITION_BITS = $clog2(RING_DEPTH),
  localparam int ADDRESS_BITS = POSITION_BITS + 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        run,
  input  logic        lane_en,
  input  logic        trigger,
  input  logic        flush,
  input  logic [REGION_BITS-1:0] cfg_pretrig,
  input  logic [15:0] cfg_post_blocks,

  input  logic        s3_valid,
  input  logic [1:0]  s3_slot,
  input  logic [95:0] s3_data,

  output logic        stall,
  output logic [2:0]  ring_lost,
  output logic        ring_clear_done,
  output logic [23:0] first_set,

  input  logic        read_request,
  input  logic        read_bank,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic        read_grant,
  output logic [63:0] bank0_data,
  output logic [63:0] bank1_data,

  output logic        block_ready,
  output logic [17:0] block_index,
  output logic [6:0]  block_count,
  output logic        block_loss,
  input  logic        block_done,
  output logic        capture_over,
  output logic        flushing,
  output logic        ring_busy
);

  localparam int REGIONS = RING_DEPTH / 64;

  // Start-up clear
  logic                    triggered;
  logic [ADDRESS_BITS-1:0] clear_address;
  logic                    clear_write;

  assign clear_write = clear & ~ring_clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address   <= '0;
      ring_clear_done <= 1'b0;
    end else if (clear_write) begin
      clear_address <= clear_address + 1'b1;
      if (&clear_address) begin
        ring_clear_done <= 1'b1;
      end
    end else if (!clear) begin
      clear_address   <= '0;
      ring_clear_done <= 1'b0;
    end
  end

  // Capture state
  logic [23:0] set_count;
  logic [17:0] open_block;
  logic [5:0]  block_sets;
  logic [17:0] final_block;
  logic        trigger_pending;
  logic        open_accept;
  logic        open_loss;
  logic        loss_pending;
  logic        writing_done;
  logic        short_pending;
  logic [5:0]  short_count;

  // Block queue, one entry per ring region of 64 sets
  logic [17:0]            queue_index [REGIONS];
  logic                   queue_loss  [REGIONS];
  logic [REGION_BITS-1:0] queue_head;
  logic [REGION_BITS:0]   queue_count;
  logic [REGION_BITS-1:0] queue_tail;
  logic [REGIONS-1:0]     queue_valid;
  logic                   queue_push;
  logic [17:0]            queue_push_index;

  // Results taken this cycle
  logic        take;
  logic        set_end;
  logic        trigger_now;
  logic        writes_on;
  logic        push;
  logic        dropping;
  logic [REGION_BITS-1:0] next_region;
  logic        block_end;
  logic        capture_end;
  logic        region_free;
  logic        flush_now;

  // Block 0 starts at set n_t - 64P + 1. The upper bits less P are kept in a register, which is
  // one cycle behind set_count but always current when a set ends, so the trigger only adds a carry.
  logic [17:0] base_block;
  logic [17:0] first_block_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_block <= 18'd0;
    end else begin
      base_block <= set_count[23:6] - 18'(cfg_pretrig);
    end
  end

  assign first_block_set = base_block + {17'd0, (set_count[5:0] == 6'd63)};

  // The last block index only changes with the configuration, so it is kept in a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_block <= 18'd0;
    end else begin
      final_block <= 18'(cfg_pretrig) + {2'd0, cfg_post_blocks} - 18'd1;
    end
  end

  assign take = s3_valid & lane_en & ~clear;
  assign set_end = take & (s3_slot == 2'd3);
  assign trigger_now = run & ~triggered & ~flushing & (trigger | trigger_pending);
  assign writes_on = ~triggered | (open_accept & ~writing_done);
  assign push = take & writes_on;
  assign dropping = take & triggered & ~writing_done & ~open_accept;
  assign flush_now = flush & ~clear;

  assign block_end = set_end & triggered & ~writing_done & (block_sets == 6'd63);
  assign next_region = open_block[REGION_BITS-1:0] + 1'b1;
  assign capture_end = (cfg_post_blocks != 16'd0) & (open_block == final_block);

  // A queue entry popped in this cycle no longer holds its region.
  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      queue_valid[i] = ({1'b0, REGION_BITS'(i - int'(queue_head))} < queue_count) &
                       ~(block_done & (REGION_BITS'(i) == queue_head));
    end
  end

  always_comb begin
    region_free = 1'b1;
    for (int i = 0; i < REGIONS; i++) begin
      if (queue_valid[i] & (queue_index[i][REGION_BITS-1:0] == next_region)) begin
        region_free = 1'b0;
      end
    end
  end

  assign queue_tail = queue_head + queue_count[REGION_BITS-1:0];
  logic short_push;

  assign short_push = flush_now & triggered & ~writing_done & open_accept & (block_sets != 6'd0);
  assign queue_push = (block_end & open_accept) | short_push;
  assign queue_push_index = open_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count       <= 24'd0;
      open_block      <= 18'd0;
      block_sets      <= 6'd0;
      triggered       <= 1'b0;
      trigger_pending <= 1'b0;
      open_accept     <= 1'b0;
      open_loss       <= 1'b0;
      loss_pending    <= 1'b0;
      writing_done    <= 1'b0;
      flushing        <= 1'b0;
      short_pending   <= 1'b0;
      short_count     <= 6'd0;
    end else if (clear) begin
      set_count       <= 24'd0;
      open_block      <= 18'd0;
      block_sets      <= 6'd0;
      triggered       <= 1'b0;
      trigger_pending <= 1'b0;
      open_accept     <= 1'b0;
      open_loss       <= 1'b0;
      loss_pending    <= 1'b0;
      writing_done    <= 1'b0;
      flushing        <= 1'b0;
      short_pending   <= 1'b0;
    end else if (flush_now) begin
      flushing        <= 1'b1;
      trigger_pending <= 1'b0;
      writing_done    <= 1'b1;
      open_accept     <= 1'b0;
      if (short_push) begin
        short_pending <= 1'b1;
        short_count   <= block_sets;
      end
    end else begin
      if (set_end) begin
        set_count <= set_count + 24'd1;
      end

      if (set_end & trigger_now) begin
        trigger_pending <= 1'b0;
      end else if (trigger & run & ~triggered & ~flushing) begin
        trigger_pending <= 1'b1;
      end

      if (set_end & trigger_now) begin
        triggered      <= 1'b1;
        open_block     <= 18'(cfg_pretrig);
        block_sets     <= 6'd0;
        open_accept    <= 1'b1;
        open_loss      <= 1'b0;
        loss_pending   <= 1'b0;
      end else if (set_end & triggered & ~writing_done) begin
        block_sets <= block_sets + 6'd1;
        if (block_end) begin
          open_block <= open_block + 18'd1;
          if (capture_end) begin
            writing_done <= 1'b1;
            open_accept  <= 1'b0;
          end else begin
            open_accept <= region_free;
            if (region_free) begin
              open_loss    <= loss_pending;
              loss_pending <= 1'b0;
            end else begin
              loss_pending <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else if (clear) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else if (set_end & trigger_now & ~flush_now) begin
      queue_head  <= '0;
      queue_count <= {1'b0, cfg_pretrig};
    end else begin
      if (block_done) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push & ~block_done) begin
        queue_count <= queue_count + 1'b1;
      end else if (block_done & ~queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Queue entries and the first set
  logic queue_load;
  logic queue_clk;

  assign queue_load = ~clear & ((set_end & trigger_now & ~flush_now) | queue_push);

  acq_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_set <= 24'd0;
    end else if (set_end & trigger_now & ~flush_now & ~clear) begin
      first_set <= {first_block_set, set_count[5:0] + 6'd1};
    end
  end

  always_ff @(posedge queue_clk) begin
    if (set_end & trigger_now & ~flush_now & ~clear) begin
      for (int i = 0; i < REGIONS; i++) begin
        queue_index[i] <= 18'(i);
        queue_loss[i]  <= 1'b0;
      end
    end else begin
      queue_index[queue_tail] <= queue_push_index;
      queue_loss[queue_tail]  <= open_loss;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !queue_load |=> $stable(first_set));
  assert property (@(posedge clk) disable iff (!rst_n) set_end & trigger_now & ~flush_now & ~clear |-> queue_load);

  for (genvar i = 0; i < REGIONS; i++) begin : g_queue_hold
    assert property (@(posedge clk) disable iff (!rst_n) !queue_load |=> $stable(queue_index[i]));
    assert property (@(posedge clk) disable iff (!rst_n) !queue_load |=> $stable(queue_loss[i]));
  end

  assign block_index = queue_index[queue_head];
  assign block_loss = queue_loss[queue_head];
  assign block_count = (short_pending & (queue_count == 1)) ? {1'b0, short_count} : 7'd64;
  assign capture_over = writing_done & (queue_count == 0);

  // Loss count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_lost <= 3'd0;
    end else begin
      ring_lost <= dropping ? 3'd4 : 3'd0;
    end
  end

  // Banks
  logic        read_first;
  logic        grant0;
  logic        grant1;
  logic        full0;
  logic        full1;
  logic        pending0;
  logic        pending1;
  logic        tail0;
  logic        tail1;

  assign read_first = (queue_count != 0) & (block_index < 18'(cfg_pretrig));

  acq_ring_bank #(
    .RING_DEPTH     (RING_DEPTH),
    .TWO_CYCLE_READ (TWO_CYCLE_READ)
  ) u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (clear),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .push          (push),
    .push_slot     (s3_slot),
    .push_position (set_count[POSITION_BITS-1:0]),
    .push_low      (s3_data[23:0]),
    .push_high     (s3_data[47:24]),
    .read_request  (read_request & ~read_bank),
    .read_first    (read_first),
    .read_address  (read_address),
    .read_grant    (grant0),
    .read_data     (bank0_data),
    .full_next     (full0),
    .pending       (pending0),
    .tail_pending  (tail0)
  );

  acq_ring_bank #(
    .RING_DEPTH     (RING_DEPTH),
    .TWO_CYCLE_READ (TWO_CYCLE_READ)
  ) u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (clear),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .push          (push),
    .push_slot     (s3_slot),
    .push_position (set_count[POSITION_BITS-1:0]),
    .push_low      (s3_data[71:48]),
    .push_high     (s3_data[95:72]),
    .read_request  (read_request & read_bank),
    .read_first    (read_first),
    .read_address  (read_address),
    .read_grant    (grant1),
    .read_data     (bank1_data),
    .full_next     (full1),
    .pending       (pending1),
    .tail_pending  (tail1)
  );

  assign read_grant = grant0 | grant1;

  // A block is handed out only after the last set's slot-3 entries are in the banks.
  assign block_ready = (queue_count != 0) & ~tail0 & ~tail1;

  // Capture gate term
  // Only the write buffers move on their own. The block queue changes with a stage-3 result, the stop or the
  // packer's block_done, and the packer keeps the gate open for a queued block that it can take.
  assign ring_busy = pending0 | pending1;

  // Without a busy term or an outside event nothing here may change, or a closed gate would lose the step.
  assert property (@(posedge clk) disable iff (!rst_n) ~ring_busy & ~clear & ~run & ~flush & ~block_done |=>
                   $stable(set_count) & $stable(queue_count) & $stable(queue_head) & $stable(writing_done) &
                   $stable(flushing) & $stable(short_pending) & ~pending0 & ~pending1 & ~stall);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= full0 | full1;
    end
  end

endmodule
