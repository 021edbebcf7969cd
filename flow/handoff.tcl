# Hand-off views of the final layout: abstract LEF, Liberty of one corner, or constraints
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {$::env(VIEW) ne "lef"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_def $::env(DEF)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
# The chip times its own drivers into our pins, so a timing model is written
# without them; a driving cell here would be counted into every arc.
if {$::env(VIEW) eq "lib"} {
  set ::handoff_model 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "lib"} {
  write_timing_model -library_name acq_core_$::env(CORNER) $::env(OUT)
} else {
  write_sdc $::env(OUT)
}
