// Packer: walks the channels of each queued block, writes the headers and packs the codes into 64-bit words.
//
// For every block from the ring we code channels 0 to 15 in turn: start the compressor, write the header once its
// parameter is known, append its codes most significant bit first and pad the last word. When the capture is over
// the open 4 KiB burst is closed with a fill header and zero words up to beat 511.
module acq_pack #(
  parameter int RING_DEPTH = 256,
  localparam int PRETRIG_BITS = $clog2(RING_DEPTH / 64),
  localparam int POSITION_BITS = $clog2(RING_DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [PRETRIG_BITS-1:0] cfg_pretrig,
  input  logic [23:0] first_set,

  input  logic        block_ready,
  input  logic [17:0] block_index,
  input  logic [6:0]  block_count,
  input  logic        block_loss,
  input  logic        capture_over,
  output logic        block_done,

  output logic        comp_start,
  output logic [3:0]  comp_channel,
  output logic [POSITION_BITS-1:0] comp_position,
  output logic [6:0]  comp_count,
  input  logic        parameter_ready,
  input  logic [4:0]  rice_parameter,
  output logic        comp_go,
  output logic        comp_room,
  input  logic        code_valid,
  input  logic [41:0] code_bits,
  input  logic [5:0]  code_length,
  input  logic        code_last,

  input  logic [9:0]  fifo_level,
  input  logic [8:0]  burst_position,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        pack_finished,
  output logic        pack_busy
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    HEADER,
    EMIT,
    CODE,
    PAD,
    FILL_HEADER,
    FILL,
    DONE
  } state_t;

  state_t      state;
  logic [3:0]  channel;
  logic [15:0] index;
  logic [6:0]  count;
  logic        loss;
  logic        trigger_block;
  logic [23:0] block_set;
  logic        placing;

  // Sixteen words of room cover every code still in the compressor pipeline.
  assign comp_room = (fifo_level < 10'd496);
  assign comp_start = (state == START);
  assign comp_channel = channel;
  assign comp_position = block_set[POSITION_BITS-1:0];
  assign comp_count = count;
  assign comp_go = (state == EMIT);
  assign block_done = (state == PAD) & (channel == 4'd15);

  // Block and channel sequence
  logic words_settled;
  logic fill_step;

  assign words_settled = ~placing & ~word_valid;
  assign fill_step = words_settled & (burst_position != 9'd0) & (fifo_level != 10'd512);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      channel <= 4'd0;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (block_ready) begin
            state   <= START;
            channel <= 4'd0;
          end else if (capture_over) begin
            state <= FILL_HEADER;
          end
        end
        START: begin
          state <= HEADER;
        end
        HEADER: begin
          if (parameter_ready & comp_room) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          state <= CODE;
        end
        CODE: begin
          if (code_valid & code_last) begin
            state <= PAD;
          end
        end
        PAD: begin
          channel <= channel + 4'd1;
          if (channel == 4'd15) begin
            state <= IDLE;
          end else begin
            state <= START;
          end
        end
        FILL_HEADER: begin
          if (words_settled & (burst_position == 9'd0)) begin
            state <= DONE;
          end else if (fill_step) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (words_settled & (burst_position == 9'd0)) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // Block registers
  logic block_load;
  logic block_clk;

  assign block_load = ~clear & (state == IDLE) & block_ready;

  acq_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      index         <= 16'd0;
      count         <= 7'd0;
      loss          <= 1'b0;
      trigger_block <= 1'b0;
      block_set     <= 24'd0;
    end else begin
      index         <= block_index[15:0];
      count         <= block_count;
      loss          <= block_loss;
      trigger_block <= (block_index == 18'(cfg_pretrig));
      block_set     <= {first_set[23:6] + block_index, first_set[5:0]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(index));
  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(count));
  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(loss));
  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(trigger_block));
  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(block_set));

  // Header word
  logic [63:0] header;

  assign header = {1'b0, trigger_block, loss, ~count[6], channel, index, count, rice_parameter, 4'd0, block_set};

  // Piece selection and bit count
  logic        piece_valid;
  logic [63:0] piece;
  logic [6:0]  piece_length;
  logic [6:0]  total;
  logic [5:0]  fill;
  logic        filling;
  logic        padding;

  assign filling = ((state == FILL_HEADER) | (state == FILL)) & fill_step;
  assign padding = (state == PAD) & (fill != 6'd0);
  assign piece_valid = comp_go | ((state == CODE) & code_valid) | padding | filling;

  always_comb begin
    if (comp_go) begin
      piece        = header;
      piece_length = 7'd64;
    end else if (padding) begin
      piece        = 64'd0;
      piece_length = 7'd64 - {1'b0, fill};
    end else if (filling) begin
      piece        = {(state == FILL_HEADER), 63'd0};
      piece_length = 7'd64;
    end else begin
      piece        = {22'd0, code_bits};
      piece_length = {1'b0, code_length};
    end
  end

  assign total = {1'b0, fill} + piece_length;

  // The rotate amount and the split mask are registered here, so the
  // rotation gets a cycle of its own.
  logic [63:0] place_piece;
  logic [5:0]  place_rotate;
  logic [63:0] keep_mask;
  logic        place_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill    <= 6'd0;
      placing <= 1'b0;
    end else if (clear) begin
      fill    <= 6'd0;
      placing <= 1'b0;
    end else begin
      placing <= piece_valid;
      if (piece_valid) begin
        fill <= total[5:0];
      end
    end
  end

  // These load in every cycle, so they stay on the capture clock.
  always_ff @(posedge clk) begin
    place_piece  <= piece;
    place_rotate <= 6'd0 - total[5:0];
    keep_mask    <= 64'hFFFF_FFFF_FFFF_FFFF >> fill;
    place_word   <= total[6];
  end

  // Left-aligned accumulator
  logic [63:0] rotated;
  logic [63:0] accumulator;

  always_comb begin
    rotated = place_piece;
    for (int b = 0; b < 6; b++) begin
      if (place_rotate[b]) begin
        rotated = (rotated << (1 << b)) | (rotated >> (64 - (1 << b)));
      end
    end
  end

  logic accumulator_load;
  logic accumulator_clk;

  assign accumulator_load = clear | placing;

  acq_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (accumulator_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 64'd0;
    end else if (clear) begin
      accumulator <= 64'd0;
    end else if (place_word) begin
      accumulator <= rotated & ~keep_mask;
    end else begin
      accumulator <= accumulator | (rotated & keep_mask);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !accumulator_load |=> $stable(accumulator));
  assert property (@(posedge clk) disable iff (!rst_n) clear |-> accumulator_load);

  // Output word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= placing & place_word;
    end
  end

  logic word_load;
  logic word_clk;

  assign word_load = ~clear & placing & place_word;

  acq_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 64'd0;
    end else begin
      word <= accumulator | (rotated & keep_mask);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !word_load |=> $stable(word));

  assign pack_finished = (state == DONE);

  // Capture gate term
  // The header waits here for FIFO room and the fill for a free word. The codes wait for the compressor, whose
  // own term covers a code in flight.
  logic waiting;
  logic fill_waiting;

  assign fill_waiting = ((state == FILL_HEADER) | (state == FILL)) & ~fill_step & (burst_position != 9'd0);
  assign waiting = ((state == IDLE) & ~block_ready & ~capture_over) |
                   ((state == HEADER) & ~comp_room) |
                   (state == CODE) |
                   fill_waiting |
                   (state == DONE);
  assign pack_busy = ~waiting | placing | word_valid;

  // Without a busy term nothing here may change, or a closed gate would lose the step.
  assert property (@(posedge clk) disable iff (!rst_n) ~pack_busy & ~code_valid & ~clear |=> $stable(state) &
                   $stable(channel) & $stable(fill) & $stable(accumulator) & ~placing & ~word_valid);

endmodule
