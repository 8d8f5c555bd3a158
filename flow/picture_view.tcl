# ============================================================================
# picture_view.tcl
# View settings and image of the layout picture
# ============================================================================

# Cells and macros without the grid, so the placement shows
gui::set_display_controls "Layers/*" visible $::env(PICTURE_LAYERS)
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Module view" visible true

save_image -width 640 $::env(PICTURE_PNG)
