# Picture of a top stage

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PORT_VIEWS)/pgv_port.lef
read_def $::env(IMAGE_DEF)

# Hide the supply nets and the mesh above the partitions, so that the cells and macros show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::fit
save_image -area {0 0 690 115} -width 1600 [file normalize $::env(IMAGE_PNG)]
exit
