# =============================================================================
# eco_headroom.tcl : slack and banned cells under the late kit update
# =============================================================================

source flow/read_corners.tcl
source flow/corner_reports.tcl

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc

# corner_slack gives the first path group's slack when no path fails, so
# the worst path of every group is looked at here
proc headroom_slack {corner side} {
  lassign [corner_slack $corner $side] worst total failing
  if {!$failing} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
                        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return [list $worst $total $failing]
}

set kit_update $flow_out/kit_update
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extraction"}]
if {$parasitics ni {extraction global_routing}} {
  error "eco_headroom: PARASITICS must be extraction or global_routing"
}

# -----------------------------------------------------------------------------
# Banned instances
# -----------------------------------------------------------------------------

set banned_file [open $kit_update/banned_cells.txt]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
if {![llength $banned]} {
  error "eco_headroom: empty banned cell list in $kit_update"
}

set banned_count [dict create]
foreach name $banned {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "eco_headroom: banned cell $name has no LEF master"
  }
  dict set banned_count $name 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned_count $name]} {
    dict incr banned_count $name
  }
}

# -----------------------------------------------------------------------------
# Setup with the kit's wire values, then with the updated ones
# -----------------------------------------------------------------------------

# Both SPEF files are kept for the ECO. Each read replaces the networks of
# the corners that it names.
if {$parasitics eq "extraction"} {
  set source_kit     "extraction, $platform/rcx_patterns.rules"
  set source_updated "extraction, $kit_update/rcx_patterns.rules"

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_out/eco_headroom_kit.spef
  read_spef -corner slow $flow_out/eco_headroom_kit.spef
  set setup_kit [headroom_slack slow max]

  extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
  write_spef $flow_out/eco_headroom_updated.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/eco_headroom_updated.spef
  }
  set setup_updated [headroom_slack slow max]
} else {
  set source_kit     "$parasitics estimate, $platform/setRC.tcl"
  set source_updated "$parasitics estimate, $kit_update/setRC.tcl"

  estimate_parasitics -$parasitics
  set setup_kit [headroom_slack slow max]

  # set_wire_rc copies the layer's values when it is called, so the clock
  # wires are set again after the update
  source $kit_update/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$parasitics
  set setup_updated [headroom_slack slow max]
}
set hold_updated [headroom_slack fast min]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

file mkdir $reports
set report [open $reports/eco_headroom.txt w]
puts $report "database   $stage_input"
puts $report "kit        $source_kit"
puts $report "updated    $source_updated"
puts $report ""
puts $report [format "%-24s %10s %12s %8s" "setup, slow corner" "WNS (ps)" "TNS (ps)" failing]
lassign $setup_kit     worst_kit total_kit failing_kit
lassign $setup_updated worst_updated total_updated failing_updated
puts $report [format "%-24s %10.1f %12.1f %8d" "kit capacitance"     $worst_kit $total_kit $failing_kit]
puts $report [format "%-24s %10.1f %12.1f %8d" "updated capacitance" $worst_updated $total_updated $failing_updated]
puts $report [format "%-24s %+10.1f %+12.1f %+8d" difference \
  [expr {$worst_updated - $worst_kit}] [expr {$total_updated - $total_kit}] \
  [expr {$failing_updated - $failing_kit}]]
puts $report ""
puts $report [format "%-24s %10s %12s %8s" "hold, fast corner" "WNS (ps)" "TNS (ps)" failing]
puts $report [format "%-24s %10.1f %12.1f %8d" "updated capacitance" {*}$hold_updated]
puts $report ""

set cells [dict get [cell_counts] cells]
set total 0
puts $report [format "%-24s %10s" "banned cell" instances]
foreach name $banned {
  set count [dict get $banned_count $name]
  set total [expr {$total + $count}]
  puts $report [format "%-24s %10d" $name $count]
}
puts $report [format "%-24s %10d  (%.2f%% of %d standard cells)" total $total \
  [expr {100.0 * $total / max($cells, 1)}] $cells]
close $report
