gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible $::env(PICTURE_ROUTING)
gui::set_display_controls "Misc/Instances/*" visible false
if {$::env(PICTURE_ROUTING)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# At 0.25 um a pixel the standard cells are still drawn.
save_image -resolution 0.25 [file normalize $::env(PICTURE_PNG)]
