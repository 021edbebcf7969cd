// Tap and write-back schedule of the filter lanes
//
// Every CIC set starts one segment, a fixed program of up to 81 history-port steps that
// writes the four samples, computes two stage-1 outputs, one stage-2 output and, in every
// other segment, one stage-3 output, and writes the stage-1 and stage-2 results back. A
// segment counter modulo 320 gives the circular-buffer positions of all three stages. The
// address is registered out to both macros, and the coefficient and tap strobes follow
// three cycles later, when the addressed samples reach the lanes. While clear is high,
// every history word is written with zeros instead.
module acq_seq
  import acq_coef_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               set_ready,
  output logic               set_take,
  output logic [8:0]         hist_address,
  output logic               hist_enable,
  output logic               hist_write,
  output logic               hist_sample,
  output logic               hist_result,
  output logic signed [19:0] coefficient,
  output logic               tap,
  output logic               first,
  output logic               last,
  output logic               s3_valid,
  output logic [1:0]         s3_slot,
  output logic               set_done,
  output logic               lane_busy,
  output logic               hist_clear_done
);

  // Step program of one segment
  localparam int SAMPLE_STEPS = 4;

  // From a tap's address register to the lane result that holds its output
  localparam int RESULT_DELAY = 8;

  localparam int S1A_START    = SAMPLE_STEPS;
  localparam int S1B_START    = S1A_START + S1_TAPS;
  localparam int S1A_WRITE    = S1B_START + S1_TAPS;
  localparam int S2_START     = S1A_WRITE + 1;
  localparam int S1B_WRITE    = S2_START + S2_TAPS;
  localparam int S3_START     = S1B_WRITE + 1;
  localparam int LONG_END     = S3_START + S3_TAPS;
  localparam int SHORT_END    = S1B_WRITE - 1 + RESULT_DELAY;

  // History regions of one slot
  localparam logic [6:0] REGION2  = 7'd16;
  localparam logic [6:0] REGION3  = 7'd48;
  localparam logic [6:0] S3_DEPTH = 7'd80;

  // All three regions return to the same positions after 320 segments (16, 2 x 32 and
  // 4 x 80), so the segment counter wraps there.
  localparam int SEGMENTS = 320;

  // The clear is done three cycles after its last write leaves, when it has reached the macro
  localparam int CLEAR_WORDS = 512;
  localparam int CLEAR_END   = CLEAR_WORDS + 3;

  // The layout gives every lane four slots of 128 entries, which only four lanes fit into
  // the two macros. A write-back must also trail its last tap by the lane latency.
  if (LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "acq_seq: LANES = %0d, but the history macros hold exactly four lanes", LANES);
  end

  if (S1_TAPS + 1 < RESULT_DELAY || S2_TAPS + 2 < RESULT_DELAY || S3_TAPS + 2 < RESULT_DELAY)
  begin : g_program_unsupported
    $fatal(1, "acq_seq: the tap counts leave no room for the write-backs");
  end

  logic       active;
  logic [6:0] step;
  logic [8:0] segment;
  logic       primed;
  logic       odd;
  logic       at_end;
  logic       start;
  logic [6:0] end_step;

  logic [6:0] quarter;
  logic [5:0] eighth;
  logic [6:0] stage2_output;
  logic [5:0] stage3_output;
  logic [4:0] stage1_output;
  logic [3:0] stage1_base;
  logic [4:0] stage2_base;
  logic [6:0] stage3_base;
  logic [6:0] step_s1a;
  logic [6:0] step_s1b;
  logic [6:0] step_s2;
  logic [6:0] step_s3;

  logic       next_tap;
  logic       next_sample;
  logic       next_result;
  logic [1:0] next_stage;
  logic [5:0] next_index;
  logic [1:0] next_slot;
  logic [6:0] next_region;
  logic       next_first;
  logic       next_last;
  logic       next_output;
  logic       next_take;

  logic       issue_tap;
  logic       issue_sample;
  logic       issue_result;
  logic [1:0] issue_stage;
  logic [5:0] issue_index;
  logic [1:0] issue_slot;
  logic [6:0] issue_region;
  logic       issue_first;
  logic       issue_last;
  logic       issue_output;
  logic       issue_take;

  logic [6:0] offset;
  logic [7:0] position;
  logic [6:0] wrapped;
  logic [6:0] region;

  logic [1:0] stage_pipe [3];
  logic [5:0] index_pipe [3];
  logic [2:0] tap_pipe;
  logic [2:0] first_pipe;
  logic [2:0] last_pipe;
  logic [7:0] output_pipe;

  logic [9:0] clear_count;
  logic       clear_writing;

  // Segment state
  assign odd      = segment[0];
  assign end_step = odd ? 7'(LONG_END) : 7'(SHORT_END);
  assign at_end   = active && step == end_step;
  assign start    = set_ready && (!active || at_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      step    <= '0;
      segment <= '0;
      primed  <= 1'b0;
    end else if (clear) begin
      active  <= 1'b0;
      step    <= '0;
      segment <= '0;
      primed  <= 1'b0;
    end else begin
      active <= start || (active && !at_end);
      if (start) begin
        step <= '0;
      end else if (active) begin
        step <= step + 7'd1;
      end
      if (at_end) begin
        segment <= (segment == 9'(SEGMENTS - 1)) ? '0 : segment + 9'd1;
      end
      // Stage-3 outputs of segments 1 to 7 have index -1 and are not issued
      if (segment[8:3] != '0) begin
        primed <= 1'b1;
      end
    end
  end

  // Buffer positions from the segment count
  assign quarter        = segment[8:2];
  assign eighth         = segment[8:3];
  assign stage1_output  = segment[5:1] - {4'b0000, !odd};
  assign stage2_output  = (quarter == '0) ? 7'd79 : quarter - 7'd1;
  assign stage3_output  = (eighth == '0) ? 6'd39 : eighth - 6'd1;
  assign stage1_base    = {stage1_output[2:0], 1'b1};
  assign stage2_base    = {stage2_output[3:0], 1'b1};
  assign stage3_base    = {stage3_output, 1'b1};

  assign step_s1a = step - 7'(S1A_START);
  assign step_s1b = step - 7'(S1B_START);
  assign step_s2  = step - 7'(S2_START);
  assign step_s3  = step - 7'(S3_START);

  // Step decode
  always_comb begin
    next_tap    = 1'b0;
    next_sample = 1'b0;
    next_result = 1'b0;
    next_stage  = 2'd0;
    next_index  = '0;
    next_slot   = 2'd0;
    next_region = '0;
    next_first  = 1'b0;
    next_last   = 1'b0;
    next_output = 1'b0;
    next_take   = 1'b0;
    if (active) begin
      if (step < 7'(S1A_START)) begin
        next_sample = 1'b1;
        next_slot   = step[1:0];
        next_region = {3'b000, segment[3:0]};
        next_take   = step == 7'(S1A_START - 1);
      end else if (step < 7'(S1B_START)) begin
        next_tap    = 1'b1;
        next_stage  = 2'd1;
        next_index  = step_s1a[5:0];
        next_slot   = {!odd, 1'b0};
        next_region = {3'b000, stage1_base};
        next_first  = step_s1a == '0;
        next_last   = step_s1a == 7'(S1_TAPS - 1);
      end else if (step < 7'(S1A_WRITE)) begin
        next_tap    = 1'b1;
        next_stage  = 2'd1;
        next_index  = step_s1b[5:0];
        next_slot   = {!odd, 1'b1};
        next_region = {3'b000, stage1_base};
        next_first  = step_s1b == '0;
        next_last   = step_s1b == 7'(S1_TAPS - 1);
      end else if (step == 7'(S1A_WRITE)) begin
        next_result = 1'b1;
        next_slot   = {!odd, 1'b0};
        next_region = REGION2 + {2'b00, stage1_output};
      end else if (step < 7'(S1B_WRITE)) begin
        next_tap    = 1'b1;
        next_stage  = 2'd2;
        next_index  = step_s2[5:0];
        next_slot   = segment[1:0];
        next_region = {2'b00, stage2_base};
        next_first  = step_s2 == '0;
        next_last   = step_s2 == 7'(S2_TAPS - 1);
      end else if (step == 7'(S1B_WRITE)) begin
        next_result = 1'b1;
        next_slot   = {!odd, 1'b1};
        next_region = REGION2 + {2'b00, stage1_output};
      end else if (odd && step < 7'(LONG_END)) begin
        next_tap    = 1'b1;
        next_stage  = 2'd3;
        next_index  = step_s3[5:0];
        next_slot   = segment[2:1];
        next_region = stage3_base;
        next_first  = step_s3 == '0;
        next_last   = step_s3 == 7'(S3_TAPS - 1);
        next_output = primed && step_s3 == 7'(S3_TAPS - 1);
      end else if (step == end_step) begin
        next_result = 1'b1;
        next_slot   = segment[1:0];
        next_region = REGION3 + stage2_output;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tap    <= 1'b0;
      issue_sample <= 1'b0;
      issue_result <= 1'b0;
      issue_output <= 1'b0;
      issue_take   <= 1'b0;
    end else if (clear) begin
      issue_tap    <= 1'b0;
      issue_sample <= 1'b0;
      issue_result <= 1'b0;
      issue_output <= 1'b0;
      issue_take   <= 1'b0;
    end else begin
      issue_tap    <= next_tap;
      issue_sample <= next_sample;
      issue_result <= next_result;
      issue_output <= next_output;
      issue_take   <= next_take;
    end
  end

  always_ff @(posedge clk) begin
    issue_stage  <= next_stage;
    issue_index  <= next_index;
    issue_slot   <= next_slot;
    issue_region <= next_region;
    issue_first  <= next_first;
    issue_last   <= next_last;
  end

  // Tap address: the newest input of the output minus the tap's delay, in its region
  always_comb begin
    offset = '0;
    case (issue_stage)
      2'd1: begin
        for (int i = 0; i < S1_TAPS; i++) begin
          if (issue_index == 6'(i)) begin
            offset = 7'(S1_K[i]);
          end
        end
      end
      2'd2: begin
        for (int i = 0; i < S2_TAPS; i++) begin
          if (issue_index == 6'(i)) begin
            offset = 7'(S2_K[i]);
          end
        end
      end
      2'd3: begin
        for (int i = 0; i < S3_TAPS; i++) begin
          if (issue_index == 6'(i)) begin
            offset = 7'(S3_K[i]);
          end
        end
      end
      default: begin
        offset = '0;
      end
    endcase
  end

  assign position = {1'b0, issue_region} - {1'b0, offset};
  assign wrapped  = position[7] ? position[6:0] + S3_DEPTH : position[6:0];

  always_comb begin
    case (issue_stage)
      2'd1: region = {3'b000, position[3:0]};
      2'd2: region = REGION2 + {2'b00, position[4:0]};
      2'd3: region = REGION3 + wrapped;
      default: region = issue_region;
    endcase
  end

  // Clear sweep over every word
  assign clear_writing = clear && clear_count < 10'(CLEAR_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!clear) begin
      clear_count <= '0;
    end else if (clear_count != 10'(CLEAR_END)) begin
      clear_count <= clear_count + 10'd1;
    end
  end

  assign hist_clear_done = clear && clear_count == 10'(CLEAR_END);

  // Broadcast to both macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable <= 1'b0;
      hist_write  <= 1'b0;
      hist_sample <= 1'b0;
      hist_result <= 1'b0;
      lane_busy   <= 1'b0;
      set_take    <= 1'b0;
    end else if (clear) begin
      hist_enable <= clear_writing;
      hist_write  <= clear_writing;
      hist_sample <= 1'b0;
      hist_result <= 1'b0;
      lane_busy   <= 1'b0;
      set_take    <= 1'b0;
    end else begin
      hist_enable <= issue_tap || issue_sample || issue_result;
      hist_write  <= issue_sample || issue_result;
      hist_sample <= issue_sample;
      hist_result <= issue_result;
      lane_busy   <= issue_tap || issue_sample || issue_result;
      set_take    <= issue_take;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hist_address <= clear_count[8:0];
    end else begin
      hist_address <= {issue_slot, region};
    end
  end

  // Tap strobes wait for the read latency of the history path, and s3_valid for the
  // lane pipeline as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pipe    <= '0;
      first_pipe  <= '0;
      last_pipe   <= '0;
      output_pipe <= '0;
      tap         <= 1'b0;
      first       <= 1'b0;
      last        <= 1'b0;
      s3_valid    <= 1'b0;
      set_done    <= 1'b0;
    end else if (clear) begin
      tap_pipe    <= '0;
      first_pipe  <= '0;
      last_pipe   <= '0;
      output_pipe <= '0;
      tap         <= 1'b0;
      first       <= 1'b0;
      last        <= 1'b0;
      s3_valid    <= 1'b0;
      set_done    <= 1'b0;
    end else begin
      tap_pipe    <= {tap_pipe[1:0], issue_tap};
      first_pipe  <= {first_pipe[1:0], issue_first && issue_tap};
      last_pipe   <= {last_pipe[1:0], issue_last && issue_tap};
      output_pipe <= {output_pipe[6:0], issue_output};
      tap         <= tap_pipe[2];
      first       <= first_pipe[2];
      last        <= last_pipe[2];
      s3_valid    <= output_pipe[7];
      set_done    <= output_pipe[7] && s3_slot == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    stage_pipe[0] <= issue_tap ? issue_stage : 2'd0;
    index_pipe[0] <= issue_index;
    for (int i = 1; i < 3; i++) begin
      stage_pipe[i] <= stage_pipe[i - 1];
      index_pipe[i] <= index_pipe[i - 1];
    end
  end

  // The tap strobe opens the lanes' stage gates, so it must mark taps only
  for (genvar i = 0; i < 3; i++) begin : g_tap_check
    assert property (@(posedge clk) disable iff (!rst_n) tap_pipe[i] |-> (stage_pipe[i] != 2'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_slot <= 2'd0;
    end else if (issue_output) begin
      s3_slot <= issue_slot;
    end
  end

  acq_coef_rom u_rom (
    .clk         (clk),
    .stage       (stage_pipe[2]),
    .tap         (index_pipe[2]),
    .coefficient (coefficient)
  );

endmodule
