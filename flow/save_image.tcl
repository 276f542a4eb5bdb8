# =============================================================================
# save_image.tcl : picture of the placed layout with cell density
# =============================================================================

source flow/settings.tcl
read_db $::env(STAGE_INPUT)

# Cells and macros over a placement-density map. The power grid, the
# reserved-track blockages and the routing shapes are left out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement Alpha 110
gui::set_heatmap Placement ShowLegend 1

# About 1000 pixels across the die
set die   [[ord::get_db_block] getDieArea]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set area  [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / 1000.0}]
gui::fit
save_image -area $area -resolution $scale [file normalize $reports/placed_layout.png]
exit
