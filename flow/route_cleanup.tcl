# =============================================================================
# route_cleanup.tcl : detailed routing with access retries
# =============================================================================

source flow/route_access.tcl

# On a routed database an incremental detailed route can stop with DRT-1231
# on a pin of a net that was not touched. The error carries only its code,
# so the router's output is captured to find the pin, that net's wires are
# destroyed too and the route is run again.
# The access points of flow/route_access.tcl are blocked while it routes.
proc route_changed_nets {label} {
  set access_blocks [block_bad_access]
  set failed [catch {route_changed_nets_attempts $label} message options]
  unblock_bad_access $access_blocks
  return -options $options $message
}
proc route_changed_nets_attempts {label} {
  global reports
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set capture $reports/${label}_attempt$attempt.log
    set route [list detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1]
    set failed [catch {tee -file $capture $route} message]
    if {!$failed} {
      return
    }

    set channel [open $capture]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error "route_changed_nets: $label: $message"
    }

    foreach {line pin} $pins {
      set split [string last / $pin]
      set owner [string range $pin 0 [expr {$split - 1}]]
      set term  [string range $pin [expr {$split + 1}] end]
      if {$owner eq "PIN"} {
        set net [[$block findBTerm $term] getNet]
      } else {
        set net [[[$block findInst $owner] findITerm $term] getNet]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route_changed_nets: $label: attempt $attempt, $pin without access, net [$net getName] wired again"
    }
  }
  error "route_changed_nets: $label: pins still without access after 4 attempts"
}
