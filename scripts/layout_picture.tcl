foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn as the placement density in 3 um tiles over the macros,
# because at the top a cell is under a pixel and is not drawn at all, and in
# the partition their outlines make the file several times too large.
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -width 700 $::env(PICTURE_PNG)
}
gui::show draw_picture false
