# =============================================================================
# corner_reports.tcl : slack, cells and paths at both corners
# =============================================================================

# Worst and total negative slack and failing endpoints of one corner
proc corner_slack {corner side} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  # With no failing path, the worst path of every path group is looked at
  # (the first group's path alone need not be the worst)
  if {!$failing} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "corner_slack: no timed path at $corner ($side)"
    }
    foreach path_end $paths {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return [list $worst $total $failing]
}

# Cells by kind and the utilization of the core
proc cell_counts {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 buffers 0 clock 0 fill 0 taps 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      continue
    }
    dict incr counts cells
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock
    }
  }
  set core [$block getCoreArea]
  dict set counts utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  return $counts
}

proc write_corner_timing {stage} {
  global reports
  set summary [open $reports/${stage}_timing.txt w]
  puts $summary [format "%-6s %-6s %10s %12s %8s" corner check "WNS (ps)" "TNS (ps)" failing]
  foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
      lassign [corner_slack $corner $side] worst total failing
      puts $summary [format "%-6s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
    }
  }
  set counts [cell_counts]
  puts $summary [format "cells %d (buffers %d, clock tree %d), fill %d, taps %d" \
    [dict get $counts cells] [dict get $counts buffers] [dict get $counts clock] \
    [dict get $counts fill] [dict get $counts taps]]
  puts $summary [format "utilization %.1f%% (cells and macros over the core)" [dict get $counts utilization]]
  close $summary
}

# Worst paths of each corner and check (worst first, across path groups), and the limits of slew, load and fanout
proc report_stage_paths {stage} {
  global reports
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
