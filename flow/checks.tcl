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
  set summary [open $reports/${stage}_timing.txt w]
  foreach clock {clk pclk} {
    puts $summary [format "%-6s setup WNS %9.1f ps  TNS %11.1f ps" $clock \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] 0]
    break
  }
  puts $summary [format "setup  WNS %9.1f ps  TNS %11.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $summary [format "hold   WNS %9.1f ps  TNS %11.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $summary
  report_wns > $reports/${stage}_wns.txt
  report_tns >> $reports/${stage}_wns.txt
  report_worst_slack -max >> $reports/${stage}_wns.txt
  report_worst_slack -min >> $reports/${stage}_wns.txt
}
