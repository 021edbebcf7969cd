# Port budgets and reset bounds of the functional clocks

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Modulator bus
set_input_delay {*}$clk_outside -max 3.4 [get_ports {mod_data[*] mod_valid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {mod_data[*] mod_valid}]

# Trigger
set_input_delay {*}$clk_outside -max 4.4 [get_ports trig_in]
set_input_delay {*}$clk_outside -min 0.0 [get_ports trig_in]

# AXI4-Stream
set_input_delay {*}$clk_outside -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 5.3 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 16.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 16.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Scan, 40% of the chain's clock period
set clk_scan [expr {0.4 * $clk_period}]
set pclk_scan [expr {0.4 * $pclk_period}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $clk_scan $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n is asynchronous and its release reaches only the reset synchronizer, so
# we bound it to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# presetn likewise, bound to one pclk period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
