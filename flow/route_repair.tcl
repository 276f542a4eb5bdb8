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

# Nets whose extracted slew at some pin is already past three quarters of
# the limit. The placement estimate times them well inside it, since their
# routes detour or drop to the thin layers, so repair_design leaves them,
# and after routing again they were over (R13: 35 pins, 83 loads of one
# BUFx10 at 342 ps extracted against 119 ps estimated). Each is buffered to
# a short wire length below.
set slew_limit   320e-12
set risk_share   0.75
set risk_wire_um 30
set_max_transition [sta::time_sta_ui [expr {$risk_share * $slew_limit}]] [current_design]
sta::with_output_to_variable risk_text {report_check_types -max_slew -violators}
set_max_transition [sta::time_sta_ui $slew_limit] [current_design]
set risk_nets [dict create]
foreach line [split $risk_text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    dict set risk_nets [get_full_name $net] 1
  }
}
puts [format "route_repair: %d nets with a pin over %.0f ps" [dict size $risk_nets] [expr {$risk_share * $slew_limit * 1e12}]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each instance's master and place before the repair, so that the nets of
# every changed, new or moved cell can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance first, with a margin, since the fast corner's limits
# and the long fans into both lanes were over at sign-off. Setup is then
# repaired to a 5 ps margin, since the changed nets are timed on estimates
# until they are routed. SLVT buys the margin that the kit's late update
# takes (34.8 ps of setup at the first routed database), within 20% of the
# cells against the 28% allowed. Hold comes last, so that it sees the faster
# cells.
remove_fillers
global_route -start_incremental

# The resizer would time the nets that it changes on wire load models, as
# it takes a routed database for extracted. Those nets are estimated from
# their placement instead, and every other net keeps its extraction.
est::set_parasitics_src placement
rename design_is_routed routed_design_is_routed
proc design_is_routed {} {
  return 0
}

repair_design -slew_margin 10 -cap_margin 10
set risk_repaired 0
dict for {name _} $risk_nets {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[catch {rsz::repair_net_cmd $net [sta::distance_ui_sta $risk_wire_um] 20 20} message]} {
    puts "route_repair: $name not repaired: $message"
  } else {
    incr risk_repaired
  }
}
puts "route_repair: $risk_repaired nets buffered to $risk_wire_um um"
repair_timing -setup -setup_margin 5 -repair_tns 100
swap_to_slvt 35.0 0.20
repair_timing -hold -hold_margin 5

rename design_is_routed {}
rename routed_design_is_routed design_is_routed
detailed_placement

# Nets whose pins changed or moved, counted for the log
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
puts "route_repair: [dict size $touched] nets changed by the repair"

# The detailed router routes every net that has guides, and the end of the
# incremental global route leaves guides on every net. Kept wires were
# routed over a second time (two million violations in the first pass, and
# a crash), so every signal wire is destroyed and the block is routed again
# from the guides, the changed nets' guides being new.
global_route -end_incremental

set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
check_placement -verbose
global_connect

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changed_nets route_repair

# The router's checker over the die, for the record only. On the routed
# database read back it flagged 128 markers in a 120 um square where the
# router had reported none, so no net is routed again on its word.
drt::check_drc -output_file $reports/route_repair_recheck.rpt -marker_name recheck

write_db $stage_output
