# Synthesis of one core (TOP, with the SRAM macros in MACROS) at the slow corner
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# Libraries
# The standard cells come first, because the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Structure
set_keep_hierarchy acq_lane
set_register_policy keep
# Equal registers stay apart, so every lane keeps its own copy of the broadcast.
set_keep_registers
set_design_rules -same_polarity

set top $::env(TOP)
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The root clock gates are barred cells, so they are held by name.
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : ""}]
set_dont_touch [get_cells [lmap gate {u_gate_cic u_gate_lane u_gate_cap u_gate_slice} {string cat $prefix $gate .u_cell}]]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
