# =============================================================================
# clock_report.tcl : insertion delay, skew and SRAM hold buffers
# =============================================================================

source flow/read_corners.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc
if {$parasitics eq "extraction"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
  }
} else {
  estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set report [open $reports/clock_report[expr {$stage eq "cts" ? "" : "_$stage"}].txt w]

# The first driver upstream of a pin that is not a buffer, and the buffers
# passed on the way
proc source_of {iterm} {
  set buffers {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $buffers]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port:[$net getName] $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return [list [$inst getName] $buffers]
    }
    lappend buffers [$inst getName]
    set iterm [$inst findITerm A]
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# -----------------------------------------------------------------------------
# Registers: latency by clock, corner and gated branch
# -----------------------------------------------------------------------------

# Latencies are midway between early and late, as sign-off measures them
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

puts $report "Clock latency at the register clock pins (ps, midway early to late)"
puts $report "Clock gates and SRAMs are not counted as registers.\n"
puts $report [format "%-6s %-6s %7s %8s %8s %8s %8s" clock corner pins min mean max skew]
set means [dict create]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $pins {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    lassign [stats $values] count low mean high
    dict set means $clock $corner $mean
    puts $report [format "%-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
  }
}

# Branches by the clock gate (or port) at their head
set branches [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set head [lindex [source_of [sta::sta_to_db_pin $pin]] 0]
    dict lappend branches "$clock [string map {".u_icg" ""} $head]" [sta::time_sta_ui [dict get $corners slow]]
  }
}
puts $report "\nBranches at the slow corner, by the clock gate or port at their head"
puts $report [format "%-52s %6s %8s %8s %8s" branch pins min mean max]
foreach branch [lsort [dict keys $branches]] {
  lassign [stats [dict get $branches $branch]] count low mean high
  puts $report [format "%-52s %6d %8.1f %8.1f %8.1f" $branch $count $low $mean $high]
}

# -----------------------------------------------------------------------------
# SRAM clock pins against the register mean
# -----------------------------------------------------------------------------

puts $report "\nSRAM clock pins (ps); lead is the register mean minus the pin's arrival"
puts $report [format "%-44s %8s %8s %8s %8s  %s" macro slow lead fast lead feed]
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    puts $report [format "%-44s unclocked" [$inst getName]]
    continue
  }
  set times [dict get $times clk]
  set slow [sta::time_sta_ui [dict get $times slow]]
  set fast [sta::time_sta_ui [dict get $times fast]]
  set lead_slow [expr {[dict get $means clk slow] - $slow}]
  set lead_fast [expr {[dict get $means clk fast] - $fast}]
  lappend leads $lead_slow
  set tap [[[$inst findITerm clk] getNet] getFirstOutput]
  set feed [[[[$tap getInst] findITerm A] getNet] getName]
  puts $report [format "%-44s %8.1f %8.1f %8.1f %8.1f  %s" [$inst getName] $slow $lead_slow $fast $lead_fast $feed]
}
if {[llength $leads]} {
  lassign [stats $leads] count low mean high
  puts $report [format "lead at the slow corner: min %.1f, mean %.1f, max %.1f ps" $low $mean $high]
}

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------

set cells [dict create]
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
    dict incr cells [[$inst getMaster] getName]
  }
}
puts $report "\nClock tree cells"
dict for {master count} $cells {
  puts $report [format "  %-24s %6d" $master $count]
}

# -----------------------------------------------------------------------------
# Hold buffers in front of the SRAM inputs
# -----------------------------------------------------------------------------

# Buffers that hold repair added carry its name prefix
puts $report "\nBuffers in front of the SRAM input pins (hold: added by hold repair)"
puts $report [format "%-44s %6s %8s %8s %10s %10s" macro inputs buffers hold "hold slow" "hold fast"]
set all_hold 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set buffers 0
  set hold 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set chain [lindex [source_of $iterm] 1]
    incr buffers [llength $chain]
    foreach name $chain {
      if {[string match hold* $name]} {
        incr hold
      }
    }
  }
  set slacks {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $inputs] 0]
    lappend slacks [expr {[llength $path] ? [get_property $path slack] : 0.0}]
  }
  incr all_hold $hold
  puts $report [format "%-44s %6d %8d %8d %10.1f %10.1f" [$inst getName] [llength $inputs] $buffers $hold {*}$slacks]
}
puts $report "hold buffers at SRAM inputs: $all_hold"

close $report
