# Clocks, environment and clock crossings of acq_core, shared by every mode

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# A timing model for the chip is written without the driver, which the chip's
# own netlist brings (flow/handoff.tcl sets handoff_model).
if {![info exists ::handoff_model]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Crossings between clk and pclk
# Every crossing passes acq_sync, alone or in a request/acknowledge handshake
# whose data holds until acknowledged, so we bound it to one core-clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound the other way, for configuration and requests into clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is waived on the paths that leave a register of one clock for the
# other: each is data into acq_sync or held by its handshake, and the
# synchronizer takes any late edge; in shift mode scan_en leaves those data
# inputs unselected. The waiver names the launching registers, not the clocks,
# so that rst_n, an input of clk that reaches pclk registers with no
# synchronizer between (u_rst_apb_core's own stages, and in shift mode the APB
# registers through its bypass), keeps its removal check there, and scan_en,
# where no case analysis holds it, its hold check at the pclk scan flops.
# flow.sdc keeps the waiver by clocks (crossing_hold_by_clocks, see there).
if {$crossing_hold_by_clocks} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
} else {
  set clk_registers [all_registers -clock clk]
  set pclk_registers [all_registers -clock pclk]
  # An empty -from would waive every path.
  if {[llength $clk_registers] == 0 || [llength $pclk_registers] == 0} {
    error "constraints: no registers of clk or pclk to name in the hold waiver"
  }
  set_false_path -hold -from $clk_registers -to [get_clocks pclk]
  set_false_path -hold -from $pclk_registers -to [get_clocks clk]
}

# Two-cycle bank reads
# The deep core's 2048x64 banks (clock-to-output 8.88 to 9.29 ns at the slow
# corner) nearly fill the period, and the fast grade's 1024x64 banks (7.31 ns)
# exceed its 7.76 ns with the read register's setup. On these levels acq_comp
# loads a bank's read register only at the second edge after the read and never
# reads that bank at the first. Its assertions check both: the register loads
# exactly at that edge, and A_DOUT holds from the first edge to the second.
if {$two_cycle_read} {
  foreach bank {0 1} {
    set macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*x64_c2_bm_bist" *u_bank${bank}.*]
    set read_word [get_cells -quiet *u_comp.bank${bank}_read_word*]
    # Synthesis reads these lines before the design has its cells
    if {[llength $macro] == 0} continue
    if {[llength $read_word] == 0} {
      error "constraints: bank $bank has no read register for its two-cycle read"
    }
    # Read data of bank $bank, launched two edges before it is taken
    set_multicycle_path -setup 2 -from [get_pins -of_objects $macro -filter "name == A_CLK"] -to $read_word
    # Hold stays at the launch edge of the two-cycle read
    set_multicycle_path -hold 1 -from [get_pins -of_objects $macro -filter "name == A_CLK"] -to $read_word
  }
}
