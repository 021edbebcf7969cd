# The written layout of the routed stage against the clock trim's last figures

# Reads the routed stage's last database (ODB) with its own extraction at the
# three corners, measures the clk register spread as the trim does
# (clock_walk.tcl) and stops the flow where a corner's spread differs from
# the trim's last figure (LAST, as the trim prints it) by more than LIMIT
# (ns), since then the layout changed after the trim measured it.

define_corners slow typ fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_TYP) {
  read_liberty -corner typ $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner typ $::env(SPEF_TYP)
read_spef -corner fast $::env(SPEF_FAST)

source [file join [file dirname [info script]] clock_walk.tcl]
set state [trim_measure]

if {![regexp {^slow (\S+) (\S+) typ (\S+) (\S+) fast (\S+) (\S+)$} $::env(LAST) -> s_slow p_slow s_typ p_typ s_fast p_fast]} {
  error "check_trim: the trim's last figures are unreadable: $::env(LAST)"
}
set faults 0
foreach corner $::trim_corners {
  set written [lindex [dict get $state $corner] 1]
  set trimmed [set s_$corner]
  set difference [expr {$written - $trimmed}]
  set verdict [expr {abs($difference) > $::env(LIMIT) ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} { incr faults }
  puts [format "trim_check: %s spread %.1f ps written, %.1f ps at the trim's last measure, %+.1f ps (at most %.1f): %s" \
    $corner [expr {1000 * $written}] [expr {1000 * $trimmed}] [expr {1000 * $difference}] [expr {1000 * $::env(LIMIT)}] $verdict]
}
if {$faults} {
  error "check_trim: $faults corners of the written layout differ from the trim's last measure"
}
puts "trim_check: written layout within [expr {1000 * $::env(LIMIT)}] ps of the trim's last measure"
