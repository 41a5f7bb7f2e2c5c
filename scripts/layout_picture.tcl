foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image draws only inside a running viewer, which gui::show starts
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 600 $::env(PICTURE_PNG)
}
gui::show draw_picture false
