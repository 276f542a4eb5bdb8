# =============================================================================
# global_route_slew.tcl : second repair on the final global routes
# =============================================================================
#
# The global routing stage repairs on the estimate of its first route and
# then routes the block again, so the nets that the new routes lengthen are
# never timed on them. On the R12 global routing database 40 pins were over
# the 320 ps slew limit on the estimate of the final route, and the first
# detailed route had 11 nets over on its extraction, each between 278 and
# 416 ps on that estimate; of the 288 nets over 240 ps on the extraction,
# 239 were over 220 ps on the estimate (R18 probe). Up to release 1.0 the
# repair on the routed database took those nets and routed the whole block a
# second time, about 100 minutes (R14).
#
# This stage repairs on the estimate of the final global route instead:
# slew to 70% of the limit, capacitance with the first repair's margin,
# setup to a 10 ps margin and by SLVT to 35 ps, and hold with its 10 ps
# margin, legalizes, and
# routes the changed nets again globally. It runs with GRT_SLEW=yes
# (flow/flow.mk).

source flow/read_corners.tcl
source flow/checks.tcl
source flow/corner_reports.tcl
source flow/vt_swap.tcl

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc

# The routing resources of the global routing stage
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_layer 0.25

estimate_parasitics -global_routing
write_corner_timing grt_slew_before

# The changed nets are routed by the incremental global route, which keeps
# every other net's route. A full route after the repair moved the other
# nets' routes too and left more of them over the limit than before (R18:
# 30 nets over 320 ps and a worst pin at 584 ps on its estimate, against 12
# and 416 ps before the repair). The incremental route is started on the
# routes read from the database, and the nets that the repair changes are
# estimated from their placement until the route's end, as in the repair on
# the routed database: with the global routes as their source, the resizer
# routes each change as it goes, and the router's usage count underflowed
# (GRT-0228 and GRT-0229, an edge usage near 65535, at R08 and R18).
global_route -start_incremental
est::set_parasitics_src placement
repair_design -slew_margin 30 -cap_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 100

# SLVT on the paths short of 35 ps, within 20% of the cells against the 28%
# allowed, as the repair on the routed database did: the lane 0 packet
# number path that the setup repair can't mend (R18: -55.3 ps at SS on the
# estimate of this stage's route without it), and the margin that the kit's
# late update takes
swap_to_slvt 35.0 0.20
repair_timing -hold -hold_margin 10
detailed_placement
if {[catch {global_route -end_incremental \
              -congestion_report_file $reports/grt_slew_congestion.rpt} message]} {
  write_db [file rootname $stage_output]_failed.odb
  error "global_route: $message"
}

estimate_parasitics -global_routing
write_corner_timing grt_slew
report_stage_paths grt_slew

check_placement -verbose
global_connect
write_db $stage_output
