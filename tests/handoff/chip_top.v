// Chip-side top that reads the core back as a hard macro, with registers on a few ports of each clock;
// make handoff-readback names the core (acq_core or acq_core_deep) in place of acq_core below
module chip_top (
  input  clk,
  input  pclk,
  input  rst_n,
  input  presetn,
  input  scan_en,
  input  test_mode,
  input  mod_bit,
  input  mod_strobe,
  input  trigger,
  input  stream_ready,
  input  apb_select,
  input  apb_enable,
  input  apb_address,
  input  apb_write_data,
  output stream_data,
  output stream_valid,
  output stream_last,
  output apb_read_data,
  output apb_ready
);

  wire mod_bit_q;
  wire mod_strobe_q;
  wire trigger_q;
  wire stream_ready_q;
  wire apb_select_q;
  wire apb_enable_q;
  wire apb_address_q;
  wire apb_write_data_q;
  wire mod_bit_pin;
  wire mod_strobe_pin;
  wire trigger_pin;
  wire stream_ready_pin;
  wire apb_select_pin;
  wire apb_enable_pin;
  wire apb_address_pin;
  wire apb_write_data_pin;
  wire core_tdata;
  wire core_tvalid;
  wire core_tlast;
  wire core_prdata;
  wire core_pready;
  wire [62:0] core_unused_tdata;
  wire [30:0] core_unused_prdata;

  // Launch registers, clk
  sg13g2_dfrbpq_1 launch_mod_bit (.CLK(clk), .D(mod_bit), .RESET_B(rst_n), .Q(mod_bit_q));
  sg13g2_dfrbpq_1 launch_mod_strobe (.CLK(clk), .D(mod_strobe), .RESET_B(rst_n), .Q(mod_strobe_q));
  sg13g2_dfrbpq_1 launch_trigger (.CLK(clk), .D(trigger), .RESET_B(rst_n), .Q(trigger_q));
  sg13g2_dfrbpq_1 launch_stream_ready (.CLK(clk), .D(stream_ready), .RESET_B(rst_n), .Q(stream_ready_q));

  // Launch registers, pclk
  sg13g2_dfrbpq_1 launch_apb_select (.CLK(pclk), .D(apb_select), .RESET_B(presetn), .Q(apb_select_q));
  sg13g2_dfrbpq_1 launch_apb_enable (.CLK(pclk), .D(apb_enable), .RESET_B(presetn), .Q(apb_enable_q));
  sg13g2_dfrbpq_1 launch_apb_address (.CLK(pclk), .D(apb_address), .RESET_B(presetn), .Q(apb_address_q));
  sg13g2_dfrbpq_1 launch_apb_write_data (.CLK(pclk), .D(apb_write_data), .RESET_B(presetn), .Q(apb_write_data_q));

  // Pin drivers, as the port budgets assume
  sg13g2_buf_4 drive_mod_bit (.A(mod_bit_q), .X(mod_bit_pin));
  sg13g2_buf_4 drive_mod_strobe (.A(mod_strobe_q), .X(mod_strobe_pin));
  sg13g2_buf_4 drive_trigger (.A(trigger_q), .X(trigger_pin));
  sg13g2_buf_4 drive_stream_ready (.A(stream_ready_q), .X(stream_ready_pin));
  sg13g2_buf_4 drive_apb_select (.A(apb_select_q), .X(apb_select_pin));
  sg13g2_buf_4 drive_apb_enable (.A(apb_enable_q), .X(apb_enable_pin));
  sg13g2_buf_4 drive_apb_address (.A(apb_address_q), .X(apb_address_pin));
  sg13g2_buf_4 drive_apb_write_data (.A(apb_write_data_q), .X(apb_write_data_pin));

  acq_core u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .mod_data      ({15'b0, mod_bit_pin}),
    .mod_valid     (mod_strobe_pin),
    .trig_in       (trigger_pin),
    .m_axis_tdata  ({core_unused_tdata, core_tdata}),
    .m_axis_tvalid (core_tvalid),
    .m_axis_tlast  (core_tlast),
    .m_axis_tready (stream_ready_pin),
    .apb_paddr     ({11'b0, apb_address_pin}),
    .apb_psel      (apb_select_pin),
    .apb_penable   (apb_enable_pin),
    .apb_pwrite    (1'b0),
    .apb_pwdata    ({31'b0, apb_write_data_pin}),
    .apb_prdata    ({core_unused_prdata, core_prdata}),
    .apb_pready    (core_pready),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'b0),
    .scan_out      ()
  );

  // Capture registers, clk
  sg13g2_dfrbpq_1 capture_stream_data (.CLK(clk), .D(core_tdata), .RESET_B(rst_n), .Q(stream_data));
  sg13g2_dfrbpq_1 capture_stream_valid (.CLK(clk), .D(core_tvalid), .RESET_B(rst_n), .Q(stream_valid));
  sg13g2_dfrbpq_1 capture_stream_last (.CLK(clk), .D(core_tlast), .RESET_B(rst_n), .Q(stream_last));

  // Capture registers, pclk
  sg13g2_dfrbpq_1 capture_apb_read_data (.CLK(pclk), .D(core_prdata), .RESET_B(presetn), .Q(apb_read_data));
  sg13g2_dfrbpq_1 capture_apb_ready (.CLK(pclk), .D(core_pready), .RESET_B(presetn), .Q(apb_ready));

endmodule
