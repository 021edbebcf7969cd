# Placed layout as DEF and netlist, for the floorplan check, pictures and equivalence
read_db $::env(ODB)
write_def acq_core.def
write_verilog acq_core.v
