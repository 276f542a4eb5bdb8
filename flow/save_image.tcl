# =============================================================================
# save_image.tcl : picture of the placed layout
# =============================================================================

source flow/settings.tcl
read_db $::env(STAGE_INPUT)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::fit
save_image -width 1600 [file normalize $reports/placed_layout.png]
exit
