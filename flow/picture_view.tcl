# ============================================================================
# picture_view.tcl
# View settings and image of the layout picture
# ============================================================================

# Signal wiring and cells without the grid and the fill, so the data flow shows
gui::set_display_controls "Layers/*" visible $::env(PICTURE_LAYERS)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Module view" visible true

save_image -width 640 $::env(PICTURE_PNG)
