# =============================================================================
# checks.tcl : constraint, macro and timing checks that stop a stage
# =============================================================================

# Read an SDC and stop on any warning, such as a pattern that matches nothing
proc read_sdc_strict {file} {
  global reports
  tee -file $reports/sdc_[file rootname [file tail $file]].log [list read_sdc $file]
  set log [open $reports/sdc_[file rootname [file tail $file]].log]
  set text [read $log]
  close $log
  if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $text warning]} {
    error "checks: $file: $warning"
  }
}

# Every endpoint constrained, no loop or missing clock
proc check_constraints {mode} {
  global reports

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, which
  # leaves the gated registers unclocked in shift. The session frees SE to
  # check their constraints; the SDC itself is not changed.
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    if {[llength $gates]} {
      suppress_message STA 1521
      set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
    }
  }
  tee -file $reports/check_setup_$mode.txt {check_setup -verbose}
  set log [open $reports/check_setup_$mode.txt]
  set text [string trim [read $log]]
  close $log
  if {[regexp -line {^(Warning|Error): .*} $text problem]} {
    error "checks: check_setup in $mode is not clean, see $reports/check_setup_$mode.txt"
  }
}

# Macros inside the core, on the manufacturing grid, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
  if {$grid < 1} {
    set grid 1
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "checks: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "checks: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "checks: macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "checks: macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Setup and hold at the slow corner with wire estimates from placement
proc report_stage_timing {stage} {
  global reports
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold.rpt

  # Cells by threshold voltage, for the SLVT share
  set block [ord::get_db_block]
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }

  set summary [open $reports/${stage}_timing.txt w]
  puts $summary [format "setup  WNS %9.1f ps  TNS %11.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $summary [format "hold   WNS %9.1f ps  TNS %11.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $summary [format "cells  %d (RVT %d, LVT %d, SLVT %d = %.1f%%)" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
  set core [$block getCoreArea]
  puts $summary [format "utilization %.1f%% (cells and macros over the core)" \
    [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
  close $summary
  report_tns -digits 1 >> $reports/${stage}_timing.txt
  report_wns -digits 1 >> $reports/${stage}_timing.txt
}

# Unit of a pin or port: the instance path up to its first u_ level
proc unit_of {name} {
  if {[string first "/" $name] < 0} {
    return port
  }
  set parts {}
  foreach part [split [string map {"\\" ""} [lindex [split $name /] 0]] .] {
    lappend parts $part
    if {[string match u_* $part]} {
      return [join $parts .]
    }
  }
  return top
}

# The worst setup paths, grouped by the units of their start and end points,
# with their logic depth and the full path of the worst in each group
proc report_unit_paths {stage {per_group 20} {endpoints 20000}} {
  global reports
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoints \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set group "[unit_of $start] -> [unit_of $end]"
    if {[dict exists $groups $group] && [llength [dict get $groups $group]] >= $per_group} {
      continue
    }
    set points [get_property $path_end points]
    set depth 0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    dict lappend groups $group [list [get_property $path_end slack] $depth $start $end $points]
  }

  # Groups by their worst slack
  set order {}
  dict for {group paths} $groups {
    lappend order [list [lindex $paths 0 0] $group]
  }
  set report [open $reports/${stage}_unit_paths.txt w]
  puts $report "Worst setup paths by start and end unit, func mode, slow corner (ps)"
  foreach entry [lsort -real -index 0 $order] {
    set group [lindex $entry 1]
    puts $report "\n=== $group"
    puts $report [format "%9s %5s  %s" slack depth "startpoint -> endpoint"]
    foreach path [dict get $groups $group] {
      lassign $path slack depth start end
      puts $report [format "%9.1f %5d  %s -> %s" $slack $depth $start $end]
    }
    puts $report "worst path:"
    set previous 0.0
    foreach point [lindex [dict get $groups $group] 0 4] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      puts $report [format "  %9.1f %7.1f  %-28s %s" $arrival [expr {$arrival - $previous}] $cell [get_full_name $pin]]
      set previous $arrival
    }
  }
  close $report
}
