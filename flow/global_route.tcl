# =============================================================================
# global_route.tcl : global routing, repair on routed estimates
# =============================================================================

source flow/read_corners.tcl
source flow/checks.tcl
source flow/corner_reports.tcl

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc

# -----------------------------------------------------------------------------
# Routing resources
# -----------------------------------------------------------------------------

# The platform's 25% on every layer. One M7 track in three is already taken
# by the blockages of the floorplan and counts no further here.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

pin_access

# A run that ends in overflow saves its database and the congestion map for
# the picture, then stops
if {[catch {global_route \
              -congestion_iterations       50 \
              -congestion_report_file      $reports/grt_congestion.rpt \
              -verbose} message]} {
  write_db [file rootname $stage_output]_failed.odb
  error "global_route: $message"
}

# -----------------------------------------------------------------------------
# Timing on routed estimates, repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_corner_timing grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

estimate_parasitics -global_routing
write_corner_timing grt
report_stage_paths grt

# The kit's technology LEF has no antenna rules, so this check can only pass
check_antennas -report_file $reports/grt_antennas.txt

check_placement -verbose
global_connect
write_db $stage_output
