# Power grid of the block

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 belongs to the chip grid, so the block's pins stop at TopMetal1.
# TopMetal1 straps stay 4 um wide, under the kit's wide-metal spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps sit in the middle of a row, clear of the rails' via stacks:
# pitch 12 rows, offset 3.5 rows.
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 45.36 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supplies are Metal4 bars along their height, and VDD! covers only
# the 39 um next to the pin edge (beside four full-height bars), so Metal5 straps
# every 10 um cross every bar of each net.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned SRAMs
# A turned macro's Metal4 bars run across, parallel to the Metal5 straps. Its
# grid therefore draws no straps, so that the core's TopMetal1 straps run on
# over it, and each bar joins every strap of its net that crosses it through a
# via stack. The floorplan puts a VDD strap over the band of short VDD! bars.
# The grid takes its instances as patterns, so each name is anchored.
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned "^[string map {. \\.} [$inst getName]]\$"
  }
}
if {[llength $turned] > 0} {
  define_pdn_grid -name sram_turned -macro -instances $turned -grid_over_boundary
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
}
