// Acquisition core: sixteen sigma-delta channels to compressed AXI4-Stream bursts
//
// The CIC and the four filter lanes turn the modulator streams into 24-bit samples at
// 102.4 kS/s, the ring keeps the last RING_DEPTH (256 or 512) of each channel, and on a trigger
// the compressor and packer send Rice-coded blocks in 4 KiB bursts. Four root clock gates stop the
// CIC, the lanes, the capture side and the output slice when they have nothing to do.
module acq_core #(
  parameter int RING_DEPTH = 256,
  parameter bit TWO_CYCLE_READ = (RING_DEPTH == 512),
  parameter bit SKID_SELECT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] mod_data,
  input  logic        mod_valid,
  input  logic        trig_in,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if ((RING_DEPTH != 256) && (RING_DEPTH != 512)) begin : g_depth_unsupported
    $fatal(1, "acq_core: RING_DEPTH = %0d, but the ring takes 256 or 512 samples per channel", RING_DEPTH);
  end

  if ((RING_DEPTH == 512) && !TWO_CYCLE_READ) begin : g_deep_one_cycle
    $fatal(1, "acq_core: the 2048x64 banks of the deep ring read in two cycles");
  end

  localparam int PRETRIG_BITS = $clog2(RING_DEPTH / 64);
  localparam int POSITION_BITS = $clog2(RING_DEPTH);
  localparam int ADDRESS_BITS = POSITION_BITS + 2;

  // Cross-unit nets
  logic         set_ready;
  logic         set_take;
  logic [383:0] set_data;
  logic         cic_lost;
  logic         s3_valid;
  logic [1:0]   s3_slot;
  logic [95:0]  s3_data;
  logic         set_done;
  logic         lane_busy;
  logic         hist_clear_done;
  logic         stall;
  logic [2:0]   ring_lost;
  logic         ring_clear_done;
  logic         cap_busy;
  logic         slice_busy;
  logic         flush_done;

  // Control: APB registers (pclk) and control (clk)
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_pin_rst_n;
  logic        apb_core_rst_n;

  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        clear;
  logic        run;
  logic        flush;
  logic        trigger;
  logic [PRETRIG_BITS-1:0] cfg_pretrig;
  logic [15:0] cfg_post_blocks;
  logic        cic_en;
  logic        lane_en;
  logic        cap_en;
  logic        slice_en;
  logic        cic_clk;
  logic        lane_clk;
  logic        cap_clk;
  logic        slice_clk;

  // Resets
  acq_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  acq_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_pin_rst_n)
  );

  // The APB side also follows rst_n, so apb_pready stays low while the registers behind
  // it are in reset and a transfer in flight is served again afterwards.
  acq_reset_sync u_rst_apb_core (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_core_rst_n)
  );

  assign apb_rst_n = apb_pin_rst_n & apb_core_rst_n;

  // Registers and control
  acq_regs u_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  acq_ctrl #(
    .RING_DEPTH (RING_DEPTH)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .trig_in         (trig_in),
    .clear           (clear),
    .run             (run),
    .flush           (flush),
    .trigger         (trigger),
    .cfg_pretrig     (cfg_pretrig),
    .cfg_post_blocks (cfg_post_blocks),
    .cic_en          (cic_en),
    .lane_en         (lane_en),
    .cap_en          (cap_en),
    .slice_en        (slice_en),
    .stall           (stall),
    .cap_busy        (cap_busy),
    .slice_busy      (slice_busy),
    .flush_done      (flush_done),
    .hist_clear_done (hist_clear_done),
    .ring_clear_done (ring_clear_done),
    .set_done        (set_done),
    .lane_busy       (lane_busy),
    .cic_lost        (cic_lost),
    .ring_lost       (ring_lost)
  );

  // Root clock gates
  // Every gate is also open while the core is in reset, so the gated registers take their
  // reset state at a clock edge even where a simulation starts with the reset already low.
  logic reset_clocks;

  assign reset_clocks = ~core_rst_n;

  acq_clock_gate u_gate_cic (
    .clk         (clk),
    .enable      (cic_en | reset_clocks),
    .test_enable (scan_en),
    .gated_clk   (cic_clk)
  );

  acq_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_en | reset_clocks),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  acq_clock_gate u_gate_cap (
    .clk         (clk),
    .enable      (cap_en | reset_clocks),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  acq_clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (slice_en | reset_clocks),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // CIC decimators
  acq_cic u_cic (
    .clk       (cic_clk),
    .rst_n     (core_rst_n),
    .test_enable (scan_en),
    .clear     (clear),
    .mod_data  (mod_data),
    .mod_valid (mod_valid),
    .lane_en   (lane_en),
    .set_take  (set_take),
    .set_ready (set_ready),
    .set_data  (set_data),
    .cic_lost  (cic_lost)
  );

  // Filter lanes, their schedule and the history macros
  localparam int LANES = 4;

  logic [8:0]         hist_address;
  logic               hist_enable;
  logic               hist_write;
  logic               hist_sample;
  logic               hist_result;
  logic signed [19:0] lane_coefficient;
  logic               lane_tap;
  logic               lane_first;
  logic               lane_last;
  logic [95:0]        lane_history;

  acq_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (lane_clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .set_ready       (set_ready),
    .set_take        (set_take),
    .hist_address    (hist_address),
    .hist_enable     (hist_enable),
    .hist_write      (hist_write),
    .hist_sample     (hist_sample),
    .hist_result     (hist_result),
    .coefficient     (lane_coefficient),
    .tap             (lane_tap),
    .first           (lane_first),
    .last            (lane_last),
    .s3_valid        (s3_valid),
    .s3_slot         (s3_slot),
    .set_done        (set_done),
    .lane_busy       (lane_busy),
    .hist_clear_done (hist_clear_done)
  );

  // Lane l owns channels 4l to 4l+3, and its result register is its part of s3_data
  acq_lane u_lane0 (
    .clk         (lane_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .history     (lane_history[23:0]),
    .coefficient (lane_coefficient),
    .tap         (lane_tap),
    .first       (lane_first),
    .last        (lane_last),
    .result      (s3_data[23:0])
  );

  acq_lane u_lane1 (
    .clk         (lane_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .history     (lane_history[47:24]),
    .coefficient (lane_coefficient),
    .tap         (lane_tap),
    .first       (lane_first),
    .last        (lane_last),
    .result      (s3_data[47:24])
  );

  acq_lane u_lane2 (
    .clk         (lane_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .history     (lane_history[71:48]),
    .coefficient (lane_coefficient),
    .tap         (lane_tap),
    .first       (lane_first),
    .last        (lane_last),
    .result      (s3_data[71:48])
  );

  acq_lane u_lane3 (
    .clk         (lane_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .history     (lane_history[95:72]),
    .coefficient (lane_coefficient),
    .tap         (lane_tap),
    .first       (lane_first),
    .last        (lane_last),
    .result      (s3_data[95:72])
  );

  // Macro k holds lanes 2k (low half) and 2k+1 (high half)
  acq_hist_mem u_hist0 (
    .clk          (lane_clk),
    .rst_n        (core_rst_n),
    .address      (hist_address),
    .enable       (hist_enable),
    .write        (hist_write),
    .write_sample (hist_sample),
    .write_result (hist_result),
    .samples      (set_data[191:0]),
    .result_low   (s3_data[23:0]),
    .result_high  (s3_data[47:24]),
    .history_low  (lane_history[23:0]),
    .history_high (lane_history[47:24])
  );

  acq_hist_mem u_hist1 (
    .clk          (lane_clk),
    .rst_n        (core_rst_n),
    .address      (hist_address),
    .enable       (hist_enable),
    .write        (hist_write),
    .write_sample (hist_sample),
    .write_result (hist_result),
    .samples      (set_data[383:192]),
    .result_low   (s3_data[71:48]),
    .result_high  (s3_data[95:72]),
    .history_low  (lane_history[71:48]),
    .history_high (lane_history[95:72])
  );

  // Capture side: ring, compressor, packer, output FIFO and AXI4-Stream slice
  logic [23:0] first_set;

  logic        ring_read_request;
  logic        ring_read_bank;
  logic [ADDRESS_BITS-1:0] ring_read_address;
  logic        ring_read_grant;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic        block_ready;
  logic [17:0] block_index;
  logic [6:0]  block_count;
  logic        block_loss;
  logic        block_done;
  logic        capture_over;
  logic        flushing;
  logic        ring_busy;

  logic        comp_start;
  logic [3:0]  comp_channel;
  logic [POSITION_BITS-1:0] comp_position;
  logic [6:0]  comp_count;
  logic        parameter_ready;
  logic [4:0]  rice_parameter;
  logic        comp_go;
  logic        comp_room;
  logic        code_valid;
  logic [41:0] code_bits;
  logic [5:0]  code_length;
  logic        code_last;
  logic        comp_busy;

  logic        word_valid;
  logic [63:0] word;
  logic [9:0]  fifo_level;
  logic [8:0]  burst_position;
  logic        pack_finished;
  logic        pack_busy;

  acq_ring #(
    .RING_DEPTH     (RING_DEPTH),
    .TWO_CYCLE_READ (TWO_CYCLE_READ)
  ) u_ring (
    .clk             (cap_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .clear           (clear),
    .run             (run),
    .lane_en         (lane_en),
    .trigger         (trigger),
    .flush           (flush),
    .cfg_pretrig     (cfg_pretrig),
    .cfg_post_blocks (cfg_post_blocks),
    .s3_valid        (s3_valid),
    .s3_slot         (s3_slot),
    .s3_data         (s3_data),
    .stall           (stall),
    .ring_lost       (ring_lost),
    .ring_clear_done (ring_clear_done),
    .first_set       (first_set),
    .read_request    (ring_read_request),
    .read_bank       (ring_read_bank),
    .read_address    (ring_read_address),
    .read_grant      (ring_read_grant),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .block_ready     (block_ready),
    .block_index     (block_index),
    .block_count     (block_count),
    .block_loss      (block_loss),
    .block_done      (block_done),
    .capture_over    (capture_over),
    .flushing        (flushing),
    .ring_busy       (ring_busy)
  );

  acq_comp #(
    .RING_DEPTH     (RING_DEPTH),
    .TWO_CYCLE_READ (TWO_CYCLE_READ)
  ) u_comp (
    .clk             (cap_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .clear           (clear),
    .start           (comp_start),
    .channel         (comp_channel),
    .position        (comp_position),
    .count           (comp_count),
    .parameter_ready (parameter_ready),
    .rice_parameter  (rice_parameter),
    .go              (comp_go),
    .room            (comp_room),
    .read_request    (ring_read_request),
    .read_bank       (ring_read_bank),
    .read_address    (ring_read_address),
    .read_grant      (ring_read_grant),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .code_valid      (code_valid),
    .code_bits       (code_bits),
    .code_length     (code_length),
    .code_last       (code_last),
    .comp_busy       (comp_busy)
  );

  acq_pack #(
    .RING_DEPTH (RING_DEPTH)
  ) u_pack (
    .clk             (cap_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .clear           (clear),
    .cfg_pretrig     (cfg_pretrig),
    .first_set       (first_set),
    .block_ready     (block_ready),
    .block_index     (block_index),
    .block_count     (block_count),
    .block_loss      (block_loss),
    .capture_over    (capture_over),
    .block_done      (block_done),
    .comp_start      (comp_start),
    .comp_channel    (comp_channel),
    .comp_position   (comp_position),
    .comp_count      (comp_count),
    .parameter_ready (parameter_ready),
    .rice_parameter  (rice_parameter),
    .comp_go         (comp_go),
    .comp_room       (comp_room),
    .code_valid      (code_valid),
    .code_bits       (code_bits),
    .code_length     (code_length),
    .code_last       (code_last),
    .fifo_level      (fifo_level),
    .burst_position  (burst_position),
    .word_valid      (word_valid),
    .word            (word),
    .pack_finished   (pack_finished),
    .pack_busy       (pack_busy)
  );

  acq_out #(
    .SKID_SELECT (SKID_SELECT)
  ) u_out (
    .clk             (cap_clk),
    .slice_clk       (slice_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .clear           (clear),
    .word_valid      (word_valid),
    .word            (word),
    .fifo_level      (fifo_level),
    .burst_position  (burst_position),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .ring_busy       (ring_busy),
    .comp_busy       (comp_busy),
    .pack_busy       (pack_busy),
    .flushing        (flushing),
    .pack_finished   (pack_finished),
    .cap_busy        (cap_busy),
    .slice_busy      (slice_busy),
    .flush_done      (flush_done)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
