# Layout pictures

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Draw both pictures in an offscreen window
# save_image writes nothing unless the window has been opened, so the
# drawing runs inside gui::show.
proc draw_pictures {} {
  set out_dir $::env(IMAGE_DIR)
  set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000}]

  # Draw cells, macros and the power grid
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $out_dir/placed.png
  puts "save_images: wrote $out_dir/placed.png"

  # Draw the estimated routing congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution $out_dir/congestion.png
  puts "save_images: wrote $out_dir/congestion.png"
}

gui::show draw_pictures false
