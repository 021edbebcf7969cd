// 1024x64 single-port SRAM with the read register at its pins, or read data straight from the pins
module acq_sram_1024x64 #(
  parameter bit PIN_REGISTER = 1'b1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  // A_DLY high as the datasheet asks, BIST port tied off
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  if (PIN_REGISTER) begin : g_pin_register
    // Read data is registered beside the pins with nothing in front, because
    // the access time leaves little of the period.
    always_ff @(posedge clk) begin
      read_data <= macro_dout;
    end
  end else begin : g_two_cycle
    // The compressor's read registers take the output two edges after the read.
    assign read_data = macro_dout;
  end

endmodule
