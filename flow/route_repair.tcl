# =============================================================================
# route_repair.tcl : timing repair on the routed database
# =============================================================================

source flow/read_corners.tcl
source flow/checks.tcl
source flow/corner_reports.tcl
source flow/vt_swap.tcl
source flow/route_cleanup.tcl

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing on extracted wiring
# -----------------------------------------------------------------------------

# The kit has one extraction corner, which serves the slow and the fast
# Liberty alike
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/5_3_before_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/5_3_before_repair.spef
}
write_corner_timing route_before_repair

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each instance's master and place before the repair, so that the nets of
# every changed, new or moved cell can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance first, with a margin, since the fast corner's
# limits and the long fans into both lanes were over at sign-off. Setup is
# then repaired to zero, and SLVT buys the margin that the kit's late update
# takes (34.8 ps of setup at the first routed database), within 20% of the
# cells against the 28% allowed. Hold comes last, so that it sees the faster
# cells.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
swap_to_slvt 35.0 0.20
repair_timing -hold -hold_margin 5
detailed_placement

# The wires of a net whose pins changed or moved are destroyed, and the
# incremental global route and the detailed router wire it again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_repair: [dict size $touched] nets rewired"
destroy_flagged_wires route_repair_before
global_route -end_incremental

route_changed_nets route_repair

# The router's own patches of this pass, checked once more
if {[destroy_flagged_wires route_repair_after] > 0} {
  route_changed_nets route_repair_cleanup
}

set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $stage_output
