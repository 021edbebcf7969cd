// Block compressor: reads one channel block from the ring twice and turns it into Rice codes.
//
// The first pass sums the zigzag-mapped second-order residuals of samples 2 and up, and a search of one step per
// cycle then finds the smallest k with m * 2^(k+1) above that sum. The second pass, started once the packer has
// written the header, emits samples 0 and 1 verbatim and every later residual as a Rice code with a 16-ones escape.
// Reads go out at most every other cycle, so the bank always has a free slot for a buffered write. With TWO_CYCLE_READ
// (the deep ring, and the fast grade's standard ring) the banks answer in two cycles: their read registers here load at
// the second edge after the read, and the edge between, which this pacing already keeps free of reads, may carry a write.
module acq_comp #(
  parameter int RING_DEPTH = 256,
  parameter bit TWO_CYCLE_READ = (RING_DEPTH == 512),
  localparam int POSITION_BITS = $clog2(RING_DEPTH),
  localparam int ADDRESS_BITS = POSITION_BITS + 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        start,
  input  logic [3:0]  channel,
  input  logic [POSITION_BITS-1:0] position,
  input  logic [6:0]  count,
  output logic        parameter_ready,
  output logic [4:0]  rice_parameter,
  input  logic        go,
  input  logic        room,

  output logic        read_request,
  output logic        read_bank,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic        read_grant,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,

  output logic        code_valid,
  output logic [41:0] code_bits,
  output logic [5:0]  code_length,
  output logic        code_last,
  output logic        comp_busy
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SETTLE,
    SEARCH,
    PARAMETER,
    SECOND,
    FINISH
  } state_t;

  state_t      state;
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic        sum_carry;
  logic        summing;
  logic [3:0]  block_channel;
  logic [POSITION_BITS-1:0] block_position;
  logic [6:0]  block_count;
  logic [6:0]  index;
  logic        gap;
  logic [30:0] scaled_sum;
  logic [5:0]  residuals;

  // Read sequencing
  logic       reading;
  logic       granted;
  logic       final_read;
  logic [POSITION_BITS-1:0] read_position;
  logic       pipe_empty;

  assign reading = ((state == FIRST) | ((state == SECOND) & room)) & ~gap;
  assign read_request = reading;
  assign read_bank = block_channel[3];
  assign read_position = block_position + POSITION_BITS'(index);
  assign read_address = {block_channel[2:0], read_position[POSITION_BITS-1:1]};
  assign granted = reading & read_grant;
  assign final_read = (index == block_count - 7'd1);
  assign parameter_ready = (state == PARAMETER);
  assign residuals = block_count[5:0] - 6'd2;

  // Tags of reads in flight: A at the macro, B in the bank read register, and L for the read that the bank read
  // register takes at the next edge
  logic a_valid;
  logic a_half;
  logic a_first;
  logic a_last;
  logic a_second;
  logic b_valid;
  logic b_half;
  logic b_first;
  logic b_last;
  logic b_second;
  logic l_valid;
  logic l_half;
  logic l_first;
  logic l_last;
  logic l_second;
  logic settle_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (clear) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= granted;
      b_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_half   <= read_position[0];
    a_first  <= (index < 7'd2);
    a_last   <= final_read;
    a_second <= (state == SECOND);
    b_half   <= l_half;
    b_first  <= l_first;
    b_last   <= l_last;
    b_second <= l_second;
  end

  // Bank read registers
  logic [63:0] bank0_read_word;
  logic [63:0] bank1_read_word;

  if (TWO_CYCLE_READ) begin : g_two_cycle
    // W holds the tags while the macro output settles, one cycle after A
    logic w_valid;
    logic w_half;
    logic w_first;
    logic w_last;
    logic w_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_valid <= 1'b0;
      end else if (clear) begin
        w_valid <= 1'b0;
      end else begin
        w_valid <= a_valid;
      end
    end

    always_ff @(posedge clk) begin
      w_half   <= a_half;
      w_first  <= a_first;
      w_last   <= a_last;
      w_second <= a_second;
    end

    assign l_valid = w_valid;
    assign l_half = w_half;
    assign l_first = w_first;
    assign l_last = w_last;
    assign l_second = w_second;
    assign settle_empty = ~w_valid;

    // These registers take the macro output on a two-cycle path from the bank's clock pin. They load only at the
    // second edge after a read of their own bank, since the output is not settled at the first.
    logic bank0_load;
    logic bank1_load;
    logic bank0_clk;
    logic bank1_clk;

    assign bank0_load = w_valid & ~block_channel[3];
    assign bank1_load = w_valid & block_channel[3];

    acq_clock_gate u_gate_bank0 (
      .clk         (clk),
      .enable      (bank0_load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (bank0_clk)
    );

    acq_clock_gate u_gate_bank1 (
      .clk         (clk),
      .enable      (bank1_load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (bank1_clk)
    );

    always_ff @(posedge bank0_clk) begin
      bank0_read_word <= bank0_data;
    end

    always_ff @(posedge bank1_clk) begin
      bank1_read_word <= bank1_data;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !bank0_load |=> $stable(bank0_read_word));
    assert property (@(posedge clk) disable iff (!rst_n) !bank1_load |=> $stable(bank1_read_word));

    // A read of a bank loads that bank's register at the second edge after it, unless a clear comes between,
    // and nothing else loads it.
    assert property (@(posedge clk) disable iff (!rst_n)
                     bank0_load == ($past(granted & ~read_bank, 2) & ~$past(clear)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     bank1_load == ($past(granted & read_bank, 2) & ~$past(clear)));
  end else begin : g_one_cycle
    assign l_valid = a_valid;
    assign l_half = a_half;
    assign l_first = a_first;
    assign l_last = a_last;
    assign l_second = a_second;
    assign settle_empty = 1'b1;
    assign bank0_read_word = bank0_data;
    assign bank1_read_word = bank1_data;
  end

  // Control
  logic search_done;

  assign search_done = (block_count < 7'd3) | ((scaled_sum[30:6] == 25'd0) & (scaled_sum[5:0] < residuals));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 7'd0;
      gap   <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      gap   <= 1'b0;
    end else begin
      gap <= granted;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIRST;
            index <= 7'd0;
          end
        end
        FIRST: begin
          if (granted) begin
            index <= index + 7'd1;
            if (final_read) begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          if (pipe_empty) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_done) begin
            state <= PARAMETER;
          end
        end
        PARAMETER: begin
          if (go) begin
            state <= SECOND;
            index <= 7'd0;
          end
        end
        SECOND: begin
          if (granted) begin
            index <= index + 7'd1;
            if (final_read) begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (code_valid & code_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Block registers
  logic block_load;
  logic block_clk;

  assign block_load = ~clear & (state == IDLE) & start;

  acq_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_channel  <= 4'd0;
      block_position <= '0;
      block_count    <= 7'd0;
    end else begin
      block_channel  <= channel;
      block_position <= position;
      block_count    <= count;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(block_channel));
  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(block_position));
  assert property (@(posedge clk) disable iff (!rst_n) !block_load |=> $stable(block_count));

  // Parameter search
  logic search_load;
  logic search_clk;

  assign search_load = ~clear & (((state == SETTLE) & pipe_empty) | ((state == SEARCH) & ~search_done));

  acq_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_sum     <= 31'd0;
      rice_parameter <= 5'd0;
    end else if (state == SETTLE) begin
      scaled_sum     <= {sum_high, sum_low[15:1]};
      rice_parameter <= 5'd0;
    end else begin
      scaled_sum     <= {1'b0, scaled_sum[30:1]};
      rice_parameter <= rice_parameter + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !search_load |=> $stable(scaled_sum));
  assert property (@(posedge clk) disable iff (!rst_n) !search_load |=> $stable(rice_parameter));

  // Sample select after the two bank read registers
  logic        x_valid;
  logic        x_first;
  logic        x_last;
  logic        x_second;
  logic [23:0] x;
  logic [63:0] bank_word;

  assign bank_word = block_channel[3] ? bank1_read_word : bank0_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else if (clear) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= b_valid;
    end
  end

  // The sample, residual, zigzag and code registers load in every cycle, so they stay on the capture clock.
  always_ff @(posedge clk) begin
    x        <= b_half ? bank_word[55:32] : bank_word[23:0];
    x_first  <= b_first;
    x_last   <= b_last;
    x_second <= b_second;
  end

  // Residual. The prediction 2 x[i-1] - x[i-2] is formed as soon as x[i-1] arrives, so each stage
  // holds one 26-bit adder. It is forced to zero for the two verbatim samples.
  logic               r_valid;
  logic               r_first;
  logic               r_last;
  logic               r_second;
  logic signed [25:0] residual;
  logic        [23:0] previous;
  logic signed [25:0] prediction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (clear) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    residual <= $signed({{2{x[23]}}, x}) - (x_first ? 26'sd0 : prediction);
    r_first  <= x_first;
    r_last   <= x_last;
    r_second <= x_second;
  end

  // Predictor
  logic predictor_load;
  logic predictor_clk;

  assign predictor_load = x_valid;

  acq_clock_gate u_gate_predictor (
    .clk         (clk),
    .enable      (predictor_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (predictor_clk)
  );

  always_ff @(posedge predictor_clk) begin
    prediction <= $signed({x[23], x, 1'b0}) - $signed({{2{previous[23]}}, previous});
    previous   <= x;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !predictor_load |=> $stable(prediction));
  assert property (@(posedge clk) disable iff (!rst_n) !predictor_load |=> $stable(previous));

  // Zigzag map
  logic        u_valid;
  logic        u_verbatim;
  logic        u_last;
  logic        u_second;
  logic [25:0] u;
  logic [25:0] zigzag;

  assign zigzag = {residual[24:0], 1'b0} ^ {26{residual[25]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else if (clear) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    u          <= r_first ? {2'd0, residual[23:0]} : zigzag;
    u_verbatim <= r_first;
    u_last     <= r_last;
    u_second   <= r_second;
  end

  // First-pass sum, split in two halves with the carry registered between them
  logic sum_load;
  logic sum_clk;

  assign summing = u_valid & ~u_second & ~u_verbatim;

  // The last branch below is taken in every cycle without a summand, but it only changes the sum while a
  // carry is left, so sum_carry stands for it in the enable.
  assign sum_load = clear | start | summing | sum_carry;

  acq_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low   <= 16'd0;
      sum_high  <= 16'd0;
      sum_carry <= 1'b0;
    end else if (clear | start) begin
      sum_low   <= 16'd0;
      sum_high  <= 16'd0;
      sum_carry <= 1'b0;
    end else if (summing) begin
      {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, u[15:0]};
      sum_high             <= sum_high + {6'd0, u[25:16]} + {15'd0, sum_carry};
    end else begin
      sum_high  <= sum_high + {15'd0, sum_carry};
      sum_carry <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !sum_load |=> $stable(sum_low));
  assert property (@(posedge clk) disable iff (!rst_n) !sum_load |=> $stable(sum_high));
  assert property (@(posedge clk) disable iff (!rst_n) !sum_load |=> $stable(sum_carry));
  assert property (@(posedge clk) disable iff (!rst_n) clear | start |-> sum_load);
  assert property (@(posedge clk) disable iff (!rst_n) summing |-> sum_load);

  assign pipe_empty = ~a_valid & settle_empty & ~b_valid & ~x_valid & ~r_valid & ~u_valid & ~sum_carry;

  // Quotient and escape test
  logic        c_valid;
  logic        c_verbatim;
  logic        c_last;
  logic        c_escape;
  logic [3:0]  c_quotient;
  logic [25:0] c_u;
  logic [25:0] escape_mask;
  logic [3:0]  shifted;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      escape_mask[i] = (i < (int'(rice_parameter) + 4));
    end
  end

  assign shifted = 4'(u >> rice_parameter);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (clear) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= u_valid & u_second;
    end
  end

  always_ff @(posedge clk) begin
    c_u        <= u;
    c_verbatim <= u_verbatim;
    c_last     <= u_last;
    c_escape   <= |(u & ~escape_mask);
    c_quotient <= shifted;
  end

  // Code word, right-aligned
  logic [5:0]  rice_length;
  logic [41:0] unary_mask;
  logic [41:0] stop_mask;
  logic [41:0] remainder_mask;
  logic [41:0] rice_bits;

  assign rice_length = {2'd0, c_quotient} + {1'b0, rice_parameter} + 6'd1;

  always_comb begin
    for (int i = 0; i < 42; i++) begin
      unary_mask[i]     = (i < int'(rice_length));
      stop_mask[i]      = (i < (int'(rice_parameter) + 1));
      remainder_mask[i] = (i < int'(rice_parameter));
    end
  end

  assign rice_bits = (unary_mask & ~stop_mask) | ({16'd0, c_u} & remainder_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_last  <= 1'b0;
    end else if (clear) begin
      code_valid <= 1'b0;
      code_last  <= 1'b0;
    end else begin
      code_valid <= c_valid;
      code_last  <= c_valid & c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (c_verbatim) begin
      code_bits   <= {18'd0, c_u[23:0]};
      code_length <= 6'd24;
    end else if (c_escape) begin
      code_bits   <= {16'hFFFF, c_u};
      code_length <= 6'd42;
    end else begin
      code_bits   <= rice_bits;
      code_length <= rice_length;
    end
  end

  // Capture gate term
  // A waiting state counts only while it holds for the present inputs, so the gate never closes in the cycle
  // that the packer starts us or lets the second pass go.
  logic waiting;

  assign waiting = ((state == IDLE) & ~start) | ((state == PARAMETER) & ~go) | ((state == SECOND) & ~room);
  assign comp_busy = ~waiting | ~pipe_empty | c_valid | code_valid;

  // Without a busy term nothing here may change, or a closed gate would lose the step.
  assert property (@(posedge clk) disable iff (!rst_n) ~comp_busy & ~clear |=> $stable(state) & $stable(index) &
                   $stable(rice_parameter) & $stable(scaled_sum) & $stable({sum_high, sum_low, sum_carry}) &
                   ~a_valid & ~code_valid);

endmodule
