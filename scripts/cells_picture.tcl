# Picture of a placed DEF with cells and macros only, the base of the spare picture
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 1024x64 2048x64} {
  read_lef $platform/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)

# Every routing and cut layer hidden, so that the picture ends at the die's outline
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
