// Multiply-accumulate lane for four channels
//
// The lane takes one tap per cycle: a history sample from its half of the macro word and
// the broadcast coefficient, both registered here on arrival. The 24 x 20 product is formed
// in two registered steps, and the 48-bit accumulator starts from the rounding constant on
// the first tap. The cycle after the last tap, the sum is shifted, saturated to 24 bits and
// loaded into the result register, which feeds both the history write-back and stage 3's
// output. Each pipeline stage has a clock gate that opens only for a tap, and the result
// register one that opens on the last tap.
module acq_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic signed [23:0] history,
  input  logic signed [19:0] coefficient,
  input  logic               tap,
  input  logic               first,
  input  logic               last,
  output logic signed [23:0] result
);

  // Half an output LSB, so the final shift rounds half up
  localparam logic signed [47:0] ROUNDING = 48'sd262144;

  logic signed [23:0] sample;
  logic signed [19:0] weight;
  logic signed [9:0]  weight_high;
  logic signed [10:0] weight_low;
  logic signed [33:0] partial_high;
  logic signed [33:0] partial_low;
  logic signed [43:0] product;
  logic signed [47:0] accumulator;
  logic signed [47:0] start_value;
  logic signed [23:0] saturated;

  logic [2:0] tap_pipe;
  logic [2:0] first_pipe;
  logic [3:0] last_pipe;

  // Stage gates
  // A stage loads only where a tap is in it, so the registers hold between taps. The
  // accumulator then holds too, which is what adding the zero coefficient of a gap did.
  logic operand_clk;
  logic multiply_clk;
  logic product_clk;
  logic accumulate_clk;
  logic result_clk;

  acq_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (tap | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  acq_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (tap_pipe[0] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  acq_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (tap_pipe[1] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  acq_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (tap_pipe[2] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  acq_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (last_pipe[3] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // Lane copies of the broadcast
  always_ff @(posedge operand_clk) begin
    sample <= history;
    weight <= coefficient;
  end

  // Multiplier, upper and lower coefficient halves
  assign weight_high = weight[19:10];
  assign weight_low  = {1'b0, weight[9:0]};

  always_ff @(posedge multiply_clk) begin
    partial_high <= 34'(sample * weight_high);
    partial_low  <= 34'(sample * weight_low);
  end

  always_ff @(posedge product_clk) begin
    product <= (44'(partial_high) <<< 10) + 44'(partial_low);
  end

  // Accumulate, restarting on the first tap
  always_comb begin
    if (first_pipe[2]) begin
      start_value = ROUNDING;
    end else begin
      start_value = accumulator;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    accumulator <= start_value + 48'(product);
  end

  // Shift by 19 and saturate
  always_comb begin
    if (accumulator[47:42] == {6{accumulator[47]}}) begin
      saturated = accumulator[42:19];
    end else if (accumulator[47]) begin
      saturated = 24'sh800000;
    end else begin
      saturated = 24'sh7fffff;
    end
  end

  always_ff @(posedge result_clk) begin
    result <= saturated;
  end

  // Tap strobes follow the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pipe   <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      tap_pipe   <= {tap_pipe[1:0], tap};
      first_pipe <= {first_pipe[1:0], first};
      last_pipe  <= {last_pipe[2:0], last};
    end
  end

  // Stage registers hold between taps
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && !tap |=> (sample === $past(sample)) && (weight === $past(weight)));
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && !tap_pipe[0] |=> (partial_high === $past(partial_high)) && (partial_low === $past(partial_low)));
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && !tap_pipe[1] |=> (product === $past(product)));
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && !tap_pipe[2] |=> (accumulator === $past(accumulator)));
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && !last_pipe[3] |=> (result === $past(result)));

  // The first and last taps are taps
  assert property (@(posedge clk) disable iff (!rst_n) (first | last) |-> tap);

endmodule
