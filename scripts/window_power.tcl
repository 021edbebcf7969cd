# Standard-cell power of acq_core at the typical corner over one activity window
# Reads LIBS, LEFS, DEF, SPEF, SDC and VCD (of acq_core_tb.dut); prints one line.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_vcd -scope acq_core_tb/dut $::env(VCD)

# Standard cells are every group but the macros and pads.
with_output_to_variable table { report_power -digits 6 }
puts $table
set groups {}
foreach line [split $table "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    error "window_power: no $group row in the power report"
  }
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "window_power: %s standard cells %.4f mW, macros %.4f mW, total %.4f mW" \
  $::env(WINDOW) [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}]]
