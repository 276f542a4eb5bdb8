# =============================================================================
# place_detail.tcl : port buffers, electrical repair and legal placement
# =============================================================================

source flow/read_design.tcl
source flow/checks.tcl
read_sdc_strict constraints/qid_func.sdc

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach cell $dont_use {
  set_dont_use [get_lib_cells */$cell]
}
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout on the high-fanout nets
# (reset, scan enable, clock-gate enables)
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -max_wire_length 200

# Legal rows, then mirroring for wire length
# Cells packed into the channels between the reassembly macros need more
# than the default reach to find a row
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose
check_macros

write_db $stage_output
