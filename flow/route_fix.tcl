# =============================================================================
# route_fix.tcl : signal wires against power shapes routed again
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

set stage_input  $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set fix_reports  $::env(FIX_REPORTS)
set reroute      [expr {[info exists ::env(FIX_REROUTE)] ? $::env(FIX_REROUTE) : "yes"}]
file mkdir $fix_reports

read_db $stage_input
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Markers against the power grid
# -----------------------------------------------------------------------------

# The checker writes net names without the escapes of their brackets
proc net_by_plain_name {name} {
  global block
  if {![info exists ::plain_names]} {
    foreach net [$block getNets] {
      set ::plain_names([string map {\\ {}} [$net getName]]) $net
    }
  }
  if {![info exists ::plain_names($name)]} {
    error "route_fix: marker source $name is no net"
  }
  return $::plain_names($name)
}

# The router's final count can miss a spacing error between a signal wire and
# a power via's landing pad (R16: one M4 corner at a VSS stack, found by the
# router's checker in a session of its own). Markers between signal wires
# and cell pins are left alone, since this checker reads hundreds of them on
# a database that sign-off passes.
proc power_markers {file args} {
  global block
  drt::check_drc -output_file $file {*}$args
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  set ::marker_total($file) [regexp -all -line {^\s*violation type:} $text]
  foreach {entry type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} $text] {
    set power 0
    set nets {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [net_by_plain_name $name]
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set power 1
      } else {
        lappend nets $net
      }
    }
    if {$power} {
      lappend markers [list $type $layer $box $nets]
    }
  }
  return $markers
}

proc write_markers {channel label file markers} {
  puts $channel [format "%-8s %d markers against power shapes, %d in all" $label [llength $markers] \
    $::marker_total($file)]
  foreach marker $markers {
    lassign $marker type layer box nets
    puts $channel [format "  %-20s %-4s %s  %s" $type $layer $box [lmap net $nets {$net getName}]]
  }
}

set before [power_markers $fix_reports/route_fix_before.rpt]
set nets [lsort -unique [concat {*}[lmap marker $before {lindex $marker 3}]]]

# -----------------------------------------------------------------------------
# Routing of those nets alone
# -----------------------------------------------------------------------------

# Only the marked nets keep their guides, so the router routes them and
# treats every other wire as it stands. An incremental global route would
# give every net new guides.
if {[llength $nets] && $reroute eq "yes"} {
  foreach net [$block getNets] {
    if {$net ni $nets} {
      $net clearGuides
    }
  }
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      error "route_fix: [$net getName] has no guides to route by"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $fix_reports/route_fix_drc.rpt -verbose 1
}

# The check again, over the whole die, since the router works over all of it
set after [power_markers $fix_reports/route_fix_after.rpt]

set report [open $fix_reports/route_fix.txt w]
puts $report "input   $stage_input"
puts $report "output  $stage_output"
puts $report "routed  [expr {$reroute eq "yes" ? [llength $nets] : 0}] nets again"
write_markers $report before $fix_reports/route_fix_before.rpt $before
write_markers $report after $fix_reports/route_fix_after.rpt $after
close $report
set report [open $fix_reports/route_fix.txt]
puts [read $report]
close $report

if {[llength $after]} {
  error "route_fix: [llength $after] markers against power shapes remain, see $fix_reports/route_fix.txt"
}

write_def [file rootname $stage_output].def
write_db  $stage_output
