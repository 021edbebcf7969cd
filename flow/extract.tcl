# Parasitics of the final layout at one corner, for timing reports and hand-off
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF).raw

# The kit's rules are nominal. Its other rule sets spread capacitance by 12%
# either way, so the slow corner takes 1.12 and the fast one 0.88 through the
# file's capacitance unit. Flat names that hold a slash need a divider that is
# not one, or a reader looks for a module there.
set file [open $::env(SPEF).raw]
set text [read $file]
close $file
regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(C_SCALE) PF" text
regsub {\*DIVIDER /} $text {*DIVIDER |} text
set file [open $::env(SPEF) w]
puts -nonewline $file $text
close $file
file delete $::env(SPEF).raw
