# Picture of the routed layout, for the documents
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 1024x64 2048x64} {
  read_lef $platform/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)

# Signal and clock wiring over the cells; the supply grid and the fill would hide it.
set options {}
foreach item {Nets/Power Nets/Ground Layers/Metal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1} {
  lappend options -display_option [list $item false]
}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
