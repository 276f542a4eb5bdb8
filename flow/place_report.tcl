# =============================================================================
# place_report.tcl : constraint checks and timing after a placement stage
# =============================================================================

source flow/read_design.tcl
set stage $::env(STAGE)
set mode  $::env(MODE)
source flow/checks.tcl
source flow/read_shift_sdc.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

check_macros

# One mode a session, since OpenSTA cannot unload an SDC
if {$mode eq "shift"} {
  read_shift_sdc constraints/qid_shift.sdc
} else {
  read_sdc_strict constraints/qid_func.sdc
}
check_constraints $mode

if {$mode eq "func"} {
  report_stage_timing $stage
}

# Worst paths by unit, for the RTL owners, once cells are legal
if {$mode eq "func" && $stage eq "place_detail"} {
  report_unit_paths $stage
}
