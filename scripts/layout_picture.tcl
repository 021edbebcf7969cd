# Picture of a placed or routed DEF, for the documents
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 1024x64 2048x64} {
  read_lef $platform/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)

# Cells, macros and the upper grid only; the rails would hide the cells.
set options {}
foreach layer {Metal1 Metal4 TopMetal2 Via1 Via2 Via3 Via4 TopVia1} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
