// Half-band coefficients, registered as the lanes' coefficient broadcast
module acq_coef_rom
  import acq_coef_pkg::*;
(
  input  logic               clk,
  input  logic [1:0]         stage,
  input  logic [5:0]         tap,
  output logic signed [19:0] coefficient
);

  logic signed [19:0] value;

  // Stage 0 means no tap, and the zero keeps the lane multipliers still.
  always_comb begin
    value = '0;
    case (stage)
      2'd1: begin
        for (int i = 0; i < S1_TAPS; i++) begin
          if (tap == 6'(i)) begin
            value = S1_COEF[i];
          end
        end
      end
      2'd2: begin
        for (int i = 0; i < S2_TAPS; i++) begin
          if (tap == 6'(i)) begin
            value = S2_COEF[i];
          end
        end
      end
      2'd3: begin
        for (int i = 0; i < S3_TAPS; i++) begin
          if (tap == 6'(i)) begin
            value = S3_COEF[i];
          end
        end
      end
      default: begin
        value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    coefficient <= value;
  end

endmodule
