# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, without the power grid and taps
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Show the signal and clock wires of a routed layout
  if {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }

  # Highlight listed nets, and keep to one area, for a picture of an ECO
  if {[info exists ::env(PICTURE_NETS)]} {
    gui::set_display_controls "Nets/*" visible false
    set handle [open $::env(PICTURE_NETS)]
    foreach net [split [string trim [read $handle]] "\n"] {
      select -type Net -name $net -highlight 0
    }
    close $handle
  }
  if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  }
}
gui::show draw_picture false
