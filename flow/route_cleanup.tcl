# =============================================================================
# route_cleanup.tcl : nets that the router's own checker flags
# =============================================================================

# The detailed router writes a worker's last patches after its final check
# and never checks them again. On the first routed database one such patch
# on a pin end of A2O1A1Ixp33 left two M1 spacing errors while the router
# reported none. The router's checker is run over the die, and the wires of
# every net it names are destroyed, so that the next detailed route wires
# them again around the rest.
proc destroy_flagged_wires {label} {
  global reports
  set report $reports/${label}_recheck.rpt
  drt::check_drc -output_file $report -marker_name recheck

  set channel [open $report]
  set flagged [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel

  set block [ord::get_db_block]
  set count 0
  foreach source $flagged {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "route_cleanup: $label: $count nets flagged by the router's checker, wires destroyed"
  return $count
}

# On a routed database an incremental detailed route can stop with DRT-1231
# on a pin of a net that was not touched. The error carries only its code,
# so the router's output is captured to find the pin, that net's wires are
# destroyed too and the route is run again.
proc route_changed_nets {label} {
  global reports
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set capture $reports/${label}_attempt$attempt.log
    set failed [catch {
      tee -file $capture {
        detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1
      }
    } message]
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
