# Core clock period of each level in functional mode, ns
set level_periods {
  acq_core      9.71
  acq_core_deep 9.71
  acq_core_fast 7.76
}

# Synthesis reads the constraints before the design takes its top's name, so
# there the level comes from TOP.
set core_level [current_design]
if {![dict exists $level_periods $core_level] && [info exists ::env(TOP)]} {
  set core_level $::env(TOP)
}
if {![dict exists $level_periods $core_level]} {
  error "constraints: no core clock period for the level $core_level"
}
set clk_period [dict get $level_periods $core_level]

# Levels whose ring banks read in two cycles
set two_cycle_levels {acq_core_deep acq_core_fast}
set two_cycle_read [expr {$core_level in $two_cycle_levels}]
