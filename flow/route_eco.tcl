# =============================================================================
# route_eco.tcl : setup ECO by Vt on the routed database
# =============================================================================
#
# The repair before it timed changed nets on placement estimates and the
# block was then routed again from the guides, which left setup misses on
# the extracted wiring (R12). This stage works on the extraction of the
# routed database itself, read from a session of its own, and changes no
# pin and no wire: the cells of every path short of the setup margin at SS
# take their SLVT twin, and then the flops at both ends of each path still
# short, each flop kept only if hold at FF stays met with a margin. The
# drivers of pins near the slew limit take SLVT as well. Buffering needs new
# cells and routing, which this stage does not do (R13: routing only the
# touched nets and their neighbours stopped on a pin without access three
# times), so the routed repair before it buffers the nets at risk.
# The final stage's report times the result on a new extraction.

source flow/read_corners.tcl
source flow/checks.tcl
source flow/corner_reports.tcl
source flow/vt_swap.tcl

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc
set block [ord::get_db_block]

# The setup margin at SS that the SLVT swap buys, for the kit's late update
# (34.8 ps of setup lost at the first routed database), and the share of
# cells that SLVT may take, under the 28% allowed
set setup_margin 35.0
set slvt_share   0.20

# The extraction of the routed database comes from a session of its own
# (flow/extract.tcl), since extracting here would drop the router's patches
# from the wires that this stage keeps
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
write_corner_timing route_eco_before

# -----------------------------------------------------------------------------
# 1. Setup by SLVT, which moves no pin and no wire
# -----------------------------------------------------------------------------

swap_to_slvt $setup_margin $slvt_share

# Paths whose logic cells are all SLVT and still short of the margin (the
# lane 0 packet-number chain: 24 levels, -13.3 ps at R12) take SLVT flops
# at both ends, for a faster clock-to-output and a shorter setup time. No
# hold buffer can be added here, so each flop's swap is tried and undone
# when the worst hold slack at FF to or from it falls under the margin.
set hold_margin 3.0
proc flop_hold_slack {inst} {
  set hold 1e30
  foreach side {-from -to} {
    set worst [lindex [find_timing_paths -path_delay min -scenes fast $side $inst] 0]
    if {[llength $worst]} {
      set hold [expr {min($hold, [get_property $worst slack])}]
    }
  }
  return $hold
}
proc swap_flops_to_slvt {margin hold_margin} {
  # The flops are named first: a flop's swap rebuilds its timing vertices,
  # which the path objects found before it still point to
  set flops [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set points [get_property $path_end points]
    foreach point [list [lindex $points 0] [lindex $points end]] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} {
        continue
      }
      set cell [get_property $inst ref_name]
      set name [get_full_name $inst]
      if {[regexp {^((?:SDF|DFF)\S*_ASAP7_75t_)(R|L)$} $cell -> stem vt] &&
          ![info exists ::flops_kept($name)]} {
        dict set flops $name [list $inst $cell ${stem}SL]
      }
    }
  }
  set swapped 0
  set undone  0
  dict for {name entry} $flops {
    lassign $entry inst cell twin
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    set hold [flop_hold_slack $inst]
    if {$hold < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      set ::flops_kept($name) 1
      incr undone
      puts [format "route_eco: %s kept at %s, hold %.1f ps as SLVT" $name $cell $hold]
    } else {
      incr swapped
    }
  }
  puts "route_eco: $swapped flops to SLVT, $undone kept for hold"
  return $swapped
}
# A swap can leave another flop at the head of a path still short, so the
# flops are looked for again until a pass finds none to swap
for {set pass 1} {$pass <= 5} {incr pass} {
  if {![swap_flops_to_slvt $setup_margin $hold_margin]} {
    break
  }
}

# -----------------------------------------------------------------------------
# 2. Slew by SLVT
# -----------------------------------------------------------------------------

# Drivers of pins within 5% of the slew limit take their SLVT twin, which
# helps where the driver rather than the wire sets the slew (R13: a scan flop
# with 20 fF on its QN). Flops keep the hold check of the setup swap.
set slew_limit 320e-12
set_max_transition [sta::time_sta_ui [expr {0.95 * $slew_limit}]] [current_design]
sta::with_output_to_variable slew_text {report_check_types -max_slew -violators}
set_max_transition [sta::time_sta_ui $slew_limit] [current_design]
set slew_drivers [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL"} {
    continue
  }
  if {[[sta::sta_to_db_net [$pin net]] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    dict set slew_drivers [get_full_name $inst] $inst
  }
}
set slew_swapped 0
dict for {name inst} $slew_drivers {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt] || [info exists ::flops_kept($name)]} {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
  if {[regexp {^(DFF|SDF)} $cell] && [flop_hold_slack $inst] < $hold_margin} {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    continue
  }
  incr slew_swapped
}
puts "route_eco: [dict size $slew_drivers] drivers of pins over [expr {int(0.95 * $slew_limit * 1e12)}] ps, $slew_swapped to SLVT"

write_corner_timing route_eco_swapped

write_db $stage_output
