# Placed layout as DEF and netlist, for the floorplan check, pictures and equivalence
read_db $::env(ODB)
set top [[ord::get_db_block] getName]
write_def $top.def
write_verilog $top.v
