# =============================================================================
# place_global.tcl : global placement of the standard cells
# =============================================================================

source flow/read_design.tcl
source flow/checks.tcl
read_sdc_strict constraints/qid_func.sdc

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach cell $dont_use {
  set_dont_use [get_lib_cells */$cell]
}
check_macros

# The cells take a fifth of the area beside the macros, so the target density
# keeps each unit compact rather than spread over the free area
global_placement -density 0.60 -pad_left 1 -pad_right 1

write_db $stage_output
