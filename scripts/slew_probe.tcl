# =============================================================================
# slew_probe.tcl : pins over a slew threshold on a stage database
# =============================================================================
#
# Writes one line per pin over THR_PS at the slow or the fast corner on a
# non-clock net: "pin net slew_ps". PARA=grt times the database on its
# global routing estimate; any other value names a SPEF, read for both
# corners. Used by R18 to compare the global routing estimate with the first
# detailed route's extraction:
#
#   FLOW_OUT=<folder> FLOW_THREADS=2 STAGE_INPUT=<odb> PARA=grt|<spef> \
#   THR_PS=<ps> OUT=<file> openroad -exit -no_init -threads 2 scripts/slew_probe.tcl
#
# The report's lines are parsed strictly: the probe fails if the report
# holds a violator line that it can't read, or none at all.

source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc
if {$::env(PARA) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PARA)
  }
}

set thr $::env(THR_PS)
set_max_transition [sta::time_sta_ui [expr {$thr * 1e-12}]] [current_design]
sta::with_output_to_variable text {report_check_types -max_slew -violators}

set out [open $::env(OUT) w]
set pins 0
foreach line [split $text \n] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
    error "slew_probe: line not read: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew_probe: pin $name not found"
  }
  set net [$pin net]
  if {$net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  puts $out "$name [get_full_name $net] $slew"
  incr pins
}
close $out
if {$pins == 0} {
  error "slew_probe: no pin over $thr ps read from the report"
}
puts "slew_probe: $pins pins over $thr ps"
