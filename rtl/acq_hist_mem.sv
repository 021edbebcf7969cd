// Filter history of two lanes in one 512x64 macro, lane 2k in the low half
module acq_hist_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   address,
  input  logic         enable,
  input  logic         write,
  input  logic         write_sample,
  input  logic         write_result,
  input  logic [191:0] samples,
  input  logic [23:0]  result_low,
  input  logic [23:0]  result_high,
  output logic [23:0]  history_low,
  output logic [23:0]  history_high
);

  logic [1:0]  slot;
  logic [23:0] sample_low;
  logic [23:0] sample_high;
  logic [23:0] data_low;
  logic [23:0] data_high;

  logic [8:0]  pin_address;
  logic        pin_enable;
  logic        pin_write;
  logic [23:0] pin_low;
  logic [23:0] pin_high;
  logic [63:0] read_word;

  // Write data: CIC sample of the addressed slot, lane result, or zero while clearing
  assign slot        = address[8:7];
  assign sample_low  = samples[24 * slot +: 24];
  assign sample_high = samples[96 + 24 * slot +: 24];

  always_comb begin
    if (write_sample) begin
      data_low  = sample_low;
      data_high = sample_high;
    end else if (write_result) begin
      data_low  = result_low;
      data_high = result_high;
    end else begin
      data_low  = '0;
      data_high = '0;
    end
  end

  // Registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else begin
      pin_enable <= enable;
      pin_write  <= write;
    end
  end

  always_ff @(posedge clk) begin
    pin_address <= address;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      pin_low  <= data_low;
      pin_high <= data_high;
    end
  end

  // The spare byte of each half is written as zero
  acq_sram_512x64 u_sram (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data ({8'h00, pin_high, 8'h00, pin_low}),
    .write_mask ({64{1'b1}}),
    .read_data  (read_word)
  );

  assign history_low  = read_word[23:0];
  assign history_high = read_word[55:32];

endmodule
