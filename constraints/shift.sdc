# Scan shift mode: clk and pclk both at 25 MHz
source [file join [file dirname [info script]] levels.sdc]
set clk_period 40.0
set pclk_period 40.0
set crossing_hold_by_clocks 0
source [file join [file dirname [info script]] common.sdc]

# Test logic on
# Shift mode holds every clock gate open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Ports of the core clock, 16 ns each way
set clk_inputs [get_ports {rst_n mod_data[*] mod_valid trig_in m_axis_tready test_mode scan_en
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 16.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Ports of the APB clock, 16 ns each way
set pclk_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$pclk_outside -max 16.0 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 16.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs
