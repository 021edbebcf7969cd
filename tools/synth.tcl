# Synthesis of acq_core at the slow corner
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# Libraries
# The standard cells come first, because the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Structure
set_keep_hierarchy acq_lane
set_register_policy keep
# Equal registers stay apart, so every lane keeps its own copy of the broadcast.
set_keep_registers
set_design_rules -same_polarity

read_rtl -top acq_core {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The root clock gates are barred cells, so they are held by name.
set_dont_touch [get_cells {u_gate_cic.u_cell u_gate_lane.u_cell u_gate_cap.u_cell u_gate_slice.u_cell}]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/acq_core.v
