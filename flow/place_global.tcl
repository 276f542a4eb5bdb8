# =============================================================================
# place_global.tcl : timing-driven global placement of the standard cells
# =============================================================================

source flow/read_design.tcl
source flow/checks.tcl
read_sdc_strict constraints/qid_func.sdc

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach cell $dont_use {
  set_dont_use [get_lib_cells */$cell]
}
check_macros

# With the one-site pads the cells take about half the free area, and the
# target density sits just above that. At 0.60 the placer diverged (its
# overflow rose again from 0.25 to 0.63 and the wire length grew thirtyfold),
# with timing-driven passes and without. The timing-driven passes weight the
# nets of the worst paths, and the buffers of their repair of slew and
# capacitance stay in the netlist.
global_placement \
  -timing_driven \
  -density     0.52 \
  -pad_left    1 \
  -pad_right   1

write_db $stage_output
