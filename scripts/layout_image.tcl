# Layout picture
# Run as: QT_QPA_PLATFORM=offscreen ODB=... IMAGE=....png openroad -no_init -exit scripts/layout_image.tcl
read_db $::env(ODB)

# Draw cells, macros and pins without the power mesh and wires
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(IMAGE)
}
gui::show $view false
puts "layout image: wrote $::env(IMAGE)"
